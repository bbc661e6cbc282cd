#!/usr/bin/env python3
# Block abstract for the SoC

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lef_shapes  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("abstract", help="abstract written with every used layer blocked over the die")
parser.add_argument("target")
parser.add_argument("--free", nargs="*", default=[], help="layers left without obstruction, where every shape is a pin")
arguments = parser.parse_args()


def fail(text):
    print(f"view_lef: FAIL  {text}")
    sys.exit(1)


try:
    size, pins, obstructions = lef_shapes.read_lef(arguments.abstract)
    lines = open(arguments.abstract).read().splitlines()
except (OSError, ValueError) as error:
    fail(error)
die = (0, 0) + size
print(f"view_lef: {arguments.abstract}: {lef_shapes.microns(size[0])} x {lef_shapes.microns(size[1])} um, "
      f"{len(pins)} pins, obstructions on {', '.join(obstructions)}")

# Expect one obstruction over the whole die on each layer
for layer, rects in obstructions.items():
    if rects != [die]:
        fail(f"{layer}: {len(rects)} obstructions, not one over the die; the abstract was written another way")
if any(layer.startswith("TopMetal2") for pin in pins.values() for layer, _ in pin["shapes"]) \
        or "TopMetal2" in obstructions:
    fail("the abstract has shapes on TopMetal2")

# Cut each obstruction back to the pins on its layer
# A pin under an obstruction of its own layer is closed to some routers, so the obstruction keeps
# clear of every pin shape. Layers that hold only supply pins get no obstruction at all, because it
# would cover the straps that the SoC drops its vias onto.
replaced = []
for layer in obstructions:
    if layer in arguments.free:
        print(f"view_lef: {layer}: obstruction taken off, every shape there is a pin")
        continue
    holes = [rect for pin in pins.values() for shape_layer, rect in pin["shapes"] if shape_layer == layer]
    rects = lef_shapes.subtract(die, holes)
    replaced.append((layer, rects))
    print(f"view_lef: {layer}: {len(holes)} pin shapes cut out, {len(rects)} obstruction rectangles")

# Write the abstract with the new obstructions
start = next(index for index, line in enumerate(lines) if line.strip() == "OBS")
end = next(index for index in range(start + 1, len(lines)) if lines[index].strip() == "END")
body = ["  OBS"]
for layer, rects in replaced:
    body.append(f"    LAYER {layer} ;")
    body += [f"     RECT  {' '.join(lef_shapes.microns(value) for value in rect)} ;" for rect in rects]
body.append("  END")
with open(arguments.target, "w") as stream:
    stream.write("\n".join(lines[:start] + body + lines[end + 1:]) + "\n")
print(f"view_lef: wrote {arguments.target}")
