#!/usr/bin/env python3
"""Write a copy of a placed DEF without the soft blockage over the channel between lane 1's and lane 2's delay lines.

usage: channel_blockage_case.py PLACED.def CASE.def
"""

import re
import sys


def main(source, target):
    text = open(source).read()
    pattern = re.compile(r"^ *- PLACEMENT \+ SOFT RECT \( -?\d+ -?\d+ \) \( -?\d+ -?\d+ \) ;\n", re.M)
    case, count = pattern.subn("", text)
    if count != 1:
        sys.exit(f"channel_blockage_case.py: {count} soft channel blockages in {source}, expected 1")
    header = re.search(r"^BLOCKAGES (\d+) ;", case, re.M)
    case = case[:header.start(1)] + str(int(header.group(1)) - 1) + case[header.end(1):]
    with open(target, "w") as output:
        output.write(case)


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    main(sys.argv[1], sys.argv[2])
