#!/usr/bin/env python3
# The top's guides with ten more Metal3 wires across every gcell row of the west strip
import sys

# Top database units (1000 per micron) and its 7.2 um gcells
GCELL = 7200
WEST_END = 8 * GCELL
FIRST_ROW = 9
LAST_ROW = 323
NETS = 10

if len(sys.argv) != 3:
    sys.exit("usage: route_use_west_overfill.py GUIDES OUTPUT")
source, target = sys.argv[1:]
with open(source) as guides, open(target, "w") as output:
    output.write(guides.read())
    for net in range(NETS):
        output.write(f"west_fill_{net}\n(\n")
        for row in range(FIRST_ROW, LAST_ROW):
            output.write(f"0 {row * GCELL} {WEST_END} {(row + 1) * GCELL} Metal3\n")
        output.write(")\n")
