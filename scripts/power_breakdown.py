#!/usr/bin/env python3
"""Power breakdown of a sign-off run by unit and by class"""

import argparse
import collections
import csv
import json
import re
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--signoff", required=True, help="output folder of a sign-off run with its power group")
parser.add_argument("--netlist", required=True, help="final netlist of the same layout")
parser.add_argument("--liberty", required=True, help="standard-cell Liberty of the power corner")
parser.add_argument("--lef", required=True, help="standard-cell LEF, for cell areas")
parser.add_argument("--period", type=float, default=6.45, help="core_clk period in ns")
parser.add_argument("--groups", type=int, default=40, help="register groups listed")
arguments = parser.parse_args()

frequency = 1e3 / arguments.period * 1e6
power_dir = f"{arguments.signoff}/power"


def fail(text):
    print(f"power_breakdown: {text}", file=sys.stderr)
    sys.exit(1)


# Read sign-off's figures, instance powers and register and clock groups
print(f"power_breakdown: reading {arguments.signoff}", file=sys.stderr)
try:
    report = json.load(open(f"{arguments.signoff}/report.json"))
except (OSError, ValueError) as error:
    fail(f"cannot read report.json: {error}")
figures = report.get("figures", {})
names = ["power_mw", "internal_power_mw", "switching_power_mw", "leakage_power_mw", "clock_power_mw",
         "sequential_power_mw", "combinational_power_mw", "macro_power_mw"]
missing = [name for name in names if name not in figures]
if missing:
    fail(f"report.json has no {', '.join(missing)}")

group_of = {}
for line in open(f"{power_dir}/clocks.log"):
    words = line.split()
    if words and words[0] == "GROUP":
        if len(words) != 3:
            fail(f"unparsed line in clocks.log: {line.strip()}")
        group_of[words[2]] = words[1]
if not group_of:
    fail("clocks.log lists no group")

instances = {}
with open(f"{power_dir}/instances.tsv") as table:
    rows = csv.reader(table, delimiter="\t")
    header = next(rows)
    if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"unexpected columns in instances.tsv: {header}")
    for row in rows:
        if len(row) != 6:
            fail(f"unparsed row in instances.tsv: {row}")
        instances[row[0]] = (row[1], *(float(value) * 1e3 for value in row[2:]))
total = sum(values[4] for values in instances.values())
if abs(total - figures["power_mw"]) > 0.01 * figures["power_mw"]:
    fail(f"instances sum to {total:.2f} mW against the report's {figures['power_mw']:.2f} mW")

# Read the workload's activity at every register pin
activity = {}
pattern = re.compile(r'set "::so::activity\((.*)\)" \{(\S+) (\S+)\}')
for line in open(f"{arguments.signoff}/activity/activity.tcl"):
    match = pattern.match(line)
    if match:
        activity[match.group(1).replace("\\", "")] = float(match.group(2))
if not activity:
    fail("activity.tcl holds no pin")


# Read the clock pin's internal energy of each register cell, mean of its conditions at 0.1 ns slew
def braced(text, start):
    open_at = text.index("{", start)
    depth = 0
    for index in range(open_at, len(text)):
        if text[index] == "{":
            depth += 1
        elif text[index] == "}":
            depth -= 1
            if depth == 0:
                return text[open_at + 1:index]
    fail("unbalanced Liberty group")


liberty = open(arguments.liberty).read()


def pin_energy(cell, pin_name):
    match = re.search(r"cell\s*\(\s*\"?%s\"?\s*\)" % re.escape(cell), liberty)
    if not match:
        fail(f"{cell} is not in {arguments.liberty}")
    body = braced(liberty, match.end())
    match = re.search(r"pin\s*\(\s*\"?%s\"?\s*\)" % pin_name, body)
    if not match:
        fail(f"{cell} has no {pin_name} pin")
    pin = braced(body, match.end())
    energies = []
    for group in re.finditer(r"internal_power\s*\(\s*\)", pin):
        power = braced(pin, group.end())
        rise = fall = 0.0
        for kind in ("rise_power", "fall_power"):
            table = re.search(kind + r"\s*\(\s*\w+\s*\)", power)
            if not table:
                continue
            text = braced(power, table.end())
            values = [float(value) for value in re.search(r'values\s*\([\s\\]*"([^"]*)"', text).group(1).split(",")]
            index = re.search(r'index_1\s*\(\s*"([^"]*)"', text)
            if index:
                slews = [float(value) for value in index.group(1).split(",")]
                value = values[min(range(len(slews)), key=lambda k: abs(slews[k] - 0.1))]
            else:
                value = values[0]
            if kind == "rise_power":
                rise = value
            else:
                fall = value
        energies.append(rise + fall)
    if not energies:
        fail(f"{cell} {pin_name} has no internal power")
    return sum(energies) / len(energies)


register_cells = sorted({values[0] for name, values in instances.items()
                         if group_of.get(name) == "sequential" and not values[0].startswith("RM_")})
cycle_energy = {cell: pin_energy(cell, "CLK") for cell in register_cells}
# A data pin's table gives one transition's energy in each of rise and fall, summed above
data_energy = {cell: pin_energy(cell, "D") / 2 for cell in register_cells}

# Read each cell's area from the LEF
areas = {}
name = None
for line in open(arguments.lef):
    words = line.split()
    if words[:1] == ["MACRO"]:
        name = words[1]
    elif words[:1] == ["SIZE"] and name:
        areas[name] = float(words[1]) * float(words[3])
if not areas:
    fail(f"no cell size in {arguments.lef}")

# Read the final netlist's connectivity, to give each top-level cell the unit of its loads
print("power_breakdown: reading the netlist", file=sys.stderr)
text = open(arguments.netlist).read()
drives = {}
loads = collections.defaultdict(list)
connection = re.compile(r"\.(\w+)\(([^()]*)\)")
for match in re.finditer(r"\n\s*(sg13g2_\w+|RM_\w+)\s+(\S+)\s*\((.*?)\);", text, re.S):
    cell, name, body = match.groups()
    name = name.lstrip("\\")
    for pin, net in connection.findall(body):
        net = net.strip()
        if not net:
            continue
        if pin in ("X", "Y", "Q", "Q_N", "GCLK") or pin.startswith(("A_DOUT", "B_DOUT")):
            drives[name] = drives.get(name, []) + [net]
        else:
            loads[net].append(name)
if not drives:
    fail("no cell found in the netlist")

LANE_UNITS = {
    "u_regfile": "register file",
    "u_schedule": "schedule and read selects",
    "u_predictor": "predictor",
    "u_stage1": "stage 1",
    "u_props": "properties",
    "u_in_fifo": "input FIFO",
    "u_out_fifo": "output FIFO (context and token)",
    "u_rowbuf": "row buffer and SRAM",
}


def unit_of_name(name):
    match = re.match(r"g_lane\[(\d)\]\.u_lane\.([^.]+)", name)
    if match:
        part = match.group(2)
        if part.startswith(("g_carry", "u_bank")):
            return f"lane {match.group(1)} predictor stage banks"
        return f"lane {match.group(1)} {LANE_UNITS.get(part, part)}"
    if name.startswith("u_learner."):
        return "learner and node SRAMs"
    for prefix, unit in (("u_dispatch", "dispatcher"), ("u_packer", "packer"), ("u_regs", "control"),
                         ("u_cfg", "control"), ("u_frame", "control"), ("u_core_reset", "control")):
        if name.startswith(prefix):
            return unit
    return None


unit_cache = {}


def unit_of(name, depth=0):
    unit = unit_of_name(name)
    if unit or depth > 12:
        return unit or "top"
    if name in unit_cache:
        return unit_cache[name]
    found = collections.Counter()
    for net in drives.get(name, []):
        for load in loads.get(net, [])[:16]:
            found[unit_of(load, depth + 1)] += 1
    unit = found.most_common(1)[0][0] if found else "top"
    unit_cache[name] = unit
    return unit


# Classify every instance
REPAIR = [("rebuffer", "repair buffers, setup (rebuffer)"), ("load_slew", "repair buffers, slew and capacitance"),
          ("fanout", "repair buffers, fanout"), ("hold", "repair buffers, hold"), ("input", "port buffers"),
          ("output", "port buffers"), ("remap", "repair, remapped cells"), ("split", "repair buffers, split"),
          ("wire", "repair buffers, long wires"), ("eco", "repair buffers, other")]


def class_of(name, cell):
    leaf = name.split(".")[-1]
    group = group_of.get(name)
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")):
        return "fill, ties and diodes"
    if cell.startswith("RM_IHPSG13_1P"):
        return "SRAM, row buffers"
    if cell.startswith("RM_IHPSG13_2P"):
        return "SRAM, learner nodes"
    if group == "sequential":
        return "registers"
    if cell.startswith("sg13g2_slgcp"):
        return "clock gate copies" if "_copy" in leaf else "clock gates"
    if leaf.startswith("clkbuf_leaf"):
        return "clock tree, leaf buffers"
    if leaf.startswith("clkbuf"):
        return "clock tree, upper levels"
    if leaf.startswith(("sram_clock", "sram_delay")):
        return "clock tree, SRAM taps"
    if leaf.startswith("capture_clock"):
        return "clock tree, SRAM capture buffers"
    if leaf.startswith("gate_buffer"):
        return "clock gate buffers"
    if group == "clock":
        return "clock, other"
    if leaf.startswith("select_tree"):
        return "read-select trees"
    if leaf.startswith(("reset_tree", "scan_enable")):
        return "reset and scan-enable trees"
    for prefix, label in REPAIR:
        if leaf.startswith(prefix) and re.match(prefix + r"\d", leaf):
            return label
    if re.search(r"_[2-9]$|_1[0-9]$", cell) and not re.match(r"sg13g2_(buf|inv|dly)", cell):
        return "logic, upsized cells"
    if re.match(r"sg13g2_(buf|inv|dly)", cell):
        return "logic, synthesis buffers and inverters"
    if cell.startswith(("sg13g2_fill", "sg13g2_decap", "sg13g2_antenna", "sg13g2_tie")):
        return "fill, ties and diodes"
    return "logic"


by_class = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0])
by_unit = collections.defaultdict(lambda: collections.defaultdict(float))
register_clock = collections.defaultdict(float)
groups = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0, 0.0])
register_data = collections.defaultdict(float)
for name, (cell, internal, switching, leakage, power) in instances.items():
    kind = class_of(name, cell)
    entry = by_class[kind]
    entry[0] += 1
    entry[1] += internal
    entry[2] += switching
    entry[3] += power
    entry[4] += areas.get(cell, 0.0)
    unit = unit_of(name) if not kind.startswith("clock tree") else "clock tree"
    if kind == "registers" and cell in cycle_energy:
        clock_rate = activity.get(f"{name}.CLK")
        output_rate = activity.get(f"{name}.Q")
        data_rate = activity.get(f"{name}.D")
        if clock_rate is None or output_rate is None or data_rate is None:
            fail(f"no activity at {name}")
        enabled = clock_rate / (2 * frequency)
        changes = output_rate / frequency
        clock_mw = cycle_energy[cell] * 1e-12 * enabled * frequency * 1e3
        data_mw = data_energy[cell] * 1e-12 * data_rate * 1e3
        register_clock[unit] += clock_mw
        register_data[unit] += data_mw
        key = re.sub(r"\[\d+\]", "[]", re.sub(r"\$.*", "", name))
        group = groups[key]
        group[0] += 1
        group[1] += enabled
        group[2] = max(group[2], changes)
        group[3] += changes
        group[4] += clock_mw
        group[5] += data_mw
        group[6] += internal
    by_unit[unit][kind] += power
    by_unit[unit]["total"] += power

# Print the report
print("Power breakdown of the sign-off run in", arguments.signoff)
print("Written by scripts/power_breakdown.py from sign-off's power/instances.tsv, power/clocks.log,")
print("activity/activity.tcl and report.json, the final netlist and the typical Liberty.")
print()
print("Sign-off's figures (mW)")
for name in names:
    print(f"  {name:<24} {figures[name]:9.2f}")
print()
print("By class (mW, share of the total)")
print(f"  {'class':<42} {'cells':>7} {'internal':>9} {'switching':>9} {'total':>9} {'share':>6} {'area um2':>10}")
for kind, (count, internal, switching, power, area) in sorted(by_class.items(), key=lambda item: -item[1][3]):
    shown = f"{area:10.0f}" if not kind.startswith("SRAM") else f"{'':>10}"
    print(f"  {kind:<42} {count:7d} {internal:9.2f} {switching:9.2f} {power:9.2f} {100 * power / total:5.1f}% {shown}")
cell_area = sum(area for kind, (count, internal, switching, power, area) in by_class.items()
                if not kind.startswith(("SRAM", "fill")))
print(f"  standard-cell area without fill, ties and diodes: {cell_area:.0f} um2")
clock_pins = sum(register_clock.values())
data_pins = sum(register_data.values())
for label, value in (("of registers: clock pins (estimate)", clock_pins), ("of registers: data pins (estimate)", data_pins)):
    print(f"  {label:<42} {'':7} {value:9.2f} {'':9} {value:9.2f} {100 * value / total:5.1f}%")
print()
print("By unit (mW): registers, clock gates with their copies and buffers, logic and repair cells, SRAMs")
print(f"  {'unit':<44} {'registers':>9} {'clk pins':>9} {'gates':>7} {'logic':>8} {'SRAM':>7} {'total':>8} {'share':>6}")
for unit, parts in sorted(by_unit.items(), key=lambda item: -item[1]["total"]):
    registers = parts.get("registers", 0.0)
    gates = sum(parts.get(kind, 0.0) for kind in ("clock gates", "clock gate copies", "clock gate buffers"))
    memory = sum(value for kind, value in parts.items() if kind.startswith("SRAM"))
    logic = parts["total"] - registers - gates - memory
    print(f"  {unit:<44} {registers:9.2f} {register_clock.get(unit, 0.0):9.2f} {gates:7.2f} {logic:8.2f} "
          f"{memory:7.2f} {parts['total']:8.2f} {100 * parts['total'] / total:5.1f}%")
print()
print("Register groups: clock enabled share, hold bound and clock-pin power (largest first)")
print("  enabled: share of core_clk edges that reach the registers; changes: the largest share of edges at")
print("  which one register of the group changes, so at most enabled - changes of the edges reach the group")
print("  while it holds. bound: clock-pin power on those edges, what gating the group further can save.")
print(f"  {'group':<60} {'flops':>5} {'enabled':>7} {'changes':>7} {'clk pins':>8} {'bound':>7} {'D pins':>8} {'internal':>8}")
bound_total = 0.0
rows = []
for key, (count, enabled, changes, mean_changes, clock_mw, data_mw, internal_mw) in groups.items():
    enabled_share = enabled / count
    bound = clock_mw * max(0.0, enabled_share - changes) / enabled_share if enabled_share > 0 else 0.0
    bound_total += bound
    rows.append((bound, key, count, enabled_share, changes, clock_mw, data_mw, internal_mw))
for bound, key, count, enabled_share, changes, clock_mw, data_mw, internal_mw in sorted(rows, reverse=True)[:arguments.groups]:
    print(f"  {key[:60]:<60} {count:5d} {enabled_share:7.3f} {changes:7.3f} {clock_mw:8.3f} {bound:7.3f} {data_mw:8.3f} {internal_mw:8.3f}")
print(f"  all {len(rows)} groups: clock pins {clock_pins:.2f} mW, bound {bound_total:.2f} mW, "
      f"data pins {sum(register_data.values()):.2f} mW")
print()
print("Register groups by data-pin power (D pins toggle whether or not the clock runs)")
print(f"  {'group':<60} {'flops':>5} {'enabled':>7} {'changes':>7} {'clk pins':>8} {'bound':>7} {'D pins':>8} {'internal':>8}")
for bound, key, count, enabled_share, changes, clock_mw, data_mw, internal_mw in sorted(rows, key=lambda row: -row[6])[:20]:
    print(f"  {key[:60]:<60} {count:5d} {enabled_share:7.3f} {changes:7.3f} {clock_mw:8.3f} {bound:7.3f} {data_mw:8.3f} {internal_mw:8.3f}")
