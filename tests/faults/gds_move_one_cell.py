"""Writes a copy of a routed top's GDS with exactly one standard-cell instance of the top cell moved.

Usage: $PYTHON_EXE gds_move_one_cell.py [--master NAME] [--dx UM] IN.gds OUT.gds
The moved instance is the placement of MASTER (sg13g2_inv_1 by default) directly in the top cell
that is lowest, then leftmost; it moves DX um (0.48, one site) east. Nothing else changes, so the
layer comparison must find the cell's front-end layers (Activ, GatPoly, Cont, pSD, NWell) and its
Metal1 changed, and nothing else.
"""
import argparse
import sys

import klayout.db as db


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("input")
    parser.add_argument("output")
    parser.add_argument("--master", default="sg13g2_inv_1")
    parser.add_argument("--dx", type=float, default=0.48)
    args = parser.parse_args()

    layout = db.Layout()
    layout.read(args.input)
    tops = layout.top_cells()
    if len(tops) != 1:
        sys.exit(f"gds_move_one_cell: {len(tops)} top cells in {args.input}")
    top = tops[0]
    master = layout.cell(args.master)
    if master is None:
        sys.exit(f"gds_move_one_cell: no cell {args.master} in {args.input}")

    placed = [inst for inst in top.each_inst()
              if inst.cell_index == master.cell_index() and not inst.is_regular_array()]
    if not placed:
        sys.exit(f"gds_move_one_cell: {top.name} places no {args.master} of its own")
    inst = min(placed, key=lambda inst: (inst.trans.disp.y, inst.trans.disp.x, inst.trans.to_s()))
    before = inst.trans.to_s()
    inst.transform(db.Trans(db.Vector(int(round(args.dx / layout.dbu)), 0)))
    print(f"gds_move_one_cell: {args.master} in {top.name} at {before} moved {args.dx:g} um east "
          f"to {inst.trans.to_s()}")
    layout.write(args.output)


if __name__ == "__main__":
    main()
