#!/usr/bin/env python3
# Block abstract against the final layout

import argparse
import os
import sys

sys.dont_write_bytecode = True
sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import lef_shapes  # noqa: E402
from lef_shapes import microns  # noqa: E402

parser = argparse.ArgumentParser()
parser.add_argument("--lef", required=True)
parser.add_argument("--def", dest="layout", required=True)
parser.add_argument("--blocked", nargs="+", required=True, help="layers obstructed over the die, less the pins")
parser.add_argument("--supply-only", nargs="*", default=[], help="layers that hold supply pins and nothing else")
parser.add_argument("--empty", nargs="*", default=[], help="layers that the abstract must not use")
arguments = parser.parse_args()
failures = 0


def say(text):
    print(f"check_lef: {text}", flush=True)


def report(ok, name, detail):
    global failures
    say(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
    failures += not ok


def rect_text(rect):
    return "(" + " ".join(microns(value) for value in rect) + ")"


try:
    size, pins, obstructions = lef_shapes.read_lef(arguments.lef)
    die, layout_pins = lef_shapes.read_def_pins(arguments.layout)
except (OSError, ValueError) as error:
    say(f"FAIL  read: {error}")
    sys.exit(1)
say(f"{arguments.lef}: {len(pins)} pins; {arguments.layout}: {len(layout_pins)} pins")

# Compare the outline
outline = (0, 0) + size
report(die == outline, "outline", f"abstract {microns(size[0])} x {microns(size[1])} um, "
       f"layout die {rect_text(die)}")

# Compare every pin's direction, use, layers and rectangles
missing = sorted(set(layout_pins) - set(pins))
extra = sorted(set(pins) - set(layout_pins))
report(not missing and not extra, "pin names",
       f"{len(missing)} pins of the layout missing, {len(extra)} not in the layout"
       + (f", such as {(missing + extra)[0]}" if missing or extra else ""))
differ = []
for name in sorted(set(pins) & set(layout_pins)):
    mine, theirs = pins[name], layout_pins[name]
    if mine["direction"] != theirs["direction"] or mine["use"] != theirs["use"]:
        differ.append((name, f"{mine['direction']} {mine['use']} in the abstract, "
                             f"{theirs['direction']} {theirs['use']} in the layout"))
    elif sorted(mine["shapes"]) != sorted(theirs["shapes"]):
        lost = sorted(set(theirs["shapes"]) - set(mine["shapes"]))
        added = sorted(set(mine["shapes"]) - set(theirs["shapes"]))
        shape = (added or lost)[0]
        differ.append((name, f"{len(lost)} shapes of the layout missing and {len(added)} added, "
                             f"such as {shape[0]} {rect_text(shape[1])} {'added' if added else 'missing'}"))
for name, detail in differ[:10]:
    report(False, f"pin {name}", detail)
report(not differ, "pin shapes", f"{len(set(pins) & set(layout_pins)) - len(differ)} pins equal in layer and "
       f"rectangle, {len(differ)} differ")

# Place each signal pin on its edge and layer
sides = {}
off_edge = []
for name, pin in pins.items():
    if pin["use"] in ("POWER", "GROUND"):
        continue
    for layer, (x0, y0, x1, y1) in pin["shapes"]:
        edge = ("W" if x0 == 0 else "E" if x1 == size[0] else "S" if y0 == 0 else "N" if y1 == size[1] else None)
        if edge is None:
            off_edge.append(name)
        sides[(edge, layer)] = sides.get((edge, layer), 0) + 1
report(not off_edge, "signal pins on the edge",
       ", ".join(f"{count} on {edge or 'no edge'} {layer}" for (edge, layer), count in sorted(sides.items(), key=str))
       + (f"; {off_edge[0]} off the edge" if off_edge else ""))

# Hold the obstructions to the die less the pins, on the blocked layers only
for layer in arguments.blocked:
    rects = obstructions.get(layer, [])
    holes = [rect for pin in pins.values() for shape_layer, rect in pin["shapes"] if shape_layer == layer]
    outside = [rect for rect in rects if not (0 <= rect[0] and 0 <= rect[1] and rect[2] <= size[0]
                                              and rect[3] <= size[1])]
    on_pins = [rect for rect in rects if any(lef_shapes.overlaps(rect, hole) for hole in holes)]
    crossing = sum(lef_shapes.overlaps(first, second) for index, first in enumerate(rects) for second in rects[index + 1:])
    covered = sum(lef_shapes.area(rect) for rect in rects) + sum(lef_shapes.area(hole) for hole in holes)
    report(rects and not outside and not on_pins and not crossing and covered == lef_shapes.area(outline),
           f"obstruction {layer}", f"{len(rects)} rectangles and {len(holes)} pin shapes cover "
           f"{100.0 * covered / lef_shapes.area(outline):.4f}% of the die, {len(on_pins)} on a pin, "
           f"{len(outside)} outside, {crossing} overlapping")
unblocked = sorted(set(obstructions) - set(arguments.blocked))
report(not unblocked, "obstructions elsewhere", f"on {', '.join(unblocked)}" if unblocked else "none")

# Keep the supply layers to supply pins, and the empty layers empty
for layer in arguments.supply_only:
    users = sorted(name for name, pin in pins.items() if any(shape[0] == layer for shape in pin["shapes"]))
    supplies = [name for name in users if pins[name]["use"] in ("POWER", "GROUND")]
    report(supplies and len(supplies) == len(users), f"{layer}",
           f"shapes of {', '.join(users) or 'no pin'}, {len(users) - len(supplies)} of them signal pins")
for layer in arguments.empty:
    users = sorted(name for name, pin in pins.items() if any(shape[0] == layer for shape in pin["shapes"]))
    used = users + ([f"{len(obstructions[layer])} obstructions"] if layer in obstructions else [])
    report(not used, f"{layer}", f"used by {', '.join(used[:3])}" if used else "nothing on it")

if failures:
    say(f"FAIL  {failures} checks failed")
    sys.exit(1)
say("pass  the abstract matches the layout")
