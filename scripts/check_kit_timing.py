#!/usr/bin/env python3
# Kit cell release check
#
# Times the final layout on one release of the kit's standard cells in each session of corner and
# mode (or those that --session names), and holds setup and hold slack to zero, or setup to the
# margin that --setup-margin gives a session, and the slow corner's slew and capacitance to their
# limits.

import argparse
import os
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor

CORNERS = (("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C"))
MODES = ("func", "shift")
CHECKS = ("setup", "hold")
ELECTRICAL_CORNERS = ("slow",)
LIMITS = ("slew", "capacitance")
PREFIX = "kit_release_timing: "


def say(text):
    print(f"check_kit_timing: {text}", flush=True)


def pairs(items, what, keys):
    """NAME=FILE arguments as a dictionary, one for each key."""
    found = dict(item.split("=", 1) for item in items if "=" in item)
    if len(found) != len(items) or set(found) != set(keys):
        say(f"FAIL  {what} must be given once for each of {', '.join(keys)}, not {' '.join(items)}")
        sys.exit(1)
    return found


def run_session(options, corner, mode):
    """Run one session of scripts/kit_release_timing.tcl and return its exit status and log lines."""
    name = f"{corner}-{mode}"
    out = os.path.join(options.out, name)
    log = os.path.join(options.out, name + ".log")
    shutil.rmtree(out, ignore_errors=True)
    settings = {
        "KIT_TIMING_CORNER": corner,
        "KIT_TIMING_MODE": mode,
        "KIT_TIMING_RELEASE": options.release,
        "KIT_TIMING_LAYOUT": options.layout,
        "KIT_TIMING_SPEF": options.spef[corner],
        "KIT_TIMING_OUT": out,
        "KIT_TIMING_ELECTRICAL": "1" if corner in ELECTRICAL_CORNERS else "0",
    }
    if options.sdc:
        settings["KIT_TIMING_SDC"] = options.sdc[mode]
    started = time.time()
    say(f"{corner} {mode}: session started")
    with open(log, "w") as stream:
        status = subprocess.call(["sta", "-no_splash", "-threads", str(options.threads), "-exit",
                                  "scripts/kit_release_timing.tcl"],
                                 stdout=stream, stderr=subprocess.STDOUT, env=dict(os.environ, **settings))
    say(f"{corner} {mode}: session ended with exit {status} after {time.time() - started:.0f} s, log {log}")
    with open(log, errors="replace") as stream:
        return status, stream.read().splitlines()


def judge(options, corner, corner_name, mode, status, lines):
    """The session's figures, or the reason that it gives none."""
    failed = [line for line in lines if line.startswith(PREFIX + "FAIL")]
    if failed:
        return None, f"the session failed: {failed[0][len(PREFIX):]}"
    if status != 0:
        return None, f"the session ended with exit {status}"
    if PREFIX + "done" not in lines:
        return None, "the session did not run to its end"
    opening = f"{PREFIX}corner {corner} ({corner_name}), mode {mode}, standard cells {options.release}"
    if opening not in lines:
        return None, f"the session does not say that it timed {corner} {mode} on {options.release}"
    if PREFIX + "parasitics " + options.spef[corner] not in lines:
        return None, f"the session does not say that it read {options.spef[corner]}"
    figures = {}
    for check in CHECKS:
        found = [re.fullmatch(PREFIX + rf"{check} wns (-?\d+\.\d+) tns (-?\d+\.\d+) failing (\d+)", line)
                 for line in lines if line.startswith(PREFIX + f"{check} wns ")]
        if len(found) != 1 or found[0] is None:
            return None, f"{len(found)} {check} figure lines, not one that parses"
        figures[check] = (float(found[0].group(1)), int(found[0].group(3)))
    if corner in ELECTRICAL_CORNERS:
        for kind in LIMITS:
            found = [re.fullmatch(PREFIX + rf"{kind} violations (\d+) worst slack (-?\d+\.\d+) limit (-?\d+\.\d+)", line)
                     for line in lines if line.startswith(PREFIX + f"{kind} violations ")]
            if len(found) != 1 or found[0] is None:
                return None, f"{len(found)} {kind} limit lines, not one that parses"
            figures[kind] = (int(found[0].group(1)), float(found[0].group(2)), float(found[0].group(3)))
    return figures, None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--layout", required=True, help="folder of the final layout's netlist")
    parser.add_argument("--spef", action="append", default=[], metavar="CORNER=FILE", help="parasitics of each corner")
    parser.add_argument("--sdc", action="append", default=[], metavar="MODE=FILE",
                        help="constraints of each mode, in place of the project's")
    parser.add_argument("--release", default="0.1.4", help="the kit's release of the standard cells")
    parser.add_argument("--jobs", type=int, default=2, help="sessions that run side by side")
    parser.add_argument("--threads", type=int, default=4, help="threads of each session")
    parser.add_argument("--session", action="append", default=[], metavar="CORNER-MODE",
                        help="a session to run, in place of all of them")
    parser.add_argument("--setup-margin", action="append", default=[], metavar="CORNER-MODE=NS",
                        help="worst setup slack that a session must reach, in place of zero")
    parser.add_argument("--out", required=True)
    options = parser.parse_args()
    options.spef = pairs(options.spef, "--spef", [corner for corner, _ in CORNERS])
    options.sdc = pairs(options.sdc, "--sdc", MODES) if options.sdc else {}
    every = [f"{corner}-{mode}" for corner, _ in CORNERS for mode in MODES]
    unknown = [name for name in options.session if name not in every]
    if unknown or len(set(options.session)) != len(options.session):
        say(f"FAIL  --session must name each of {', '.join(every)} at most once, not {' '.join(options.session)}")
        sys.exit(1)
    margins = {}
    for item in options.setup_margin:
        name, _, value = item.partition("=")
        chosen = options.session or every
        if name not in chosen or name in margins or not re.fullmatch(r"\d+\.\d+", value):
            say(f"FAIL  --setup-margin must be SESSION=NS for a session that runs, once each, not {item}")
            sys.exit(1)
        margins[name] = float(value)
    os.makedirs(options.out, exist_ok=True)
    started = time.time()
    say(f"standard cells {options.release}, netlist {os.path.join(options.layout, 'wpe.v')}, "
        f"parasitics {', '.join(options.spef[corner] for corner, _ in CORNERS)}"
        + (f", constraints {', '.join(options.sdc[mode] for mode in MODES)}" if options.sdc else ""))
    for name, margin in sorted(margins.items()):
        say(f"{name.replace('-', ' ')}: worst setup must reach {margin:+.4f} ns")

    # Run the sessions, the slow corner first
    sessions = [(corner, corner_name, mode) for corner, corner_name in CORNERS for mode in MODES
                if not options.session or f"{corner}-{mode}" in options.session]
    with ThreadPoolExecutor(max(1, options.jobs)) as pool:
        runs = [pool.submit(run_session, options, corner, mode) for corner, _, mode in sessions]
        results = [run.result() for run in runs]

    # Hold every session to zero setup and hold slack
    misses = 0
    for (corner, corner_name, mode), (status, lines) in zip(sessions, results):
        figures, problem = judge(options, corner, corner_name, mode, status, lines)
        if problem:
            say(f"FAIL  {corner} {mode}: {problem}")
            misses += 1
            continue
        text = "; ".join(f"{check} WNS {figures[check][0]:+.4f} ns, {figures[check][1]} failing endpoints"
                         for check in CHECKS)
        met = all(figures[check][0] >= 0 for check in CHECKS)
        say(f"{'pass' if met else 'FAIL'}  {corner} {mode}: {text}")
        # Hold setup to the session's margin where one is given
        margin = margins.get(f"{corner}-{mode}")
        if margin is not None:
            reached = figures["setup"][0] >= margin
            met = met and reached
            say(f"{'pass' if reached else 'FAIL'}  {corner} {mode} setup margin: WNS {figures['setup'][0]:+.4f} ns "
                f"against a margin of {margin:+.4f} ns" + ("" if reached else
                f", {margin - figures['setup'][0]:.4f} ns short"))
        # Hold the slow corner to the slew and capacitance limits as well
        limits_met = True
        for kind, unit in zip(LIMITS, ("ns", "fF")):
            if kind not in figures:
                continue
            count, slack, limit = figures[kind]
            within = count == 0
            limits_met = limits_met and within
            say(f"{'pass' if within else 'FAIL'}  {corner} {mode} {kind}: {count} violations, "
                f"worst slack {slack:+.4f} {unit} against a limit of {limit:.4f} {unit}")
        misses += not (met and limits_met)
    seconds = time.time() - started
    if misses:
        say(f"FAIL, {misses} of {len(sessions)} sessions on the {options.release} cells miss or did not finish, "
            f"{seconds:.0f} s")
        sys.exit(1)
    electrical = [corner for corner in ELECTRICAL_CORNERS if any(corner == run[0] for run in sessions)]
    say(f"PASS, setup and hold met in all {len(sessions)} sessions"
        + (f", setup margins reached in {', '.join(sorted(margins))}" if margins else "")
        + (f" and slew and capacitance within the limits at the {' and '.join(electrical)} corner" if electrical else "")
        + f" on the {options.release} cells, {seconds:.0f} s")


if __name__ == "__main__":
    main()
