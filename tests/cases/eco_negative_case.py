#!/usr/bin/env python3
"""Copy of an ECO report with the slow scene's hold at -0.010 ns in the block that the ECO check reads."""

import re
import sys

source, target = sys.argv[1], sys.argv[2]
lines = open(source).read().split("\n")
unchanged = any(line.startswith(("clean:", "no change:")) for line in lines)
heading = "before the ECO" if unchanged else "after the ECO"
start = next(index for index, line in enumerate(lines) if line.startswith(heading))
for index in range(start + 1, len(lines)):
    if lines[index].startswith("  slow "):
        lines[index] = re.sub(r"hold +-?\d+\.\d+ ns", "hold  -0.010 ns", lines[index])
        break
else:
    sys.exit(f"no slow scene under '{heading}' in {source}")
open(target, "w").write("\n".join(lines))
