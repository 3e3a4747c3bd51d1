#!/usr/bin/env python3
# Synthesis cell summary

import re
import sys

SLVT_LIMIT = 28.0

path = sys.argv[1]
cells = {}
with open(path) as handle:
    for line in handle:
        match = re.match(r"^\s+(\d+)\s+([0-9.]+(?:[Ee][+-]?\d+)?)\s+(\S+_ASAP7_75t_\S+|fakeregfile\S*)\s*$", line)
        if match:
            count, area, name = int(match.group(1)), float(match.group(2)), match.group(3)
            total = cells.setdefault(name, [0, 0.0])
            total[0] += count
            total[1] += area
if not cells:
    sys.exit(f"synth_summary: FAIL no cell lines in {path}")

macros = {name: value for name, value in cells.items() if name.startswith("fakeregfile")}
standard = {name: value for name, value in cells.items() if name not in macros}
count = sum(value[0] for value in standard.values())
area = sum(value[1] for value in standard.values())
flops = sum(value[0] for name, value in standard.items() if re.match(r"(DFF|SDF)", name))
buffers = sum(value[0] for name, value in standard.items() if re.match(r"(BUF|TIE)", name))
flavours = {}
for name, value in standard.items():
    flavour = name.rsplit("_", 1)[-1]
    flavours[flavour] = flavours.get(flavour, 0) + value[0]
slvt = 100.0 * flavours.get("SL", 0) / count

print(f"synth: {count} standard cells, {area:.1f} um2, {flops} flops, {buffers} buffers and ties")
print(f"synth: macros {', '.join(f'{value[0]} {name}' for name, value in sorted(macros.items()))}, "
      f"{sum(value[1] for value in macros.values()):.1f} um2")
print("synth: flavours " + ", ".join(f"{flavour} {100.0 * number / count:.1f}%" for flavour, number in sorted(flavours.items())))
if slvt > SLVT_LIMIT:
    sys.exit(f"synth_summary: FAIL SLVT is {slvt:.1f}% of the cells, limit {SLVT_LIMIT:.0f}%")
