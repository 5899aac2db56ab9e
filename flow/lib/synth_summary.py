#!/usr/bin/env python3
"""Synthesis summary: cells, area and Vt mix from a Yosys stat report."""

import re
import sys

cells = {}
for line in open(sys.argv[1]):
    match = re.match(r"\s+(\d+)\s+([\d.eE+]+|-)\s+(\S+_ASAP7_75t_(R|L|SL)|fakeram\S*|dep_\S+)\s*$", line)
    if match:
        area = 0.0 if match.group(2) == "-" else float(match.group(2))
        cells[match.group(3)] = (int(match.group(1)), area)
if not cells:
    sys.exit(f"synth: no cells found in {sys.argv[1]}")

macros = {name: value for name, value in cells.items() if not name.endswith(("_R", "_L", "_SL"))}
standard = {name: value for name, value in cells.items() if name not in macros}
count = sum(number for number, _ in standard.values())
area = sum(value for _, value in standard.values())
flops = sum(number for name, (number, _) in standard.items() if name.startswith(("DFF", "SDF")))
print(f"synth: {count} standard cells, {area:.1f} um2, {flops} flops")
for vt in ("R", "L", "SL"):
    share = sum(number for name, (number, _) in standard.items() if name.endswith("_" + vt))
    print(f"synth: {vt}VT {share} cells ({100.0 * share / count:.1f}%)")
for name, (number, value) in sorted(macros.items()):
    print(f"synth: {number} x {name}, {value:.1f} um2")
