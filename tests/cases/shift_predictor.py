#!/usr/bin/env python3
# Predictor cells shifted in a copy of a DEF

import re
import sys

source, target, shift_um = sys.argv[1], sys.argv[2], float(sys.argv[3])
units = None
moved = 0
component = re.compile(r"^(\s*-\s+\\?g_lane\\?\[\d+\\?\]\.u_lane\.u_predictor\.\S*\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*)(-?\d+)(\s+-?\d+\s*\).*)$")
with open(source) as reading, open(target, "w") as writing:
    for line in reading:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        match = component.match(line)
        if match and units:
            line = f"{match.group(1)}{int(match.group(2)) + round(shift_um * units)}{match.group(3)}\n"
            moved += 1
        writing.write(line)
print(f"shift_predictor: {moved} predictor cells moved {shift_um:+.0f} um in {target}")
if moved == 0:
    sys.exit(1)
