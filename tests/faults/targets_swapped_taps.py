"""Copies a top DEF with the pins pix_in_valid[0] and pix_in_valid[3] in each other's place.

Usage: python3 targets_swapped_taps.py TOP.def OUT.def
Tap 0's valid then enters at the south end of the west edge, out of the taps' order.
"""
import re
import sys

text = open(sys.argv[1]).read()
start = text.index("\nPINS ")
end = text.index("\nEND PINS", start)
pins = text[start:end]

places = {}
for name in ("pix_in_valid[0]", "pix_in_valid[3]"):
    entry = re.search(r"\n\s*- " + re.escape(name) + r" .*?;", pins, re.S)
    if not entry:
        raise SystemExit(f"targets_swapped_taps: {name} not found in the PINS section")
    place = re.search(r"\+ (PLACED|FIXED) \( -?\d+ -?\d+ \) \w+", entry.group(0))
    if not place:
        raise SystemExit(f"targets_swapped_taps: {name} is not placed")
    places[name] = (entry, place)

swapped = pins
for name, other in (("pix_in_valid[0]", "pix_in_valid[3]"), ("pix_in_valid[3]", "pix_in_valid[0]")):
    entry, place = places[name]
    moved = entry.group(0).replace(place.group(0), places[other][1].group(0))
    swapped = swapped.replace(entry.group(0), moved)

open(sys.argv[2], "w").write(text[:start] + swapped + text[end:])
