#!/usr/bin/env python3
"""The L outline in the obstructions of an hrc abstract.

usage: lef_outline.py ABSTRACT.lef OUT.lef

The abstract's obstructions cover the whole bounding box, the notch too, and TopMetal1 and
TopMetal2 as well. The chip places the demodulator in the notch and runs its TopMetal2 straps
over the block onto the TopMetal1 supply pins, so each layer's obstruction becomes the two
rectangles of the L, TopMetal1 and TopMetal2 keep none, and the outline goes on the OVERLAP
layer.
"""

import json
import re
import subprocess
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent
FREE_LAYERS = {"TopMetal1", "TopMetal2"}


def main():
    source, target = sys.argv[1:3]
    plan = json.loads(subprocess.run(["tclsh", str(FLOW / "outline.tcl"), "json"], check=True,
                                     capture_output=True, text=True).stdout)
    rectangles = [(0, 0, plan["width"], plan["arm_height"]),
                  (0, plan["arm_height"], plan["arm_width"], plan["height"])]
    rows = "".join(f"     RECT  {x1:g} {y1:g} {x2:g} {y2:g} ;\n" for x1, y1, x2, y2 in rectangles)

    text = Path(source).read_text()
    match = re.search(r"^  OBS\n(.*?)^  END\n", text, re.M | re.S)
    if not match:
        print(f"{source} has no obstructions", file=sys.stderr)
        return 1
    layers = re.findall(r"^    LAYER (\S+) ;", match.group(1), re.M)
    body = "".join(f"    LAYER {layer} ;\n{rows}" for layer in layers if layer not in FREE_LAYERS)
    body += f"    LAYER OVERLAP ;\n{rows}"
    Path(target).write_text(text[:match.start(1)] + body + text[match.end(1):])
    return 0


if __name__ == "__main__":
    sys.exit(main())
