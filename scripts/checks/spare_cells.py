#!/usr/bin/env python3
"""Spare cells of a level's DEF: groups, ties, clock gates, scan path, revision tie cells and reach."""

import argparse
import heapq
import math
import re
import sys
from pathlib import Path

GROUP_KINDS = {
    "inv_2": 2, "buf_4": 1, "nand2_2": 2, "nor2_2": 2, "nand3_1": 1, "nor3_2": 1, "a21oi_2": 1,
    "o21ai_1": 1, "xor2_1": 1, "mux2_2": 1, "sdfrbpq_1": 2, "slgcp_1": 1, "antennanp": 2, "tiehi": 2, "tielo": 2,
}
GROUP_CELL = re.compile(r"spare_(\d+)_(\d+)_(\w+)_(\d+)$")
PARTNER = re.compile(r"spare_revision_(\d+)$")
BUFFER = re.compile(r"sg13g2_(buf|inv)_\d+$")
SCAN_OUT = re.compile(r"scan_out\[\d+\]$")
ESCAPE = re.compile(r"\\(.)")
SWAPPED = {"E", "W", "FE", "FW"}
ORIENTATIONS = {"N", "S", "FN", "FS"} | SWAPPED
TIE_MASTERS = {"sg13g2_tiehi": "sg13g2_tielo", "sg13g2_tielo": "sg13g2_tiehi"}
PARTNER_SITES = 5
LISTED = 5
TIE_FANOUT = 8
DOMAIN_FLOPS = 16
SCAN_ENABLE = "scan_en"


class Unreadable(Exception):
    pass


def plain(name):
    return ESCAPE.sub(r"\1", name)


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


# LEF

class Macro:
    def __init__(self, name):
        self.name = name
        self.category = None
        self.size = None
        self.site = None
        self.pins = {}

    def signal_pins(self, direction):
        return [pin for pin, (way, use) in self.pins.items()
                if way == direction and use not in ("POWER", "GROUND")]


def read_lef(path, macros, sites):
    try:
        text = Path(path).read_text(errors="replace")
    except OSError as error:
        raise Unreadable(f"cannot read LEF {path} ({error.strerror})")
    macro = None
    pin = None
    site = None
    for number, line in enumerate(text.splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        key = words[0]
        try:
            if macro is None:
                if key == "MACRO" and ";" not in words:
                    macro = Macro(words[1])
                elif key == "SITE" and ";" not in words:
                    site = words[1]
                elif key == "SIZE" and site:
                    sites[site] = (float(words[1]), float(words[3]))
                elif key == "END" and site and words[1:2] == [site]:
                    site = None
                continue
            if pin is not None:
                if key == "DIRECTION":
                    macro.pins[pin][0] = words[1]
                elif key == "USE":
                    macro.pins[pin][1] = words[1]
                elif key == "END" and words[1:2] == [pin]:
                    pin = None
                continue
            if key == "PIN":
                pin = words[1]
                macro.pins[pin] = [None, "SIGNAL"]
            elif key == "CLASS":
                macro.category = words[1]
            elif key == "SIZE":
                macro.size = (float(words[1]), float(words[3]))
            elif key == "SITE":
                macro.site = words[1]
            elif key == "END" and words[1:2] == [macro.name]:
                if macro.size is None:
                    raise Unreadable(f"{path}: MACRO {macro.name} has no SIZE")
                macro.pins = {name: tuple(value) for name, value in macro.pins.items()}
                macros[macro.name] = macro
                macro = None
        except (IndexError, ValueError):
            raise Unreadable(f"{path} line {number}: cannot read '{line.strip()}'")
    if macro is not None:
        raise Unreadable(f"{path}: MACRO {macro.name} has no END")


# DEF

class Component:
    __slots__ = ("name", "master", "x", "y", "orient", "placed", "pins")

    def __init__(self, name, master):
        self.name = name
        self.master = master
        self.x = self.y = 0
        self.orient = "N"
        self.placed = False
        self.pins = {}


class Net:
    __slots__ = ("name", "use", "members", "ports")

    def __init__(self, name):
        self.name = name
        self.use = "SIGNAL"
        self.members = []
        self.ports = []


class Design:
    def __init__(self):
        self.name = None
        self.dbu = None
        self.components = {}
        self.nets = {}
        self.ports = {}
        self.port_direction = {}


def def_words(line):
    if "#" in line:
        line = re.split(r"(?:^|\s)#", line, 1)[0]
    words = line.split()
    if words and words[-1] != ";" and words[-1].endswith(";") and not words[-1].endswith("\\;"):
        words[-1:] = [words[-1][:-1], ";"]
    return words


def statements(lines, section):
    """Token lists of a section's statements, up to its END line."""
    pending = []
    start = None
    for number, line in lines:
        words = def_words(line)
        if not pending and words[:2] == ["END", section]:
            return
        for word in words:
            if start is None:
                start = number
            if word == ";":
                yield start, pending
                pending = []
                start = None
            else:
                pending.append(word)
    raise Unreadable(f"{section} has no END {section}")


def past_property(words, at):
    """Index of the next option after a PROPERTY list."""
    at += 2
    while at < len(words) and words[at] != "+":
        at += 1
    return at


def read_components(lines, design):
    for number, words in statements(lines, "COMPONENTS"):
        try:
            if words[0] != "-":
                raise ValueError
            component = Component(words[1], words[2])
            at = 3
            while at < len(words):
                if words[at] != "+":
                    raise ValueError
                option = words[at + 1]
                if option in ("PLACED", "FIXED", "COVER"):
                    if words[at + 2] != "(" or words[at + 5] != ")" or words[at + 6] not in ORIENTATIONS:
                        raise ValueError
                    component.x = int(words[at + 3])
                    component.y = int(words[at + 4])
                    component.orient = words[at + 6]
                    component.placed = True
                    at += 7
                elif option == "UNPLACED":
                    at += 2
                elif option in ("SOURCE", "WEIGHT", "REGION", "EEQMASTER", "MASKSHIFT"):
                    at += 3
                elif option == "HALO":
                    at += 7 if words[at + 2] == "SOFT" else 6
                elif option == "ROUTEHALO":
                    at += 5
                elif option == "PROPERTY":
                    at = past_property(words, at)
                else:
                    raise ValueError
            if at != len(words):
                raise ValueError
        except (IndexError, ValueError):
            raise Unreadable(f"COMPONENTS line {number} not understood: {' '.join(words)[:120]}")
        design.components[component.name] = component


NET_OPTIONS = {"USE": 1, "NONDEFAULTRULE": 1, "SOURCE": 1, "WEIGHT": 1, "ORIGINAL": 1, "PATTERN": 1,
               "ESTCAP": 1, "SHIELDNET": 1, "XTALK": 1, "FREQUENCY": 1}
ROUTING = {"ROUTED", "FIXED", "COVER", "NOSHIELD"}


def net_statements(lines):
    """Like statements(), leaving out the routing, which is most of the section."""
    pending = []
    start = None
    routing = False
    for number, line in lines:
        if routing and "+" not in line and ";" not in line:
            continue
        words = def_words(line)
        if not pending and words[:2] == ["END", "NETS"]:
            return
        for word in words:
            if start is None:
                start = number
            if word == ";":
                yield start, pending
                pending = []
                start = None
                routing = False
            elif routing:
                if word == "+":
                    routing = False
                    pending.append(word)
            else:
                pending.append(word)
                if word in ROUTING and len(pending) > 1 and pending[-2] == "+":
                    routing = True
    raise Unreadable("NETS has no END NETS")


def read_nets(lines, design):
    for number, words in net_statements(lines):
        try:
            if words[0] != "-" or words[1] == "MUSTJOIN":
                raise ValueError
            net = Net(words[1])
            at = 2
            while at < len(words) and words[at] == "(":
                if words[at + 1] == "PIN":
                    net.ports.append(words[at + 2])
                    at += 3
                else:
                    if words[at + 1] == "*":
                        raise ValueError
                    net.members.append((words[at + 1], words[at + 2]))
                    at += 3
                    if words[at:at + 2] == ["+", "SYNTHESIZED"]:
                        at += 2
                if words[at] != ")":
                    raise ValueError
                at += 1
            while at < len(words):
                if words[at] != "+":
                    raise ValueError
                option = words[at + 1]
                if option == "USE":
                    net.use = words[at + 2]
                if option in NET_OPTIONS:
                    at += 2 + NET_OPTIONS[option]
                elif option in ROUTING:
                    at += 2
                elif option == "PROPERTY":
                    at = past_property(words, at)
                else:
                    raise ValueError
            if at != len(words):
                raise ValueError
        except (IndexError, ValueError):
            raise Unreadable(f"NETS line {number} not understood: {' '.join(words)[:120]}")
        design.nets[net.name] = net


def read_pins(lines, design):
    for number, words in statements(lines, "PINS"):
        if len(words) < 2 or words[0] != "-":
            raise Unreadable(f"PINS line {number} not understood: {' '.join(words)[:120]}")
        net = direction = None
        for at in range(2, len(words) - 2):
            if words[at] == "+" and words[at + 1] == "NET":
                net = words[at + 2]
            elif words[at] == "+" and words[at + 1] == "DIRECTION":
                direction = words[at + 2]
        if net is None:
            raise Unreadable(f"PINS line {number}: pin {words[1]} has no NET")
        design.ports[words[1]] = net
        design.port_direction[words[1]] = direction


SKIPPED = {"VIAS", "NONDEFAULTRULES", "REGIONS", "BLOCKAGES", "SPECIALNETS", "GROUPS", "PROPERTYDEFINITIONS",
           "SLOTS", "FILLS", "STYLES", "SCANCHAINS", "PINPROPERTIES"}


def read_def(path):
    design = Design()
    declared = {}
    finished = False
    try:
        handle = open(path, errors="replace")
    except OSError as error:
        raise Unreadable(f"cannot read DEF {path} ({error.strerror})")
    with handle:
        lines = enumerate(handle, 1)
        for number, line in lines:
            words = def_words(line)
            if not words:
                continue
            key = words[0]
            try:
                if key == "DESIGN":
                    design.name = words[1]
                elif key == "UNITS":
                    design.dbu = int(words[3])
                elif key in ("COMPONENTS", "NETS", "PINS"):
                    declared[key] = int(words[1])
                    {"COMPONENTS": read_components, "NETS": read_nets, "PINS": read_pins}[key](lines, design)
                elif key in SKIPPED:
                    for number, line in lines:
                        if def_words(line)[:2] == ["END", key]:
                            break
                    else:
                        raise Unreadable(f"{key} has no END {key}")
                elif key == "END" and words[1:2] == ["DESIGN"]:
                    finished = True
                    break
            except (IndexError, ValueError):
                raise Unreadable(f"{path} line {number} not understood: {line.strip()[:120]}")
    if design.dbu is None:
        raise Unreadable(f"{path} has no UNITS")
    for section in ("COMPONENTS", "PINS", "NETS"):
        if section not in declared:
            raise Unreadable(f"{path} has no {section} section")
    if not finished:
        raise Unreadable(f"{path} has no END DESIGN, so it may be cut short")
    found = {"COMPONENTS": len(design.components), "PINS": len(design.ports), "NETS": len(design.nets)}
    for section, count in found.items():
        if count != declared[section]:
            raise Unreadable(f"{path} declares {declared[section]} {section} and holds {count}")
    return design


# Connectivity

class Level:
    def __init__(self, design, macros, sites):
        self.design = design
        self.macros = macros
        self.sites = sites
        self.dbu = design.dbu
        unknown = sorted({component.master for component in design.components.values()
                          if component.master not in macros})
        if unknown:
            raise Unreadable(f"{plural(len(unknown), 'master')} not in the LEFs: {', '.join(unknown[:LISTED])}")
        for net in design.nets.values():
            for name, pin in net.members:
                component = design.components.get(name)
                if component is None:
                    raise Unreadable(f"net {net.name} joins {name}, which is not a component")
                if pin not in macros[component.master].pins:
                    raise Unreadable(f"net {net.name} joins {name} pin {pin}, which {component.master} lacks")
                component.pins[pin] = net.name
        self.ported = {net for net in design.ports.values()}
        for net in design.nets.values():
            if net.ports:
                self.ported.add(net.name)
        self.port_chain = self.repeater_chains()
        self.plain_names = {}

    def repeater_chains(self):
        """Nets that carry a port's signal through buffers and inverters alone,
        from an input port forward and from an output port back."""
        chain = set()
        queue = []
        for net in self.design.nets.values():
            ways = {self.design.port_direction.get(port) for port in net.ports}
            if ways & {"INPUT", "INOUT"}:
                queue.append((net.name, "forward"))
            if ways & {"OUTPUT", "INOUT"}:
                queue.append((net.name, "back"))
        while queue:
            name, way = queue.pop()
            if (name, way) in chain:
                continue
            chain.add((name, way))
            for member, pin in self.design.nets[name].members:
                component = self.design.components[member]
                if not BUFFER.match(component.master):
                    continue
                direction = self.direction(member, pin)
                wanted = "INPUT" if way == "forward" else "OUTPUT"
                if direction != wanted:
                    continue
                for other, other_net in component.pins.items():
                    if other != pin and other_net and self.direction(member, other) in ("INPUT", "OUTPUT"):
                        queue.append((other_net, way))
        return {name for name, _ in chain}

    def master(self, component):
        return self.macros[component.master]

    def direction(self, name, pin):
        return self.macros[self.design.components[name].master].pins[pin][0]

    def drivers(self, net):
        found = [(name, pin) for name, pin in net.members if self.direction(name, pin) in ("OUTPUT", "INOUT")]
        found += [("PIN", port) for port in net.ports
                  if self.design.port_direction.get(port) in ("INPUT", "INOUT")]
        return found

    def net_of(self, component, pin):
        name = component.pins.get(pin)
        return self.design.nets[name] if name else None

    def size(self, component):
        width, height = self.master(component).size
        return (height, width) if component.orient in SWAPPED else (width, height)

    def centre(self, component):
        width, height = self.size(component)
        return component.x / self.dbu + width / 2, component.y / self.dbu + height / 2

    def find(self, name):
        if not self.plain_names:
            self.plain_names = {plain(key): key for key in self.design.components}
        return self.design.components.get(self.plain_names.get(plain(name)))


def kind_of(master):
    return master[len("sg13g2_"):] if master.startswith("sg13g2_") else master


class Faults:
    def __init__(self):
        self.found = {}

    def add(self, topic, text):
        print(f"spares: FAULT {text}")
        self.found.setdefault(topic, []).append(text)

    def summary(self):
        parts = []
        for topic, texts in self.found.items():
            if len(texts) == 1:
                parts.append(texts[0])
            else:
                parts.append(f"{len(texts)} {topic} faults, first {texts[0]}")
        return "; ".join(parts)


# Groups

def collect_groups(level, columns, rows, faults):
    groups = {}
    for component in level.design.components.values():
        name = component.name
        if not name.startswith("spare_") or PARTNER.match(name):
            continue
        match = GROUP_CELL.match(name)
        if not match:
            faults.add("name", f"{name} fits no spare group name")
            continue
        column, row, kind = int(match.group(1)), int(match.group(2)), match.group(3)
        if kind != kind_of(component.master):
            faults.add("name", f"{name} is a {component.master}")
        if column >= columns or row >= rows:
            faults.add("group", f"{name} lies outside the {columns}x{rows} grid")
            continue
        groups.setdefault((column, row), []).append(component)

    centres = {}
    for column in range(columns):
        for row in range(rows):
            group = f"spare_{column}_{row}"
            cells = groups.get((column, row))
            if not cells:
                faults.add("group", f"group {group} is missing")
                continue
            counts = {}
            for cell in cells:
                kind = kind_of(cell.master)
                counts[kind] = counts.get(kind, 0) + 1
            for kind, needed in GROUP_KINDS.items():
                if counts.get(kind, 0) < needed:
                    faults.add("group", f"group {group} has {counts.get(kind, 0)} {kind}, not {needed}")
            unplaced = [cell.name for cell in cells if not cell.placed]
            if unplaced:
                faults.add("group", f"group {group} has {plural(len(unplaced), 'unplaced cell')}, first {unplaced[0]}")
                continue
            points = [level.centre(cell) for cell in cells]
            x = sum(point[0] for point in points) / len(points)
            y = sum(point[1] for point in points) / len(points)
            spread = max(math.hypot(point[0] - x, point[1] - y) for point in points)
            centres[group] = (x, y)
            print(f"spares: group {group} at ({x:.2f}, {y:.2f}) um, {len(cells)} cells, "
                  f"farthest {spread:.1f} um from the centre")
    return groups, centres


def read_used(path, level, groups, faults):
    """Names in a metal change's list of used spares, each checked against the groups."""
    try:
        lines = Path(path).read_text().splitlines()
    except (OSError, UnicodeDecodeError) as error:
        raise Unreadable(f"cannot read the used list {path} ({getattr(error, 'strerror', None) or error})")
    spares = {cell.name for cells in groups.values() for cell in cells}
    used = set()
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) > 1:
            raise Unreadable(f"{path} line {number}: one instance a line, not '{line.strip()}'")
        name = words[0]
        if name in used:
            faults.add("used", f"{name} is twice in the used list")
        elif name not in spares:
            known = "a component" if name in level.design.components else "no component"
            faults.add("used", f"{name} in the used list is not a spare of a group ({known} of the DEF)")
        used.add(name)
    print(f"spares: {plural(len(used), 'used spare')} listed in {path}")
    return used


def is_flop(master):
    return master.startswith("sg13g2_sdfrbpq")


def is_clock_gate(master):
    return master.startswith("sg13g2_slgcp")


def is_tie(master):
    return master.startswith("sg13g2_tie")


def is_diode(master):
    return master.startswith("sg13g2_antenna")


def tie_nets_of(level, group, cells, used, faults):
    """The group's tie nets, each with the master of its tie cell."""
    nets = {}
    members = {cell.name for cell in cells}
    for cell in cells:
        if not is_tie(cell.master) or cell.name in used:
            continue
        for pin in level.master(cell).signal_pins("OUTPUT"):
            net = level.net_of(cell, pin)
            if net is None:
                continue
            nets[net.name] = cell.master
            strangers = [name for name, _ in net.members if name not in members]
            if strangers or net.ports:
                reached = (strangers + [f"PIN {port}" for port in net.ports])
                faults.add("tie", f"tie net {net.name} of {group} reaches {plural(len(reached), 'pin')} outside "
                                  f"the group, first {reached[0]}")
            if len(level.drivers(net)) != 1:
                faults.add("tie", f"tie net {net.name} of {group} has {len(level.drivers(net))} drivers")
    return nets


def check_tie_slots(level, cells, group, used, faults):
    # A metal change that enables the group's flip-flops moves GATE onto a
    # tie-high, which needs a slot under the fanout limit.
    loads = []
    for cell in cells:
        if cell.master != "sg13g2_tiehi" or cell.name in used:
            continue
        for pin in level.master(cell).signal_pins("OUTPUT"):
            net = level.net_of(cell, pin)
            loads.append((0 if net is None else len(net.members) - 1 + len(net.ports), cell.name, pin))
    if not any(count < TIE_FANOUT for count, _, _ in loads):
        drives = ", ".join(f"{name} {pin} drives {count}" for count, name, pin in loads) or "it has no tie-high"
        faults.add("tie", f"group {group} has no free tie-high slot ({drives})")


def check_gate(level, cell, tie_nets, group, faults):
    inputs = 0
    for pin, (direction, use) in level.master(cell).pins.items():
        if use in ("POWER", "GROUND"):
            continue
        net = level.net_of(cell, pin)
        if direction == "INPUT":
            inputs += 1
            if net is None:
                faults.add("gate", f"spare gate {cell.name} pin {pin} is open")
            elif net.name not in tie_nets:
                faults.add("gate", f"spare gate {cell.name} pin {pin} is on {net.name}, not a tie net of {group}")
        elif direction in ("OUTPUT", "INOUT"):
            if net is not None and (len(net.members) > 1 or net.ports):
                loads = plural(len(net.members) - 1 + len(net.ports), "load")
                faults.add("gate", f"unused spare gate {cell.name} output {pin} drives {loads} on {net.name}")
        else:
            faults.add("gate", f"{cell.master} pin {pin} has no direction in the LEF")
    return inputs


def drives(level, cell, pin):
    net = level.net_of(cell, pin)
    return net is not None and (len(net.members) > 1 or bool(net.ports))


def on_tie(level, net):
    return any(name != "PIN" and is_tie(level.design.components[name].master) for name, _ in level.drivers(net))


def check_used_cell(level, cell, spare_ties, faults):
    def fault(text):
        faults.add("used", f"used spare {cell.name} {text}")

    master = level.master(cell)
    for pin in master.signal_pins("INPUT"):
        net = level.net_of(cell, pin)
        if net is None:
            fault(f"pin {pin} is open")
        elif net.name in spare_ties:
            fault(f"pin {pin} is still on {net.name}, a tie net of {spare_ties[net.name]}")
        elif not level.drivers(net):
            fault(f"pin {pin} is on {net.name}, which has no driver")
    outputs = master.signal_pins("OUTPUT")
    if outputs and not any(drives(level, cell, pin) for pin in outputs):
        fault(f"drives nothing from {' or '.join(outputs)}")


# Clock domains

def trace_back(level, net, through_gates):
    """The port behind a net across buffers and inverters, and across clock gates if asked.

    Gives the port, the cells passed and, where the trace stops short of a port, the reason.
    """
    passed = []
    seen = set()
    while True:
        if net.name in seen:
            return None, passed, f"{net.name} loops back"
        seen.add(net.name)
        drivers = level.drivers(net)
        if len(drivers) != 1:
            return None, passed, f"{net.name} has {plural(len(drivers), 'driver')}"
        name, pin = drivers[0]
        if name == "PIN":
            return pin, passed, None
        component = level.design.components[name]
        if BUFFER.match(component.master):
            after = "A"
        elif through_gates and is_clock_gate(component.master) and pin == "GCLK":
            after = "CLK"
        else:
            return None, passed, f"{net.name} is driven by {name} {pin}, a {component.master}"
        passed.append(component)
        net = level.net_of(component, after)
        if net is None:
            return None, passed, f"{name} {after} is open"


def scan_flop_domains(level):
    """Centre and clock port of each scan flip-flop outside the spares."""
    found = []
    ports = {}
    for component in level.design.components.values():
        if not is_flop(component.master) or component.name.startswith("spare_") or not component.placed:
            continue
        net = level.net_of(component, "CLK")
        if net is not None and net.name not in ports:
            ports[net.name] = trace_back(level, net, True)[0]
        x, y = level.centre(component)
        found.append((x, y, ports[net.name] if net is not None else None))
    return found


def group_domain(flops, centre):
    """The clock port most common among the scan flip-flops nearest the centre.

    Of two ports with as many flip-flops, the one with the nearest flip-flop wins, as when the spares
    were placed.
    """
    x, y = centre
    nearest = heapq.nsmallest(DOMAIN_FLOPS, flops, key=lambda flop: math.hypot(flop[0] - x, flop[1] - y))
    counts = {}
    for _, _, port in nearest:
        counts[port] = counts.get(port, 0) + 1
    if not counts:
        return None, 0, 0
    port = max(counts, key=counts.get)
    return port, counts[port], len(nearest)


# Group members

def scan_enable_problem(level, net):
    port, passed, problem = trace_back(level, net, False)
    inverters = sum(1 for component in passed if component.master.startswith("sg13g2_inv"))
    if problem:
        return f"is not on PIN {SCAN_ENABLE} through buffers ({problem})"
    if plain(port) != SCAN_ENABLE:
        return f"comes from PIN {port}, not PIN {SCAN_ENABLE}"
    if inverters % 2:
        return f"takes PIN {SCAN_ENABLE} through {plural(inverters, 'inverter')}, so it is inverted"
    return None


def check_clock_gate(level, cell, tie_nets, group, domain, flops, used, spare_ties, faults):
    def fault(text):
        faults.add("clock gate", f"{'used' if cell.name in used else 'spare'} clock gate {cell.name} {text}")

    # GATE on scan_en beside SCE keeps the gate off outside shift, as a tie-low would
    for pin in ("GATE", "SCE"):
        net = level.net_of(cell, pin)
        if net is None:
            fault(f"{pin} is open")
            continue
        if pin == "GATE" and cell.name in used:
            if net.name in spare_ties:
                fault(f"GATE is still on {net.name}, a tie net of {spare_ties[net.name]}")
            elif not level.drivers(net):
                fault(f"GATE is on {net.name}, which has no driver")
            continue
        if net.name in tie_nets:
            fault(f"{pin} is on {net.name}, a tie net of {group}, not {SCAN_ENABLE}")
            continue
        problem = scan_enable_problem(level, net)
        if problem:
            fault(f"{pin} {problem}")

    net = level.net_of(cell, "CLK")
    if net is None:
        fault("CLK is open")
    else:
        port, passed, problem = trace_back(level, net, False)
        if problem:
            fault(f"CLK is not on a clock pin through buffers ({problem})")
        elif domain is not None and port != domain:
            fault(f"CLK comes from PIN {port}, not PIN {domain}, the clock of the flops around {group}")
        else:
            print(f"spares: {cell.name} CLK from PIN {port} through {plural(len(passed), 'buffer')}")

    net = level.net_of(cell, "GCLK")
    if net is None:
        fault("GCLK is open")
        return
    wanted = {(flop.name, "CLK") for flop in flops if flop.name not in used}
    allowed = {(flop.name, "CLK") for flop in flops}
    loads = [member for member in net.members if member != (cell.name, "GCLK")]
    loads += [("PIN", port) for port in net.ports]
    strangers = [f"{name} {pin}" for name, pin in loads if (name, pin) not in allowed]
    if strangers:
        fault(f"GCLK drives {plural(len(strangers), 'pin')} beside the flip-flops of {group}, first {strangers[0]}")
    for name, pin in sorted(wanted - set(loads)):
        fault(f"GCLK on {net.name} does not reach {name} {pin}")
    if len(level.drivers(net)) != 1:
        fault(f"GCLK is on {net.name}, which has {plural(len(level.drivers(net)), 'driver')}")


def follow_scan(level, cell, net):
    """Where a spare flip-flop's Q ends, or why it does not end well."""
    seen = set()
    hops = 0
    while True:
        if net.name in seen:
            return None, f"loops back to {net.name}"
        seen.add(net.name)
        loads = [(name, pin) for name, pin in net.members if (name, pin) != cell]
        loads += [("PIN", port) for port in net.ports]
        if len(loads) != 1:
            return None, f"net {net.name} has {plural(len(loads), 'load')}"
        name, pin = loads[0]
        if name == "PIN":
            if SCAN_OUT.match(plain(pin)):
                return f"PIN {pin}", hops
            return None, f"net {net.name} ends on PIN {pin}"
        master = level.design.components[name].master
        if is_flop(master) and pin == "SCD":
            return f"{name}/SCD", hops
        if master.startswith("sg13g2_buf_") and pin == "A":
            after = level.net_of(level.design.components[name], "X")
            if after is None:
                return None, f"buffer {name} drives nothing"
            cell = (name, "X")
            net = after
            hops += 1
            continue
        return None, f"net {net.name} ends on {name}/{pin}"


def check_flop(level, cell, tie_nets, gates, group, faults):
    net = level.net_of(cell, "D")
    if net is None or tie_nets.get(net.name) != "sg13g2_tielo":
        faults.add("flip-flop", f"spare flip-flop {cell.name} D is {'open' if net is None else 'on ' + net.name}, "
                                f"not a tie-low net of {group}")
    net = level.net_of(cell, "CLK")
    gated = {gate.pins["GCLK"] for gate in gates if "GCLK" in gate.pins}
    if net is None:
        faults.add("flip-flop", f"spare flip-flop {cell.name} CLK is open")
    elif net.name not in gated:
        own = " or ".join(f"{gate.name} GCLK" for gate in gates) or f"a clock gate of {group}"
        faults.add("flip-flop", f"spare flip-flop {cell.name} CLK is on {net.name}, not {own}")
    for pin in ("RESET_B", "SCE", "SCD"):
        net = level.net_of(cell, pin)
        if net is None:
            faults.add("flip-flop", f"spare flip-flop {cell.name} {pin} is open")
        elif not level.drivers(net):
            faults.add("flip-flop", f"spare flip-flop {cell.name} {pin} is on {net.name}, which has no driver")
        elif pin != "SCD" and on_tie(level, net):
            faults.add("flip-flop", f"spare flip-flop {cell.name} {pin} is on the tie net {net.name}")
    net = level.net_of(cell, "Q")
    if net is None:
        faults.add("flip-flop", f"spare flip-flop {cell.name} Q is open")
        return None
    end, detail = follow_scan(level, (cell.name, "Q"), net)
    if end is None:
        faults.add("flip-flop", f"spare flip-flop {cell.name} Q {detail}, not one scan input")
        return None
    return end, detail


def check_used_flop(level, cell, spare_ties, faults):
    def fault(text):
        faults.add("used", f"used spare flip-flop {cell.name} {text}")

    # D and CLK may be functional, while SCE and the place in the chain stay
    for pin in ("D", "CLK", "RESET_B", "SCE", "SCD"):
        net = level.net_of(cell, pin)
        if net is None:
            fault(f"{pin} is open")
        elif net.name in spare_ties:
            fault(f"{pin} is still on {net.name}, a tie net of {spare_ties[net.name]}")
        elif not level.drivers(net):
            fault(f"{pin} is on {net.name}, which has no driver")
        elif pin in ("CLK", "RESET_B", "SCE") and on_tie(level, net):
            fault(f"{pin} is on the tie net {net.name}")
        elif pin == "SCE":
            problem = scan_enable_problem(level, net)
            if problem:
                fault(f"SCE {problem}")

    net = level.net_of(cell, "Q")
    if net is None:
        fault("Q is open")
        return None
    ends = []
    loads = [(name, pin) for name, pin in net.members if name != cell.name]
    loads += [("PIN", port) for port in net.ports]
    for name, pin in loads:
        if name == "PIN":
            if SCAN_OUT.match(plain(pin)):
                ends.append((f"PIN {pin}", 0))
            continue
        master = level.design.components[name].master
        if is_flop(master) and pin == "SCD":
            ends.append((f"{name}/SCD", 0))
        elif master.startswith("sg13g2_buf_") and pin == "A":
            after = level.net_of(level.design.components[name], "X")
            end, hops = follow_scan(level, (name, "X"), after) if after else (None, 0)
            if end:
                ends.append((end, hops + 1))
    if len(ends) != 1:
        first = f", first {ends[0][0]}" if ends else ""
        fault(f"Q on {net.name} reaches {plural(len(ends), 'scan input')}, not one{first}")
        return None
    return ends[0][0], ends[0][1], len(loads) - 1


def check_groups(level, groups, centres, used, faults):
    gates = inputs = clock_gates = flops = diodes = 0
    listed = {}
    scan_flops = scan_flop_domains(level)

    # Tie nets of every group first, since a used cell must be off all of them
    ties = {}
    spare_ties = {}
    for (column, row), cells in sorted(groups.items()):
        group = f"spare_{column}_{row}"
        ties[group] = tie_nets_of(level, group, cells, used, faults)
        spare_ties.update({net: group for net in ties[group]})

    for (column, row), cells in sorted(groups.items()):
        group = f"spare_{column}_{row}"
        tie_nets = ties[group]
        check_tie_slots(level, cells, group, used, faults)
        own_gates = [cell for cell in cells if is_clock_gate(cell.master)]
        own_flops = [cell for cell in cells if is_flop(cell.master)]

        # Clock domain of the flops around the group
        domain = None
        if group in centres:
            domain, count, nearest = group_domain(scan_flops, centres[group])
            if nearest == 0:
                faults.add("domain", f"group {group} has no clock domain, as there are no scan flip-flops "
                                     f"outside the spares")
            elif domain is None:
                faults.add("domain", f"group {group} has no clock domain, as CLK of {count} of its {nearest} "
                                     f"nearest scan flip-flops reaches no pin")
            else:
                print(f"spares: group {group} in the {domain} domain, {count} of its {nearest} nearest "
                      f"scan flip-flops")

        for cell in cells:
            if cell.name in used:
                kind = kind_label(cell.master)
                listed[kind] = listed.get(kind, 0) + 1
                if is_clock_gate(cell.master):
                    check_clock_gate(level, cell, tie_nets, group, domain, own_flops, used, spare_ties, faults)
                elif is_flop(cell.master):
                    end = check_used_flop(level, cell, spare_ties, faults)
                    if end:
                        through = f" through {plural(end[1], 'buffer')}" if end[1] else ""
                        print(f"spares: used {cell.name} Q to {end[0]}{through} and "
                              f"{plural(end[2], 'functional load')}")
                else:
                    check_used_cell(level, cell, spare_ties, faults)
                continue
            if is_tie(cell.master):
                continue
            if is_diode(cell.master):
                diodes += 1
                pins = level.master(cell).signal_pins("INPUT") + level.master(cell).signal_pins("OUTPUT")
                joined = [pin for pin in pins if pin in cell.pins]
                if joined:
                    faults.add("diode", f"spare diode {cell.name} pin {joined[0]} is on {cell.pins[joined[0]]}")
            elif is_clock_gate(cell.master):
                clock_gates += 1
                check_clock_gate(level, cell, tie_nets, group, domain, own_flops, used, spare_ties, faults)
            elif is_flop(cell.master):
                flops += 1
                end = check_flop(level, cell, tie_nets, own_gates, group, faults)
                if end:
                    through = f" through {plural(end[1], 'buffer')}" if end[1] else ""
                    print(f"spares: {cell.name} Q to {end[0]}{through}")
            else:
                gates += 1
                inputs += check_gate(level, cell, tie_nets, group, faults)
    print(f"spares: {gates} spare gates with {inputs} inputs, {plural(clock_gates, 'clock gate')}, "
          f"{flops} spare flip-flops, {diodes} spare diodes")
    if used:
        print(f"spares: used {', '.join(plural(count, kind) for kind, count in sorted(listed.items()))}")


# Revision

def outside_loads(level, cell):
    loads = []
    for pin in level.master(cell).signal_pins("OUTPUT"):
        net = level.net_of(cell, pin)
        if net is not None:
            loads += [name for name, _ in net.members if name != cell.name and not name.startswith("spare_")]
            loads += [f"PIN {port}" for port in net.ports]
    return loads


def check_revision(level, value, bits, pattern, faults):
    # Each bit's load sits on the named tie cell or on its partner, whichever
    # has the polarity of the value, so a metal change can flip the bit.
    found = []
    for bit in range(bits):
        reads = value >> bit & 1
        wanted = "sg13g2_tiehi" if reads else "sg13g2_tielo"
        name = pattern.replace("{bit}", str(bit))
        tie = level.find(name)
        partner = level.design.components.get(f"spare_revision_{bit}")
        problems = []
        if tie is None:
            problems.append(f"no tie cell {name}")
        else:
            found.append((tie, "revision tie", f"revision_{bit}"))
            if tie.master not in TIE_MASTERS:
                problems.append(f"{tie.name} is a {tie.master}, not a tie cell")
        if partner is None:
            problems.append(f"partner spare_revision_{bit} is missing")
        else:
            found.append((partner, "revision partner", f"revision_{bit}"))
            if tie is not None and tie.master in TIE_MASTERS and partner.master != TIE_MASTERS[tie.master]:
                problems.append(f"partner {partner.name} is a {partner.master}, not {TIE_MASTERS[tie.master]}")

        # The load on the cell of the value's polarity, the other cell idle
        carrier = idle = None
        if not problems:
            carrier, idle = (tie, partner) if tie.master == wanted else (partner, tie)
            busy = [pin for pin in level.master(idle).signal_pins("OUTPUT") if drives(level, idle, pin)]
            if not outside_loads(level, carrier) and busy:
                problems.append(f"the load is on {idle.name}, a {idle.master}, so the bit reads {1 - reads}, "
                                f"not {reads}")
            else:
                if not outside_loads(level, carrier):
                    problems.append(f"{carrier.name}, the {wanted} of the bit, drives no load outside the spares")
                for pin in busy:
                    problems.append(f"{idle.name} output {pin} is on {level.net_of(idle, pin).name}, "
                                    f"though the bit reads {reads} from {carrier.name}")

        gap = None
        if tie is not None and partner is not None:
            if not (tie.placed and partner.placed):
                problems.append("the tie cell or its partner is unplaced")
            elif tie.y != partner.y:
                problems.append(f"partner {partner.name} is not in the row of {tie.name}")
            else:
                site = level.sites.get(level.master(tie).site)
                if site is None:
                    raise Unreadable(f"no SITE {level.master(tie).site} of {tie.master} in the LEFs")
                tie_left = tie.x / level.dbu
                partner_left = partner.x / level.dbu
                tie_right = tie_left + level.size(tie)[0]
                partner_right = partner_left + level.size(partner)[0]
                gap = max(0.0, partner_left - tie_right, tie_left - partner_right)
                if gap > PARTNER_SITES * site[0] + 1e-6:
                    problems.append(f"partner {partner.name} is {gap:.2f} um from {tie.name}, over "
                                    f"{PARTNER_SITES} sites")
        if problems:
            for problem in problems:
                faults.add("revision", f"revision bit {bit}: {problem}")
        elif carrier is tie:
            print(f"spares: revision bit {bit} {tie.master} {tie.name}, partner {partner.name} {partner.master} "
                  f"{gap:.2f} um away")
        else:
            print(f"spares: revision bit {bit} reads {reads} from {carrier.name} {carrier.master}, "
                  f"{idle.name} {idle.master} idle {gap:.2f} um away")
    return found


# Reach

def left_out(level, component, area):
    master = level.master(component)
    if component.name.startswith("spare_"):
        return "spares"
    if master.category == "BLOCK":
        return "macros"
    if master.name.startswith(("sg13g2_fill_", "sg13g2_decap_")):
        return "fill"
    if is_diode(master.name):
        return "antenna diodes"
    if is_tie(master.name):
        return "tie cells"
    if BUFFER.match(master.name):
        outputs = [level.net_of(component, pin) for pin in master.signal_pins("OUTPUT")]
        if any(net is not None and net.use == "CLOCK" for net in outputs):
            return "clock tree buffers"
        if any(net in level.port_chain for net in component.pins.values()):
            return "buffers and inverters on a port"
        x, y = level.centre(component)
        if not (area[0] <= x <= area[2] and area[1] <= y <= area[3]):
            return "channel repeaters"
    return None


def check_reach(level, centres, reach, area, faults):
    if not centres:
        faults.add("reach", "no spare group to measure the reach from")
        return 0, 0.0
    excluded = {}
    measured = 0
    largest = (0.0, None, None)
    beyond = []
    unplaced = []
    points = list(centres.items())
    for component in level.design.components.values():
        reason = left_out(level, component, area)
        if reason:
            excluded[reason] = excluded.get(reason, 0) + 1
            continue
        if not component.placed:
            unplaced.append(component.name)
            continue
        x, y = level.centre(component)
        distance, group = min((math.hypot(x - gx, y - gy), name) for name, (gx, gy) in points)
        measured += 1
        if distance > largest[0]:
            largest = (distance, component, group)
        if distance > reach:
            beyond.append((distance, component, group))
    order = ("spares", "macros", "fill", "antenna diodes", "tie cells", "clock tree buffers", "buffers and inverters on a port",
             "channel repeaters")
    print("spares: left out of the reach: " + ", ".join(f"{excluded.get(reason, 0)} {reason}" for reason in order))
    distance, component, group = largest
    if component is not None:
        x, y = level.centre(component)
        print(f"spares: reach of {measured} cells, largest {distance:.1f} um ({component.name} "
              f"{component.master} at {x:.2f}, {y:.2f} from {group})")
    else:
        print("spares: reach of 0 cells")
    if unplaced:
        faults.add("reach", f"{plural(len(unplaced), 'logic cell')} unplaced, first {unplaced[0]}")
    if beyond:
        beyond.sort(key=lambda item: -item[0])
        for distance, component, group in beyond[:LISTED]:
            x, y = level.centre(component)
            print(f"spares: beyond reach {component.name} {component.master} at ({x:.2f}, {y:.2f}) um, "
                  f"{distance:.1f} um from {group}")
        faults.add("reach", f"{plural(len(beyond), 'cell')} beyond {reach:g} um of a spare group, worst "
                            f"{beyond[0][1].name} at {beyond[0][0]:.1f} um")
    return measured, largest[0]


# Listing

def kind_label(master):
    if is_flop(master):
        return "flip-flop"
    if is_clock_gate(master):
        return "clock gate"
    if is_tie(master):
        return "tie"
    if is_diode(master):
        return "diode"
    return "gate"


def write_list(path, level, groups, revision):
    rows = []
    for (column, row), cells in sorted(groups.items()):
        for cell in sorted(cells, key=lambda cell: cell.name):
            rows.append((cell, kind_label(cell.master), f"spare_{column}_{row}"))
    known = {id(cell) for cell, _, _ in revision}
    rows += revision
    for component in level.design.components.values():
        if PARTNER.match(component.name) and id(component) not in known:
            rows.append((component, "revision partner", "revision_" + PARTNER.match(component.name).group(1)))
    try:
        with open(path, "w") as out:
            out.write("name\tmaster\tkind\tgroup\tx_um\ty_um\torientation\n")
            for cell, kind, group in rows:
                out.write(f"{cell.name}\t{cell.master}\t{kind}\t{group}\t{cell.x / level.dbu:.3f}\t"
                          f"{cell.y / level.dbu:.3f}\t{cell.orient}\n")
    except OSError as error:
        raise Unreadable(f"cannot write {path} ({error.strerror})")
    print(f"spares: {len(rows)} cells listed in {path}")


def parse_grid(text):
    match = re.fullmatch(r"(\d+)x(\d+)", text)
    if not match or int(match.group(1)) < 1 or int(match.group(2)) < 1:
        raise argparse.ArgumentTypeError(f"grid {text!r} is not COLUMNSxROWS")
    return int(match.group(1)), int(match.group(2))


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("def_file", metavar="DEF")
    parser.add_argument("--lef", action="append", default=[], help="LEF with the masters; repeat for each")
    parser.add_argument("--grid", type=parse_grid, required=True, help="COLUMNSxROWS of spare groups")
    parser.add_argument("--reach", type=float, required=True, help="largest distance from a cell to a group, um")
    parser.add_argument("--area", type=float, nargs=4, required=True, metavar=("X0", "Y0", "X1", "Y1"),
                        help="area of the grid, um; buffers outside it are channel repeaters")
    parser.add_argument("--revision", type=lambda text: int(text, 0), help="revision value, such as 0x21")
    parser.add_argument("--revision-bits", type=int, default=8)
    parser.add_argument("--revision-cell", help="name of a revision bit's tie cell, with {bit} for the bit")
    parser.add_argument("--list", help="TSV of the spares and revision tie cells to write")
    parser.add_argument("--used", help="a metal change's list of used spares, one instance a line")
    options = parser.parse_args()
    if options.revision is not None and (not options.revision_cell or "{bit}" not in options.revision_cell):
        print("check-spares: FAIL, --revision needs --revision-cell with {bit} in it")
        return 1

    try:
        macros = {}
        sites = {}
        if not options.lef:
            raise Unreadable("no LEF given")
        for lef in options.lef:
            read_lef(lef, macros, sites)
        design = read_def(options.def_file)
        level = Level(design, macros, sites)
        columns, rows = options.grid
        print(f"spares: {design.name}, {len(design.components)} components, {len(design.nets)} nets, "
              f"{len(design.ports)} pins, {columns}x{rows} grid")

        faults = Faults()
        groups, centres = collect_groups(level, columns, rows, faults)
        used = read_used(options.used, level, groups, faults) if options.used else set()
        check_groups(level, groups, centres, used, faults)
        revision = []
        if options.revision is not None:
            revision = check_revision(level, options.revision, options.revision_bits, options.revision_cell, faults)
        else:
            partners = [name for name in design.components if PARTNER.match(name)]
            if partners:
                print(f"spares: {len(partners)} revision partners, not checked without --revision")
        measured, largest = check_reach(level, centres, options.reach, options.area, faults)
        if options.list:
            write_list(options.list, level, groups, revision)
    except Unreadable as error:
        print(f"check-spares: FAIL, {error}")
        return 1

    if faults.found:
        print(f"check-spares: FAIL, {faults.summary()}")
        return 1
    summary = f"{design.name}, {len(centres)} groups on a {columns}x{rows} grid"
    if options.used:
        summary += f", {plural(len(used), 'used spare')}"
    if options.revision is not None:
        summary += f", revision 0x{options.revision:02x} in {options.revision_bits} tie cells with partners"
    summary += f", {measured} cells within {options.reach:g} um of a group (largest {largest:.1f} um)"
    print(f"check-spares: PASS {summary}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
