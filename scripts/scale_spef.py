#!/usr/bin/env python3
# Capacitance scaling of a SPEF file

import sys

if len(sys.argv) != 4:
    sys.exit("usage: scale_spef.py FACTOR IN.spef OUT.spef")
factor = float(sys.argv[1])
source, target = sys.argv[2:]


def scaled(text):
    return f"{float(text) * factor:.6g}"


section = None
nets = 0
caps = 0
with open(source) as reader, open(target, "w") as writer:
    for line in reader:
        fields = line.split()

        # Follow the section of each net
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*D_NET" and len(fields) >= 3:
                fields[2] = scaled(fields[2])
                line = " ".join(fields) + "\n"
                nets += 1
                section = None
            elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = keyword
            elif keyword == "*END":
                section = None

        # Scale ground and coupling capacitance
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = scaled(fields[-1])
            line = " ".join(fields) + "\n"
            caps += 1
        writer.write(line)

if nets == 0:
    sys.exit(f"scale_spef: no net found in {source}")
print(f"scale_spef: {nets} nets and {caps} capacitances of {source} scaled by {factor} into {target}")
