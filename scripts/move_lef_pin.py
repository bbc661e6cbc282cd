#!/usr/bin/env python3
# Bad abstract: one pin moved

import argparse
import sys

parser = argparse.ArgumentParser()
parser.add_argument("source")
parser.add_argument("target")
parser.add_argument("pin")
parser.add_argument("dx", type=float, help="um")
parser.add_argument("dy", type=float, help="um")
arguments = parser.parse_args()

# Shift every rectangle of the pin's ports
moved = 0
inside = False
lines = []
for line in open(arguments.source):
    words = line.split()
    if words[:2] == ["PIN", arguments.pin]:
        inside = True
    elif inside and words[:2] == ["END", arguments.pin]:
        inside = False
    elif inside and words[:1] == ["RECT"]:
        x0, y0, x1, y1 = (float(value) for value in words[1:5])
        line = (f"        RECT  {x0 + arguments.dx:g} {y0 + arguments.dy:g} "
                f"{x1 + arguments.dx:g} {y1 + arguments.dy:g} ;\n")
        moved += 1
    lines.append(line)
if not moved:
    print(f"move_lef_pin: FAIL  no rectangle of pin {arguments.pin} in {arguments.source}")
    sys.exit(1)
open(arguments.target, "w").writelines(lines)
print(f"move_lef_pin: moved {moved} rectangles of {arguments.pin} by ({arguments.dx:g}, {arguments.dy:g}) um, "
      f"wrote {arguments.target}")
