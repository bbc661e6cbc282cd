#!/usr/bin/env python3
# Timing model against the block's own timing

import argparse
import math
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--corner", required=True)
parser.add_argument("--block", required=True, help="port timing of the block on its extracted wires")
parser.add_argument("--top", required=True, help="port timing of the top around the model")
parser.add_argument("--ports", required=True, help="ports with a budget, with their clocks")
parser.add_argument("--model", required=True, help="the timing model, for its minimum periods")
parser.add_argument("--tolerance", type=float, required=True, help="largest difference in ns")
arguments = parser.parse_args()
corner = arguments.corner
failures = 0


def say(text):
    print(f"check_view_timing: {text}", flush=True)


def report(ok, text):
    global failures
    say(f"{'pass' if ok else 'FAIL'}  {corner} {text}")
    failures += not ok


def value(text):
    """Slack in ns, or None where no path constrains the port."""
    number = float(text)
    return None if math.isinf(number) or abs(number) > 1e6 else number


def read_timing(path):
    ports, periods = {}, {}
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] == "port":
            loads = int(fields[3])
            ports[fields[1]] = (value(fields[4]) if loads else None, value(fields[5]) if loads else None)
        elif fields[0] == "period":
            periods[fields[1]] = float(fields[2]) * 1e9
    return ports, periods


try:
    block, block_periods = read_timing(arguments.block)
    top, _ = read_timing(arguments.top)
    budgets = dict(line.split("\t")[:2] for line in open(arguments.ports) if line.strip())
    model = open(arguments.model).read()
except (OSError, ValueError, IndexError) as error:
    say(f"FAIL  {corner} {error}")
    sys.exit(1)

# Compare setup and hold slack at every port with a budget
others = sorted(set(block) - set(budgets))
groups = sorted({re.sub(r"\[\d+\]", "", port) for port in others})
say(f"{corner}: {len(budgets)} ports with a budget, {len(others)} without one are not compared ({', '.join(groups)})")
for index, check in enumerate(["setup", "hold"]):
    worst = None
    open_ports = 0
    misses = []
    for port in sorted(budgets):
        if port not in block or port not in top:
            misses.append(f"{port} is missing from the {'block' if port not in block else 'top'}")
            continue
        mine, theirs = block[port][index], top[port][index]
        if mine is None and theirs is None:
            open_ports += 1
            continue
        if mine is None or theirs is None:
            misses.append(f"{port} is timed only in the {'top' if mine is None else 'block'}")
            continue
        difference = theirs - mine
        if abs(difference) > arguments.tolerance:
            misses.append(f"{port} reads {theirs:.4f} ns on the model and {mine:.4f} ns in the block")
        if worst is None or abs(difference) > abs(worst[0]):
            worst = (difference, port, mine, theirs)

    # Report the first misses, then the largest difference
    for miss in misses[:10]:
        report(False, f"{check}: {miss}")
    if len(misses) > 10:
        report(False, f"{check}: {len(misses) - 10} more ports differ")
    if worst is None:
        report(False, f"{check}: no port is timed in both")
        continue
    difference, port, mine, theirs = worst
    report(not misses, f"{check}: {len(budgets) - open_ports} ports timed, largest difference {difference:+.4f} ns "
           f"at {port} (block {mine:.4f}, model {theirs:.4f}), {open_ports} read by nothing inside")

# Compare the model's minimum period of each clock with the block's
for clock, period in sorted(block_periods.items()):
    found = re.search(r'pin\("' + clock + r'"\)\s*\{.*?timing_type : minimum_period;.*?values\("([-\d.e]+)"\)',
                      model, re.S)
    if not found:
        report(False, f"minimum period of {clock}: the model gives none")
        continue
    stated = float(found.group(1))
    report(abs(stated - period) <= arguments.tolerance,
           f"minimum period of {clock}: model {stated:.4f} ns, block {period:.4f} ns")

if failures:
    say(f"FAIL  {corner}: {failures} checks failed, tolerance {arguments.tolerance} ns")
    sys.exit(1)
say(f"pass  {corner}: the model agrees with the block within {arguments.tolerance} ns")
