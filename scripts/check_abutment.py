#!/usr/bin/env python3
# Predictor against its register-file region

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("def_file")
parser.add_argument("--lanes", type=int, default=2)
parser.add_argument("--reach", type=float, default=50.0,
                    help="um between the region's edge and the near end of the predictor's cells")
arguments = parser.parse_args()

failures = 0


def say(verdict, name, text):
    global failures
    if verdict == "FAIL":
        failures += 1
    print(f"check_abutment: {verdict.lower() if verdict == 'pass' else verdict}  {name}: {text}", flush=True)


# Read the units, the fences and the predictors' placed cells
units = None
regions = {}
cells = {lane: [] for lane in range(arguments.lanes)}
region_line = re.compile(r"^\s*-\s+regfile_lane(\d+)\s+((?:\(\s*-?\d+\s+-?\d+\s*\)\s*)+)")
corner = re.compile(r"\(\s*(-?\d+)\s+(-?\d+)\s*\)")
component = re.compile(r"^\s*-\s+\\?g_lane\\?\[(\d+)\\?\]\.u_lane\.u_predictor\.\S*\s+\S+\s+\+\s+(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)")
section = None
with open(arguments.def_file) as stream:
    for line in stream:
        if units is None and line.startswith("UNITS DISTANCE MICRONS"):
            units = float(line.split()[3])
        elif line.startswith("REGIONS"):
            section = "regions"
        elif line.startswith("COMPONENTS"):
            section = "components"
        elif line.startswith("END "):
            if section == "components":
                break
            section = None
        elif section == "regions" and (match := region_line.match(line)):
            lane = int(match.group(1))
            points = [(int(x), int(y)) for x, y in corner.findall(match.group(2))]
            if len(points) % 2:
                print(f"check_abutment: FAIL  regfile_lane{lane}: odd number of corners in {line.strip()}")
                sys.exit(1)
            regions[lane] = [points[index] + points[index + 1] for index in range(0, len(points), 2)]
        elif section == "components" and (match := component.match(line)):
            lane = int(match.group(1))
            if lane in cells:
                cells[lane].append((int(match.group(2)), int(match.group(3))))
if units is None:
    print(f"check_abutment: FAIL  {arguments.def_file}: no UNITS line")
    sys.exit(1)
print(f"check_abutment: {arguments.def_file}, {sum(len(found) for found in cells.values())} predictor cells "
      f"of {arguments.lanes} lanes", flush=True)


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


# Hold each lane's predictor against the east or west edge of its register file
for lane in range(arguments.lanes):
    name = f"lane {lane}"
    if lane not in regions:
        say("FAIL", name, "no regfile_lane region in the DEF")
        continue
    if not cells[lane]:
        say("FAIL", name, "no placed cell of u_predictor")
        continue
    # Measure against the region's bounding box, whose east and west edges its boxes reach
    boxes = [[value / units for value in box] for box in regions[lane]]
    x0 = min(box[0] for box in boxes)
    y0 = min(box[1] for box in boxes)
    x1 = max(box[2] for box in boxes)
    y1 = max(box[3] for box in boxes)
    xs = [x / units for x, _ in cells[lane]]
    ys = [y / units for _, y in cells[lane]]
    west, middle, east = (percentile(xs, share) for share in (0.05, 0.5, 0.95))
    in_band = sum(1 for y in ys if y0 <= y < y1) / len(ys)
    # Take the side of the region that the predictor's middle lies on
    side, gap = ("east", west - x1) if middle > x1 else ("west", x0 - east)
    text = (f"region of {len(boxes)} boxes x {x0:.2f} to {x1:.2f}, y {y0:.2f} to {y1:.2f}; {len(xs)} predictor cells at x {west:.0f}, "
            f"{middle:.0f}, {east:.0f} (5%, 50%, 95%), {100 * in_band:.0f}% in the band; on the {side} side, "
            f"{gap:+.0f} um from the region's edge, at most {arguments.reach:.0f} um allowed")
    abutting = abs(gap) <= arguments.reach and in_band >= 0.9 and not x0 < middle < x1
    say("pass" if abutting else "FAIL", name, text)

if failures:
    print(f"check_abutment: FAIL  {failures} lanes whose predictor does not abut its register file")
    sys.exit(1)
print("check_abutment: every lane's predictor abuts its register file")
