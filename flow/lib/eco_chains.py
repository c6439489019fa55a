#!/usr/bin/env python3
# ============================================================================
# eco_chains.py  Top chain report on the ECO'd quadrant chains
# ============================================================================
#
# Usage: eco_chains.py TOP_REPORT QUADRANT_REPORT, the new report on stdout.

import re
import sys

ROW = "%-6s %-9s %7s  %-9s %s  %s"

top_path, quadrant_path = sys.argv[1:3]
quadrant = {}
for line in open(quadrant_path):
    fields = line.split()
    if fields and fields[0].isdigit():
        quadrant[fields[0]] = (fields[2], fields[3])
if not quadrant:
    sys.exit("eco_chains: %s lists no chain" % quadrant_path)

# A chain through a quadrant names that quadrant's scan ports, and takes
# the length and polarity of the quadrant's chain on the same port.
through = 0
for line in open(top_path):
    fields = line.split()
    match = re.match(r"^\S+/scan_in\[(\d+)\]$", fields[4]) if len(fields) == 6 and fields[0].isdigit() else None
    if match:
        if match.group(1) not in quadrant:
            sys.exit("eco_chains: the quadrant has no chain on port %s" % match.group(1))
        length, polarity = quadrant[match.group(1)]
        line = ROW % (fields[0], fields[1], length, polarity, fields[4], fields[5]) + "\n"
        through += 1
    sys.stdout.write(line)
if not through:
    sys.exit("eco_chains: %s lists no chain through a quadrant" % top_path)
