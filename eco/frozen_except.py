#!/usr/bin/env python3
"""[frozen] exceptions of the ECO: start cells that its reports name as removed, or as
resized and that stand elsewhere in the final DEF. Cells that the ECO added are no start cells.

usage: frozen_except.py START.def FINAL.def REPORT ... > signoff/hrc_sat_frozen.toml
"""

import re
import sys

PLACE = re.compile(r"^\s*- (\S+) (\S+) .*?\+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+) ;", re.M)


def places(path, names):
    text = open(path).read()
    start = text.index("\nCOMPONENTS ")
    end = text.index("\nEND COMPONENTS", start)
    found = {}
    for match in PLACE.finditer(text, start, end):
        name = match.group(1).replace("\\", "")
        if name in names:
            found[name] = match.group(2, 3, 4, 5)[1:]
    return found


start_def, final_def, reports = sys.argv[1], sys.argv[2], sys.argv[3:]
removed = []
resized = []
for path in reports:
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] in ("removed", "resized"):
            name = words[1].replace("\\", "")
            target = removed if words[0] == "removed" else resized
            if name not in removed and name not in resized:
                target.append(name)

before = places(start_def, set(resized))
after = places(final_def, set(resized))
moved = [name for name in resized if name in before and before[name] != after.get(name)]

print("# Written by eco/frozen_except.py from the reports of the functional and the timing ECO")
print("[frozen]")
print("except = [")
for name in removed + moved:
    print(f'    "{name}",')
print("]")
print('reason = "cells of the 1.0 read-data cones that the functional ECO removed, and cells that the repairs '
      'of the ECO resized and the legalizer then moved; every other start cell was locked"')
