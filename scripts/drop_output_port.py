#!/usr/bin/env python3
# Drop an output port from a flat netlist

import re
import sys

if len(sys.argv) != 4:
    sys.exit("usage: drop_output_port.py PORT IN.v OUT.v")
port, source, target = sys.argv[1:]
text = open(source).read()

# Take the port off the module's port list
header_end = text.index(");")
header = text[:header_end + 2]
new_header, count = re.subn(r",\s*" + re.escape(port) + r"\s*\)\s*;", ");", header)
if count != 1:
    new_header, count = re.subn(r"\b" + re.escape(port) + r"\s*,\s*", "", header, count=1)
if count != 1:
    sys.exit(f"drop_output_port: {port} is not in the port list of {source}")

# Keep the port's nets as wires
body = text[header_end + 2:]
body, count = re.subn(r"^(\s*)output(\s+(\[[^\]]*\]\s*)?)" + re.escape(port) + r"\s*;",
                      r"\1wire\2" + port + ";", body, count=1, flags=re.M)
if count != 1:
    sys.exit(f"drop_output_port: no output declaration of {port} in {source}")

open(target, "w").write(new_header + body)
print(f"drop_output_port: {port} taken off the ports of {target}")
