#!/usr/bin/env python3
# Project checks against the pending list

import argparse
import os
import subprocess
import sys
import threading
import time
from concurrent.futures import ThreadPoolExecutor

parser = argparse.ArgumentParser()
parser.add_argument("--pending", default="signoff/pending")
parser.add_argument("--out", required=True)
parser.add_argument("--bad", nargs="*", default=[], help="NAME=TARGET that must pass: each refuses a bad input")
parser.add_argument("--jobs", type=int, default=1, help="checks that run side by side")
parser.add_argument("--first", action="append", default=[], metavar="NAME",
                    help="a long check or bad case to start ahead of the others, in a lane of its own")
parser.add_argument("--old", action="append", default=[], metavar="FILE",
                    help="a built file that no check may remake (make -o), for checks that run side by side")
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

# Drop the job server of a make above, so that each check runs its own steps one at a time and
# keeps to the threads that its recipe gives
flags, divider, assignments = os.environ.get("MAKEFLAGS", "").partition("-- ")
flags = " ".join(word for word in flags.split(" ") if not word.startswith(("-j", "--jobserver")))
environment = dict(os.environ, MAKEFLAGS=flags + divider + assignments)
command = ["make", "--no-print-directory"] + [word for path in arguments.old for word in ("-o", path)]
printing = threading.Lock()


def say(text):
    with printing:
        print(f"run_checks: {text}", flush=True)


def run(name, target):
    log = os.path.join(arguments.out, f"{name}.log")
    started = time.time()
    say(f"{name}: make {target}")
    with open(log, "w") as stream:
        process = subprocess.Popen(command + [target], stdout=stream, stderr=subprocess.STDOUT, env=environment)
        # Take the exit status and the largest process's peak memory of this check alone
        _, status, usage = os.wait4(process.pid, 0)
        process.returncode = os.waitstatus_to_exitcode(status)
    seconds = time.time() - started
    with open(log) as stream:
        lines = [line.rstrip() for line in stream if line.strip()]
    tail = lines[-1][:160] if lines else ""
    return process.returncode == 0, seconds, usage.ru_maxrss / 1e6, tail, lines


def show_failure(name, lines):
    with printing:
        print(f"run_checks: {name}: last lines of {os.path.join(arguments.out, name + '.log')}:")
        for line in lines[-30:]:
            print(f"    {line}")
        sys.stdout.flush()


# Put each check in a lane, every check first and then every bad case
# Side by side, a bad case runs in its check's lane right after it, because some write the same
# files (scan-shift-bad traces the chains again into the list that scan-shift reads).
checks = [item.partition("=")[::2] for item in arguments.checks]
bad_cases = [item.partition("=")[::2] for item in arguments.bad]
lanes = {name: [(name, target, False)] for name, target in checks}
for name, target in bad_cases:
    key = name.removesuffix("_bad") if arguments.jobs > 1 and name not in arguments.first else name
    lanes.setdefault(key, []).append((name, target, True))
order = [name for name in arguments.first if name in lanes] + [name for name in lanes if name not in arguments.first]

results = {}
problems = []


# Run one lane, hold each miss to its pending row, and pass a bad case only when its check refuses it
def run_lane(key):
    for name, target, bad in lanes[key]:
        ok, seconds, peak, tail, lines = run(name, target)
        if bad:
            verdict = "REFUSED" if ok else "FAIL"
            problem = None if ok else f"{name}: the check did not refuse its bad input"
        elif ok:
            verdict = "PASS, but listed" if name in pending else "PASS"
            problem = f"{name} passes and its pending row must go" if name in pending else None
        else:
            verdict = "OPEN" if name in pending else "FAIL"
            problem = None if name in pending else f"{name} fails and is not in {arguments.pending}"
        results[name] = (target, verdict, seconds, peak, tail)
        say(f"{name}: {verdict}, {seconds:.1f} s, {peak:.1f} GB")
        if verdict == "FAIL":
            show_failure(name, lines)
        if problem:
            problems.append(problem)


# Run the lanes, the first ones named ahead
with ThreadPoolExecutor(max(1, arguments.jobs)) as pool:
    for future in [pool.submit(run_lane, key) for key in order]:
        future.result()

# Refuse a pending row that names no check
names = {name for name, _ in checks}
for key in pending:
    if key not in names:
        problems.append(f"{key} is pending in {arguments.pending} but no check has that name")

# Write the summary, checks first and bad cases after them
summary = os.path.join(arguments.out, "summary.txt")
with open(summary, "w") as stream:
    for name, _ in checks + bad_cases:
        target, verdict, seconds, peak, tail = results[name]
        line = f"{name:21} {verdict:16} {seconds:7.1f} s {peak:5.1f} GB  {tail}"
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
