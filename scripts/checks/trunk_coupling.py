#!/usr/bin/env python3
"""Clock trunks of a level's layout: their coupling, their spacing, and the rule's check after a reroute."""

import argparse
import re
import sys
from collections import defaultdict
from pathlib import Path

ESCAPE = re.compile(r"\\(.)")
CLOCK_PIN = re.compile(r"\bclock\s*:\s*\"?true\"?")
BIN = 10000
LISTED = 5


def plain(name):
    return ESCAPE.sub(r"\1", name)


def fail(prefix, message):
    print(f"{prefix}: FAIL, {message}")
    sys.exit(1)


def read_text(prefix, path):
    try:
        return Path(path).read_text()
    except OSError as error:
        fail(prefix, f"cannot read {path} ({error.strerror})")


def section(text, name):
    return re.search(rf"^{name} (\d+) ;\n(.*?)^END {name}\n", text, re.S | re.M)


# Layer widths and via shapes

class Technology:
    def __init__(self):
        self.width = {}
        self.routing = []
        self.vias = {}

    def read_lef(self, text, units):
        layer = None
        kind = None
        width = None
        via = None
        via_layer = None
        skip = None
        for raw in text.splitlines():
            line = raw.split("#")[0].strip()
            if not line:
                continue
            words = line.replace(";", " ; ").split()
            key = words[0].upper()
            if skip is not None:
                if key == "END" and len(words) > 1 and words[1] == skip:
                    skip = None
            elif via is not None:
                if key == "END":
                    via = None
                elif key == "LAYER":
                    via_layer = words[1]
                elif key == "RECT" and via_layer is not None:
                    x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
                    self.vias[via].append((via_layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif layer is not None:
                if key == "END" and len(words) > 1 and words[1] == layer:
                    if kind == "ROUTING":
                        self.routing.append(layer)
                        self.width[layer] = width or 0
                    layer = None
                elif key == "TYPE":
                    kind = words[1].upper()
                elif key == "WIDTH" and width is None:
                    width = round(float(words[1]) * units)
            elif key in ("PROPERTYDEFINITIONS", "UNITS", "SPACING"):
                skip = key
            elif key in ("SITE", "VIARULE", "MACRO", "NONDEFAULTRULE") and len(words) > 1:
                skip = words[1]
            elif key == "LAYER" and len(words) > 1:
                layer, kind, width = words[1], None, None
            elif key == "VIA" and len(words) > 1:
                via, via_layer = words[1], None
                self.vias[via] = []

    def read_def_vias(self, body):
        for entry in re.split(r"(?m)^(?=\s*- )", body):
            words = entry.replace(";", " ").split()
            if len(words) < 2 or words[0] != "-":
                continue
            if "VIARULE" in words:
                self.vias[words[1]] = generated_via(words)
                continue
            shapes = []
            for match in re.finditer(r"\+ RECT (\S+) (?:\+ MASK \d+ )?\( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)",
                                     " ".join(words)):
                x1, y1, x2, y2 = map(int, match.groups()[1:])
                shapes.append((match.group(1), min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            self.vias[words[1]] = shapes


def generated_via(words):
    def values(key, count, default):
        if key not in words:
            return default
        index = words.index(key)
        return words[index + 1:index + 1 + count]

    cut_x, cut_y = map(int, values("CUTSIZE", 2, (0, 0)))
    bottom, _, top = values("LAYERS", 3, (None, None, None))
    space_x, space_y = map(int, values("CUTSPACING", 2, (0, 0)))
    below_x, below_y, above_x, above_y = map(int, values("ENCLOSURE", 4, (0, 0, 0, 0)))
    rows, columns = map(int, values("ROWCOL", 2, (1, 1)))
    origin_x, origin_y = map(int, values("ORIGIN", 2, (0, 0)))
    offsets = list(map(int, values("OFFSET", 4, (0, 0, 0, 0))))
    half_x = (columns * cut_x + (columns - 1) * space_x) // 2
    half_y = (rows * cut_y + (rows - 1) * space_y) // 2
    shapes = []
    for layer, enclosure_x, enclosure_y, offset_x, offset_y in (
            (bottom, below_x, below_y, offsets[0], offsets[1]), (top, above_x, above_y, offsets[2], offsets[3])):
        x = origin_x + offset_x
        y = origin_y + offset_y
        shapes.append((layer, x - half_x - enclosure_x, y - half_y - enclosure_y,
                       x + half_x + enclosure_x, y + half_y + enclosure_y))
    return shapes


# Nets, their rule and their wire shapes

class Net:
    __slots__ = ("name", "written", "pins", "use", "rule", "shapes", "routed", "length", "taper_length")

    def __init__(self, written):
        self.written = written
        self.name = plain(written)
        self.pins = []
        self.use = "SIGNAL"
        self.rule = None
        # (layer, x1, y1, x2, y2, taper), taper for wire that the DEF marks as the default rule's
        self.shapes = []
        self.routed = False
        self.length = 0
        self.taper_length = 0


class Layout:
    def __init__(self, prefix, path, lefs):
        self.path = path
        self.text = read_text(prefix, path)
        match = re.search(r"^\s*UNITS DISTANCE MICRONS (\d+)", self.text, re.M)
        self.units = int(match.group(1)) if match else 1000
        self.technology = Technology()
        for lef in lefs:
            self.technology.read_lef(read_text(prefix, lef), self.units)
        if not self.technology.routing:
            fail(prefix, "no routing layers in the LEF files")
        vias = section(self.text, "VIAS")
        if vias:
            self.technology.read_def_vias(vias.group(2))
        self.rules = self.read_rules()
        self.cells = {}
        components = section(self.text, "COMPONENTS")
        if components:
            for match in re.finditer(r"^\s*- (\S+) (\S+)", components.group(2), re.M):
                self.cells[plain(match.group(1))] = match.group(2)
        nets = section(self.text, "NETS")
        if not nets:
            fail(prefix, f"{path} has no NETS section")
        self.nets = {}
        self.entries = []
        self.body_span = nets.span(2)
        for entry in re.split(r"(?m)^(?=\s*- )", nets.group(2)):
            if entry.strip():
                net = self.read_net(entry)
                self.nets[net.name] = net
                self.entries.append((net.name, entry))

    def read_rules(self):
        rules = {}
        block = section(self.text, "NONDEFAULTRULES")
        if not block:
            return rules
        for entry in re.split(r"(?m)^(?=\s*- )", block.group(2)):
            words = entry.split()
            if len(words) < 2 or words[0] != "-":
                continue
            layers = {}
            for match in re.finditer(r"\+ LAYER (\S+) WIDTH (\d+)(?: DIAGWIDTH \d+)? SPACING (\d+)", entry):
                layers[match.group(1)] = (int(match.group(2)), int(match.group(3)))
            rules[words[1]] = layers
        return rules

    def spacing(self, net, layer):
        return self.rules.get(net.rule, {}).get(layer, (0, 0))[1]

    def read_net(self, entry):
        words = entry.split()
        net = Net(words[1])
        index = 2
        count = len(words)
        while index < count and words[index] == "(":
            net.pins.append((plain(words[index + 1]), words[index + 2]))
            index += 4
        while index < count:
            if words[index] == "+" and index + 1 < count:
                key = words[index + 1]
                if key == "USE":
                    net.use = words[index + 2]
                    index += 3
                    continue
                if key == "NONDEFAULTRULE":
                    net.rule = words[index + 2]
                    index += 3
                    continue
                if key in ("ROUTED", "FIXED", "COVER"):
                    net.routed = True
                    index = self.read_wires(net, words, index + 2)
                    continue
            index += 1
        return net

    def read_wires(self, net, words, index):
        width = self.technology.width
        vias = self.technology.vias
        rule = self.rules.get(net.rule, {})
        count = len(words)
        layer = None
        taper = False
        last = None
        while index < count:
            word = words[index]
            if word in ("+", ";"):
                return index
            if word == "NEW":
                layer, taper, last = words[index + 1], False, None
                index += 2
            elif layer is None:
                layer = word
                index += 1
            elif word == "TAPER":
                taper = True
                index += 1
            elif word in ("TAPERRULE", "STYLE", "MASK"):
                taper = taper or word == "TAPERRULE"
                index += 2
            elif word == "VIRTUAL":
                last = (int(words[index + 2]), int(words[index + 3]), None)
                index += 5
            elif word == "RECT":
                if last is not None:
                    x1, y1, x2, y2 = (int(value) for value in words[index + 2:index + 6])
                    net.shapes.append((layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2, taper))
                index += 7
            elif word == "(":
                close = words.index(")", index)
                values = words[index + 1:close]
                x = last[0] if values[0] == "*" and last else int(values[0])
                y = last[1] if values[1] == "*" and last else int(values[1])
                extension = int(values[2]) if len(values) > 2 else None
                if last is not None:
                    wide = rule[layer][0] if layer in rule and not taper else width.get(layer, 0)
                    net.shapes.append(segment(layer, last, (x, y, extension), wide) + (taper,))
                    net.length += abs(x - last[0]) + abs(y - last[1])
                    if taper:
                        net.taper_length += abs(x - last[0]) + abs(y - last[1])
                last = (x, y, extension)
                index = close + 1
            elif word in vias and last is not None:
                other = layer
                for via_layer, x1, y1, x2, y2 in vias[word]:
                    if via_layer in width:
                        net.shapes.append((via_layer, last[0] + x1, last[1] + y1, last[0] + x2, last[1] + y2, taper))
                        if via_layer != layer:
                            other = via_layer
                layer = other
                index += 1
            else:
                index += 1
        return index


def segment(layer, start, end, wide):
    """Box of a wire from start to end, each (x, y, extension or None for half the width)."""
    half = wide // 2
    if start[0] > end[0] or start[1] > end[1]:
        start, end = end, start
    low = half if start[2] is None else start[2]
    high = half if end[2] is None else end[2]
    if start[1] == end[1]:
        return (layer, start[0] - low, start[1] - half, end[0] + high, end[1] + half)
    return (layer, start[0] - half, start[1] - low, end[0] + half, end[1] + high)


# Trunks

def register_clock_pins(prefix, liberties):
    """(cell, pin) of every clock pin of a register, latch or memory, without clock gates and blocks."""
    pins = set()
    for path in liberties:
        text = read_text(prefix, path)
        for cell in re.split(r"\n\s*cell\s*\(", text)[1:]:
            name = cell.split(")")[0].strip().strip('"')
            if "clock_gating_integrated_cell" in cell or "max_clock_tree_path" in cell:
                continue
            for pin in re.split(r"\n\s*pin\s*\(", cell)[1:]:
                if CLOCK_PIN.search(pin.split("timing", 1)[0]):
                    pins.add((name, pin.split(")")[0].strip().strip('"')))
    return pins


def classify(layout, sinks):
    """Clock nets, trunks (clock nets that reach no register or memory clock pin) and ruled nets."""
    clocks = {name for name, net in layout.nets.items() if net.use == "CLOCK"}
    trunks = {name for name in clocks
              if not any((layout.cells.get(inst), pin) in sinks for inst, pin in layout.nets[name].pins)}
    ruled = {name for name, net in layout.nets.items() if net.rule}
    return clocks, trunks, ruled


# Coupling from the SPEF

def spef_coupling(prefix, path, wanted):
    """{net: {other net: coupling in pF}} for the nets in wanted."""
    names = {}
    owner = {}
    found = defaultdict(list)
    net = None
    part = None
    scale = 1.0
    for line in read_text(prefix, path).splitlines():
        if not line:
            continue
        if line[0] != "*":
            if part == "*CAP" and net in wanted:
                words = line.split()
                if len(words) == 4:
                    found[net].append((words[1], words[2], float(words[3]) * scale))
            continue
        words = line.split()
        key = words[0]
        if key == "*D_NET":
            net = plain(names.get(words[1], words[1]))
            part = key
        elif key in ("*CONN", "*CAP", "*RES", "*INDUC"):
            part = key
        elif key == "*END":
            net = part = None
        elif key == "*NAME_MAP":
            part = key
        elif key in ("*I", "*P") and part == "*CONN":
            owner[words[1]] = net
        elif key == "*C_UNIT":
            scale = float(words[1]) * {"PF": 1.0, "FF": 1e-3}.get(words[2].upper(), 1.0)
        elif part == "*NAME_MAP" and len(words) == 2:
            names[key] = words[1]
        elif key in ("*PORTS", "*POWER_NETS", "*GROUND_NETS", "*DEFINE", "*PDEFINE"):
            part = None

    def net_of(node):
        if node in owner:
            return owner[node]
        base = node.split(":")[0]
        return plain(names.get(base, base))

    coupling = {}
    for victim, caps in found.items():
        others = defaultdict(float)
        for first, second, value in caps:
            left = net_of(first)
            other = net_of(second) if left == victim else left
            if other != victim:
                others[other] += value
        coupling[victim] = dict(others)
    return coupling


# Side-by-side gaps on one layer

def side_gap(first, second):
    """(gap, parallel run) of two boxes that face each other across a gap, or None at corners."""
    overlap_x = min(first[3], second[3]) - max(first[1], second[1])
    overlap_y = min(first[4], second[4]) - max(first[2], second[2])
    if overlap_x > 0 and overlap_y > 0:
        return 0, min(overlap_x, overlap_y)
    if overlap_x > 0:
        return -overlap_y, overlap_x
    if overlap_y > 0:
        return -overlap_x, overlap_y
    return None


def closest_pairs(layout, ruled, neighbours, reach):
    """Closest side-by-side gap of each (ruled net, neighbour, layer) under reach, a dict by layer.

    Wire that the DEF marks as taper is left out on the ruled side, since the
    rule does not hold there by design (the ends at pins)."""
    bins = defaultdict(list)
    for name in ruled:
        for shape in layout.nets[name].shapes:
            layer, x1, y1, x2, y2, taper = shape
            margin = reach.get(layer, 0)
            if taper or margin <= 0:
                continue
            for column in range((x1 - margin) // BIN, (x2 + margin) // BIN + 1):
                for row in range((y1 - margin) // BIN, (y2 + margin) // BIN + 1):
                    bins[(layer, column, row)].append(shape + (name,))
    closest = {}
    for name in neighbours:
        for shape in layout.nets[name].shapes:
            layer, x1, y1, x2, y2 = shape[:5]
            seen = set()
            for column in range(x1 // BIN, x2 // BIN + 1):
                for row in range(y1 // BIN, y2 // BIN + 1):
                    for trunk in bins.get((layer, column, row), ()):
                        if trunk[6] == name or id(trunk) in seen:
                            continue
                        seen.add(id(trunk))
                        found = side_gap(trunk, shape)
                        if found is None or found[0] >= reach.get(layer, 0):
                            continue
                        key = (trunk[6], name, layer)
                        if key not in closest or found[0] < closest[key][0]:
                            rule = layout.spacing(layout.nets[trunk[6]], layer)
                            closest[key] = (found[0], found[1], rule, trunk[1:5], shape[1:5])
    return closest


def rule_reach(layout):
    reach = defaultdict(int)
    for rule in layout.rules.values():
        for layer, (_, space) in rule.items():
            reach[layer] = max(reach[layer], space)
    return reach


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def microns(value, layout):
    return value / layout.units


# Coupling of the trunks, one column a layout

def coupling_summary(options, def_path, spef_path, sinks):
    layout = Layout("trunk-coupling", def_path, options.lef)
    clocks, trunks, ruled = classify(layout, sinks)
    coupling = spef_coupling("trunk-coupling", spef_path, trunks | ruled)
    rows = []
    for name in sorted(trunks):
        others = coupling.get(name, {})
        to_clock = sum(value for other, value in others.items() if other in clocks) * 1e3
        aggressors = sorted(((value * 1e3, other) for other, value in others.items() if other not in clocks),
                            reverse=True)
        rows.append((name, name in ruled, to_clock, sum(value for value, _ in aggressors), aggressors,
                     microns(layout.nets[name].length, layout) / 1e3))
    pairs = sorted(((value, name, other) for name, _, _, _, aggressors, _ in rows for value, other in aggressors),
                   reverse=True)

    def per_length(chosen):
        length = sum(row[5] for row in chosen)
        return sum(row[3] for row in chosen) / length if length else None

    closest = closest_pairs(layout, ruled, [name for name in layout.nets if name not in ruled], rule_reach(layout))
    below = sorted(pair[:4] + (key,) for key, pair in closest.items() if pair[0] < pair[2])
    signal = [row[3] for row in rows]
    return {
        "layout": layout, "clocks": clocks, "trunks": trunks, "ruled": ruled, "rows": rows, "pairs": pairs,
        "to_signal": sum(signal), "mean": sum(signal) / len(signal) if signal else 0.0,
        "to_clock": sum(row[2] for row in rows), "below": below, "length": sum(row[5] for row in rows),
        "taper": microns(sum(layout.nets[name].taper_length for name in ruled), layout) / 1e3,
        "ruled_length": microns(sum(layout.nets[name].length for name in ruled), layout) / 1e3,
        "per_mm": per_length(rows), "ruled_per_mm": per_length([row for row in rows if row[1]]),
        "unruled_per_mm": per_length([row for row in rows if not row[1]]),
    }


def print_columns(summaries, labels):
    width = max(14, *(len(label) for label in labels)) + 2

    def line(title, values):
        print(f"{title:44}" + "".join(f"{value:>{width}}" for value in values))

    line("", labels)
    line("clock nets", [len(s["clocks"]) for s in summaries])
    line("trunks", [len(s["trunks"]) for s in summaries])
    line("ruled nets", [len(s["ruled"]) for s in summaries])
    line("trunks with the rule", [len(s["trunks"] & s["ruled"]) for s in summaries])
    line("ruled nets that are not trunks", [len(s["ruled"] - s["trunks"]) for s in summaries])
    line("trunk coupling to clock nets, fF", [f"{s['to_clock']:.1f}" for s in summaries])
    line("trunk coupling to signal nets, fF", [f"{s['to_signal']:.1f}" for s in summaries])
    line("mean to signal nets a trunk, fF", [f"{s['mean']:.2f}" for s in summaries])
    line("trunk wire, mm", [f"{s['length']:.2f}" for s in summaries])
    line("to signal nets a mm of trunk, fF", [f"{s['per_mm']:.1f}" if s["per_mm"] is not None else "-" for s in summaries])
    line("to signal nets a mm, trunks with the rule, fF",
         [f"{s['ruled_per_mm']:.1f}" if s["ruled_per_mm"] is not None else "-" for s in summaries])
    line("to signal nets a mm, trunks without it, fF",
         [f"{s['unruled_per_mm']:.1f}" if s["unruled_per_mm"] is not None else "-" for s in summaries])
    for rank in range(LISTED):
        line(f"trunk and signal net, largest {rank + 1}, fF",
             [f"{s['pairs'][rank][0]:.2f}" if len(s["pairs"]) > rank else "-" for s in summaries])
    line("ruled wire written as taper, mm", [f"{s['taper']:.2f} of {s['ruled_length']:.2f}" for s in summaries])
    line("ruled wire pairs closer than the rule", [len(s["below"]) for s in summaries])
    line("closest of those, um",
         [f"{microns(s['below'][0][0], s['layout']):.3f}" if s["below"] else "-" for s in summaries])


def run_coupling(options):
    prefix = "trunk-coupling"
    if not options.layouts or len(options.layouts) % 2:
        fail(prefix, "give the DEF and SPEF files in pairs")
    sinks = register_clock_pins(prefix, options.liberty)
    if not sinks:
        fail(prefix, "no register clock pins in the Liberty files")
    pairs = list(zip(options.layouts[0::2], options.layouts[1::2]))
    labels = options.label or [f"{Path(path).parent.name}/{Path(path).stem}" for path, _ in pairs]
    if len(labels) != len(pairs):
        fail(prefix, "give one label for each DEF and SPEF pair")
    summaries = [coupling_summary(options, def_path, spef_path, sinks) for def_path, spef_path in pairs]
    for label, (def_path, spef_path) in zip(labels, pairs):
        print(f"{label}: {def_path} with {spef_path}")
    print("Trunks are clock nets that reach no register or memory clock pin.")
    print()
    print_columns(summaries, labels)

    for label, summary in zip(labels, summaries):
        layout = summary["layout"]
        print()
        print(f"{label}, largest couplings of a trunk and a signal net")
        for value, name, other in summary["pairs"][:options.top]:
            rule = "ruled" if name in summary["ruled"] else "not ruled"
            print(f"  {value:7.2f} fF  {name} ({rule}) from {other}")
        if summary["below"]:
            layers = defaultdict(int)
            for *_, (_, _, layer) in summary["below"]:
                layers[layer] += 1
            print(f"{label}, ruled wire closer than the rule: "
                  + ", ".join(f"{count} pairs on {layer}" for layer, count in sorted(layers.items())))
            for gap, run, rule, trunk, (name, other, layer) in summary["below"][:options.top]:
                print(f"  {other} to {name} on {layer}: {microns(gap, layout):.3f} um (rule {microns(rule, layout):.3f})"
                      f" over {microns(run, layout):.2f} um at ({microns(trunk[0], layout):.2f},"
                      f" {microns(trunk[1], layout):.2f})")

    if options.table:
        with open(options.table, "w") as file:
            file.write("layout\ttrunk\truled\twire_um\tto_clock_fF\tto_signal_fF\tlargest_aggressor\tlargest_fF\n")
            for label, summary in zip(labels, summaries):
                for name, is_ruled, to_clock, to_signal, aggressors, length in summary["rows"]:
                    value, largest = aggressors[0] if aggressors else (0.0, "-")
                    file.write(f"{label}\t{name}\t{int(is_ruled)}\t{length * 1e3:.1f}\t{to_clock:.3f}\t{to_signal:.3f}"
                               f"\t{largest}\t{value:.3f}\n")


# Signal nets beside ruled trunks, written out without their routes

def run_pick(options):
    prefix = "trunk-pick"
    layout = Layout(prefix, options.layout, options.lef)
    ruled = {name for name, net in layout.nets.items() if net.rule}
    if not ruled:
        fail(prefix, f"no net of {options.layout} has a non-default rule")
    layers = set(options.layers.split(",")) if options.layers else set(layout.technology.routing)
    candidates = [name for name, net in layout.nets.items()
                  if net.use == "SIGNAL" and net.routed and 2 <= len(net.pins) <= options.max_pins
                  and not any(inst == "PIN" for inst, _ in net.pins)]
    reach = defaultdict(int, {layer: round(options.reach * layout.units) for layer in layers})
    best = {}
    for (trunk, name, layer), (gap, run, rule, _, _) in closest_pairs(layout, ruled, candidates, reach).items():
        if run >= options.run * layout.units and gap >= rule and (name not in best or run > best[name][0]):
            best[name] = (run, gap, trunk, layer)

    # Longest runs first, one net a trunk
    chosen = []
    trunks = set()
    for name, (run, gap, trunk, layer) in sorted(best.items(), key=lambda item: (-item[1][0], item[0])):
        if trunk in trunks or layout.nets[name].length > options.max_length * layout.units:
            continue
        chosen.append((name, trunk, layer, gap, run))
        trunks.add(trunk)
        if len(chosen) == options.count:
            break
    if len(chosen) < options.count:
        fail(prefix, f"only {len(chosen)} signal nets run beside a ruled trunk, {options.count} asked")

    # The router and the splice match the names as the DEF writes them, escapes included
    with open(options.nets, "w") as file:
        file.write(f"# signal nets beside ruled trunks in {options.layout}, routes taken off\n")
        for name, trunk, layer, gap, run in chosen:
            file.write(f"{layout.nets[name].written}\n")
            print(f"{prefix}: {name} beside {trunk} on {layer}, {microns(gap, layout):.3f} um apart"
                  f" over {microns(run, layout):.1f} um")

    names = {name for name, *_ in chosen}
    body = []
    for name, entry in layout.entries:
        if name in names:
            kept = []
            routing = False
            for line in entry.splitlines(keepends=True):
                stripped = line.strip()
                if stripped.startswith(("+ ROUTED", "+ FIXED", "+ COVER")):
                    routing = True
                elif routing and not stripped.startswith("NEW"):
                    routing = False
                if not routing:
                    kept.append(line)
            entry = "".join(kept).rstrip()
            if "+ ROUTED" in entry or "+ FIXED" in entry:
                fail(prefix, f"cannot take the route of {name} off")
            entry = (entry if entry.endswith(";") else entry + " ;") + "\n"
        body.append(entry)
    start, end = layout.body_span
    Path(options.edited).write_text(layout.text[:start] + "".join(body) + layout.text[end:])
    print(f"{prefix}: {len(chosen)} nets written without routes to {options.edited}")


# Rerouted nets against the ruled trunks

def run_check(options):
    prefix = "check-trunk-rule"
    layout = Layout(prefix, options.layout, options.lef)
    with open(options.nets) as file:
        nets = [plain(line.strip()) for line in file if line.strip() and not line.startswith("#")]
    if not nets:
        fail(prefix, f"{options.nets} names no rerouted net")
    missing = [name for name in nets if name not in layout.nets
               or not layout.nets[name].shapes and len(layout.nets[name].pins) > 1]
    if missing:
        fail(prefix, f"rerouted nets without wires in {options.layout}: {' '.join(missing[:LISTED])}")
    ruled = {name for name, net in layout.nets.items() if net.rule and name not in nets}
    if not ruled:
        fail(prefix, f"no net of {options.layout} keeps a non-default rule, so the rule cannot be shown")
    if options.highest_layer:
        routing = layout.technology.routing
        above = set(routing[routing.index(options.highest_layer) + 1:])
        high = sorted({name for name in nets for shape in layout.nets[name].shapes if shape[0] in above})
        if high:
            fail(prefix, f"rerouted nets with wire above {options.highest_layer}: {' '.join(high[:LISTED])}")

    reach = defaultdict(int, {layer: round(options.reach * layout.units) for layer in layout.technology.routing})
    pairs = sorted((pair[0], key, pair) for key, pair in closest_pairs(layout, ruled, nets, reach).items())
    print(f"{len(nets)} rerouted nets against {len(ruled)} ruled nets in {options.layout}")
    for gap, (trunk, name, layer), (_, run, rule, _, box) in pairs[:options.top]:
        mark = ", closer than the rule" if gap < rule else ""
        print(f"  {name} to {trunk} on {layer}: {microns(gap, layout):.3f} um (rule {microns(rule, layout):.3f})"
              f" over {microns(run, layout):.2f} um at ({microns(box[0], layout):.3f}, {microns(box[1], layout):.3f}){mark}")
    below = [(gap, key) for gap, key, pair in pairs if gap < pair[2]]
    if below:
        gap, (trunk, name, layer) = below[0]
        fail(prefix, f"rerouted nets run closer than the rule to a ruled trunk in {plural(len(below), 'place')},"
                     f" the closest {name} to {trunk} on {layer} at {microns(gap, layout):.3f} um")
    if not pairs:
        fail(prefix, f"no rerouted net runs within {options.reach} um of a ruled trunk, so the rule is not shown")
    gap, (trunk, name, layer), pair = pairs[0]
    print(f"{prefix}: PASS, {plural(len(pairs), 'pair')} within {options.reach} um keep the rule,"
          f" the closest {name} to {trunk} on {layer} at {microns(gap, layout):.3f} um of {microns(pair[2], layout):.3f}")


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    commands = parser.add_subparsers(dest="command", required=True)

    coupling = commands.add_parser("coupling", help="coupling and spacing of the trunks of DEF and SPEF pairs, side by side")
    coupling.add_argument("layouts", nargs="+", help="DEF SPEF [DEF SPEF ...]")
    coupling.add_argument("--lef", action="append", default=[], help="technology LEF, for widths and vias")
    coupling.add_argument("--liberty", action="append", default=[], help="Liberty of the cells, memories and blocks")
    coupling.add_argument("--label", action="append", help="column name of each pair")
    coupling.add_argument("--top", type=int, default=10, help="lines listed for each layout")
    coupling.add_argument("--table", help="TSV of every trunk")

    pick = commands.add_parser("pick", help="signal nets beside ruled trunks, written without their routes")
    pick.add_argument("layout")
    pick.add_argument("--lef", action="append", default=[])
    pick.add_argument("--count", type=int, default=6)
    pick.add_argument("--layers", help="layers on which a net must run beside a trunk, separated by commas")
    pick.add_argument("--reach", type=float, default=1.5, help="widest gap to a trunk that counts as beside, um")
    pick.add_argument("--run", type=float, default=5.0, help="shortest parallel run, um")
    pick.add_argument("--max-pins", type=int, default=4)
    pick.add_argument("--max-length", type=float, default=300.0, help="longest wire of a picked net, um")
    pick.add_argument("--nets", required=True, help="list of the picked nets")
    pick.add_argument("--edited", required=True, help="DEF with the picked nets' routes taken off")

    check = commands.add_parser("check", help="spacing of rerouted nets to the ruled trunks")
    check.add_argument("layout")
    check.add_argument("--nets", required=True, help="list of the rerouted nets")
    check.add_argument("--lef", action="append", default=[])
    check.add_argument("--reach", type=float, default=2.0, help="widest gap that is reported, um")
    check.add_argument("--highest-layer", help="highest layer that a rerouted net may use")
    check.add_argument("--top", type=int, default=10)

    options = parser.parse_args()
    {"coupling": run_coupling, "pick": run_pick, "check": run_check}[options.command](options)


if __name__ == "__main__":
    main()
