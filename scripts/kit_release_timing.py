#!/usr/bin/env python3
# Kit cell release timing record

import argparse
import difflib
import hashlib
import os
import re
import sys

CORNERS = (("slow", "slow_1p08V_125C"), ("fast", "fast_1p32V_m40C"))
MODES = ("func", "shift")
RELEASES = ("0.1.3", "0.1.4")
CHECKS = ("setup", "hold")
PREFIX = "kit_release_timing: "
# Rows kept at each end of a shortened data path in the excerpts
KEPT_ROWS = 4
# Failing endpoints that a session lists one by one, at most (as in scripts/kit_release_timing.tcl)
LISTED_FAILURES = 20


def say(text):
    print(f"kit_release_timing: {text}", flush=True)


def fail(text):
    say(f"FAIL  {text}")
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {path}")
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def digest(path, stop=None):
    """SHA-256 of a file, or of its text up to the first line that starts with stop."""
    if not os.path.isfile(path):
        fail(f"missing input {path}")
    hasher = hashlib.sha256()
    with open(path, "rb") as handle:
        if stop is None:
            for block in iter(lambda: handle.read(1 << 20), b""):
                hasher.update(block)
        else:
            for line in handle:
                if line.startswith(stop):
                    break
                hasher.update(line)
            else:
                fail(f"{path} has no line starting with {stop.decode()}")
    return hasher.hexdigest()


def shown(path):
    """A path as the record gives it, relative to the checkout when it lies inside."""
    here = os.getcwd() + os.sep
    return path[len(here):] if path.startswith(here) else path


def one(lines, pattern, what):
    found = [match for match in (re.match(PREFIX + pattern + "$", line) for line in lines) if match]
    if len(found) != 1:
        fail(f"{len(found)} lines of {what}, not one")
    return found[0]


def session_name(corner, mode, release):
    return f"{corner}-{mode}-{release}"


def read_session(build, corner, corner_name, mode, release):
    """The figures that one session printed, checked against what it was asked to time."""
    name = session_name(corner, mode, release)
    lines = read_lines(os.path.join(build, name + ".log"))
    if any(line.startswith(PREFIX + "FAIL") for line in lines):
        fail(f"session {name} failed: " + next(line for line in lines if line.startswith(PREFIX + "FAIL")))
    one(lines, r"done", f"the end of session {name}")
    opening = one(lines, r"corner (\S+) \((\S+)\), mode (\S+), standard cells (\S+)", f"the opening of session {name}")
    if opening.groups() != (corner, corner_name, mode, release):
        fail(f"session {name} timed {opening.group(0)}")
    session = {
        "name": name,
        "netlist": one(lines, r"netlist (\S+)", f"the netlist of session {name}").group(1),
        "spef": one(lines, r"parasitics (\S+)", f"the parasitics of session {name}").group(1),
        "sdc": one(lines, r"constraints (\S+)", f"the constraints of session {name}").group(1),
        "libraries": [line[len(PREFIX) + len("library "):] for line in lines if line.startswith(PREFIX + "library ")],
        "annotation": one(lines, r"parasitics on every driver with a load \((\d+) drivers without loads have none\)",
                          f"the parasitic annotation of session {name}").group(1),
        "references": [line[len(PREFIX) + len("reference "):] for line in lines if line.startswith(PREFIX + "reference ")],
        "out": one(lines, r"reports in (\S+)", f"the report folder of session {name}").group(1),
    }
    if os.path.realpath(session["out"]) != os.path.realpath(os.path.join(build, name)):
        fail(f"session {name} wrote its reports into {session['out']}, not {os.path.join(build, name)}")
    session["out"] = os.path.join(build, name)
    if len(session["libraries"]) != 3:
        fail(f"session {name} names {len(session['libraries'])} libraries, not 3")
    if not os.path.basename(session["spef"]) == corner_name + ".spef":
        fail(f"session {name} read {session['spef']}, not the {corner_name} SPEF")
    if not session["references"]:
        fail(f"session {name} gives no reference pin of the port budgets")
    for check in CHECKS:
        figures = one(lines, rf"{check} wns (-?[\d.]+) tns (-?[\d.]+) failing (\d+)", f"{check} figures of session {name}")
        session[check] = {
            "wns": float(figures.group(1)), "tns": float(figures.group(2)), "failing": int(figures.group(3)),
            "start": one(lines, rf"{check} worst start (\S+)", f"the {check} startpoint of session {name}").group(1),
            "end": one(lines, rf"{check} worst end (\S+)", f"the {check} endpoint of session {name}").group(1),
            "role": one(lines, rf"{check} worst check (.+)", f"the {check} check of session {name}").group(1),
        }
        listed = [re.match(PREFIX + rf"{check} failing (-[\d.]+) (\S+) (\S+)$", line)
                  for line in lines if line.startswith(PREFIX + f"{check} failing ")]
        if None in listed:
            fail(f"unparsed failing endpoint line of session {name}")
        if session[check]["failing"] <= LISTED_FAILURES and len(listed) != session[check]["failing"]:
            fail(f"session {name} counts {session[check]['failing']} failing {check} endpoints and lists {len(listed)}")
        session[check]["listed"] = [(float(match.group(1)), match.group(2), match.group(3)) for match in listed]
        for kind in ("input", "output"):
            port = one(lines, rf"{check} {kind} port worst (-?[\d.]+) (\S+) (\S+)", f"the {check} {kind} port path of session {name}")
            session[check][kind] = (float(port.group(1)), port.group(2), port.group(3))
        if (session[check]["failing"] == 0) != (session[check]["wns"] >= 0) or \
                (session[check]["tns"] < 0) != (session[check]["failing"] > 0):
            fail(f"session {name} gives {check} figures that disagree: {figures.group(0)}")
        session[check]["report"] = first_path(os.path.join(session["out"], f"{check}_worst.rpt"), session[check], name, check)
    return session


def first_path(path, figures, name, check):
    """The first path of a report, which must be the session's worst."""
    lines = read_lines(path)
    starts = [index for index, line in enumerate(lines) if line.startswith("Startpoint: ")]
    if not starts:
        fail(f"no path in {path}")
    end = starts[1] if len(starts) > 1 else len(lines)
    report = lines[starts[0]:end]
    while report and not report[-1].strip():
        report.pop()
    slack = [match for match in (re.match(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)$", line) for line in report) if match]
    if len(slack) != 1:
        fail(f"the first path of {path} has no slack line")
    if abs(float(slack[0].group(1)) - figures["wns"]) > 0.00006:
        fail(f"the first path of {path} has slack {slack[0].group(1)}, not session {name}'s worst {check} "
             f"{figures['wns']:.6f}")
    return report


def signoff_figures(signoff, mode, corner_name):
    """Sign-off's own worst slack, total negative slack and failing endpoints from its timing facts."""
    path = os.path.join(signoff, "timing", mode, corner_name, "sta.tsv")
    worst = {}
    ends = {"max": {}, "min": {}}
    if not os.path.isfile(path):
        fail(f"missing sign-off timing facts {path}")
    with open(path) as handle:
        for line in handle:
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "worst":
                worst[fields[1]] = float(fields[2])
            elif fields[0] == "slack":
                if len(fields) != 7:
                    fail(f"unparsed slack line in {path}: {line.strip()}")
                side, slack, pin = fields[1], float(fields[4]), fields[5]
                ends[side][pin] = min(slack, ends[side].get(pin, slack))
    figures = {}
    for check, side in (("setup", "max"), ("hold", "min")):
        if side not in worst or not ends[side]:
            fail(f"{path} gives no worst {side} slack or no {side} endpoint")
        failed = [slack for slack in ends[side].values() if slack < 0]
        figures[check] = {"wns": worst[side], "tns": sum(failed), "failing": len(failed)}
    return path, figures


def effective_differences(mine, theirs, renamed=None):
    """Lines changed between two written SDC files, counted on both sides, with pins renamed in the first."""
    ours, others = read_lines(mine), read_lines(theirs)
    for old, new in (renamed or {}).items():
        ours = [line.replace("{" + old + "}", "{" + new + "}") for line in ours]
    return sum(1 for line in difflib.unified_diff(ours, others, n=0, lineterm="")
               if line[:1] in "+-" and not line.startswith(("+++", "---")))


def shorten(report):
    """The path report with its clock trees and the middle of its data path left out."""
    start = report[0].split()[1]
    end = next(line for line in report if line.startswith("Endpoint: ")).split()[1]
    dashes = [index for index, line in enumerate(report) if re.match(r"^-{20,}$", line)]
    arrival = next(index for index, line in enumerate(report) if line.rstrip().endswith("data arrival time"))
    required = next(index for index, line in enumerate(report) if line.rstrip().endswith("data required time"))
    if not dashes or not dashes[0] < arrival < required:
        fail(f"cannot read the path report from {start} to {end}")

    def row_of(name, low, high):
        for index in range(low, high):
            if re.search(r"\s" + re.escape(name) + r"(/|\s|$)", report[index]):
                return index
        fail(f"the path report from {start} to {end} has no row of {name}")

    def gap(count, what):
        return [f"{'':>50}... {count} {what} rows shortened ..."] if count else []

    kept = report[:dashes[0] + 1]
    # Shorten the launch clock tree and the middle of the data path
    first = dashes[0] + 1
    launch = row_of(start, first, arrival)
    kept += report[first:first + 2] + gap(launch - first - 2, "clock tree") if launch - first > 2 else report[first:launch]
    data = report[launch:arrival]
    if len(data) > 2 * KEPT_ROWS + 1:
        kept += data[:KEPT_ROWS] + gap(len(data) - 2 * KEPT_ROWS, "data path") + data[-KEPT_ROWS:]
    else:
        kept += data
    kept.append(report[arrival])
    # Shorten the capture clock tree
    blank = next(index for index in range(arrival, required) if not report[index].strip())
    kept.append("")
    first = blank + 1
    capture = row_of(end, first, required)
    kept += report[first:first + 2] + gap(capture - first - 2, "clock tree") if capture - first > 2 else report[first:capture]
    kept += report[capture:]
    return kept


def signed(value, digits=4):
    return f"{value:+.{digits}f}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--build", required=True, help="folder of the sessions' logs and reports")
    parser.add_argument("--layout", required=True, help="folder of the final layout")
    parser.add_argument("--signoff", required=True, help="output folder of the sign-off run")
    parser.add_argument("--commit", required=True, help="commit that built the layout")
    parser.add_argument("--expect-def", default="", help="leading digits of the DEF's sha256 that must match")
    parser.add_argument("--command", required=True)
    parser.add_argument("--out", required=True)
    options = parser.parse_args()

    # Check the layout against sign-off's copy, from which the parasitics come
    layout_def = os.path.join(options.layout, "wpe.def")
    layout_digest = digest(layout_def)
    if options.expect_def and not layout_digest.startswith(options.expect_def.lower()):
        fail(f"{layout_def} has sha256 {layout_digest[:12]}, not {options.expect_def}")
    signoff_def = os.path.join(options.signoff, "layout", "final.def")
    if digest(signoff_def, b"GROUPS") != digest(layout_def, b"GROUPS"):
        fail(f"{layout_def} is not the layout of {signoff_def}, from which the parasitics come")

    sessions = {}
    for corner, corner_name in CORNERS:
        for mode in MODES:
            for release in RELEASES:
                session = read_session(options.build, corner, corner_name, mode, release)
                if os.path.realpath(session["netlist"]) != os.path.realpath(os.path.join(options.layout, "wpe.v")):
                    fail(f"session {session['name']} read {session['netlist']}, not the layout's netlist")
                if os.path.realpath(os.path.dirname(session["spef"])) != \
                        os.path.realpath(os.path.join(options.signoff, "parasitics")):
                    fail(f"session {session['name']} read {session['spef']}, not sign-off's own SPEF")
                sessions[corner, mode, release] = session

    # Check that the two releases' sessions differ in the standard cells alone
    for corner, _ in CORNERS:
        for mode in MODES:
            older, newer = sessions[corner, mode, "0.1.3"], sessions[corner, mode, "0.1.4"]
            if older["libraries"][1:] != newer["libraries"][1:] or older["libraries"][0] == newer["libraries"][0]:
                fail(f"{corner} {mode}: the two releases' sessions read {older['libraries']} and {newer['libraries']}")
            if (older["spef"], older["sdc"], older["netlist"]) != (newer["spef"], newer["sdc"], newer["netlist"]):
                fail(f"{corner} {mode}: the two releases' sessions read other wires, constraints or netlists")

    # Hold the platform's release to sign-off's own figures and constraints
    comparison = []
    for corner, corner_name in CORNERS:
        for mode in MODES:
            facts, theirs = signoff_figures(options.signoff, mode, corner_name)
            older = sessions[corner, mode, "0.1.3"]
            for check in CHECKS:
                ours = older[check]
                if abs(ours["wns"] - theirs[check]["wns"]) > 0.001 or ours["failing"] != theirs[check]["failing"] or \
                        abs(ours["tns"] - theirs[check]["tns"]) > 0.001:
                    fail(f"{corner} {mode} {check} on 0.1.3 reads WNS {ours['wns']:.6f}, TNS {ours['tns']:.6f}, "
                         f"{ours['failing']} failing, and sign-off's {facts} WNS {theirs[check]['wns']:.6f}, "
                         f"TNS {theirs[check]['tns']:.6f}, {theirs[check]['failing']} failing")
                comparison.append(f"{corner:<5}  {mode:<5}  {check:<5}  {signed(ours['wns'], 6):>10}  "
                                  f"{signed(theirs[check]['wns'], 6):>10}  {ours['failing']:>4}  {theirs[check]['failing']:>4}")
            signoff_sdc = os.path.join(options.signoff, "timing", mode, corner_name, "effective.sdc")
            differing = effective_differences(os.path.join(older["out"], "effective.sdc"), signoff_sdc)
            if differing:
                fail(f"{corner} {mode}: the constraints as the 0.1.3 session holds them differ from sign-off's "
                     f"{signoff_sdc} in {differing} lines")
            older["sdc_note"] = "the same as sign-off's"
            # Allow the kit's release to move the port budgets' reference pins, and nothing else
            newer = sessions[corner, mode, "0.1.4"]
            pins = {}
            for session in (older, newer):
                for reference in session["references"]:
                    clock, _, pin = reference.partition(",")
                    pins.setdefault(clock, []).append(pin)
            if any(len(pair) != 2 for pair in pins.values()):
                fail(f"{corner} {mode}: the two releases' sessions chose reference pins for other clocks: {pins}")
            renamed = {newer_pin: older_pin for older_pin, newer_pin in pins.values() if newer_pin != older_pin}
            raw = effective_differences(os.path.join(newer["out"], "effective.sdc"), signoff_sdc)
            left = effective_differences(os.path.join(newer["out"], "effective.sdc"), signoff_sdc, renamed)
            if left:
                fail(f"{corner} {mode}: the constraints as the 0.1.4 session holds them differ from sign-off's "
                     f"{signoff_sdc} in {left} lines besides the reference pins")
            moved = ", ".join(sorted(clock for clock, (older_pin, newer_pin) in pins.items() if older_pin != newer_pin))
            newer["sdc_note"] = "the same as sign-off's" if not raw else \
                f"sign-off's but for the reference pin of {moved} ({raw} lines)"

    # Write the tables
    rows = []
    for corner, _ in CORNERS:
        for mode in MODES:
            for release in RELEASES:
                session = sessions[corner, mode, release]
                setup, hold = session["setup"], session["hold"]
                rows.append(f"{corner:<6} {mode:<6} {release:<6} {signed(setup['wns']):>9} {setup['tns']:>10.4f} "
                            f"{setup['failing']:>7}   {signed(hold['wns']):>9} {hold['tns']:>10.4f} {hold['failing']:>7}")
    paths = []
    for corner, _ in CORNERS:
        for mode in MODES:
            for release in RELEASES:
                session = sessions[corner, mode, release]
                for check in CHECKS:
                    worst = session[check]
                    paths.append(f"{corner} {mode} {release} {check} {signed(worst['wns'])} ({worst['role']})")
                    paths.append(f"    from {worst['start']}")
                    paths.append(f"    to   {worst['end']}")
    failures = []
    for key, session in sessions.items():
        for check in CHECKS:
            if session[check]["failing"]:
                failures.append(f"{' '.join(key)} {check}: {session[check]['failing']} endpoints, "
                                f"TNS {session[check]['tns']:.4f} ns (slack, startpoint pin, endpoint pin)")
                failures.extend(f"    {signed(slack)}  {start}  {end}" for slack, start, end in session[check]["listed"])
                if len(session[check]["listed"]) < session[check]["failing"]:
                    failures.append(f"    (more than {LISTED_FAILURES}, not listed)")
    if not failures:
        failures.append("none")
    ports = []
    for key, session in sessions.items():
        row = f"{key[0]:<6} {key[1]:<6} {key[2]:<6}"
        for check in CHECKS:
            for kind in ("input", "output"):
                row += f" {signed(session[check][kind][0]):>9}"
        ports.append(row)
    port_paths = []
    for check in CHECKS:
        for kind in ("input", "output"):
            for key, session in sessions.items():
                if key[2] != "0.1.4":
                    continue
                slack, start, end = session[check][kind]
                port_paths.append(f"{' '.join(key)} {check} {kind}: {signed(slack)} from {start} to {end}")
    references = []
    for corner, _ in CORNERS:
        for mode in MODES:
            for release in RELEASES:
                session = sessions[corner, mode, release]
                references.append(f"{corner} {mode} {release}: {session['sdc_note']}")
                references.extend(f"    {reference.replace(',', ' at ', 1)}" for reference in session["references"])

    excerpts = []
    for check in CHECKS:
        key = min((key for key in sessions if key[2] == "0.1.4"), key=lambda key: sessions[key][check]["wns"])
        corner, mode, release = key
        excerpts.append(f"Worst {check} path on 0.1.4 of all four sessions ({corner} corner, {mode} mode, "
                        f"{shown(sessions[key]['out'])}/{check}_worst.rpt), shortened where marked:")
        excerpts.append("")
        excerpts.extend(shorten(sessions[key][check]["report"]))
        excerpts.append("")

    first = sessions["slow", "func", "0.1.3"]
    header = [
        "Kit cell release timing",
        "The final layout timed on both releases of the kit's standard cells, on sign-off's own SPEF files.",
        f"Made by: {options.command}",
        "  (eight OpenSTA sessions of scripts/kit_release_timing.tcl, one per corner, mode and release, then",
        "  scripts/kit_release_timing.py). Each session reads one corner's libraries and SPEF and follows sign-off's",
        "  timing set-up: SPEF read before and after the constraints, the clock tree taken as built, every real clock",
        "  propagated, on-chip variation with the constraints' own derates (0.95 early, 1.05 late), recovery, removal",
        "  and gated-clock checks on.",
        f"Layout: {shown(layout_def)}, commit {options.commit}, DEF sha256 {layout_digest[:12]}; netlist "
        f"{shown(os.path.join(options.layout, 'wpe.v'))}; it equals sign-off's copy {shown(signoff_def)} up to the order "
        "of its groups.",
        f"Parasitics: {shown(os.path.join(options.signoff, 'parasitics'))}/<corner>.spef, sign-off's own, one per corner "
        f"(every driver with a load annotated; {first['annotation']} drivers without loads have none).",
        "Standard cells: 0.1.3, the platform's release that the layout steps and sign-off read; 0.1.4, the kit's own",
        "  release that synthesis reads. SRAM views: the kit's, as the layout steps read them. Libraries of each session:",
    ]
    for corner, _ in CORNERS:
        for release in RELEASES:
            header.append(f"  {corner} {release}: " + ", ".join(sessions[corner, 'func', release]["libraries"]))
    header += [
        "Slack, WNS and TNS in ns; failing counts endpoints with negative slack. WNS is the worst slack over every",
        "check and path group; a positive WNS means nothing fails.",
        "Paths in the excerpts are shortened where marked: the clock trees and the middle of the data path.",
        "Not timed here: the typical corner, and the slew, capacitance and fanout limits.",
    ]
    body = [
        "Corner Mode   Cells  Setup WNS  Setup TNS Failing    Hold WNS   Hold TNS Failing",
    ] + rows + [
        "",
        "Worst path of each session and check (startpoint pin, endpoint pin):",
    ] + paths + [
        "",
        "0.1.3 against sign-off's own timing of the same layout (WNS in ns, failing endpoints), from each mode and",
        f"corner's facts under {shown(os.path.join(options.signoff, 'timing'))}:",
        "Corner Mode   Check        Here   Sign-off  Here  Sign-off",
    ] + comparison + [
        "",
        "Failing endpoints:",
    ] + failures + [
        "",
        "Worst slack of the paths from an input port and to an output port (ns; scan and reset ports included, at",
        "the block's own bounds):",
        "                     Setup     Setup      Hold      Hold",
        "Corner Mode   Cells     input    output     input    output",
    ] + ports + [
        "Their paths on 0.1.4 (startpoint pin, endpoint pin):",
    ] + port_paths + [
        "",
        "Constraints as each session holds them (write_sdc) against sign-off's own of the same mode and corner, and",
        "the reference pins that the sign-off helper chose for the port budgets, nearest each clock's mean arrival:",
    ] + references + [""] + excerpts
    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write("\n".join(header + [""] + body).rstrip("\n") + "\n")
    say(f"wrote {options.out}")


if __name__ == "__main__":
    main()
