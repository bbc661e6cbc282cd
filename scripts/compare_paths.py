#!/usr/bin/env python3
# Side-by-side hold path of one port, from several timing reports

import argparse
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--report", action="append", nargs=2, metavar=("LABEL", "FILE"), required=True,
                    help="a label and a report_checks -format full_clock_expanded -fields {slew cap} report")
parser.add_argument("--model", help="timing model whose hold arc at the port is shown")
parser.add_argument("--port", required=True)
parser.add_argument("--out", required=True)
arguments = parser.parse_args()


def fail(text):
    print(f"compare_paths: FAIL  {text}")
    sys.exit(1)


# Split one report into launch clock, data and capture clock rows, and its summary terms
def parse(path):
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(error)
    parts = {"launch": [], "data": [], "capture": []}
    terms = {}
    part = "launch"
    seen_start = False
    for line in lines:
        words = line.split()
        if not words:
            continue
        if line.startswith("Startpoint:"):
            seen_start = True
        if "input external delay" in line:
            terms["reference arrival"] = float(words[words.index("input") - 2])
            part = "data"
            continue
        if "data arrival time" in line and part == "data":
            terms["data arrival"] = float(words[0])
            part = "capture"
            continue
        for name in ("clock uncertainty", "library hold time", "clock reconvergence pessimism"):
            if name in line:
                terms[name] = float(words[0])
        if "slack (" in line:
            terms["slack"] = float(words[0])
        edges = [index for index, word in enumerate(words) if word in ("^", "v")]
        if not edges or part not in parts:
            continue
        edge = edges[0]
        numbers = [float(word) for word in words[:edge]]
        if len(numbers) < 3:
            continue
        if part == "capture" and "clock uncertainty" in terms:
            continue
        parts[part].append((words[edge + 1], words[edge], numbers[-3], numbers[-2], numbers[-1]))
    if not seen_start or "slack" not in terms or not parts["data"]:
        fail(f"{path} holds no whole path")
    return parts, terms


reports = [(label, *parse(path)) for label, path in arguments.report]
labels = [label for label, _, _ in reports]

# Every report must follow the same pins
for part in ("data", "capture"):
    pins = [[row[0] for row in parts[part]] for _, parts, _ in reports]
    if any(other != pins[0] for other in pins[1:]):
        fail(f"the {part} paths pass different pins")

output = [f"Hold path of {arguments.port}, written by scripts/compare_paths.py (make view-path) from "
          + ", ".join(f"{label} = {path}" for label, path in arguments.report), ""]
width = max(len(row[0]) for _, parts, _ in reports for part in parts.values() for row in part)
width = min(width, 72)
header = f"{'Pin':{width}} Edge " + " ".join(f"{label + ' slew':>14} {label + ' delay':>15}" for label in labels)
for part, title in (("data", "Data path from the port"), ("capture", "Capture clock path")):
    output.append(title)
    output.append(header)
    for index, row in enumerate(reports[0][1][part]):
        values = " ".join(f"{parts[part][index][2]:14.4f} {parts[part][index][3]:15.4f}" for _, parts, _ in reports)
        name = row[0] if len(row[0]) <= width else "..." + row[0][-(width - 3):]
        output.append(f"{name:{width}} {row[1]:4} {values}")
    output.append("")

# Give the terms of the hold check side by side
output.append("Terms of the hold check")
output.append(f"{'Term':34} " + " ".join(f"{label:>15}" for label in labels))
names = ["reference arrival", "data arrival", "capture clock at the register", "clock uncertainty",
         "library hold time", "slack"]
for name in names:
    values = []
    for _, parts, terms in reports:
        if name == "capture clock at the register":
            values.append(parts["capture"][-1][4])
        elif name in terms:
            values.append(terms[name])
        else:
            fail(f"a report gives no {name}")
    output.append(f"{name:34} " + " ".join(f"{value:15.4f}" for value in values))
output.append("")

# Show the model's hold arc at the port where both slews are zero, as the top drives them
if arguments.model:
    text = open(arguments.model).read()
    start = text.find(f'pin("{arguments.port}")')
    if start < 0:
        fail(f"{arguments.model} has no pin {arguments.port}")
    block = text[start:text.find("pin(", start + 5)]
    found = re.search(r"timing_type : hold_rising;(.*?)rise_constraint\([^)]*\) \{\s*values\(\"([-\d.]+).*?"
                      r"fall_constraint\([^)]*\) \{\s*values\(\"([-\d.]+)", block, re.S)
    if not found:
        fail(f"no hold arc at {arguments.port} in {arguments.model}")
    output.append(f"Model hold arc at {arguments.port}, both slews zero: rise {float(found.group(2)):.4f} ns, "
                  f"fall {float(found.group(3)):.4f} ns")
    for label, parts, terms in reports:
        data = terms["data arrival"] - terms["reference arrival"]
        folded = parts["capture"][-1][4] + terms["library hold time"] - data
        output.append(f"{label}: capture clock {parts['capture'][-1][4]:.4f} + library hold "
                      f"{terms['library hold time']:.4f} - data path {data:.4f} = {folded:.4f} ns")

open(arguments.out, "w").write("\n".join(output) + "\n")
print("\n".join(output))
print(f"compare_paths: wrote {arguments.out}")
