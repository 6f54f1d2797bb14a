#!/usr/bin/env python3
"""design.json of a patched copy of the sources, with every source path under the copy."""

import json
import sys

source, folder = sys.argv[1], sys.argv[2].rstrip("/")
design = json.load(open(source))
design["files"] = [f"{folder}/{path}" for path in design["files"]]
design["inc"] = [f"{folder}/{path}" for path in design["inc"] or []]
bench = design["bench"]
bench["files"] = [f"{folder}/{path}" for path in bench["files"]]
bench["inc"] = [f"{folder}/{path}" for path in bench["inc"] or []]
bench["data"] = [f"{folder}/{path}" for path in bench["data"] or []]
design["model"] = f"{folder}/{design['model']}"
json.dump(design, sys.stdout, indent=2)
print()
