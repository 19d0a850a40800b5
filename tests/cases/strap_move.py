#!/usr/bin/env python3
# deliberate test bug: moves every segment of one M9 VDD strap of a DEF by 1 um
# in x, in place, so the strap leaves its center line
import re
import sys

if len(sys.argv) not in (2, 3):
    sys.exit(f"usage: {sys.argv[0]} DEF [STRAP_INDEX]")
def_path = sys.argv[1]
index = int(sys.argv[2]) if len(sys.argv) == 3 else 0

with open(def_path) as layout:
    lines = layout.readlines()

units = None
for line in lines:
    match = re.match(r"UNITS DISTANCE MICRONS (\d+) ;", line.strip())
    if match:
        units = int(match.group(1))
        break
if units is None:
    sys.exit(f"no UNITS DISTANCE MICRONS in {def_path}")

# M9 VDD STRAPS
wire = re.compile(r"(\s*(?:\+ ROUTED|NEW) M9 [1-9]\d* \+ SHAPE STRIPE \( )(\d+)( \d+ \) \( )(\d+)( \d+ \)\s*)$")
net = None
segments = []
for number, line in enumerate(lines):
    header = re.match(r"\s*- (\S+)", line)
    if header:
        net = header.group(1)
    match = wire.match(line)
    if net == "VDD" and match and match.group(2) == match.group(4):
        segments.append((number, match))
    if line.strip() == "END SPECIALNETS":
        break

centers = sorted({int(match.group(2)) for _, match in segments})
if index >= len(centers):
    sys.exit(f"{def_path} has {len(centers)} M9 VDD straps, none at index {index}")
center = centers[index]
moved = center + units

for number, match in segments:
    if int(match.group(2)) == center:
        lines[number] = f"{match.group(1)}{moved}{match.group(3)}{moved}{match.group(5)}"
with open(def_path, "w") as layout:
    layout.writelines(lines)
print(f"M9 VDD strap at x = {center / units:.3f} um moved to x = {moved / units:.3f} um in {def_path}")
