# TopMetal2 check on the block layout

import argparse
import os
import sys
import time

try:
    import klayout.db as db
except ImportError:
    sys.exit("check_topmetal2: FAIL  the klayout Python module is missing")

LAYER = "TopMetal2"
failures = 0


def say(text):
    print(f"check_topmetal2: {text}", flush=True)


def report(name, ok, detail):
    global failures
    say(f"{'pass' if ok else 'FAIL'}  {name}: {detail}")
    if not ok:
        failures += 1


def plural(count, one, many=None):
    return f"{count} {one if count == 1 else (many or one + 's')}"


def map_layers(map_file):
    """GDS layer numbers that the KLayout map gives for TopMetal2, under any purpose."""
    numbers = set()
    with open(map_file) as source:
        for line in source:
            words = line.split()
            if len(words) < 4 or line.lstrip().startswith("#"):
                continue
            if words[0] == LAYER or (words[0] == "NAME" and words[1].split("/")[0] == LAYER):
                numbers.add(int(words[2]))
    return numbers


def kit_cells(files, numbers):
    """Cell name to the kit file that holds it. The kit's own use of the layer is reported too."""
    owner = {}
    for path in files:
        layout = db.Layout()
        layout.read(path)
        users = []
        for cell in layout.each_cell():
            owner.setdefault(cell.name, os.path.basename(path))
            count = sum(cell.shapes(index).size() for index in layout.layer_indexes()
                        if layout.get_info(index).layer in numbers)
            if count:
                users.append(f"{cell.name} ({count})")
        say(f"kit {os.path.basename(path)}: {layout.cells()} cells, "
            f"{'none on ' + LAYER if not users else 'on ' + LAYER + ': ' + ', '.join(users)}")
    return owner


def lef_vias(lef_file):
    """Names of the LEF vias and via rules that draw on TopMetal2. LEF keywords take any case."""
    names = set()
    current = None
    with open(lef_file) as source:
        for line in source:
            words = line.split()
            keyword = words[0].upper() if words else ""
            if len(words) >= 2 and keyword in ("VIA", "VIARULE"):
                current = words[1]
            elif len(words) >= 2 and keyword == "END" and words[1] == current:
                current = None
            elif current and len(words) >= 2 and keyword == "LAYER" and words[1].rstrip(";") == LAYER:
                names.add(current)
    return names


def check_gds(gds_file, top_name, numbers, kit_files):
    started = time.time()
    layout = db.Layout()
    layout.read(gds_file)
    say(f"gds {gds_file}: {layout.cells()} cells, read in {time.time() - started:.1f} s")
    top = layout.cell(top_name)
    if top is None:
        report("gds", False, f"no cell {top_name}")
        return
    shapes = sum(cell.shapes(index).size() for index in layout.layer_indexes() for cell in layout.each_cell())
    if shapes == 0 or top.child_instances() == 0:
        report("gds", False, f"{shapes} shapes and {top.child_instances()} instances in {top_name}, no layout to check")
        return

    # Sort the cells into the top, the kit's cells and the block's own
    owner = kit_cells(kit_files, numbers)
    kinds = {}
    for cell in layout.each_cell():
        if cell.cell_index() == top.cell_index():
            kinds[cell.cell_index()] = "top"
        elif cell.name in owner:
            kinds[cell.cell_index()] = "SRAM" if owner[cell.name].startswith("RM_") else "standard cell"
        else:
            kinds[cell.cell_index()] = "block"
    tally = {}
    for kind in kinds.values():
        tally[kind] = tally.get(kind, 0) + 1
    say("gds cells: " + ", ".join(f"{count} {kind}" for kind, count in sorted(tally.items())))

    # Count the shapes on every datatype of the layer
    found = {}
    purposes = []
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer not in numbers:
            continue
        purposes.append(f"{info.layer}/{info.datatype}")
        for cell in layout.each_cell():
            count = cell.shapes(index).size()
            if count:
                key = (cell.name, kinds[cell.cell_index()], f"{info.layer}/{info.datatype}")
                found[key] = found.get(key, 0) + count
    say(f"gds layers of {LAYER} present: {', '.join(purposes) if purposes else 'none'}")
    for (name, kind, purpose), count in sorted(found.items()):
        say(f"gds {plural(count, 'shape')} on {purpose} in {name} ({kind})")
    total = sum(found.values())
    kit_users = sorted({name for name, kind, _ in found if kind in ("SRAM", "standard cell")})
    if kit_users:
        say(f"gds kit cells that use {LAYER}: {', '.join(kit_users)}")
    report("gds", total == 0, f"{plural(total, 'shape')} on {LAYER} (layer {', '.join(map(str, sorted(numbers)))}, "
           f"any datatype) in {len(kinds)} cells")


def check_def(def_file, lef_file):
    started = time.time()
    needles = {LAYER} | lef_vias(lef_file)
    quiet_sections = {"NONDEFAULTRULES", "BLOCKAGES", "PROPERTYDEFINITIONS"}
    quiet_statements = {"TRACKS", "GCELLGRID"}
    section = None
    statement = None
    via_name = None
    counted = {}
    quiet = {}
    lines = 0
    design = False

    # Walk the statements section by section
    # Tracks, rules and blockages name the layer without drawing on it. A via of the VIAS section
    # that draws on the layer joins the needles, so its use in a net counts.
    with open(def_file) as source:
        for line in source:
            lines += 1
            words = line.split()
            if not words:
                continue
            if section is None:
                if words[0] == "DESIGN":
                    design = True
                if words[0] == "END" and len(words) == 1:
                    continue
                if len(words) >= 2 and words[-1] == ";" and words[1].isdigit() and len(words) == 3:
                    section = words[0]
                    continue
                statement = words[0]
            elif words[0] == "END" and len(words) >= 2 and words[1] == section:
                section = None
                continue
            if section == "VIAS":
                if words[0] == "-":
                    via_name = words[1]
                if via_name and (LAYER in words or needles.intersection(words)):
                    needles.add(via_name)
                if words[-1] == ";":
                    via_name = None
                continue
            if not any(needle in line for needle in needles):
                continue
            hits = sum(1 for word in words if word in needles)
            if not hits:
                continue
            place = section if section else statement
            if place in quiet_sections or (section is None and statement in quiet_statements):
                quiet[place] = quiet.get(place, 0) + hits
            else:
                counted[place] = counted.get(place, 0) + hits
    say(f"def {def_file}: {lines} lines read in {time.time() - started:.1f} s, "
        f"{len(needles) - 1} vias draw on {LAYER}: {', '.join(sorted(needles - {LAYER}))}")
    if not design or lines < 10:
        report("def", False, "no design in the file")
        return
    for place, hits in sorted(quiet.items()):
        say(f"def {place} names {LAYER} {plural(hits, 'time')} without a shape")
    for place, hits in sorted(counted.items()):
        say(f"def {place}: {plural(hits, 'shape or via', 'shapes or vias')} on {LAYER}")
    total = sum(counted.values())
    report("def", total == 0, f"{plural(total, 'shape or via', 'shapes or vias')} on {LAYER} "
           "in pins, nets, special nets and fill")


def main():
    kit = os.path.join(os.environ["PDK_ROOT"], "ihp-sg13g2")
    refs = os.path.join(kit, "libs.ref")
    parser = argparse.ArgumentParser(description=f"Fail on any shape on {LAYER}.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="wpe")
    parser.add_argument("--map", default=os.path.join(kit, "libs.tech", "klayout", "tech", "sg13g2.map"))
    parser.add_argument("--tech-lef", default=os.path.join(refs, "sg13g2_stdcell", "lef", "sg13g2_tech.lef"))
    parser.add_argument("--kit-gds", nargs="*", default=[
        os.path.join(refs, "sg13g2_stdcell", "gds", "sg13g2_stdcell.gds"),
        os.path.join(refs, "sg13g2_sram", "gds", "RM_IHPSG13_1P_256x64_c2_bm_bist.gds"),
        os.path.join(refs, "sg13g2_sram", "gds", "RM_IHPSG13_2P_256x32_c2_bm_bist.gds")])
    args = parser.parse_args()

    for path in [args.gds, args.def_file, args.map, args.tech_lef] + args.kit_gds:
        if not os.path.isfile(path):
            sys.exit(f"check_topmetal2: FAIL  missing {path}")
    numbers = map_layers(args.map)
    if not numbers:
        sys.exit(f"check_topmetal2: FAIL  {args.map} maps no GDS layer to {LAYER}")
    say(f"layer map {args.map}: {LAYER} is GDS layer {', '.join(map(str, sorted(numbers)))}")

    check_gds(args.gds, args.top, numbers, args.kit_gds)
    check_def(args.def_file, args.tech_lef)
    if failures:
        say(f"{failures} checks failed")
        sys.exit(1)
    say("all checks passed")


if __name__ == "__main__":
    main()
