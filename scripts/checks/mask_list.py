#!/usr/bin/env python3
"""The masks that differ between two GDS files of a level, as for a metal-only change."""

import argparse
import os
import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from pathlib import Path

try:
    import klayout.db as db
except ImportError:
    print("mask-list: FAIL, KLayout's Python module (klayout.db) is not installed")
    sys.exit(1)

LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
SOURCE = re.compile(r"^\s*(\d+)/(\d+)")
WIRING = {"Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2",
          "TopMetal1", "TopMetal2"}
TILE_UM = 250.0
SMALL_CHANGE = 50000
LISTED = 5


class Unreadable(Exception):
    pass


def read_layer_names(path):
    """Kit name of each GDS layer and datatype, such as Metal1.drawing for 8/0."""
    try:
        root = ElementTree.parse(path).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise Unreadable(f"cannot read the layer properties {path} ({error})")
    names = {}
    for entry in root.iter("properties"):
        name = entry.findtext("name")
        match = SOURCE.match(entry.findtext("source") or "")
        if name and match:
            names.setdefault((int(match.group(1)), int(match.group(2))), name.strip())
    if not names:
        raise Unreadable(f"no named layers in {path}")
    return names


def plural(count, noun):
    return f"{count} {noun}{'' if count == 1 else 's'}"


def mask_of(name):
    return name.split(".", 1)[0]


class Side:
    """One GDS file: its top, the cells below it and the top's instances."""

    def __init__(self, path, top_name):
        if not Path(path).is_file():
            raise Unreadable(f"cannot read {path}")
        started = time.time()
        self.layout = db.Layout()
        try:
            self.layout.read(path)
        except RuntimeError as error:
            raise Unreadable(f"cannot read {path} ({error})")
        tops = self.layout.top_cells()
        if top_name:
            self.top = self.layout.cell(top_name)
            if self.top is None:
                raise Unreadable(f"{path} has no cell {top_name}")
        elif len(tops) == 1:
            self.top = tops[0]
        else:
            raise Unreadable(f"{path} has {len(tops)} top cells ({', '.join(cell.name for cell in tops[:LISTED])}); "
                             f"name one with --top")
        self.names = [self.layout.cell(index).name for index in range(self.layout.cells())]
        self.layers = {}
        for index in self.layout.layer_indexes():
            info = self.layout.get_info(index)
            self.layers[(info.layer, info.datatype)] = index
        self.below = {self.layout.cell(index).name: index for index in self.top.called_cells()}

        # Instances of each cell, by child name and placement, and how often each cell occurs flat
        self.instances = {}
        self.count = {self.top.cell_index(): 1}
        for index in [self.top.cell_index()] + sorted(self.top.called_cells(),
                                                       key=lambda index: self.layout.cell(index).hierarchy_levels(),
                                                       reverse=True):
            cell = self.layout.cell(index)
            placed = Counter()
            for instance in cell.each_inst():
                text = str(instance.cell_inst).split(" ", 1)[1]
                placed[(self.names[instance.cell_index], text)] += 1
                self.count[instance.cell_index] = (self.count.get(instance.cell_index, 0)
                                                   + self.count.get(index, 0) * instance.size())
            self.instances[cell.name] = placed
        self.seconds = time.time() - started

    def layers_of(self, name):
        """Layers with shapes in a cell or below it."""
        cell = self.layout.cell(name)
        return {key for key, index in self.layers.items() if not cell.begin_shapes_rec(index).at_end()}

    def flat_shapes(self, key):
        index = self.layers.get(key)
        if index is None:
            return 0
        return sum(self.layout.cell(cell).shapes(index).size() * count for cell, count in self.count.items())

    def own(self, cell, key, box=None):
        """A cell's own shapes on a layer, as a region, within a box if given."""
        index = self.layers.get(key)
        if index is None:
            return db.Region()
        if box is None:
            return db.Region(cell.shapes(index))
        shapes = db.RecursiveShapeIterator(self.layout, cell, index, box, True)
        shapes.max_depth = 0
        return db.Region(shapes)

    def texts(self, cell, key, below=False):
        index = self.layers.get(key)
        if index is None:
            return []
        shapes = db.RecursiveShapeIterator(self.layout, cell, index)
        if not below:
            shapes.max_depth = 0
        shapes.shape_flags = db.Shapes.STexts
        found = []
        while not shapes.at_end():
            found.append(str(shapes.shape().text.transformed(shapes.trans())))
            shapes.next()
        return sorted(found)

    def empty(self, cell, key):
        index = self.layers.get(key)
        return index is None or cell.shapes(index).is_empty()

    def within(self, cell, key, search):
        index = self.layers.get(key)
        if index is None:
            return db.Region()
        return db.Region(db.RecursiveShapeIterator(self.layout, cell, index, search, True))


def compare_cells(old, new, keys):
    """Child cells of both tops whose own shapes, texts or instances differ."""
    changed = {}
    for name in sorted(set(old.below) & set(new.below)):
        old_cell = old.layout.cell(name)
        new_cell = new.layout.cell(name)
        layers = set()
        for key in keys:
            if old.empty(old_cell, key) and new.empty(new_cell, key):
                continue
            if not (old.own(old_cell, key) ^ new.own(new_cell, key)).is_empty():
                layers.add(key)
            elif old.texts(old_cell, key) != new.texts(new_cell, key):
                layers.add(key)
        placed = old.instances[name] != new.instances[name]
        if layers or placed:
            changed[name] = (layers, placed)
    return changed


def delta_cell(side, extra, name):
    """A cell outside the hierarchy with the top's instances that the other side lacks."""
    cell = side.layout.create_cell(name)
    for instance in side.top.each_inst():
        key = (side.names[instance.cell_index], str(instance.cell_inst).split(" ", 1)[1])
        if extra.get(key, 0) > 0:
            extra[key] -= 1
            cell.insert(instance.cell_inst)
    return cell


def tiles(box, size):
    if box.empty():
        return
    step = round(size)
    y = box.bottom
    while y < box.top:
        x = box.left
        while x < box.right:
            yield db.Box(x, y, min(x + step, box.right), min(y + step, box.top))
            x += step
        y += step


def layer_differs(old, new, old_delta, new_delta, key, area, tile):
    """Whether the two tops differ on a layer, found from the own shapes and the changed instances.

    The tops differ at most where the own shapes and changed instances differ,
    so only those places are searched again with everything below the tops.
    """
    for box in tiles(area, tile):
        candidate = ((old.own(old.top, key, box) + old.within(old_delta, key, box))
                     ^ (new.own(new.top, key, box) + new.within(new_delta, key, box))) & db.Region(box)
        if candidate.is_empty():
            continue
        search = db.Region([polygon.bbox() for polygon in candidate.each()])
        search.merge()
        if not ((old.within(old.top, key, search) ^ new.within(new.top, key, search)) & candidate).is_empty():
            return True
    return False


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("old", help="GDS of the release the change starts from")
    parser.add_argument("new", help="GDS after the change")
    parser.add_argument("--allowed", default="", help="masks the change may touch, such as Metal2,Via1")
    parser.add_argument("--top", help="top cell, if a file has more than one")
    parser.add_argument("--labels", default="old,new", help="names of the two files in the table")
    parser.add_argument("--layers", help="the kit's layer properties (.lyp); by default from PDK_ROOT")
    parser.add_argument("--report", help="file to write the table to as well")
    options = parser.parse_args()
    allowed = {word.strip() for word in options.allowed.split(",") if word.strip()}
    labels = [word.strip() for word in options.labels.split(",")]
    if len(labels) != 2:
        print("mask-list: FAIL, --labels takes two names")
        return 1

    lines = []

    def say(text):
        print(text, flush=True)
        lines.append(text)

    # Run times go to stderr, so that the report repeats exactly from run to run
    def timing(text):
        print(text, file=sys.stderr, flush=True)

    try:
        if options.layers:
            properties = options.layers
        elif os.environ.get("PDK_ROOT"):
            properties = os.path.join(os.environ["PDK_ROOT"], LAYER_PROPERTIES)
        else:
            raise Unreadable("no --layers and no PDK_ROOT to find the kit's layer names")
        names = read_layer_names(properties)
        known = {mask_of(name) for name in names.values()}
        strange = sorted(allowed - known)
        if strange:
            raise Unreadable(f"--allowed names {', '.join(strange)}, not masks of the kit")

        old = Side(options.old, options.top)
        new = Side(options.new, options.top)
        say(f"mask-list: {labels[0]} {options.old}, top {old.top.name}, {len(old.below)} cells below it")
        say(f"mask-list: {labels[1]} {options.new}, top {new.top.name}, {len(new.below)} cells below it")
        timing(f"mask-list: read in {old.seconds:.1f} s and {new.seconds:.1f} s")
        if old.top.name != new.top.name:
            raise Unreadable(f"the tops differ in name ({old.top.name}, {new.top.name})")
        if abs(old.layout.dbu - new.layout.dbu) > 1e-12:
            raise Unreadable(f"the database units differ ({old.layout.dbu}, {new.layout.dbu} um)")
        keys = sorted(set(old.layers) | set(new.layers))
        problems = []

        # Child cells
        started = time.time()
        changed = compare_cells(old, new, keys)
        for name, (layers, placed) in changed.items():
            what = ", ".join(names.get(key, f"{key[0]}/{key[1]}") for key in sorted(layers))
            parts = ([f"shapes on {what}"] if layers else []) + (["its instances"] if placed else [])
            problems.append(f"cell {name} differs in {' and '.join(parts)}")
        only = sorted(set(new.below) - set(old.below)), sorted(set(old.below) - set(new.below))
        for cells, side in zip(only, labels[::-1]):
            if cells:
                say(f"mask-list: {plural(len(cells), 'cell')} in {side} alone, first {', '.join(cells[:LISTED])}")
        say(f"mask-list: {len(set(old.below) & set(new.below))} child cells compared, {len(changed)} differ")
        timing(f"mask-list: child cells compared in {time.time() - started:.1f} s")

        # Instances of the top. Vias are cells of their own here, so a metal
        # change adds and removes instances of them, and their shapes are
        # compared layer by layer below. Every other cell must stay in place.
        started = time.time()
        removed = old.instances[old.top.name] - new.instances[new.top.name]
        added = new.instances[new.top.name] - old.instances[old.top.name]
        changes = {}
        for (cell, _), count in removed.items():
            changes.setdefault(cell, [0, 0])[0] += count
        for (cell, _), count in added.items():
            changes.setdefault(cell, [0, 0])[1] += count
        placed = []
        for cell, (gone, come) in sorted(changes.items()):
            side = old if cell in old.below else new
            masks = {mask_of(names.get(key, "")) for key in side.layers_of(cell)}
            if side.layout.cell(cell).child_cells() or masks - WIRING:
                placed.append(f"{cell} ({gone} removed, {come} added)")
        say(f"mask-list: top instances: {sum(removed.values())} removed, {sum(added.values())} added, "
            f"of {plural(len(changes), 'cell')}, {len(changes) - len(placed)} of them vias")
        if placed:
            problems.append(f"placements of {plural(len(placed), 'cell')} other than vias differ: "
                            f"{', '.join(placed[:LISTED])}")

        # Each layer of the top, with its own shapes and the changed instances
        old_delta = delta_cell(old, Counter(removed), "mask_list_removed")
        new_delta = delta_cell(new, Counter(added), "mask_list_added")
        area = old.top.bbox() + new.top.bbox()
        moved = sum(removed.values()) + sum(added.values())
        tile = area.width() + area.height() if moved <= SMALL_CHANGE else TILE_UM / old.layout.dbu
        rows = []
        for key in keys:
            name = names.get(key, "(no kit name)")
            counts = (old.flat_shapes(key), new.flat_shapes(key))
            if counts == (0, 0):
                continue
            differs = any(key in layers for layers, _ in changed.values())
            if not differs:
                differs = old.texts(old.top, key) != new.texts(new.top, key)
            if not differs:
                differs = old.texts(old_delta, key, True) != new.texts(new_delta, key, True)
            if not differs:
                differs = layer_differs(old, new, old_delta, new_delta, key, area, tile)
            rows.append((name, f"{key[0]}/{key[1]}", counts[0], counts[1], differs))
        timing(f"mask-list: layers compared in {time.time() - started:.1f} s")
    except Unreadable as error:
        print(f"mask-list: FAIL, {error}")
        return 1

    header = ("layer", "gds", f"shapes in {labels[0]}", f"shapes in {labels[1]}", "differs")
    widths = [max(len(str(row[column])) for row in rows + [header]) for column in range(4)]
    say("  ".join(str(value).ljust(widths[column]) for column, value in enumerate(header[:4])) + "  " + header[4])
    for name, gds, old_count, new_count, differs in rows:
        say(f"{name.ljust(widths[0])}  {gds.ljust(widths[1])}  {str(old_count).rjust(widths[2])}  "
            f"{str(new_count).rjust(widths[3])}  {'yes' if differs else 'no'}")

    differing = [row for row in rows if row[4]]
    masks = sorted({mask_of(row[0]) for row in differing})
    outside = [row for row in differing if mask_of(row[0]) not in allowed]
    for name, gds, _, _, _ in outside:
        problems.append(f"{name} ({gds}) differs outside the allowed masks")
    for problem in problems:
        say(f"mask-list: {problem}")
    touched = ", ".join(masks) or "none"
    if problems:
        say(f"mask-list: FAIL, {plural(len(problems), 'problem')}; masks that differ: {touched}")
    else:
        say(f"mask-list: PASS, masks that differ: {touched}, all within {', '.join(sorted(allowed)) or 'none'}")
    if options.report:
        try:
            Path(options.report).write_text("\n".join(lines) + "\n")
        except OSError as error:
            print(f"mask-list: FAIL, cannot write {options.report} ({error.strerror})")
            return 1
    return 1 if problems else 0


if __name__ == "__main__":
    sys.exit(main())
