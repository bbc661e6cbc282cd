#!/usr/bin/env python3
"""Scan chain trace of a flat netlist"""

import argparse
import os
import re
import sys
from collections import defaultdict

# Cells that pass a scan bit through, with input, output and inversion
PASS_CELL = re.compile(r"sg13g2_(buf|dlygate\w+|inv)_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_\w*lgcp\w*$")
STATEMENT = re.compile(r"^\s*(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)\s*$", re.S)
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(.*?)\s*\)\s*(?:,|$)", re.S)
ASSIGN = re.compile(r"^\s*assign\s+(\S+)\s*=\s*(\S+)\s*$", re.S)


def fail(message):
    print(f"scan_chains: FAIL: {message}")
    sys.exit(1)


def net_name(text):
    return text.strip()


def read_cell_outputs(model_files):
    """Output pins of every cell model, so that drivers can be told from sinks"""
    outputs = {}
    module = None
    for path in model_files:
        with open(path) as handle:
            for line in handle:
                found = re.match(r"\s*module\s+(\w+)", line)
                if found:
                    module = found.group(1)
                    outputs.setdefault(module, set())
                    continue
                found = re.match(r"\s*output\s+(?:reg\s+|wire\s+)?(?:\[[^\]]*\]\s*)?([\w\s,]+);", line)
                if found and module:
                    outputs[module].update(name.strip() for name in found.group(1).split(","))
    return outputs


def read_netlist(path):
    with open(path) as handle:
        text = handle.read()
    text = re.sub(r"//[^\n]*", "", text)
    body = text[text.index(";") + 1:text.rindex("endmodule")]

    cells = {}
    assigns = []
    for statement in body.split(";"):
        if not statement.strip():
            continue
        head = statement.split(None, 1)[0]
        if head in ("input", "output", "wire", "inout"):
            continue
        if head == "assign":
            found = ASSIGN.match(statement)
            if not found:
                fail(f"unparsed assign: {statement.strip()[:120]}")
            assigns.append((net_name(found.group(1)), net_name(found.group(2))))
            continue
        found = STATEMENT.match(statement)
        if not found:
            fail(f"unparsed statement: {statement.strip()[:120]}")
        master, name, pins = found.groups()
        connections = {}
        for pin, net in CONNECTION.findall(pins):
            if net:
                connections[pin] = net_name(net)
        cells[name] = (master, connections)
    return cells, assigns


def main():
    parser = argparse.ArgumentParser(description="Trace every scan chain from scan_in to scan_out")
    parser.add_argument("netlist")
    parser.add_argument("--model", action="append", required=True, help="cell models, for pin directions")
    parser.add_argument("--chains", type=int, default=17)
    parser.add_argument("--cfg-chain", type=int, default=16)
    parser.add_argument("--args", required=True, help="plusarg file for the testbench")
    parser.add_argument("--list", required=True, help="chain list, one flop a line")
    options = parser.parse_args()

    # Read the netlist and the pin directions
    print(f"scan_chains: reading {options.netlist}")
    outputs = read_cell_outputs(options.model)
    cells, assigns = read_netlist(options.netlist)
    unknown = sorted({master for master, _ in cells.values() if master not in outputs})
    if unknown:
        fail(f"no model for {len(unknown)} masters, such as {unknown[0]}")
    print(f"scan_chains: {len(cells)} cells, {len(assigns)} assigns")

    # Index every net by its driver and its sinks
    driver = {}
    sinks = defaultdict(list)
    for name, (master, connections) in cells.items():
        for pin, net in connections.items():
            if pin in outputs[master]:
                if net in driver:
                    fail(f"net {net} has two drivers")
                driver[net] = (name, pin)
            else:
                sinks[net].append((name, pin))
    port_of = {}
    for target, source in assigns:
        sinks[source].append((None, target))
        driver[target] = (None, source)
        port_of[source] = target

    scan_flops = {name for name, (master, connections) in cells.items() if "SCD" in connections}
    print(f"scan_chains: {len(scan_flops)} scan flops")

    # Follow a net through buffers and inverters to its scan ends
    def scan_ends(net):
        ends = []
        work = [(net, 0)]
        seen = set()
        while work:
            net, parity = work.pop()
            if net in seen:
                continue
            seen.add(net)
            if re.fullmatch(r"scan_out\[\d+\]", net):
                ends.append(("port", net, parity))
            for name, pin in sinks.get(net, []):
                if name is None:
                    work.append((pin, parity))
                    continue
                master, connections = cells[name]
                if pin == "SCD" and name in scan_flops:
                    ends.append(("flop", name, parity))
                elif PASS_CELL.match(master) and pin == "A":
                    output = connections.get("Y") or connections.get("X")
                    if output:
                        work.append((output, parity ^ (master.startswith("sg13g2_inv"))))
        return ends

    # Find the clock port behind a clock pin
    def clock_root(net):
        for _ in range(200):
            if net not in driver:
                return net
            name, pin = driver[net]
            if name is None:
                net = pin
                continue
            master, connections = cells[name]
            if PASS_CELL.match(master):
                net = connections["A"]
            elif CLOCK_GATE.match(master):
                net = connections["CLK"]
            else:
                return f"{master} {name}"
        return "a loop"

    # Walk each chain from its scan input
    chains = []
    placed = {}
    for chain in range(options.chains):
        net = f"scan_in[{chain}]"
        if net not in sinks:
            fail(f"scan_in[{chain}] drives nothing")
        flops = []
        parity = 0
        while True:
            ends = scan_ends(net)
            source = flops[-1] if flops else net
            if not ends:
                fail(f"chain {chain} is broken after {source}, which reaches no scan input or scan_out")
            if len(ends) > 1:
                fail(f"chain {chain} forks after {source} into {', '.join(end[1] for end in ends[:4])}")
            kind, name, link_parity = ends[0]
            parity ^= link_parity
            if kind == "port":
                if name != f"scan_out[{chain}]":
                    fail(f"chain {chain} ends at {name}")
                break
            if name in placed:
                fail(f"chain {chain} runs into {name}, already flop {placed[name][1]} of chain {placed[name][0]}")
            placed[name] = (chain, len(flops))
            flops.append(name)
            net = cells[name][1].get("Q")
            if net is None:
                fail(f"scan flop {name} has no Q connection")
        roots = {clock_root(cells[name][1]["CLK"]) for name in flops}
        if len(roots) != 1:
            fail(f"chain {chain} mixes clocks: {', '.join(sorted(roots))}")
        chains.append((flops, parity, roots.pop()))

    # Every scan flop must sit on exactly one chain
    stray = sorted(scan_flops - set(placed))
    if stray:
        fail(f"{len(stray)} scan flops are on no chain, such as {stray[0]}")

    # Core chains on core_clk, the last on cfg_clk
    for chain, (flops, parity, root) in enumerate(chains):
        wanted = "cfg_clk" if chain == options.cfg_chain else "core_clk"
        if root != wanted:
            fail(f"chain {chain} is clocked from {root}, not {wanted}")
        print(f"scan_chains: chain {chain:2d} {root:8s} {len(flops):5d} flops, "
              f"{'inverting' if parity else 'not inverting'}")

    # Write the plusargs and the chain list
    os.makedirs(os.path.dirname(os.path.abspath(options.args)), exist_ok=True)
    with open(options.args, "w") as handle:
        handle.write(f"// Generated by scripts/scan_chains.py from {options.netlist}\n")
        for chain, (flops, parity, root) in enumerate(chains):
            handle.write(f"+chain_length_{chain}={len(flops)} +chain_invert_{chain}={parity}\n")
    with open(options.list, "w") as handle:
        handle.write(f"# Generated by scripts/scan_chains.py from {options.netlist}\n")
        for chain, (flops, parity, root) in enumerate(chains):
            for position, name in enumerate(flops):
                handle.write(f"{chain} {position} {name}\n")
    print(f"scan_chains: {len(placed)} flops on {len(chains)} chains, wrote {options.args}")


if __name__ == "__main__":
    main()
