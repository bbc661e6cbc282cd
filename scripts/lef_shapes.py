"""Pins, outline and obstructions of a block abstract, and of a DEF's pins"""

import re

UNITS = 1000


def number(text):
    return round(float(text) * UNITS)


def read_lef(path):
    """Outline, pins {name: {direction, use, shapes}} and obstructions {layer: [rect]} of the first macro."""
    size = None
    pins = {}
    obstructions = {}
    pin = None
    layer = None
    in_port = in_obs = False
    with open(path) as stream:
        for line in stream:
            words = line.replace(";", " ; ").split()
            if not words:
                continue
            keyword = words[0].upper()
            if keyword == "SIZE" and size is None:
                size = (number(words[1]), number(words[3]))
            elif keyword == "PIN" and pin is None and not in_obs:
                pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
            elif pin is not None and keyword == "END" and len(words) > 1 and words[1] == pin["name"]:
                pins[pin["name"]] = pin
                pin = None
            elif pin is not None and keyword == "DIRECTION":
                pin["direction"] = words[1].upper()
            elif pin is not None and keyword == "USE":
                pin["use"] = words[1].upper()
            elif pin is not None and keyword == "PORT":
                in_port = True
            elif keyword == "OBS":
                in_obs = True
            elif keyword == "END" and len(words) == 1:
                in_port = in_obs = False
                layer = None
            elif keyword == "LAYER" and (in_port or in_obs):
                layer = words[1]
            elif keyword == "RECT" and (in_port or in_obs):
                rect = tuple(number(value) for value in words[1:5])
                if in_port:
                    pin["shapes"].append((layer, rect))
                else:
                    obstructions.setdefault(layer, []).append(rect)
            elif keyword == "POLYGON":
                raise ValueError(f"{path}: polygons are not read: {line.strip()}")
    if size is None:
        raise ValueError(f"{path}: no SIZE")
    return size, pins, obstructions


ORIENTATIONS = {
    "N": lambda x, y: (x, y), "S": lambda x, y: (-x, -y), "W": lambda x, y: (-y, x), "E": lambda x, y: (y, -x),
    "FN": lambda x, y: (-x, y), "FS": lambda x, y: (x, -y), "FW": lambda x, y: (y, x), "FE": lambda x, y: (-y, -x),
}


def read_def_pins(path):
    """Die area and pins {name: {direction, use, shapes}} of a DEF, in database units of 1 nm."""
    die = None
    pins = {}
    scale = 1.0
    statement = []
    in_pins = False
    with open(path) as stream:
        for line in stream:
            if not in_pins:
                words = line.split()
                if words[:3] == ["UNITS", "DISTANCE", "MICRONS"]:
                    scale = UNITS / float(words[3])
                elif words[:1] == ["DIEAREA"]:
                    values = [float(value) for value in re.findall(r"-?\d+(?:\.\d+)?", line)]
                    if len(values) != 4:
                        raise ValueError(f"{path}: DIEAREA is not a rectangle")
                    die = tuple(round(value * scale) for value in values)
                elif words[:1] == ["PINS"]:
                    in_pins = True
                continue
            if line.strip().startswith("END PINS"):
                break
            statement.append(line)
            if line.rstrip().endswith(";"):
                pin = def_pin(" ".join(statement), scale)
                pins[pin["name"]] = pin
                statement = []
    if die is None or not in_pins:
        raise ValueError(f"{path}: no DIEAREA or no PINS section")
    return die, pins


def def_pin(text, scale):
    words = text.replace("(", " ( ").replace(")", " ) ").split()
    pin = {"name": words[1], "direction": None, "use": None, "shapes": []}
    ports = []
    index = 2
    while index < len(words):
        word = words[index]
        if word == "DIRECTION":
            pin["direction"] = words[index + 1]
        elif word == "USE":
            pin["use"] = words[index + 1]
        elif word == "PORT" or (word == "LAYER" and not ports):
            ports.append({"shapes": [], "place": None})
            if word == "LAYER":
                continue
        elif word == "LAYER":
            start = words.index("(", index)
            numbers = [float(words[start + offset]) for offset in (1, 2, 5, 6)]
            ports[-1]["shapes"].append((words[index + 1], numbers))
            index = start + 8
            continue
        elif word in ("PLACED", "FIXED", "COVER"):
            origin = (float(words[index + 2]), float(words[index + 3]))
            ports[-1]["place"] = (origin, words[index + 5])
        index += 1
    for port in ports:
        if port["place"] is None:
            raise ValueError(f"pin {pin['name']} has a port without a placement")
        (x0, y0), orientation = port["place"]
        turn = ORIENTATIONS[orientation]
        for layer, (xa, ya, xb, yb) in port["shapes"]:
            corners = [turn(xa, ya), turn(xb, yb)]
            xs = [x0 + x for x, _ in corners]
            ys = [y0 + y for _, y in corners]
            rect = tuple(round(value * scale) for value in (min(xs), min(ys), max(xs), max(ys)))
            pin["shapes"].append((layer, rect))
    return pin


def subtract(outline, holes):
    """Rectangles that cover outline less the holes, by horizontal slabs merged upwards."""
    x0, y0, x1, y1 = outline
    cuts = sorted({y0, y1} | {y for hole in holes for y in (hole[1], hole[3]) if y0 < y < y1})
    open_rects = {}
    done = []
    for bottom, top in zip(cuts, cuts[1:]):
        covered = sorted((max(hole[0], x0), min(hole[2], x1)) for hole in holes
                         if hole[1] <= bottom and hole[3] >= top and hole[0] < x1 and hole[2] > x0)
        spans = []
        left = x0
        for start, end in covered:
            if start > left:
                spans.append((left, start))
            left = max(left, end)
        if left < x1:
            spans.append((left, x1))
        following = {}
        for span in spans:
            start = open_rects.pop(span, bottom)
            following[span] = start
        for (left, right), start in open_rects.items():
            done.append((left, start, right, bottom))
        open_rects = following
    for (left, right), start in open_rects.items():
        done.append((left, start, right, y1))
    return sorted(done, key=lambda rect: (rect[1], rect[0]))


def overlaps(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def area(rect):
    return (rect[2] - rect[0]) * (rect[3] - rect[1])


def microns(value):
    return f"{value / UNITS:g}"
