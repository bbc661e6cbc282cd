#!/usr/bin/env python3
# Global-route overflow against the detailed route

import argparse
import hashlib
import os
import re
import struct
import sys
import time
import zlib
from collections import Counter, defaultdict

STARTED = time.time()


def say(text):
    print(f"congestion_study: {text}", flush=True)


def fail(text):
    say(f"FAIL  {text}")
    sys.exit(1)


def need(path):
    if not os.path.isfile(path) or os.path.getsize(path) == 0:
        fail(f"missing or empty input {path}")
    return path


def digest(path):
    hasher = hashlib.sha256()
    with open(need(path), "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            hasher.update(block)
    return hasher.hexdigest()[:12]


def elapsed():
    return f"{time.time() - STARTED:.0f} s"


def um(value):
    return value / 1000.0


# Settings

def read_settings(path):
    text = open(need(path)).read()
    found = {}
    for name in ("layer_adjustments", "signal_layers"):
        match = re.search(r"^set %s \{?([^}\n]*)\}?\s*$" % name, text, re.M)
        if not match:
            fail(f"{path} sets no {name}")
        found[name] = match.group(1).split()
    adjustments = adjustment_pairs(found["layer_adjustments"], path)
    low, high = found["signal_layers"][0].split("-")
    return adjustments, low, high


def adjustment_pairs(words, origin):
    if len(words) % 2:
        fail(f"{origin}: layer adjustments are not pairs of layer and share")
    try:
        return {words[index]: float(words[index + 1]) for index in range(0, len(words), 2)}
    except ValueError:
        fail(f"{origin}: a layer adjustment is not a number")


# Congestion report

REPORT_BLOCK = re.compile(
    r"violation type: (Horizontal|Vertical) congestion\n"
    r"(?:\tsrcs:([^\n]*)\n)?"
    r"\tcomment: capacity:(\d+) usage:(\d+) (?:congestion|overflow):(-?\d+)[^\n]*\n"
    r"\tbbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\) on Layer (\S+)\n")


def read_report(path):
    text = open(need(path)).read()
    edges = []
    position = 0
    while position < len(text):
        match = REPORT_BLOCK.match(text, position)
        if not match:
            line = text.count("\n", 0, position) + 1
            fail(f"{path}:{line}: unparsed report line {text[position:position + 80].splitlines()[0]!r}")
        kind, sources, capacity, usage, overflow, x0, y0, x1, y1, layer = match.groups()
        edges.append({
            "direction": "H" if kind == "Horizontal" else "V",
            "capacity": int(capacity), "usage": int(usage), "overflow": int(overflow),
            "box": tuple(round(float(value) * 1000) for value in (x0, y0, x1, y1)),
            "nets": [word[4:].replace("\\", "") for word in (sources or "").split() if word.startswith("net:")]})
        position = match.end()
    if not edges:
        fail(f"{path} lists no gcell edge over capacity")
    return edges


# LEF

def read_tech_lef(path):
    layers = {}
    order = []
    vias = {}
    layer = None
    via = None
    via_layer = None
    in_properties = False
    for raw in open(need(path)):
        words = raw.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "PROPERTYDEFINITIONS" or in_properties:
            in_properties = words[:2] != ["END", "PROPERTYDEFINITIONS"]
            continue
        if layer is not None:
            if words[:2] == ["END", layer["name"]]:
                layers[layer["name"]] = layer
                order.append(layer["name"])
                layer = None
            elif words[0] == "TYPE":
                layer["type"] = words[1]
            elif words[0] == "DIRECTION":
                layer["direction"] = words[1]
            elif words[0] == "PITCH":
                layer["pitch"] = round(float(words[1]) * 1000)
            elif words[0] == "WIDTH" and len(words) == 2:
                layer["width"] = round(float(words[1]) * 1000)
            elif words[0] == "WIDTH" and len(words) >= 3 and float(words[1]) == 0 and not layer["spacing"]:
                layer["spacing"] = round(float(words[2]) * 1000)
            elif words[0] == "SPACING" and len(words) == 2 and not layer["spacing"]:
                layer["spacing"] = round(float(words[1]) * 1000)
        elif via is not None:
            if words[:2] == ["END", via["name"]]:
                vias[via["name"]] = via["rects"]
                via = None
            elif words[0] == "LAYER":
                via_layer = words[1]
            elif words[0] == "RECT":
                via["rects"][via_layer].append(tuple(round(float(value) * 1000) for value in words[1:5]))
        elif words[0] == "LAYER" and len(words) >= 2:
            layer = {"name": words[1], "type": None, "direction": None, "pitch": 0, "width": 0, "spacing": 0}
        elif words[0] == "VIA" and len(words) >= 2:
            via = {"name": words[1], "rects": defaultdict(list)}
    routing = [name for name in order if layers[name]["type"] == "ROUTING"]
    if not routing:
        fail(f"{path} defines no routing layer")
    return layers, routing, vias


def read_macro_lef(path):
    masters = {}
    master = None
    section = None
    layer = None
    for raw in open(need(path)):
        words = raw.split("#")[0].replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = {"name": words[1], "size": None, "shapes": defaultdict(list), "signal_pins": []}
            section = None
        elif master is None:
            continue
        elif words[0] == "SIZE":
            master["size"] = (round(float(words[1]) * 1000), round(float(words[3]) * 1000))
        elif words[0] == "PIN":
            section = "signal"
        elif words[0] == "USE" and section == "signal" and words[1] in ("POWER", "GROUND"):
            section = "supply"
        elif words[0] == "OBS":
            section = "obstruction"
        elif words[0] == "LAYER":
            layer = words[1]
        elif words[0] == "RECT" and section:
            rect = tuple(round(float(value) * 1000) for value in words[1:5])
            master["shapes"][layer].append(rect)
            if section == "signal":
                master["signal_pins"].append(rect)
        elif words[:2] == ["END", master["name"]]:
            if master["size"] is None:
                fail(f"{path}: macro {master['name']} has no SIZE")
            masters[master["name"]] = master
            master = None
    if not masters:
        fail(f"{path} defines no macro")
    return masters


def read_outputs(path):
    outputs = set()
    master = None
    pin = None
    for raw in open(need(path)):
        words = raw.replace(";", " ").split()
        if not words:
            continue
        if words[0] == "MACRO":
            master = words[1]
        elif words[0] == "PIN" and master:
            pin = words[1]
        elif words[0] == "DIRECTION" and master and pin and words[1] == "OUTPUT":
            outputs.add((master, pin))
    if not outputs:
        fail(f"{path} gives no output pin")
    return outputs


def orient_rect(rect, orient, size, origin):
    width, height = size
    x0, y0, x1, y1 = rect
    flips = {"N": (x0, y0, x1, y1), "FS": (x0, height - y1, x1, height - y0),
             "FN": (width - x1, y0, width - x0, y1), "S": (width - x1, height - y1, width - x0, height - y0)}
    if orient not in flips:
        fail(f"macro orientation {orient} is not handled")
    box = flips[orient]
    return (box[0] + origin[0], box[1] + origin[1], box[2] + origin[0], box[3] + origin[1])


# DEF

POINT = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+[-\d]+)?\s*\)")
ROUTE_WORDS = re.compile(r"\([^)]*\)|[^\s()]+")


def route_items(text):
    """Points and via names of one routing statement, RECT patches left out."""
    items = []
    for match in ROUTE_WORDS.finditer(re.sub(r"RECT\s*\([^)]*\)", " ", text)):
        token = match.group(0)
        if token.startswith("("):
            point = POINT.match(token)
            if point:
                items.append(("point", point.group(1), point.group(2)))
        elif token != "+" and not token.isdigit() and not token.isupper():
            items.append(("via", token))
    return items


def generated_via(words):
    """Layer rectangles of a via that the DEF builds from a via rule."""
    values = {}
    index = 0
    sizes = {"LAYERS": 3, "CUTSIZE": 2, "CUTSPACING": 2, "ROWCOL": 2, "ORIGIN": 2, "OFFSET": 4, "ENCLOSURE": 4,
             "VIARULE": 1, "PATTERN": 1}
    while index < len(words):
        if words[index] == "+" and index + 1 < len(words):
            key = words[index + 1]
            count = sizes.get(key, 1)
            values[key] = words[index + 2:index + 2 + count]
            index += 2 + count
        else:
            index += 1
    if "LAYERS" not in values or "CUTSIZE" not in values:
        return None
    rows, columns = (int(value) for value in values.get("ROWCOL", ["1", "1"]))
    cut_x, cut_y = (int(value) for value in values["CUTSIZE"])
    space_x, space_y = (int(value) for value in values.get("CUTSPACING", ["0", "0"]))
    bottom_x, bottom_y, top_x, top_y = (int(value) for value in values.get("ENCLOSURE", ["0"] * 4))
    shift_x, shift_y = (int(value) for value in values.get("ORIGIN", ["0", "0"]))
    array_x = columns * cut_x + (columns - 1) * space_x
    array_y = rows * cut_y + (rows - 1) * space_y
    bottom, cut, top = values["LAYERS"]
    rects = {}
    for layer, enclosure_x, enclosure_y in ((bottom, bottom_x, bottom_y), (top, top_x, top_y), (cut, 0, 0)):
        half_x = array_x // 2 + enclosure_x
        half_y = array_y // 2 + enclosure_y
        rects[layer] = [(shift_x - half_x, shift_y - half_y, shift_x + half_x, shift_y + half_y)]
    return rects


class Grid:
    def __init__(self, lines_x, lines_y):
        self.lines_x = lines_x
        self.lines_y = lines_y
        self.columns = len(lines_x) - 1
        self.rows = len(lines_y) - 1

    @staticmethod
    def find(lines, value):
        low, high = 0, len(lines) - 2
        while low < high:
            middle = (low + high + 1) // 2
            if lines[middle] <= value:
                low = middle
            else:
                high = middle - 1
        return low

    def column(self, x):
        return self.find(self.lines_x, x)

    def row(self, y):
        return self.find(self.lines_y, y)


class Layout:
    def __init__(self):
        self.dbu = None
        self.die = None
        self.gcell = {}
        self.grid = None
        self.tracks = {}
        self.vias = {}
        self.regions = {}
        self.rows = []
        self.macros = []
        self.masters = {}
        self.supply = defaultdict(list)
        self.top_straps = []
        self.strap_rows = []
        self.net_pins = {}
        self.instance_master = {}
        self.position = {}
        self.instance_pins = defaultdict(list)


def make_grid(layout):
    lines = {}
    for axis, limit in (("X", layout.die[2]), ("Y", layout.die[3])):
        start, count, step = layout.gcell[axis]
        values = [start + index * step for index in range(count)]
        # The last gcell takes up the rest of the die, as the router's own grid does
        if limit - values[-1] < step:
            values[-1] = limit
        else:
            values.append(limit)
        lines[axis] = values
    return Grid(lines["X"], lines["Y"])


def read_def(path, masters, tech_vias, on_segment, wanted_layers):
    layout = Layout()
    layout.masters = masters
    layout.vias.update(tech_vias)
    section = None
    statement = []
    net_name = None
    net_text = []
    with open(need(path)) as handle:
        for line in handle:
            stripped = line.strip()
            if not stripped:
                continue
            head = stripped.split(None, 1)[0]
            if section is None:
                words = stripped.split()
                if head == "UNITS":
                    layout.dbu = int(words[3])
                elif head == "DIEAREA":
                    layout.die = tuple(int(value) for value in re.findall(r"-?\d+", stripped)[:4])
                elif head == "GCELLGRID":
                    layout.gcell[words[1]] = (int(words[2]), int(words[4]), int(words[6]))
                elif head == "TRACKS":
                    layout.tracks[(words[-2], words[1])] = (int(words[2]), int(words[4]), int(words[6]))
                elif head == "ROW":
                    layout.rows.append((int(words[3]), int(words[4]), int(words[7]), int(words[11])))
                elif head in ("VIAS", "REGIONS", "COMPONENTS", "SPECIALNETS", "NETS"):
                    section = head
                    statement = []
                    if head == "NETS":
                        if layout.die is None or "X" not in layout.gcell or "Y" not in layout.gcell:
                            fail(f"{path}: no DIEAREA or GCELLGRID ahead of the nets")
                        layout.grid = make_grid(layout)
                        say(f"{path}: {len(layout.instance_master)} instances, {len(layout.macros)} macros, "
                            f"reading the routes ({elapsed()})")
                continue
            if stripped.split()[:2] == ["END", section]:
                if section == "NETS" and net_name is not None:
                    layout.net_pins[net_name] = " ".join(net_text)
                section = None
                continue
            if section == "VIAS":
                statement.append(stripped)
                if stripped.endswith(";"):
                    text = " ".join(statement)
                    words = text.replace(";", " ").split()
                    rects = generated_via(words)
                    if rects is None:
                        rects = defaultdict(list)
                        for layer, numbers in re.findall(r"\+ RECT (\S+)((?:\s*\(\s*-?\d+\s+-?\d+\s*\)){2})", text):
                            values = [int(value) for value in re.findall(r"-?\d+", numbers)]
                            rects[layer].append((min(values[0], values[2]), min(values[1], values[3]),
                                                 max(values[0], values[2]), max(values[1], values[3])))
                    layout.vias[words[1]] = rects
                    statement = []
            elif section == "REGIONS":
                match = re.match(r"- (\S+) ((?:\( -?\d+ -?\d+ \) ?)+)", stripped)
                if match:
                    values = [int(value) for value in re.findall(r"-?\d+", match.group(2))]
                    layout.regions[match.group(1)] = [tuple(values[index:index + 4]) for index in range(0, len(values) - 3, 4)]
            elif section == "COMPONENTS":
                match = re.match(r"- (\S+) (\S+) .*\+ (?:PLACED|FIXED|COVER) \( (-?\d+) (-?\d+) \) (\w+)", stripped)
                if match:
                    name, master, x, y, orient = match.groups()
                    layout.instance_master[name] = master
                    layout.position[name] = (int(x), int(y))
                    if master in masters:
                        layout.macros.append({"name": name.replace("\\", ""), "master": master,
                                              "origin": (int(x), int(y)), "orient": orient})
            elif section == "SPECIALNETS":
                read_supply_route(layout, stripped)
            elif section == "NETS":
                if stripped.startswith("- "):
                    if net_name is not None:
                        layout.net_pins[net_name] = " ".join(net_text)
                    words = stripped.split(None, 2)
                    net_name = words[1].replace("\\", "")
                    net_text = [words[2].split("+")[0]] if len(words) > 2 else []
                    continue
                match = re.match(r"(?:\+ ROUTED|NEW) (\S+)(.*)", stripped)
                if not match:
                    if stripped.startswith("("):
                        net_text.append(stripped.split("+")[0])
                    continue
                layer, rest = match.groups()
                if layer not in wanted_layers:
                    continue
                last = None
                for item in route_items(rest):
                    if item[0] != "point":
                        break
                    point = (last[0] if item[1] == "*" else int(item[1]), last[1] if item[2] == "*" else int(item[2]))
                    if last is not None and point != last:
                        on_segment(layout, layer, last, point)
                    last = point
    if layout.dbu is None or not layout.tracks or layout.grid is None:
        fail(f"{path}: no UNITS, TRACKS or NETS")
    if section is not None:
        fail(f"{path}: section {section} has no END")
    return layout


def read_supply_route(layout, stripped):
    match = re.match(r"(?:\+ ROUTED|NEW) (\S+) (\d+)(.*)", stripped)
    if not match:
        return
    layer, width, rest = match.group(1), int(match.group(2)), match.group(3)
    points = []
    for item in route_items(rest):
        if item[0] == "point":
            last = points[-1] if points else None
            points.append((last[0] if item[1] == "*" else int(item[1]), last[1] if item[2] == "*" else int(item[2])))
        elif points and item[1] in layout.vias:
            x, y = points[-1]
            for via_layer, rects in layout.vias[item[1]].items():
                for rect in rects:
                    layout.supply[via_layer].append((x + rect[0], y + rect[1], x + rect[2], y + rect[3]))
    half = width // 2
    for start, end in zip(points, points[1:]):
        if not width:
            continue
        if start[0] == end[0]:
            rect = (start[0] - half, min(start[1], end[1]), start[0] + half, max(start[1], end[1]))
        else:
            rect = (min(start[0], end[0]), start[1] - half, max(start[0], end[0]), start[1] + half)
        layout.supply[layer].append(rect)
        if layer == "TopMetal1" and start[0] == end[0]:
            layout.top_straps.append(rect)
        if layer == "Metal5" and start[1] == end[1] and width >= 1000:
            layout.strap_rows.append(rect)


def track_positions(layout, layer, axis, low, high):
    start, count, step = layout.tracks[(layer, axis)]
    index = max(0, -(-(low - start) // step))
    positions = []
    while index < count and start + index * step < high:
        positions.append(start + index * step)
        index += 1
    return positions


# Supply and macro shapes

class Blockages:
    """Shapes that a signal wire must keep clear of, bucketed by gcell-sized squares."""

    size = 7200

    def __init__(self, layout, layers, tech, strap_width=None):
        self.bucket = defaultdict(list)
        self.tech = tech
        straps = {(strap[0] + strap[2]) // 2: strap[2] - strap[0] for strap in layout.top_straps}
        for layer in layers:
            for rect in layout.supply.get(layer, []):
                self.add(layer, self.narrowed(rect, straps, strap_width) if strap_width else rect)
        for macro in layout.macros:
            master = layout.masters[macro["master"]]
            for layer in layers:
                for rect in master["shapes"].get(layer, []):
                    self.add(layer, orient_rect(rect, macro["orient"], master["size"], macro["origin"]))

    @staticmethod
    def narrowed(rect, straps, strap_width):
        # A via stack under a TopMetal1 strap is as wide as the strap, less its enclosure
        centre = (rect[0] + rect[2]) // 2
        width = straps.get(centre)
        if width is None or rect[3] - rect[1] > 1000 or rect[2] - rect[0] < width - 300:
            return rect
        half = max(0, (rect[2] - rect[0] - (width - strap_width)) // 2)
        return (centre - half, rect[1], centre + half, rect[3])

    def add(self, layer, rect):
        for column in range(rect[0] // self.size, rect[2] // self.size + 1):
            for row in range(rect[1] // self.size, rect[3] // self.size + 1):
                self.bucket[(layer, column, row)].append(rect)

    def near(self, layer, box):
        found = set()
        for column in range(box[0] // self.size, box[2] // self.size + 1):
            for row in range(box[1] // self.size, box[3] // self.size + 1):
                found.update(self.bucket.get((layer, column, row), ()))
        return found

    def free(self, layer, horizontal, tracks, span):
        """Tracks on which a wire can run over the whole span without coming too close to a shape."""
        half = self.tech[layer]["width"] // 2
        if not tracks:
            return 0
        if horizontal:
            shapes = self.near(layer, (span[0] - 500, tracks[0] - 1000, span[1] + 500, tracks[-1] + 1000))
        else:
            shapes = self.near(layer, (tracks[0] - 1000, span[0] - 500, tracks[-1] + 1000, span[1] + 500))
        if not shapes:
            return len(tracks)
        blocked = set()
        for rect in shapes:
            space = 240 if min(rect[2] - rect[0], rect[3] - rect[1]) >= 390 else (self.tech[layer]["spacing"] or 210)
            low, high, start, end = (rect[1], rect[3], rect[0], rect[2]) if horizontal else \
                (rect[0], rect[2], rect[1], rect[3])
            if start - space > span[1] or end + space < span[0]:
                continue
            for track in tracks:
                if low - half - space < track < high + half + space:
                    blocked.add(track)
        return len(tracks) - len(blocked)


def boundary_view(layout, blockages, layer, horizontal, column, row):
    """Tracks across one gcell boundary: all, free where the line crosses, free along both gcells."""
    grid = layout.grid
    if horizontal:
        line = grid.lines_x[column + 1]
        tracks = track_positions(layout, layer, "Y", grid.lines_y[row], grid.lines_y[row + 1])
        span = (grid.lines_x[column], grid.lines_x[column + 2])
    else:
        line = grid.lines_y[row + 1]
        tracks = track_positions(layout, layer, "X", grid.lines_x[column], grid.lines_x[column + 1])
        span = (grid.lines_y[row], grid.lines_y[row + 2])
    return (len(tracks), blockages.free(layer, horizontal, tracks, (line, line)),
            blockages.free(layer, horizontal, tracks, span))


# Floorplan

def short_macro_name(name):
    match = re.search(r"g_node\[(\d+)\]", name)
    if match and "u_hist" in name:
        return f"H{match.group(1)}"
    match = re.search(r"g_lane\[(\d+)\]", name)
    return f"R{match.group(1)}" if match else name


def floorplan_features(layout):
    features = {"macros": [], "fences": []}
    for macro in layout.macros:
        master = layout.masters[macro["master"]]
        box = orient_rect((0, 0) + master["size"], macro["orient"], master["size"], macro["origin"])
        pins = [orient_rect(rect, macro["orient"], master["size"], macro["origin"]) for rect in master["signal_pins"]]
        middle = (box[1] + box[3]) / 2
        side = "south" if pins and sum((rect[1] + rect[3]) / 2 for rect in pins) / len(pins) < middle else "north"
        features["macros"].append({"name": short_macro_name(macro["name"]), "box": box, "pin_side": side,
                                   "kind": "histogram" if "u_hist" in macro["name"] else "row buffer"})
    features["predictors"] = []
    for name, boxes in sorted(layout.regions.items()):
        lane = re.search(r"(\d+)$", name)
        kind = "predictors" if name.startswith("predictor") else "fences"
        for box in boxes:
            features[kind].append({"name": name, "lane": int(lane.group(1)) if lane else None, "box": box})
    steps = sorted({row[1] for row in layout.rows})
    height = min((b - a for a, b in zip(steps, steps[1:])), default=0)
    features["core"] = (min(row[0] for row in layout.rows), steps[0],
                        max(row[0] + row[2] * row[3] for row in layout.rows), steps[-1] + height) \
        if layout.rows else layout.die
    return features


def describe(edge, features, layout):
    box = edge["box"]
    horizontal = edge["direction"] == "H"
    middle = (box[2], (box[1] + box[3]) / 2) if horizontal else ((box[0] + box[2]) / 2, box[3])
    core = features["core"]
    fences = features["fences"]
    histograms = [macro for macro in features["macros"] if macro["kind"] == "histogram"]
    row_buffers = [macro for macro in features["macros"] if macro["kind"] == "row buffer"]
    band_low = min((fence["box"][1] for fence in fences), default=core[1])
    band_high = max((fence["box"][3] for fence in fences), default=core[3])
    parts = []

    # Name the region
    inside = [fence for fence in fences if fence["box"][0] <= middle[0] <= fence["box"][2]
              and fence["box"][1] <= middle[1] <= fence["box"][3]]
    in_predictor = [region for region in features["predictors"] if region["box"][0] <= middle[0] <= region["box"][2]
                    and region["box"][1] <= middle[1] <= region["box"][3]]
    if in_predictor and not inside:
        region = in_predictor[0]["box"]
        side, distance = min({"west": middle[0] - region[0], "east": region[2] - middle[0],
                              "south": middle[1] - region[1], "north": region[3] - middle[1]}.items(),
                             key=lambda item: item[1])
        parts.append(f"lane {in_predictor[0]['lane']} predictor region, {um(distance):.0f} um from its {side} edge")
    elif inside:
        fence = inside[0]["box"]
        side, distance = min({"west": middle[0] - fence[0], "east": fence[2] - middle[0],
                              "south": middle[1] - fence[1], "north": fence[3] - middle[1]}.items(),
                             key=lambda item: item[1])
        parts.append(f"lane {inside[0]['lane']} fence, {um(distance):.0f} um from its {side} edge")
    elif band_low <= middle[1] <= band_high:
        lane = next((fence["lane"] for fence in fences if fence["box"][1] <= middle[1] <= fence["box"][3]), "?")
        fence_west = min(fence["box"][0] for fence in fences)
        fence_east = max(fence["box"][2] for fence in fences)
        if middle[0] < min((macro["box"][0] for macro in row_buffers), default=core[0]):
            parts.append(f"lane {lane} band, west strip")
        elif middle[0] < fence_west:
            parts.append(f"lane {lane} band, {um(fence_west - middle[0]):.0f} um west of the fence")
        else:
            parts.append(f"lane {lane} band, {um(middle[0] - fence_east):.0f} um east of the fence")
    elif middle[1] < band_low:
        parts.append("south learner strip")
    else:
        parts.append("north learner strip")

    # Name the macros and channels near it
    for macro in features["macros"]:
        macro_box = macro["box"]
        if macro_box[0] <= middle[0] <= macro_box[2]:
            if macro_box[1] <= middle[1] <= macro_box[3]:
                parts.append(f"over {macro['name']}")
                continue
            distance = macro_box[1] - middle[1] if macro["pin_side"] == "south" else middle[1] - macro_box[3]
            if 0 <= distance <= 100000:
                parts.append(f"{um(distance):.0f} um {macro['pin_side']} of {macro['name']}'s pins")
    ordered = sorted(histograms, key=lambda macro: (macro["pin_side"], macro["box"][0]))
    for first, second in zip(ordered, ordered[1:]):
        if first["pin_side"] != second["pin_side"] or not first["box"][2] <= middle[0] <= second["box"][0]:
            continue
        low = min(first["box"][1], second["box"][1])
        high = max(first["box"][3], second["box"][3])
        pair = f"{first['name']}/{second['name']}"
        if low - 20000 <= middle[1] <= high + 20000:
            parts.append(f"in the {pair} channel")
        elif first["pin_side"] == "north" and middle[1] - high <= 100000:
            parts.append(f"{um(middle[1] - high):.0f} um north of the {pair} channel")
        elif first["pin_side"] == "south" and low - middle[1] <= 100000:
            parts.append(f"{um(low - middle[1]):.0f} um south of the {pair} channel")

    # Name the supply straps in its gcells
    if horizontal:
        reach = (box[0], box[2] + (box[2] - box[0]))
    else:
        reach = (box[0], box[2])
    for strap in layout.top_straps:
        if strap[0] < reach[1] and strap[2] > reach[0]:
            whole = strap[0] >= reach[0] and strap[2] <= reach[1]
            parts.append(f"{'' if whole else 'part of a '}TopMetal1 strap at x {um((strap[0] + strap[2]) / 2):.1f}")
    if horizontal:
        for strap in layout.strap_rows:
            if strap[1] < box[3] and strap[3] > box[1]:
                parts.append(f"Metal5 strap at y {um((strap[1] + strap[3]) / 2):.2f}")
    return "; ".join(parts)


# Nets

REGISTER_MASTER = re.compile(r"^sg13g2_(s?dfrbp\w*|dlh\w*|dll\w*|slgcp\w*|sdfbbp\w*)$")


def module_of(instance):
    name = instance.replace("\\", "")
    lane = re.match(r"g_lane\[(\d+)\]\.u_lane\.(\w+)", name)
    if lane:
        return f"lane {lane.group(1)} {lane.group(2)}"
    node = re.match(r"u_learner\.g_node\[(\d+)\]", name)
    if node:
        return f"learner node {node.group(1)}"
    return name.split(".")[0] if "." in name else None


def pins_of(text):
    return re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", text)


def index_pins(layout):
    for net, text in layout.net_pins.items():
        for instance, pin in pins_of(text):
            if instance != "PIN":
                layout.instance_pins[instance].append((pin.replace("\\", ""), net))


def is_register(layout, instance):
    master = layout.instance_master.get(instance, "")
    return bool(REGISTER_MASTER.match(master)) or master in layout.masters


def net_ends(layout, outputs, net, limit=400):
    """Modules of the registers, macros and ports that start and end the logic around a net."""
    ends = {}
    for way in ("up", "down"):
        found = set()
        seen = {net}
        work = [net]
        while work and len(seen) < limit:
            name = work.pop(0)
            for instance, pin in pins_of(layout.net_pins.get(name, "")):
                if instance == "PIN":
                    found.add("port")
                    continue
                master = layout.instance_master.get(instance, "")
                if (way == "up") != ((master, pin.replace("\\", "")) in outputs):
                    continue
                if is_register(layout, instance):
                    found.add(module_of(instance) or "top")
                    continue
                for other_pin, other_net in layout.instance_pins.get(instance, ()):
                    if other_net not in seen and ((master, other_pin) in outputs) == (way == "down"):
                        seen.add(other_net)
                        work.append(other_net)
        ends[way] = found
    return ends["up"], ends["down"]


def net_span(layout, net, horizontal):
    places = [layout.position[instance] for instance, _ in pins_of(layout.net_pins.get(net, ""))
              if instance in layout.position]
    if len(places) < 2:
        return None
    values = [place[0] if horizontal else place[1] for place in places]
    return min(values), max(values)


def module_places(layout):
    places = defaultdict(list)
    for instance, master in layout.instance_master.items():
        if "dfrbp" in master:
            module = module_of(instance)
            if module:
                places[module].append(layout.position[instance])
    return places


# Picture

FONT = {
    "0": "111101101101111", "1": "010110010010111", "2": "111001111100111", "3": "111001111001111",
    "4": "101101111001001", "5": "111100111001111", "6": "111100111101111", "7": "111001001001001",
    "8": "111101111101111", "9": "111101111001111", "A": "010101111101101", "B": "110101110101110",
    "C": "011100100100011", "D": "110101101101110", "E": "111100110100111", "F": "111100110100100",
    "G": "011100101101011", "H": "101101111101101", "I": "111010010010111", "J": "001001001101010",
    "K": "101101110101101", "L": "100100100100111", "M": "101111111101101", "N": "110101101101101",
    "O": "010101101101010", "P": "110101110100100", "Q": "010101101110011", "R": "110101110101101",
    "S": "011100010001110", "T": "111010010010010", "U": "101101101101111", "V": "101101101101010",
    "W": "101101111111101", "X": "101101010101101", "Y": "101101010010010", "Z": "111001010100111",
    ".": "000000000000010", "-": "000000111000000", ":": "000010000010000", "/": "001001010100100",
    "=": "000111000111000", ",": "000000000010100", "(": "001010010010001", ")": "100010010010100",
    "+": "000010111010000", " ": "000000000000000", "%": "101001010100101", "_": "000000000000111",
}


class Canvas:
    def __init__(self, width, height):
        self.width = width
        self.height = height
        self.pixels = bytearray(b"\xff" * (3 * width * height))

    def fill(self, x0, y0, x1, y1, colour):
        x0, x1 = max(0, min(x0, x1)), min(self.width - 1, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(self.height - 1, max(y0, y1))
        if x0 > x1 or y0 > y1:
            return
        row = bytes(colour) * (x1 - x0 + 1)
        for y in range(y0, y1 + 1):
            offset = 3 * (y * self.width + x0)
            self.pixels[offset:offset + len(row)] = row

    def blend(self, x0, y0, x1, y1, colour, alpha):
        x0, x1 = max(0, min(x0, x1)), min(self.width - 1, max(x0, x1))
        y0, y1 = max(0, min(y0, y1)), min(self.height - 1, max(y0, y1))
        for y in range(y0, y1 + 1):
            for x in range(x0, x1 + 1):
                offset = 3 * (y * self.width + x)
                for channel in range(3):
                    old = self.pixels[offset + channel]
                    self.pixels[offset + channel] = round(old + (colour[channel] - old) * alpha)

    def outline(self, x0, y0, x1, y1, colour, thickness=1):
        for step in range(thickness):
            self.fill(x0 + step, y0 + step, x1 - step, y0 + step, colour)
            self.fill(x0 + step, y1 - step, x1 - step, y1 - step, colour)
            self.fill(x0 + step, y0 + step, x0 + step, y1 - step, colour)
            self.fill(x1 - step, y0 + step, x1 - step, y1 - step, colour)

    def text(self, x, y, words, colour=(0, 0, 0), scale=2):
        for character in words.upper():
            for index, bit in enumerate(FONT.get(character, FONT[" "])):
                if bit == "1":
                    left = x + (index % 3) * scale
                    top = y + (index // 3) * scale
                    self.fill(left, top, left + scale - 1, top + scale - 1, colour)
            x += 4 * scale

    def save(self, path):
        stride = 3 * self.width
        raw = b"".join(b"\x00" + bytes(self.pixels[row * stride:(row + 1) * stride]) for row in range(self.height))

        def chunk(kind, data):
            return struct.pack(">I", len(data)) + kind + data + struct.pack(">I", zlib.crc32(kind + data) & 0xffffffff)

        with open(path, "wb") as handle:
            handle.write(b"\x89PNG\r\n\x1a\n")
            handle.write(chunk(b"IHDR", struct.pack(">IIBBBBB", self.width, self.height, 8, 2, 0, 0, 0)))
            handle.write(chunk(b"IDAT", zlib.compress(raw, 6)))
            handle.write(chunk(b"IEND", b""))


HEAT_STOPS = [(0.0, (255, 255, 255)), (0.5, (255, 236, 150)), (0.75, (253, 160, 60)), (0.9, (225, 60, 40)),
              (1.0, (150, 0, 30)), (1.5, (40, 0, 10))]


def heat_colour(ratio):
    if ratio is None:
        return (235, 235, 235)
    ratio = max(0.0, min(ratio, HEAT_STOPS[-1][0]))
    for (low, low_colour), (high, high_colour) in zip(HEAT_STOPS, HEAT_STOPS[1:]):
        if ratio <= high:
            share = (ratio - low) / (high - low)
            return tuple(round(a + (b - a) * share) for a, b in zip(low_colour, high_colour))
    return HEAT_STOPS[-1][1]


def draw(path, window, width, features, edges, heat, layout, caption):
    scale = width / (window[2] - window[0])
    zoomed = scale * 1000 > 2
    height = round((window[3] - window[1]) * scale)
    canvas = Canvas(width, height + 70)
    grid = layout.grid

    def px(x):
        return round((x - window[0]) * scale)

    def py(y):
        return round((window[3] - y) * scale)

    # Shade each gcell by its detailed-route use
    for (column, row), ratio in heat.items():
        x0, x1 = grid.lines_x[column], grid.lines_x[column + 1]
        y0, y1 = grid.lines_y[row], grid.lines_y[row + 1]
        if x1 >= window[0] and x0 <= window[2] and y1 >= window[1] and y0 <= window[3]:
            canvas.fill(px(x0), py(y1), px(x1) - (1 if zoomed else 0), py(y0) - (1 if zoomed else 0),
                        heat_colour(ratio))

    # Draw the supply straps, macros and fences
    if zoomed:
        for strap in layout.top_straps:
            if strap[2] >= window[0] and strap[0] <= window[2]:
                canvas.blend(px(strap[0]), 0, px(strap[2]), height - 1, (60, 60, 200), 0.35)
        for strap in layout.strap_rows:
            if strap[3] >= window[1] and strap[1] <= window[3]:
                canvas.blend(0, py(strap[3]), width - 1, py(strap[1]), (60, 140, 230), 0.3)
    for macro in features["macros"]:
        box = macro["box"]
        canvas.fill(px(box[0]), py(box[3]), px(box[2]), py(box[1]), (190, 190, 190))
        canvas.outline(px(box[0]), py(box[3]), px(box[2]), py(box[1]), (90, 90, 90))
        pin_y = py(box[1]) if macro["pin_side"] == "south" else py(box[3])
        canvas.fill(px(box[0]), pin_y - 1, px(box[2]), pin_y + 1, (40, 40, 40))
        if window[0] <= box[0] and box[3] <= window[3]:
            canvas.text(px(box[0]) + 6, py(box[3]) + 6, macro["name"], (60, 60, 60), 3)
    for fence in features["fences"]:
        box = fence["box"]
        canvas.outline(px(box[0]), py(box[3]), px(box[2]), py(box[1]), (30, 80, 200), 3 if zoomed else 2)
        if window[0] <= box[0] and box[3] <= window[3]:
            canvas.text(px(box[0]) + 8, py(box[3]) + 8, f"fence {fence['lane']}", (30, 80, 200), 3)
    core = features["core"]
    canvas.outline(px(core[0]), py(core[3]), px(core[2]), py(core[1]), (0, 0, 0))

    # Mark the edges over capacity on their boundary line
    for edge in edges:
        box = edge["box"]
        colour = (200, 0, 160) if edge["direction"] == "H" else (0, 140, 60)
        if edge["direction"] == "H":
            x, y, half = px(box[2]), (py(box[1]) + py(box[3])) // 2, max(2, (py(box[1]) - py(box[3])) // 2)
            canvas.fill(x - 2, y - half, x + 2, y + half, colour)
        else:
            x, y, half = (px(box[0]) + px(box[2])) // 2, py(box[3]), max(2, (px(box[2]) - px(box[0])) // 2)
            canvas.fill(x - half, y - 2, x + half, y + 2, colour)
        if not zoomed:
            canvas.outline(x - 6, y - 6, x + 6, y + 6, colour, 2)

    # Add the legend and the run
    base = height + 8
    canvas.fill(10, base, 24, base + 10, (200, 0, 160))
    canvas.text(30, base, "horizontal edge over capacity", (0, 0, 0), 2)
    canvas.fill(290, base, 304, base + 10, (0, 140, 60))
    canvas.text(310, base, "vertical edge", (0, 0, 0), 2)
    x = 430
    for ratio in (0.0, 0.25, 0.5, 0.75, 0.9, 1.0):
        canvas.fill(x, base, x + 20, base + 10, heat_colour(ratio))
        canvas.outline(x, base, x + 20, base + 10, (120, 120, 120))
        x += 24
    canvas.text(x + 4, base, "wires per free track 0 to 1", (0, 0, 0), 2)
    if zoomed:
        canvas.text(10, base + 20, "blue: TopMetal1 straps and Metal5 straps", (0, 0, 0), 2)
    canvas.text(10, base + 40, caption, (0, 0, 0), 2)
    canvas.save(path)


# Study

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--tech-lef", required=True)
    parser.add_argument("--cell-lef", required=True)
    parser.add_argument("--macro-lef", action="append", default=[])
    parser.add_argument("--settings", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--caption", default="")
    parser.add_argument("--what-if-adjustments", action="append", default=[],
                        help="layer and share pairs, as in the settings")
    parser.add_argument("--what-if-strap-width", type=float, action="append", default=[],
                        help="TopMetal1 strap width in um")
    options = parser.parse_args()
    os.makedirs(options.out, exist_ok=True)

    # Read the settings, the report and the kit
    adjustments, low_layer, high_layer = read_settings(options.settings)
    edges = read_report(options.report)
    say(f"{options.report}: {len(edges)} gcell edges over capacity, {sum(edge['overflow'] for edge in edges)} "
        "tracks in all")
    tech, routing, tech_vias = read_tech_lef(options.tech_lef)
    if low_layer not in routing or high_layer not in routing:
        fail(f"signal layers {low_layer}-{high_layer} are not routing layers of {options.tech_lef}")
    signal = routing[routing.index(low_layer):routing.index(high_layer) + 1]
    for layer in signal:
        if layer not in adjustments:
            fail(f"{options.settings} gives no adjustment for {layer}")
    by_direction = {"H": [layer for layer in signal if tech[layer]["direction"] == "HORIZONTAL"],
                    "V": [layer for layer in signal if tech[layer]["direction"] == "VERTICAL"]}
    say("layers " + ", ".join(f"{layer} {tech[layer]['direction'].lower()} at {um(tech[layer]['pitch']):.2f} um "
                              f"with {100 * adjustments[layer]:.0f}% held back" for layer in signal))
    masters = {}
    outputs = read_outputs(options.cell_lef)
    for path in options.macro_lef:
        masters.update(read_macro_lef(path))
        outputs |= read_outputs(path)

    # Count the detailed route's wires across every gcell boundary
    # A wire crosses a boundary when a segment in its layer's own direction runs past the line, and
    # a segment that ends on the line counts for the side it comes from.
    crossings = defaultdict(Counter)
    counts = Counter()

    def on_segment(layout, layer, start, end):
        grid = layout.grid
        counts["segments"] += 1
        horizontal = tech[layer]["direction"] == "HORIZONTAL"
        if (start[1] == end[1]) != horizontal:
            counts["jogs"] += 1
            return
        if horizontal:
            low, high = sorted((start[0], end[0]))
            lines, column, row = grid.lines_x, grid.column(low), grid.row(start[1])
            while column + 2 < len(lines) and lines[column + 1] <= high:
                if low < lines[column + 1]:
                    crossings[layer][(column, row)] += 1
                column += 1
        else:
            low, high = sorted((start[1], end[1]))
            lines, column, row = grid.lines_y, grid.column(start[0]), grid.row(low)
            while row + 2 < len(lines) and lines[row + 1] <= high:
                if low < lines[row + 1]:
                    crossings[layer][(column, row)] += 1
                row += 1

    layout = read_def(options.def_file, masters, tech_vias, on_segment, set(signal))
    grid = layout.grid
    say(f"{options.def_file}: {len(layout.net_pins)} nets, {counts['segments']} wire segments on {low_layer} to "
        f"{high_layer}, {counts['jogs']} of them jogs ({elapsed()})")
    if layout.dbu != 1000:
        fail(f"{options.def_file} has {layout.dbu} units a micron, and the study takes 1000")
    if not counts["segments"]:
        fail(f"{options.def_file} holds no routed wire on {low_layer} to {high_layer}")
    if not layout.regions:
        fail(f"{options.def_file} has no register-file region")
    if not layout.top_straps:
        fail(f"{options.def_file} has no TopMetal1 strap")
    features = floorplan_features(layout)
    for macro in sorted(features["macros"], key=lambda macro: macro["name"]):
        box = macro["box"]
        say(f"macro {macro['name']} x {um(box[0]):.2f} to {um(box[2]):.2f}, y {um(box[1]):.2f} to {um(box[3]):.2f}, "
            f"pins {macro['pin_side']}")
    for fence in features["fences"] + features["predictors"]:
        box = fence["box"]
        say(f"region box {fence['name']} x {um(box[0]):.2f} to {um(box[2]):.2f}, y {um(box[1]):.2f} to {um(box[3]):.2f}")

    # Place each edge on the gcell grid
    for edge in edges:
        box = edge["box"]
        column, row = grid.column(box[0]), grid.row(box[1])
        if abs(grid.lines_x[column] - box[0]) > 1 or abs(grid.lines_y[row] - box[1]) > 1:
            fail(f"edge at {um(box[0]):.1f}, {um(box[1]):.1f} is off the gcell grid of {options.def_file}")
        if edge["direction"] == "H" and column + 1 >= grid.columns or edge["direction"] == "V" and row + 1 >= grid.rows:
            fail(f"edge at {um(box[0]):.1f}, {um(box[1]):.1f} has no neighbouring gcell")
        edge["cell"] = (column, row)

    # Count tracks, free tracks and wires at each reported edge
    # A track is free when a wire on it keeps its spacing to every supply and macro shape, at the
    # boundary line or along both gcells of the edge. The second is the router's own measure: free
    # tracks along the gcells times the share not held back, rounded down, is the capacity it reports.
    blockages = Blockages(layout, signal, tech)
    say(f"{sum(len(value) for value in layout.supply.values())} supply shapes, {len(layout.top_straps)} TopMetal1 "
        f"straps, {len(layout.strap_rows)} Metal5 straps ({elapsed()})")

    def capacity(edge, view, shares):
        return sum(int(view[layer][2] * (1 - shares[layer]) + 1e-9) for layer in by_direction[edge["direction"]])

    for edge in edges:
        edge["layers"] = {}
        for layer in by_direction[edge["direction"]]:
            tracks, at_line, along = boundary_view(layout, blockages, layer, edge["direction"] == "H", *edge["cell"])
            edge["layers"][layer] = {"tracks": tracks, "at_line": at_line, "free": along,
                                     "wires": crossings[layer][edge["cell"]],
                                     "share": int(along * (1 - adjustments[layer]) + 1e-9)}
        edge["wires"] = sum(value["wires"] for value in edge["layers"].values())
        edge["free"] = sum(value["free"] for value in edge["layers"].values())
        edge["at_line"] = sum(value["at_line"] for value in edge["layers"].values())
        edge["model"] = sum(value["share"] for value in edge["layers"].values())
        edge["where"] = describe(edge, features, layout)

    # Follow the nets of each edge to the registers they join
    # The netlist is flat except for register names, so each net is traced through its logic both
    # ways to the registers, macros and ports at its ends.
    index_pins(layout)
    for edge in edges:
        horizontal = edge["direction"] == "H"
        line = edge["box"][2] if horizontal else edge["box"][3]
        edge["ends"] = Counter()
        edge["spans"] = []
        edge["through"] = 0
        for net in edge["nets"]:
            span = net_span(layout, net, horizontal)
            if span:
                edge["spans"].append(span[1] - span[0])
                edge["through"] += span[0] < line - 50000 and span[1] > line + 50000
            if net.startswith("clknet") or "core_clk" in net:
                edge["ends"]["clock"] += 1
            elif net.startswith(("scan_enable", "reset_tree")):
                edge["ends"][net.split("_")[0] + " tree"] += 1
            else:
                drivers, loads = net_ends(layout, outputs, net)
                sinks = sorted(loads)
                edge["ends"][f"{'/'.join(sorted(drivers)[:2]) or '?'} -> {'/'.join(sinks[:2]) or '?'}"
                             f"{' and more' if len(sinks) > 2 else ''}"] += 1
    say(f"nets of the edges followed to their registers ({elapsed()})")

    # Group neighbouring edges
    # Edges within eight gcells of each other, either way, fall into one group.
    leader = list(range(len(edges)))

    def root(index):
        while leader[index] != index:
            leader[index] = leader[leader[index]]
            index = leader[index]
        return index

    for first in range(len(edges)):
        for second in range(first + 1, len(edges)):
            (column_a, row_a), (column_b, row_b) = edges[first]["cell"], edges[second]["cell"]
            if abs(column_a - column_b) <= 8 and abs(row_a - row_b) <= 8:
                leader[root(first)] = root(second)
    members_of = defaultdict(list)
    for index in range(len(edges)):
        members_of[root(index)].append(index)
    groups = sorted(members_of.values(), key=lambda group: (min(edges[index]["cell"][0] for index in group),
                                                           min(edges[index]["cell"][1] for index in group)))

    # Map the detailed route over the die
    say(f"mapping wires per free track over the die ({elapsed()})")
    heat = whole_die_heat(layout, by_direction, crossings, blockages)

    # Write the edge table
    lines = [f"report {options.report}, sha256 {digest(options.report)}",
             f"layout {options.def_file}, sha256 {digest(options.def_file)}",
             f"{len(edges)} gcell edges over the adjusted capacity by {sum(edge['overflow'] for edge in edges)} "
             f"tracks: {sum(edge['direction'] == 'H' for edge in edges)} horizontal "
             f"({'+'.join(by_direction['H'])}), {sum(edge['direction'] == 'V' for edge in edges)} vertical "
             f"({'+'.join(by_direction['V'])})",
             "", "per layer: detailed-route wires / tracks free along the gcells / tracks; capacity as the router "
             "reports it and as free tracks times the share not held back", ""]
    places = module_places(layout)
    for number, group in enumerate(groups, 1):
        members = [edges[index] for index in group]
        box = (min(edge["box"][0] for edge in members), min(edge["box"][1] for edge in members),
               max(edge["box"][2] for edge in members), max(edge["box"][3] for edge in members))
        ends = Counter()
        for edge in members:
            ends.update(edge["ends"])
        spans = sorted(span for edge in members for span in edge["spans"])
        lines.append(f"group {number}: {len(members)} edges, x {um(box[0]):.1f} to {um(box[2]):.1f}, "
                     f"y {um(box[1]):.1f} to {um(box[3]):.1f}")
        lines.append(f"  {sum(len(edge['nets']) for edge in members)} nets listed, "
                     f"{sum(edge['through'] for edge in members)} reaching over 50 um beyond both sides, median span "
                     f"{um(spans[len(spans) // 2]) if spans else 0:.0f} um")
        lines.append("  ends: " + ", ".join(f"{name} {count}" for name, count in ends.most_common(5)))
        for edge in sorted(members, key=lambda edge: (edge["direction"], edge["box"][1], edge["box"][0])):
            cells = "  ".join(f"{layer} {value['wires']:2d}/{value['free']:2d}/{value['tracks']:2d}"
                              for layer, value in edge["layers"].items())
            lines.append(f"  {edges.index(edge) + 1:3d} {edge['direction']} {um(edge['box'][0]):7.1f} "
                         f"{um(edge['box'][1]):7.1f}  cap {edge['capacity']:2d} use {edge['usage']:2d} "
                         f"+{edge['overflow']}  model {edge['model']:2d}  {cells}  spare {edge['free'] - edge['wires']:2d}"
                         f"  {edge['where']}")
        lines.append("")

    # Place the modules that the groups join
    named = Counter()
    for edge in edges:
        for kind, count in edge["ends"].items():
            for module in re.split(r" -> |/", kind.replace(" and more", "")):
                if module in places:
                    named[module] += count
    lines.append("flip-flops of the modules at the ends of the listed nets, x and y in um at 5%, 50% and 95%:")
    for module, _ in named.most_common(12):
        xs = sorted(um(place[0]) for place in places[module])
        ys = sorted(um(place[1]) for place in places[module])

        def cut(values, share):
            return values[int(share * (len(values) - 1))]

        lines.append(f"  {module}: {len(xs)} flip-flops, x {cut(xs, .05):.0f} {cut(xs, .5):.0f} {cut(xs, .95):.0f}, "
                     f"y {cut(ys, .05):.0f} {cut(ys, .5):.0f} {cut(ys, .95):.0f}")
    lines.append("")

    # Sum up the detailed route at the edges
    matched = sum(edge["model"] == edge["capacity"] for edge in edges)
    spare = [edge["free"] - edge["wires"] for edge in edges]
    tight = [(edges.index(edge) + 1, layer) for edge in edges for layer, value in edge["layers"].items()
             if value["wires"] > value["free"]]
    over_line = [(edges.index(edge) + 1, layer) for edge in edges for layer, value in edge["layers"].items()
                 if value["wires"] > value["at_line"]]
    over_share = Counter(layer for edge in edges for layer, value in edge["layers"].items()
                         if value["wires"] > value["share"])
    lines.append(f"capacity model: equal to the router's capacity at {matched} of {len(edges)} edges")
    lines.append(f"detailed route: {sum(value >= 0 for value in spare)} of {len(edges)} edges with wires within the "
                 f"free tracks, spare {min(spare)} to {max(spare)} tracks")
    lines.append(f"detailed route: {len(tight)} layer crossings with more wires than tracks free along the gcells "
                 f"{' '.join(f'{number}/{layer}' for number, layer in tight)}, "
                 f"{len(over_line)} with more than free at the line")
    lines.append("detailed route: wires over the share not held back on " +
                 ", ".join(f"{layer} at {count} edges" for layer, count in sorted(over_share.items())))
    values = [value for value in heat.values() if value is not None]
    lines.append(f"whole die: {sum(value > 1.0 for value in values)} of {len(values)} gcells with more wires than "
                 f"free tracks, {sum(value > 0.9 for value in values)} over 90%")
    hottest = sorted(((value, key) for key, value in heat.items() if value is not None), reverse=True)[:5]
    lines.append("whole die, fullest gcells: " + ", ".join(
        f"{um(grid.lines_x[column]):.1f} {um(grid.lines_y[row]):.1f} at {value:.2f}" for value, (column, row) in hottest))

    # Estimate other reserves and strap widths at the same demand
    # An edge clears when its capacity grows by at least its overflow, the demand kept as it was.
    for words in options.what_if_adjustments:
        shares = dict(adjustments)
        shares.update(adjustment_pairs(words.split(), "--what-if-adjustments"))
        views = [{layer: (0, 0, value["free"]) for layer, value in edge["layers"].items()} for edge in edges]
        left = [edge for edge, view in zip(edges, views) if capacity(edge, view, shares) - edge["capacity"]
                < edge["overflow"]]
        lines.append(f"what if {words}: {len(left)} edges stay over ({sum(edge['direction'] == 'H' for edge in left)} "
                     f"horizontal, {sum(edge['direction'] == 'V' for edge in left)} vertical), demand unchanged")
    for width in options.what_if_strap_width:
        narrow = Blockages(layout, signal, tech, round(width * 1000))
        left = []
        for edge in edges:
            view = {layer: boundary_view(layout, narrow, layer, edge["direction"] == "H", *edge["cell"])
                    for layer in by_direction[edge["direction"]]}
            if capacity(edge, view, adjustments) - edge["capacity"] < edge["overflow"]:
                left.append(edge)
        lines.append(f"what if TopMetal1 straps {width:g} um wide: {len(left)} edges stay over "
                     f"({sum(edge['direction'] == 'H' for edge in left)} horizontal, "
                     f"{sum(edge['direction'] == 'V' for edge in left)} vertical), demand unchanged")
    if matched < len(edges):
        lines.append("note: the capacity model differs from the router at some edges, so the estimates above are rough")

    table = os.path.join(options.out, "congestion.txt")
    with open(table, "w") as handle:
        handle.write("\n".join(lines) + "\n")
    for line in lines:
        print(line)
    write_csv(os.path.join(options.out, "congestion_edges.csv"), edges)

    # Draw the die and the larger groups
    for name in os.listdir(options.out):
        if re.match(r"congestion_group\d+\.png$", name):
            os.remove(os.path.join(options.out, name))
    caption = options.caption or options.def_file
    pictures = [os.path.join(options.out, "congestion.png")]
    draw(pictures[0], layout.die, 1800, features, edges, heat, layout, caption)
    for number, group in enumerate(groups, 1):
        members = [edges[index] for index in group]
        if len(members) < 3:
            continue
        centre_x = (min(edge["box"][0] for edge in members) + max(edge["box"][2] for edge in members)) // 2
        centre_y = (min(edge["box"][1] for edge in members) + max(edge["box"][3] for edge in members)) // 2
        half_x = max(100000, (max(edge["box"][2] for edge in members) - min(edge["box"][0] for edge in members)) // 2
                     + 30000)
        half_y = max(70000, (max(edge["box"][3] for edge in members) - min(edge["box"][1] for edge in members)) // 2
                     + 30000)
        window = (centre_x - half_x, centre_y - half_y, centre_x + half_x, centre_y + half_y)
        pictures.append(os.path.join(options.out, f"congestion_group{number}.png"))
        draw(pictures[-1], window, 1000, features, members, heat, layout, f"group {number}, {caption}")
    say(f"wrote {table}, {len(pictures)} pictures ({elapsed()})")
    say("done")


def write_csv(path, edges):
    with open(path, "w") as handle:
        handle.write("edge,direction,x0_um,y0_um,x1_um,y1_um,capacity,usage,overflow,model,layer,tracks,"
                     "free_at_line,free_along_gcells,share,wires,where\n")
        for number, edge in enumerate(edges, 1):
            box = edge["box"]
            for layer, value in edge["layers"].items():
                handle.write(f"{number},{edge['direction']},{um(box[0]):.1f},{um(box[1]):.1f},{um(box[2]):.1f},"
                             f"{um(box[3]):.1f},{edge['capacity']},{edge['usage']},{edge['overflow']},{edge['model']},"
                             f"{layer},{value['tracks']},{value['at_line']},{value['free']},{value['share']},"
                             f"{value['wires']},\"{edge['where']}\"\n")


def whole_die_heat(layout, by_direction, crossings, blockages):
    """Wires per free track at each gcell's east and north boundary, the larger of the two."""
    grid = layout.grid
    heat = {}
    for column in range(grid.columns):
        for row in range(grid.rows):
            ratios = []
            for direction, horizontal in (("H", True), ("V", False)):
                if horizontal and column + 1 >= grid.columns or not horizontal and row + 1 >= grid.rows:
                    continue
                free = sum(boundary_view(layout, blockages, layer, horizontal, column, row)[2]
                           for layer in by_direction[direction])
                wires = sum(crossings[layer][(column, row)] for layer in by_direction[direction])
                if free:
                    ratios.append(wires / free)
            heat[(column, row)] = max(ratios) if ratios else None
    return heat


if __name__ == "__main__":
    main()
