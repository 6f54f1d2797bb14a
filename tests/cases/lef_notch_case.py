#!/usr/bin/env python3
"""An hrc abstract with one Metal3 obstruction that reaches 20 um into the notch.

usage: lef_notch_case.py GOOD.lef BAD.lef
"""

import json
import subprocess
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parents[2] / "flow"


def main():
    good, bad = sys.argv[1:3]
    plan = json.loads(subprocess.run(["tclsh", str(FLOW / "outline.tcl"), "json"], check=True,
                                     capture_output=True, text=True).stdout)
    x, y = plan["arm_width"], plan["arm_height"]
    text = Path(good).read_text()
    marker = "\n    LAYER Metal3 ;\n"
    start = text.find("\n  OBS\n")
    at = text.find(marker, start)
    if start < 0 or at < 0:
        print(f"{good} has no Metal3 obstruction", file=sys.stderr)
        return 1
    at += len(marker)
    corner = f"     RECT  {x - 20:g} {y - 20:g} {x + 20:g} {y + 20:g} ;\n"
    Path(bad).write_text(text[:at] + corner + text[at:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
