#!/usr/bin/env python3
"""[frozen] exceptions of the ECO: the start cells that its reports name as removed or resized.

usage: frozen_except.py FUNCTIONAL_REPORT TIMING_REPORT > signoff/hrc_sat_frozen.toml
"""

import sys

names = []
for path in sys.argv[1:]:
    for line in open(path):
        words = line.split()
        if len(words) >= 2 and words[0] in ("removed", "resized"):
            name = words[1].replace("\\", "")
            if name not in names:
                names.append(name)

print("# Written by eco/frozen_except.py from the reports of the functional and the timing ECO")
print("[frozen]")
print("except = [")
for name in names:
    print(f'    "{name}",')
print("]")
print('reason = "cells of the 1.0 read-data cones that the functional ECO removed, and cells that the repairs '
      'of the ECO resized, which the legalizer may then move; every other start cell was locked"')
