# Layout copies with one TopMetal2 shape added

import argparse
import os
import re
import sys

import klayout.db as db

LAYER = (134, 0)
WIRE = re.compile(r"^(\s*(?:\+ ROUTED|NEW) )Metal5 ")


def main():
    parser = argparse.ArgumentParser(description="Add one TopMetal2 rectangle to a GDS and one TopMetal2 wire to a DEF.")
    parser.add_argument("--gds", required=True)
    parser.add_argument("--def", dest="def_file", required=True)
    parser.add_argument("--top", default="wpe")
    parser.add_argument("--out", required=True, help="folder for wpe.gds and wpe.def")
    args = parser.parse_args()
    os.makedirs(args.out, exist_ok=True)

    # Draw a 10 um square at the middle of the top cell
    layout = db.Layout()
    layout.read(args.gds)
    top = layout.cell(args.top)
    if top is None:
        sys.exit(f"add_topmetal2: no cell {args.top} in {args.gds}")
    center = top.bbox().center()
    half = int(5.0 / layout.dbu)
    box = db.Box(center.x - half, center.y - half, center.x + half, center.y + half)
    top.shapes(layout.layer(*LAYER)).insert(box)
    gds_out = os.path.join(args.out, "wpe.gds")
    layout.write(gds_out)
    print(f"add_topmetal2: {box} on {LAYER[0]}/{LAYER[1]} in {args.top}, wrote {gds_out}")

    # Move the first Metal5 wire of a signal net to TopMetal2
    def_out = os.path.join(args.out, "wpe.def")
    moved = None
    in_nets = False
    with open(args.def_file) as source, open(def_out, "w") as target:
        for number, line in enumerate(source, 1):
            if line.startswith("NETS "):
                in_nets = True
            elif line.startswith("END NETS"):
                in_nets = False
            if in_nets and moved is None and WIRE.match(line):
                line = WIRE.sub(r"\1TopMetal2 ", line, count=1)
                moved = number
            target.write(line)
    if moved is None:
        sys.exit(f"add_topmetal2: no Metal5 wire in the NETS of {args.def_file}")
    print(f"add_topmetal2: line {moved} moved to TopMetal2, wrote {def_out}")


if __name__ == "__main__":
    main()
