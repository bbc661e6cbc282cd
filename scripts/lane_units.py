#!/usr/bin/env python3
# Lane units in a placed layout

import argparse
import os
import collections
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("cell_lef")
parser.add_argument("--lanes", type=int, default=2)
parser.add_argument("--fanout", type=int, default=24, help="nets with more pins are left out of the labelling")
parser.add_argument("--pairs", type=int, default=12, help="unit pairs to print a lane")
parser.add_argument("--picture", help="PNG of the cells coloured by unit")
arguments = parser.parse_args()

# Read the cell sizes
sizes = {}
master = None
with open(arguments.cell_lef) as stream:
    for line in stream:
        if match := re.match(r"^MACRO (\S+)", line):
            master = match.group(1)
        elif master and (match := re.match(r"^\s*SIZE ([\d.]+) BY ([\d.]+)", line)):
            sizes[master] = float(match.group(1)) * float(match.group(2))

# Read the placed cells and the signal nets
component = re.compile(r"^\s*-\s+(\S+)\s+(\S+)\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
net_start = re.compile(r"^\s*-\s+(\S+)")
pin = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
named = re.compile(r"^(g_lane\[(\d+)\]\.u_lane\.(?:u_\w+|g_\w+)|u_\w+)")
cells = {}
nets = []
units = None
section = None
current = None
with open(arguments.def_file) as stream:
    for line in stream:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("NETS"):
            section = "nets"
        elif line.startswith("END "):
            if section == "nets":
                break
            section = None
        elif section == "components" and (match := component.match(line)):
            name = match.group(1).replace("\\", "")
            if match.group(2) in sizes:
                cells[name] = [match.group(2), int(match.group(3)) / units, int(match.group(4)) / units, None]
        elif section == "nets":
            if match := net_start.match(line):
                current = []
                nets.append(current)
            if current is not None:
                for instance, terminal in pin.findall(line):
                    if instance != "PIN" and terminal not in ("SCD", "SCE", "CLK", "RESET_B", "GATE"):
                        current.append(instance.replace("\\", ""))
            if line.rstrip().endswith(";"):
                current = None
if units is None or not cells:
    print(f"lane_units: FAIL  {arguments.def_file}: no units or no placed cells")
    sys.exit(1)
print(f"lane_units: {arguments.def_file}, {len(cells)} cells, {len(nets)} nets", flush=True)

# Label the named cells by unit
for name, cell in cells.items():
    if match := named.match(name):
        cell[3] = match.group(1)

# Give each unnamed cell the unit that most of its neighbours carry
# Tap, fill and tie cells take no part. Wide nets (clock, reset, enables) would give every cell the
# same neighbours, so they are left out.
neighbours = collections.defaultdict(list)
for net in nets:
    members = [name for name in net if name in cells]
    if 2 <= len(members) <= arguments.fanout:
        for name in members:
            neighbours[name].extend(other for other in members if other != name)
for sweep in range(20):
    changed = 0
    for name, cell in cells.items():
        if cell[3] is not None or name not in neighbours:
            continue
        votes = collections.Counter(cells[other][3] for other in neighbours[name] if cells[other][3] is not None)
        if votes:
            cell[3] = votes.most_common(1)[0][0]
            changed += 1
    print(f"lane_units: sweep {sweep + 1}, {changed} cells labelled", flush=True)
    if changed == 0:
        break


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


# Print each unit's cells, area and spread
by_unit = collections.defaultdict(list)
for name, cell in cells.items():
    by_unit[cell[3] or "unlabelled"].append(cell)
print(f"{'unit':34s} {'cells':>7s} {'area mm2':>9s}   {'x 5%':>6s} {'x 50%':>6s} {'x 95%':>6s}   "
      f"{'y 5%':>6s} {'y 50%':>6s} {'y 95%':>6s}")
for unit in sorted(by_unit, key=str):
    members = by_unit[unit]
    xs = [cell[1] for cell in members]
    ys = [cell[2] for cell in members]
    area = sum(sizes[cell[0]] for cell in members) / 1e6
    print(f"{unit:34s} {len(members):7d} {area:9.4f}   {percentile(xs, 0.05):6.0f} {percentile(xs, 0.5):6.0f} "
          f"{percentile(xs, 0.95):6.0f}   {percentile(ys, 0.05):6.0f} {percentile(ys, 0.5):6.0f} {percentile(ys, 0.95):6.0f}")

# Count the nets between units, by lane
pairs = collections.Counter()
for net in nets:
    touched = sorted({cells[name][3] for name in net if name in cells and cells[name][3]})
    for first in range(len(touched)):
        for second in range(first + 1, len(touched)):
            pairs[(touched[first], touched[second])] += 1
for lane in range(arguments.lanes):
    prefix = f"g_lane[{lane}].u_lane."
    print(f"lane_units: lane {lane}, heaviest unit pairs (nets)")
    shown = 0
    for (first, second), count in pairs.most_common():
        if first.startswith(prefix) or second.startswith(prefix):
            print(f"  {count:6d}  {first.replace(prefix, '')} - {second.replace(prefix, '')}")
            shown += 1
            if shown == arguments.pairs:
                break

# Draw the cells coloured by unit
if arguments.picture:
    sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
    from congestion_study import Canvas

    colours = {"u_regfile": (150, 150, 150), "u_stage1": (230, 30, 30), "u_predictor": (30, 90, 230),
               "g_carry": (40, 170, 60), "u_schedule": (240, 150, 0), "u_bank2": (240, 150, 0),
               "u_bank3": (240, 150, 0), "u_rowbuf": (140, 60, 160), "u_in_fifo": (0, 180, 200),
               "u_props": (200, 80, 160), "u_bank11": (200, 80, 160), "u_out_fifo": (120, 90, 40)}
    scale = 0.4
    width = int(max(cell[1] for cell in cells.values()) * scale) + 10
    height = int(max(cell[2] for cell in cells.values()) * scale) + 10
    canvas = Canvas(width, height)
    for name, cell in cells.items():
        unit = (cell[3] or "").split(".")[-1]
        colour = colours.get(unit, (225, 225, 225))
        x = int(cell[1] * scale)
        y = height - 1 - int(cell[2] * scale)
        canvas.fill(x, y - 1, x + 1, y, colour)
    canvas.save(arguments.picture)
    print(f"lane_units: wrote {arguments.picture}")
