#!/usr/bin/env python3
"""Write a copy of a placed DEF with lane 3's coefficient macro turned to R0.

Its pins then face the bottom edge of the die instead of the lane's logic, which
the floorplan check must reject.

usage: floorplan_case.py PLACED.def CASE.def
"""

import re
import sys

MACRO = r"g_lane\\\[3\\\]\.u_lane\.u_coef_ram\.u_macro"


def main(source, target):
    text = open(source).read()
    pattern = re.compile(r"(- " + MACRO + r" \S+ \+ (?:FIXED|PLACED) \( -?\d+ -?\d+ \) )FS( ;)")
    case, count = pattern.subn(r"\1N\2", text)
    if count != 1:
        sys.exit(f"floorplan_case.py: lane 3's coefficient macro in MX not found in {source}")
    with open(target, "w") as output:
        output.write(case)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
