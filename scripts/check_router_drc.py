#!/usr/bin/env python3
# Router DRC count of the routed layout

import re
import sys

if len(sys.argv) < 2:
    sys.exit("usage: check_router_drc.py REPORT...")

total = 0
for path in sys.argv[1:]:
    try:
        text = open(path).read()
    except OSError as error:
        print(f"check_router_drc: FAIL  {path}: {error}")
        sys.exit(1)

    # Count the violation entries, and refuse a report that holds something else
    count = len(re.findall(r"^\s*violation type:", text, re.M))
    if text.strip() and count == 0:
        print(f"check_router_drc: FAIL  {path}: not empty, but no violation entry could be read")
        sys.exit(1)
    print(f"check_router_drc: {path}: {count} violations")
    total += count

if total:
    print(f"check_router_drc: FAIL  {total} router DRC violations")
    sys.exit(1)
print("check_router_drc: pass  0 router DRC violations")
