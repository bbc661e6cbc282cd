#!/usr/bin/env python3
# Run-record excerpts of the closed layout

import argparse
import hashlib
import os
import re
import sys


def say(text):
    print(f"excerpt: {text}", flush=True)


def fail(text):
    say(f"FAIL  {text}")
    sys.exit(1)


def read_lines(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {path}")
    with open(path, errors="replace") as handle:
        return handle.read().splitlines()


def digest(path, stop=None):
    """Short SHA-256 of a file, or of its text up to the first line that starts with stop."""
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
    return hasher.hexdigest()[:12]


def spelled(path):
    """A path spelled by the kit's or the platform's root, the longer root first."""
    roots = sorted(((os.environ.get(name, "").rstrip("/"), name) for name in ("PDK_ROOT", "FLOW_HOME")),
                   key=lambda root: -len(root[0]))
    for prefix, name in roots:
        if prefix and path.startswith(prefix + "/"):
            return f"${name}{path[len(prefix):]}"
    return path


def find(lines, pattern, what, start=0):
    for index in range(start, len(lines)):
        if re.search(pattern, lines[index]):
            return index
    fail(f"no {what} in the input")


def find_all(lines, pattern):
    return [line for line in lines if re.search(pattern, line)]


# Register-file fences

def fences(options):
    lines = read_lines(options.log)
    opening = lines[find(lines, r"^check_floorplan: \S+, final layout$", "final-layout line of the floorplan check")]
    lane_line = lines[find(lines, r"^check_floorplan: pass  lane_count: ", "lane count")]
    lanes = int(re.search(r"lane_count: (\d+) lanes", lane_line).group(1))
    picked = [opening, lane_line, lines[find(lines, r"^check_floorplan: (pass|FAIL)  fence_count: ", "fence count")]]
    for lane in range(lanes):
        index = find(lines, rf"^check_floorplan: (pass|FAIL)  fence_regfile_lane{lane}: ", f"lane {lane} fence")
        if lines[index].startswith("check_floorplan: FAIL"):
            fail(f"the floorplan check refuses the lane {lane} fence: {lines[index]}")
        if not re.search(r" x [\d.]+ to [\d.]+, y [\d.]+ to [\d.]+,", lines[index]):
            fail(f"the lane {lane} fence line gives no bounds: {lines[index]}")
        picked.append(lines[index])
    for lane in range(lanes):
        index = find(lines, rf"^check_floorplan: (pass|FAIL)  predictor_region_lane{lane}: ", f"lane {lane} predictor region")
        if lines[index].startswith("check_floorplan: FAIL"):
            fail(f"the floorplan check refuses the lane {lane} predictor region: {lines[index]}")
        picked.append(lines[index])
    picked.append(lines[find(lines, r"^check_floorplan: all checks passed$", "passing verdict of the floorplan check")])
    header = [
        "Register-file fences of the final layout, as the floorplan check prints them",
        f"({options.command}: scripts/check_floorplan.tcl on {options.layout}, sha256 {digest(options.layout)}).",
        "Each fence line gives the fence's bounds and boxes in um, its cell count and density, and each",
        "predictor region line the region's bounds and its distance from the fence.",
    ]
    return header, picked


# Register-file read paths

def origin(path, signoff):
    """Where a library of sign-off's list comes from, in a few words."""
    copied = path.startswith(signoff + "/liberty/")
    source = spelled("/" + path[len(signoff + "/liberty/"):]) if copied else path
    owner = "the platform's" if source.startswith("$FLOW_HOME/") else "the kit's" if source.startswith("$PDK_ROOT/") else None
    if owner is None:
        return path
    return f"sign-off's run-time copy of {owner} {os.path.basename(source)}" if copied else \
        f"{owner} {os.path.basename(source)}"


def read_paths(options):
    lines = read_lines(options.log)
    if options.signoff_layout:
        if digest(options.signoff_layout, b"GROUPS") != digest(options.layout, b"GROUPS"):
            fail(f"{options.layout} is not the layout of {options.signoff_layout}, from which the parasitics come")
    prefix = "regfile_read_paths: "
    picked = []
    for pattern, what in ((r"layout ", "layout line"), (r"parasitics ", "parasitics line"),
                          (r"constraints ", "constraints line"), (r"\d+ exceptions read from ", "exception count"),
                          (r"worst setup slack of the design ", "design's worst slack")):
        picked.append(lines[find(lines, "^" + prefix + pattern, what)])
    session_line = lines[find(lines, "^" + prefix + "libraries of sign-off's session ", "sign-off's session line")]
    session = session_line.split("libraries of sign-off's session ", 1)[1]
    libraries = find_all(lines, "^" + prefix + "library ")
    if not libraries:
        fail("no library line in the input")
    picked[3:3] = [session_line] + libraries
    signoff = session
    for _ in range(4):
        signoff = os.path.dirname(signoff)
    described = [origin(line.split("library ", 1)[1], signoff) for line in libraries]
    lanes = [re.search(r"lane (\d+):", line).group(1) for line in find_all(lines, "^" + prefix + r"lane \d+: .* read ports")]
    if not lanes:
        fail("no lane in the input")
    for lane in lanes:
        picked.append("")
        picked.append(lines[find(lines, rf"^{prefix}lane {lane}: .* read ports", f"lane {lane} read ports")])
        begin = find(lines, rf"^{prefix}lane {lane}: worst path begin$", f"lane {lane} path")
        end = find(lines, rf"^{prefix}lane {lane}: worst path end$", f"end of the lane {lane} path", begin)
        report = [line for line in lines[begin + 1:end] if not line.startswith("[")]
        while report and not report[-1].strip():
            report.pop()
        if not any(line.startswith("Startpoint: ") for line in report) or \
                not any(re.search(r"slack \((MET|VIOLATED)\)", line) for line in report):
            fail(f"the lane {lane} path report has no startpoint or slack")
        groups = [line for line in report if line.startswith("Path Group: ")]
        if any(group.strip() == "Path Group: path delay" for group in groups):
            fail(f"the lane {lane} worst read path is timed as a path delay exception")
        picked.extend(report)
        picked.append(lines[find(lines, rf"^{prefix}lane {lane}: \d+ launch points", f"lane {lane} path ends")])
        picked.append(lines[find(lines, rf"^{prefix}lane {lane}: no exception covers the read paths, 0 of \d+",
                                 f"lane {lane} line that no exception covers the read paths")])
    find(lines, "^" + prefix + "done$", "end of the session")
    header = [
        "Worst register-file read path of each lane on sign-off's slow-corner extraction, functional mode",
        f"({options.command}: an openroad session of scripts/regfile_read_paths.tcl; layout {options.layout} "
        f"sha256 {digest(options.layout)}, parasitics {options.parasitics} sha256 {digest(options.parasitics)}).",
        "A read port is an output of a register-file cell whose net leaves the lane's fence. The paths run through "
        "the read ports and the first pins outside the fence.",
    ]
    if options.signoff_layout:
        header.append(f"The layout equals sign-off's copy {options.signoff_layout}, from which the parasitics were "
                      "extracted, up to the order of its groups.")
    header.append(f"The libraries are sign-off's own list, read from its slow functional timing session {session}: "
                  + ", ".join(described[:-1]) + (" and " if len(described) > 1 else "") + described[-1] + ".")
    return header, picked


# Predictor loop bound

def loop(options):
    lines = read_lines(options.log)
    netlist_line = lines[find(lines, r"^check_loop: netlist ", "netlist line of the loop check")]
    netlist = netlist_line.split("netlist ", 1)[1].strip()
    if os.path.isfile(netlist) and os.path.getmtime(netlist) > os.path.getmtime(options.log):
        fail(f"{options.log} is older than its netlist {netlist}; run make check-loop again")
    picked = [netlist_line, lines[find(lines, r"^check_loop: expected: ", "expected step counts")]]
    lanes = [re.search(r"lane (\d+) registers", line).group(1)
             for line in find_all(lines, r"^check_loop: pass  lane \d+ registers: ")]
    if not lanes:
        fail("no lane with its loop registers in the input")
    bounds = []
    for lane in lanes:
        picked.append(lines[find(lines, rf"^check_loop: pass  lane {lane} registers: ", f"lane {lane} registers")])
        steps = {}
        for source, target, label in (("err", "start", "return"), ("start", "err", "forward")):
            counts = lines[find(lines, rf"^check_loop: lane {lane} loop_{source} -> loop_{target}: step counts ",
                                f"lane {lane} {label} step counts")]
            picked.append(counts)
            match = re.search(r"step counts \{(\d+)\}(?! and longer)", counts)
            if not match:
                fail(f"lane {lane} {label} paths take more than one step count: {counts}")
            steps[label] = int(match.group(1))
            for check in ("steps", "sources", "shortest"):
                picked.append(lines[find(lines, rf"^check_loop: pass  lane {lane} {label} {check}: ",
                                         f"passing lane {lane} {label} {check} line")])
        bounds.append(f"lane {lane} {steps['return']} + {steps['forward']} = {steps['return'] + steps['forward']}")
    exceptions = find_all(lines, r"^check_loop: pass  \S+ exceptions: ")
    if not exceptions:
        fail("no passing exception line in the input")
    picked.extend(exceptions)
    picked.append(lines[find(lines, r"^check_loop: all checks passed$", "passing verdict of the loop check")])
    header = [
        "Predictor loop bound of the final netlist, from the loop check's output",
        f"({options.command}: lines of {options.log}, written by make check-loop with scripts/check_loop.tcl).",
        f"Register steps around the loop, return + forward: {', '.join(bounds)}.",
    ]
    return header, picked


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("kind", choices=("fences", "read-paths", "loop"))
    parser.add_argument("log")
    parser.add_argument("--out", required=True)
    parser.add_argument("--command", required=True)
    parser.add_argument("--layout")
    parser.add_argument("--signoff-layout")
    parser.add_argument("--parasitics")
    options = parser.parse_args()
    if options.kind in ("fences", "read-paths") and not options.layout:
        fail(f"{options.kind} needs --layout")
    if options.kind == "read-paths" and not options.parasitics:
        fail("read-paths needs --parasitics")

    # Pick the lines, then write them under their header
    header, picked = {"fences": fences, "read-paths": read_paths, "loop": loop}[options.kind](options)
    os.makedirs(os.path.dirname(options.out) or ".", exist_ok=True)
    with open(options.out, "w") as handle:
        handle.write("\n".join(header + [""] + picked) + "\n")
    say(f"wrote {options.out}, {len(picked)} lines")


if __name__ == "__main__":
    main()
