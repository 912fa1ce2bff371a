"""Which GDS layers differ between two layouts of the block, and whether one lies below Metal1.

Cells are compared by name, shapes and placements as multisets, so a moved, added or removed
shape or placement counts, and a placement found in one file only marks every layer under it.
Layers are named at run time from the kit's KLayout layer properties. A changed layer that the
kit does not name cannot be judged and stops the check (exit 2); a changed layer below Metal1
fails it (exit 1).
"""
import argparse
import collections
import os
import pathlib
import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

KIT_LAYER_PROPERTIES = "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"

METAL = ("Metal1", "Via1", "Metal2", "Via2", "Metal3", "Via3", "Metal4", "Via4", "Metal5",
         "TopVia1", "TopMetal1", "TopVia2", "TopMetal2")
OTHER = ("prBoundary", "TEXT", "Recog", "DigiBnd", "DigiSub", "SRAM", "RES", "TRANS", "IND",
         "NoRCX", "NoDRC", "NoMetFiller", "IC", "HeatTrans", "HeatRes", "MemCap", "RadHard",
         "EdgeSeal", "Exchange0", "Exchange1", "Exchange2", "Exchange3", "Exchange4",
         "MIM", "Vmim", "Passiv", "dfpad", "Polimide")
CLASS_ORDER = {"front-end": 0, "other": 1, "metal": 2}


class CheckError(Exception):
    """The comparison cannot run or cannot be judged."""


def kit_layer_names(path):
    """{(layer, datatype): name} of the kit's layer properties, first name of each source."""
    if not path.is_file():
        raise CheckError(f"the kit's layer properties {path} are missing")
    try:
        root = ElementTree.parse(path).getroot()
    except ElementTree.ParseError as error:
        raise CheckError(f"cannot read the kit's layer properties {path}: {error}")
    names = {}
    for element in root.iter():
        if element.tag not in ("properties", "group-members"):
            continue
        name = (element.findtext("name") or "").strip()
        source = (element.findtext("source") or "").strip()
        found = re.fullmatch(r"(?:\S+\s+)?(\d+)/(\d+)(?:@\d+)?", source)
        if name and found:
            names.setdefault((int(found.group(1)), int(found.group(2))), name)
    bases = {name.split(".")[0] for name in names.values()}
    missing = [base for base in METAL if base not in bases]
    if missing:
        raise CheckError(f"{path} names no layer of {', '.join(missing)}")
    return names


def layer_class(name):
    base = name.split(".")[0]
    if base in METAL:
        return "metal"
    if base in OTHER:
        return "other"
    return "front-end"


def read_layout(path):
    if not os.path.isfile(path):
        raise CheckError(f"{path} is missing")
    if os.path.getsize(path) == 0:
        raise CheckError(f"{path} is empty")
    layout = db.Layout()
    try:
        layout.read(path)
    except Exception as error:  # KLayout raises RuntimeError on a bad stream
        raise CheckError(f"cannot read {path}: {error}")
    return layout


def top_cell(layout, path, name):
    if name:
        cell = layout.cell(name)
        if cell is None:
            raise CheckError(f"{path} has no cell {name}")
        return cell
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError(f"{path} has {len(tops)} top cells ({', '.join(c.name for c in tops)}); "
                         "name one with --top")
    return tops[0]


class Side:
    """One layout: its cells reachable from the top, their shapes and placements."""

    def __init__(self, layout, top):
        self.layout = layout
        self.top = top
        self.layers = {}  # layer index -> (layer, datatype)
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            key = (info.layer, info.datatype)
            if key in self.layers.values():
                raise CheckError(f"layer {key[0]}/{key[1]} appears twice in one layout")
            self.layers[index] = key
        self.cells = {}  # name -> cell index, of cells reachable from the top
        for index in [top.cell_index()] + list(top.called_cells()):
            cell = layout.cell(index)
            self.cells[cell.name] = index
        self._placements = {}
        self._flat = {}

    def shapes(self, name):
        """{(layer, datatype): Counter of shapes} of the cell's own shapes."""
        cell = self.layout.cell(self.cells[name])
        found = {}
        for index, key in self.layers.items():
            shapes = cell.shapes(index)
            if shapes.is_empty():
                continue
            counter = collections.Counter()
            for shape in shapes.each():
                counter[shape_key(shape)] += 1
            found[key] = counter
        return found

    def placements(self, name):
        """Counter of (child name, x, y, angle, mirror, magnification) of the cell's placements, arrays
        expanded."""
        if name not in self._placements:
            cell = self.layout.cell(self.cells[name])
            counter = collections.Counter()
            for inst in cell.each_inst():
                child = self.layout.cell(inst.cell_index).name
                for trans in inst.cell_inst.each_cplx_trans():
                    counter[(child, trans.disp.x, trans.disp.y, trans.angle, trans.is_mirror(),
                             trans.mag)] += 1
            self._placements[name] = counter
        return self._placements[name]

    def flat_counts(self, name):
        """Counter {(layer, datatype): shapes} of the cell's whole subtree, flat."""
        if name not in self._flat:
            cell = self.layout.cell(self.cells[name])
            counts = collections.Counter()
            for index, key in self.layers.items():
                size = cell.shapes(index).size()
                if size:
                    counts[key] += size
            children = collections.Counter()
            for inst in cell.each_inst():
                children[self.layout.cell(inst.cell_index).name] += inst.size()
            for child, times in children.items():
                for key, size in self.flat_counts(child).items():
                    counts[key] += size * times
            self._flat[name] = counts
        return self._flat[name]


def shape_key(shape):
    """An exact, hashable form of a shape; a box and the same rectangle as a polygon compare equal."""
    if shape.is_box() or shape.is_polygon() or shape.is_simple_polygon():
        return ("polygon", shape.polygon)
    if shape.is_path():
        return ("path", shape.path)
    if shape.is_text():
        text = shape.text
        return ("text", text.string, text.trans.to_s(), text.size, text.font,
                str(text.halign), str(text.valign))
    if shape.is_edge():
        return ("edge", shape.edge)
    if shape.is_edge_pair():
        return ("edge_pair", shape.edge_pair)
    if shape.is_point():
        return ("point", shape.point.to_s())
    raise CheckError(f"a shape of unknown type {shape.type()} in the layout")


class Comparison:
    """Flat counts of differing shapes per layer, worked out cell by cell from the top down."""

    def __init__(self, a, b):
        self.a, self.b = a, b
        self._diff = {}
        self.where = collections.defaultdict(set)  # (layer, datatype) -> cells where the change is

    def diff(self, name_a, name_b):
        """{(layer, datatype): [only in a, only in b]} of one placement of a cell pair, flat."""
        memo = (name_a, name_b)
        if memo in self._diff:
            return self._diff[memo]
        result = collections.defaultdict(lambda: [0, 0])
        shapes_a, shapes_b = self.a.shapes(name_a), self.b.shapes(name_b)
        for key in set(shapes_a) | set(shapes_b):
            counter_a = shapes_a.get(key, collections.Counter())
            counter_b = shapes_b.get(key, collections.Counter())
            only_a = sum((counter_a - counter_b).values())
            only_b = sum((counter_b - counter_a).values())
            if only_a or only_b:
                result[key][0] += only_a
                result[key][1] += only_b
                self.where[key].add(name_a)
        del shapes_a, shapes_b

        placed_a, placed_b = self.a.placements(name_a), self.b.placements(name_b)
        for (child, *trans), times in (placed_a - placed_b).items():
            for key, size in self.a.flat_counts(child).items():
                result[key][0] += size * times
                self.where[key].add(name_a)
        for (child, *trans), times in (placed_b - placed_a).items():
            for key, size in self.b.flat_counts(child).items():
                result[key][1] += size * times
                self.where[key].add(name_a)
        matched = collections.Counter()
        for (child, *trans), times in (placed_a & placed_b).items():
            matched[child] += times
        for child, times in matched.items():
            for key, (only_a, only_b) in self.diff(child, child).items():
                result[key][0] += only_a * times
                result[key][1] += only_b * times
        self._diff[memo] = dict(result)
        return self._diff[memo]


def compare(args):
    pdk_root = os.environ.get("PDK_ROOT")
    if not pdk_root:
        raise CheckError("PDK_ROOT is not set, so the kit's layer names cannot be read")
    names = kit_layer_names(pathlib.Path(pdk_root) / KIT_LAYER_PROPERTIES)

    layout_a, layout_b = read_layout(args.a), read_layout(args.b)
    if abs(layout_a.dbu - layout_b.dbu) > 1e-12:
        raise CheckError(f"database units differ: {layout_a.dbu} um in {args.a}, {layout_b.dbu} um in {args.b}")
    top_a, top_b = top_cell(layout_a, args.a, args.top), top_cell(layout_b, args.b, args.top)
    a, b = Side(layout_a, top_a), Side(layout_b, top_b)

    label_a, label_b = args.label_a or "a", args.label_b or "b"
    lines = [f"compare_gds_layers: {label_a} = {args.a} ({top_a.name}, {len(a.cells)} cells), "
             f"{label_b} = {args.b} ({top_b.name}, {len(b.cells)} cells), dbu {layout_a.dbu:g} um"]

    comparison = Comparison(a, b)
    changes = {key: counts for key, counts in comparison.diff(top_a.name, top_b.name).items()
               if counts[0] or counts[1]}

    unnamed = sorted(key for key in changes if key not in names)
    if unnamed:
        listed = ", ".join(f"{layer}/{datatype}" for layer, datatype in unnamed)
        raise CheckError(f"changed layers that the kit's layer properties do not name: {listed}")

    rows = sorted(changes, key=lambda key: (CLASS_ORDER[layer_class(names[key])], key))
    for key in rows:
        only_a, only_b = changes[key]
        cells = sorted(comparison.where[key])
        shown = ", ".join(cells[:4]) + (f" and {len(cells) - 4} more" if len(cells) > 4 else "")
        lines.append(f"CHANGED {names[key]} {key[0]}/{key[1]} {layer_class(names[key])}: "
                     f"{only_a + only_b} differing shapes ({only_a} only in {label_a}, "
                     f"{only_b} only in {label_b}), in {shown}")

    present = set(a.layers.values()) | set(b.layers.values())
    for layer, datatype in sorted(key for key in present if key not in names):
        lines.append(f"NOTE {layer}/{datatype} is not named by the kit's layer properties; unchanged")

    front_end = [key for key in rows if layer_class(names[key]) == "front-end"]
    if front_end:
        listed = ", ".join(f"{names[key]} {key[0]}/{key[1]}" for key in front_end)
        lines.append(f"VERDICT FAIL: layers below Metal1 changed: {listed}")
        return lines, 1
    counts = collections.Counter(layer_class(names[key]) for key in rows)
    lines.append(f"VERDICT PASS: no layer below Metal1 changed ({counts['metal']} metal and via layers "
                 f"and {counts['other']} other layers changed)")
    return lines, 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("a", help="the reference GDS (the earlier release)")
    parser.add_argument("b", help="the GDS to compare with it")
    parser.add_argument("--top", help="the top cell, the single top cell of each file by default")
    parser.add_argument("--out", help="also write the report here")
    parser.add_argument("--label-a", help="a short name of A in the report (a by default)")
    parser.add_argument("--label-b", help="a short name of B in the report (b by default)")
    args = parser.parse_args()

    start = time.time()
    try:
        lines, status = compare(args)
    except CheckError as error:
        lines, status = [f"VERDICT ERROR: {error}"], 2
    except Exception as error:  # a crash must not pass
        lines, status = [f"VERDICT ERROR: the comparison crashed: {type(error).__name__}: {error}"], 2
    print(f"compare_gds_layers: {time.time() - start:.1f} s", file=sys.stderr)
    text = "\n".join(lines) + "\n"
    sys.stdout.write(text)
    if args.out:
        try:
            pathlib.Path(args.out).parent.mkdir(parents=True, exist_ok=True)
            pathlib.Path(args.out).write_text(text)
        except OSError as error:
            print(f"VERDICT ERROR: cannot write {args.out}: {error}")
            return 2
    return status


if __name__ == "__main__":
    sys.exit(main())
