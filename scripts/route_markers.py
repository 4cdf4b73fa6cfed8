#!/usr/bin/env python3
"""Count the detailed router's markers in its report, and fail above a bound.

Usage: route_markers.py [--max N] REPORT

The report is the one that a routing stage writes with -output_drc: for
each marker a 'violation type:' line, then its 'srcs:' and 'bbox =' lines.
A missing report or a line of another form fails, and so does a count over
N (default 0), so that a layout that did not route clean goes no further.
The first detailed route may leave a few markers for the timing ECO, which
routes their nets again first; the ECO and later stages allow none.
"""
import re
import sys

arguments = sys.argv[1:]
bound = 0
if len(arguments) == 3 and arguments[0] == "--max" and arguments[1].isdigit():
    bound = int(arguments[1])
    arguments = arguments[2:]
if len(arguments) != 1:
    sys.exit("usage: route_markers.py [--max N] REPORT")
path = arguments[0]
try:
    lines = open(path).read().splitlines()
except OSError as error:
    sys.exit(f"route_markers: no report: {error}")

markers = {}
count = 0
for number, line in enumerate(lines, 1):
    text = line.strip()
    if not text:
        continue
    found = re.match(r"violation type:\s*(.+)$", text)
    if found:
        count += 1
        markers[found.group(1)] = markers.get(found.group(1), 0) + 1
        continue
    if re.match(r"(srcs:|bbox\s*=|cond:)", text):
        continue
    sys.exit(f"route_markers: {path}:{number}: unparsed line: {text}")

kinds = ", ".join(f"{kind} {n}" for kind, n in sorted(markers.items(), key=lambda x: -x[1])[:5])
print(f"route_markers: {path}: {count} markers" + (f" ({kinds})" if count else "") + f", at most {bound} allowed")
if count > bound:
    sys.exit(1)
