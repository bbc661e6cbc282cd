#!/usr/bin/env python3
# Capacitance scaling of a SPEF file

import argparse
import multiprocessing
import os
import sys

parser = argparse.ArgumentParser(
    description="Write each OUT.spef as IN.spef with every net's total, ground and coupling capacitance times FACTOR. "
    "The files are cut into pieces at net headers and scaled side by side; the output is the same, byte for byte, "
    "as that of one pass.")
parser.add_argument("--jobs", type=int, default=1, help="processes that scale pieces side by side")
parser.add_argument("triples", nargs="+", metavar="FACTOR IN OUT")
arguments = parser.parse_args()
if len(arguments.triples) % 3:
    sys.exit("usage: scale_spef.py [--jobs N] FACTOR IN.spef OUT.spef [FACTOR IN.spef OUT.spef ...]")
triples = [(float(arguments.triples[i]), arguments.triples[i + 1], arguments.triples[i + 2])
           for i in range(0, len(arguments.triples), 3)]

# Text of each input, read once as one string; forked workers share it
texts = {}


def scale_piece(task):
    """Scale one piece of lines, which starts at a net header or at the top of the file"""
    factor, source, start, end = task
    # Lines end at newlines only, as when reading the file line by line
    lines = texts[source][start:end].split("\n")
    last = lines.pop()
    lines = [line + "\n" for line in lines]
    if last:
        lines.append(last)
    out = []
    append = out.append
    section = None
    nets = 0
    caps = 0
    for line in lines:
        # Outside a capacitance section only keyword lines matter
        if section != "*CAP":
            if line.lstrip()[:1] != "*":
                append(line)
                continue
        fields = line.split()

        # Follow the section of each net
        if fields and fields[0].startswith("*"):
            keyword = fields[0]
            if keyword == "*D_NET" and len(fields) >= 3:
                fields[2] = f"{float(fields[2]) * factor:.6g}"
                line = " ".join(fields) + "\n"
                nets += 1
                section = None
            elif keyword in ("*CONN", "*CAP", "*RES", "*INDUC"):
                section = keyword
            elif keyword == "*END":
                section = None

        # Scale ground and coupling capacitance
        elif section == "*CAP" and len(fields) in (3, 4):
            fields[-1] = f"{float(fields[-1]) * factor:.6g}"
            line = " ".join(fields) + "\n"
            caps += 1
        append(line)
    return "".join(out), nets, caps


def pieces(source, count):
    """Cut the text of a file into about count pieces, each but the first from a net header on"""
    text = texts[source]
    size = max(1, len(text) // count)
    bounds = [0]
    position = size
    while position < len(text):
        position = text.find("\n*D_NET", position)
        if position < 0:
            break
        bounds.append(position + 1)
        position += 1 + size
    bounds.append(len(text))
    return list(zip(bounds[:-1], bounds[1:]))


for _, source, _ in triples:
    if source not in texts:
        with open(source) as reader:
            texts[source] = reader.read()

jobs = max(1, arguments.jobs)
tasks = []
spans = []
for factor, source, target in triples:
    first = len(tasks)
    tasks.extend((factor, source, start, end) for start, end in pieces(source, max(1, jobs * 2 // len(triples))))
    spans.append((first, len(tasks)))

if jobs > 1 and len(tasks) > 1:
    with multiprocessing.get_context("fork").Pool(jobs) as pool:
        results = pool.map(scale_piece, tasks, chunksize=1)
else:
    results = [scale_piece(task) for task in tasks]

# Write each output from its pieces in order
status = 0
for (factor, source, target), (first, last) in zip(triples, spans):
    nets = 0
    caps = 0
    with open(target, "w") as writer:
        for text, piece_nets, piece_caps in results[first:last]:
            writer.write(text)
            nets += piece_nets
            caps += piece_caps
    if nets == 0:
        print(f"scale_spef: no net found in {source}", file=sys.stderr)
        status = 1
        continue
    print(f"scale_spef: {nets} nets and {caps} capacitances of {source} scaled by {factor} into {target}")
sys.exit(status)
