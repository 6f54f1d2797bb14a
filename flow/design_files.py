#!/usr/bin/env python3
"""Source list of design.json, one file a line, include folders as +incdir+."""

import json
import sys

design = json.load(open(sys.argv[1] if len(sys.argv) > 1 else "design.json"))
for folder in design.get("inc") or []:
    print(f"+incdir+{folder}")
for path in design["files"]:
    print(path)
