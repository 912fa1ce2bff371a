"""Writes a small GDS with TopMetal2 lines, of which only one pair breaks TM2.bR.

Usage: $PYTHON_EXE tm2_close_straps.py OUT.gds
The pair at y = 0 is two 6 um lines 4 um apart over 60 um. The others are near misses that
the check must pass: 5 um apart, a run of only 40 um, and lines of only 4 um.
"""
import importlib.util
import pathlib
import sys

import klayout.db as db

checker_path = pathlib.Path(__file__).resolve().parents[2] / "scripts/check_tm2_spacing.py"
spec = importlib.util.spec_from_file_location("check_tm2_spacing", checker_path)
checker = importlib.util.module_from_spec(spec)
spec.loader.exec_module(checker)

layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("tm2_close_straps")
metal = layout.layer(*checker.layer_of_topmetal2())


def line(x, y, width, length):
    top.shapes(metal).insert(db.DBox(x, y, x + length, y + width))


# Breaks the rule: 6 um lines, 4 um apart, 60 um side by side
line(0, 0, 6, 60)
line(0, 10, 6, 60)

# Near misses
line(0, 100, 6, 60)
line(0, 111, 6, 60)
line(0, 200, 6, 40)
line(0, 210, 6, 40)
line(0, 300, 4, 60)
line(0, 308, 4, 60)

layout.write(sys.argv[1])
