"""TopMetal2 spacing of wide lines over long parallel runs (the kit's TM2.bR), on a GDS.

Usage: $PYTHON_EXE check_tm2_spacing.py LAYOUT.gds [REPORT.txt]
Where a TopMetal2 line wider than 5 um runs beside another TopMetal2 line for more than 50 um,
the two must be at least 5 um apart. Power straps and rings count like any other line. The
GDS layer of TopMetal2 is read from the kit's layer properties at run time.
"""
import os
import pathlib
import re
import sys

import klayout.db as db

WIDE_UM = 5.0
SPACE_UM = 5.0
RUN_UM = 50.0
LAYER_NAME = "TopMetal2.drawing"


def layer_of_topmetal2():
    path = pathlib.Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp"
    text = path.read_text()
    found = re.search(rf"<name>{re.escape(LAYER_NAME)}</name>\s*<source>(\d+)/(\d+)", text)
    if not found:
        raise SystemExit(f"check_tm2_spacing: {LAYER_NAME} not found in {path}")
    return int(found.group(1)), int(found.group(2))


def violations(layout, top, layer, datatype):
    index = layout.find_layer(layer, datatype)
    if index is None:
        raise SystemExit(f"check_tm2_spacing: the layout has no layer {layer}/{datatype}")
    metal = db.Region(top.begin_shapes_rec(index))
    metal.merge()
    if metal.is_empty():
        raise SystemExit(f"check_tm2_spacing: no TopMetal2 shapes on {layer}/{datatype}")

    # Parts wider than 5 um survive shrinking by half that width and growing back
    half = int(round(WIDE_UM / 2 / layout.dbu))
    wide = metal.sized(-half).sized(half)
    wide_edges = wide.edges()

    # Spaces and notches under 5 um over more than 50 um, kept where one side is a wide part
    pairs = metal.space_check(int(round(SPACE_UM / layout.dbu)), False, db.Metrics.Projection,
                              None, int(round(RUN_UM / layout.dbu)) + 1, None)
    found = []
    for pair in pairs.each():
        if any(not (db.Edges([edge]) & wide_edges).is_empty() for edge in (pair.first, pair.second)):
            found.append(pair)
    return metal, wide, found


def main():
    if len(sys.argv) not in (2, 3):
        raise SystemExit(__doc__)
    gds = sys.argv[1]
    if not os.path.isfile(gds):
        raise SystemExit(f"check_tm2_spacing: {gds} is missing")
    layer, datatype = layer_of_topmetal2()
    layout = db.Layout()
    layout.read(gds)
    tops = layout.top_cells()
    if len(tops) != 1:
        raise SystemExit(f"check_tm2_spacing: {len(tops)} top cells in {gds}")
    metal, wide, found = violations(layout, tops[0], layer, datatype)

    lines = [f"{tops[0].name}: TopMetal2 on {layer}/{datatype}, {metal.count()} merged shapes, "
             f"{wide.count()} parts wider than {WIDE_UM:g} um"]
    for pair in found:
        box = pair.bbox()
        run = max(pair.first.length(), pair.second.length()) * layout.dbu
        lines.append(f"TM2.bR at ({box.center().x * layout.dbu:.2f}, {box.center().y * layout.dbu:.2f}) um: "
                     f"{pair.distance() * layout.dbu:.2f} um apart over {run:.2f} um")
    lines.append(f"check_tm2_spacing: {len(found)} violations")
    print("\n".join(lines))
    if len(sys.argv) == 3:
        pathlib.Path(sys.argv[2]).write_text("\n".join(lines) + "\n")
    sys.exit(1 if found else 0)


if __name__ == "__main__":
    main()
