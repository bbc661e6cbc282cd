# Netlist copy with one register bypassed

import argparse
import re
import sys

BUFFER = "sg13g2_buf_1"
HEADER = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(")
CONNECTION = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]+)\s*\)")


def main():
    parser = argparse.ArgumentParser(description="Replace one register by a buffer from its D to its Q.")
    parser.add_argument("netlist", help="routed Verilog netlist")
    parser.add_argument("output", help="netlist copy to write")
    parser.add_argument("pattern", help="regular expression for the register's instance name")
    args = parser.parse_args()

    with open(args.netlist) as source:
        lines = source.readlines()

    # Find the first register whose name matches
    pattern = re.compile(args.pattern)
    first = None
    for index, line in enumerate(lines):
        header = HEADER.match(line)
        if not header:
            continue
        name = header.group(2).lstrip("\\")
        if pattern.search(name):
            first = index
            break
    if first is None:
        sys.exit(f"bypass_register: no instance matches {args.pattern} in {args.netlist}")
    last = first
    while not lines[last].rstrip().endswith(");"):
        last += 1
    statement = "".join(lines[first:last + 1])
    master = HEADER.match(statement).group(1)
    pins = {pin: net.strip() for pin, net in CONNECTION.findall(statement)}
    if "D" not in pins or "Q" not in pins:
        sys.exit(f"bypass_register: {name} ({master}) has no D and Q pins")

    # Replace it by a buffer on the same nets
    # A net name that starts with a backslash keeps the space that ends it.
    data = pins["D"] + (" " if pins["D"].startswith("\\") else "")
    output = pins["Q"] + (" " if pins["Q"].startswith("\\") else "")
    lines[first:last + 1] = [f" {BUFFER} bypass_buffer (.A({data}),\n    .X({output}));\n"]
    with open(args.output, "w") as target:
        target.writelines(lines)
    print(f"bypass_register: {name} ({master}) replaced by {BUFFER} from {pins['D']} to {pins['Q']}")
    print(f"bypass_register: wrote {args.output}")


if __name__ == "__main__":
    main()
