#!/usr/bin/env python3
# ----------------------------------------------------------------------------
# eco_new_cells.py : cells of a DEF that its start DEF lacks
# ----------------------------------------------------------------------------

import re
import sys

COMPONENT = re.compile(r"\s*-\s+(\S+)\s+(\S+)")


def components(path):
    found = {}
    inside = False
    with open(path) as stream:
        for line in stream:
            if line.startswith("COMPONENTS"):
                inside = True
            elif line.startswith("END COMPONENTS"):
                break
            elif inside:
                match = COMPONENT.match(line)
                if match:
                    found[match.group(1)] = match.group(2)
    if not found:
        sys.exit(f"eco_new_cells: no components in {path}")
    return found


# Fill cells are placed again around the new ones, so they are left out.
start = components(sys.argv[1])
final = components(sys.argv[2])
for name, master in final.items():
    if name not in start and "_fill_" not in master:
        print(name)
