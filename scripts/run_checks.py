#!/usr/bin/env python3
# Project checks against the pending list

import argparse
import os
import subprocess
import sys
import time

parser = argparse.ArgumentParser()
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--out", required=True)
parser.add_argument("--bad", nargs="*", default=[], help="NAME=TARGET that must pass: each refuses a bad input")
parser.add_argument("checks", nargs="+", help="NAME=TARGET")
arguments = parser.parse_args()

# Read the project's own rows, whose keys have no colon
pending = {}
if os.path.exists(arguments.pending):
    for line in open(arguments.pending):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        key, _, reason = line.partition(" ")
        if ":" not in key:
            pending[key] = reason.strip()

os.makedirs(arguments.out, exist_ok=True)


def run(name, target):
    log = os.path.join(arguments.out, f"{name}.log")
    started = time.time()
    print(f"run_checks: {name}: make {target}", flush=True)
    with open(log, "w") as stream:
        result = subprocess.run(["make", "--no-print-directory", target], stdout=stream, stderr=subprocess.STDOUT)
    seconds = time.time() - started
    tail = ""
    with open(log) as stream:
        lines = [line.rstrip() for line in stream if line.strip()]
        if lines:
            tail = lines[-1][:160]
    return result.returncode == 0, seconds, tail


rows = []
problems = []

# Run each check and hold a miss to its pending row
for item in arguments.checks:
    name, _, target = item.partition("=")
    ok, seconds, tail = run(name, target)
    if ok and name in pending:
        verdict = "PASS, but listed"
        problems.append(f"{name} passes and its pending row must go")
    elif ok:
        verdict = "PASS"
    elif name in pending:
        verdict = "OPEN"
    else:
        verdict = "FAIL"
        problems.append(f"{name} fails and is not in {arguments.pending}")
    rows.append((name, target, verdict, seconds, tail))

# Run each bad case, which passes only when its check refuses the bad input
for item in arguments.bad:
    name, _, target = item.partition("=")
    ok, seconds, tail = run(name, target)
    verdict = "REFUSED" if ok else "FAIL"
    if not ok:
        problems.append(f"{name}: the check did not refuse its bad input")
    rows.append((name, target, verdict, seconds, tail))

# Refuse a pending row that names no check
names = {item.partition("=")[0] for item in arguments.checks}
for key in pending:
    if key not in names:
        problems.append(f"{key} is pending in {arguments.pending} but no check has that name")

# Write the summary
summary = os.path.join(arguments.out, "summary.txt")
with open(summary, "w") as stream:
    for name, target, verdict, seconds, tail in rows:
        line = f"{name:18} {verdict:16} {seconds:7.1f} s  {tail}"
        if verdict == "OPEN":
            line += f"  [pending: {pending[name]}]"
        stream.write(line + "\n")
        print(f"run_checks: {line}")
for problem in problems:
    print(f"run_checks: {problem}")
if problems:
    print(f"run_checks: FAIL, {len(problems)} problems, summary in {summary}")
    sys.exit(1)
print(f"run_checks: all checks passed or are pending, summary in {summary}")
