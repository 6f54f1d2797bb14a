#!/usr/bin/env python3
"""Global-route overflow of hrc by floorplan region, from the router's congestion report.

usage: congestion_report.py CONGESTION.rpt
"""

import json
import os
import re
import subprocess
import sys
from collections import defaultdict
from pathlib import Path

FLOW = Path(__file__).resolve().parent


def inside(point, box):
    return box[0] <= point[0] < box[2] and box[1] <= point[1] < box[3]


def main():
    plan = json.loads(subprocess.run(["tclsh", os.environ.get("HRC_OUTLINE", str(FLOW / "outline.tcl")), "json"], check=True,
                                     capture_output=True, text=True).stdout)

    # Channels: the gaps between macros and the rows next to their pin edges
    channels = []
    for site in plan["macros"]:
        x, y = site["x"], site["y"]
        pin_edge = y if site["orientation"] == "R0" else y + plan["macro_height"]
        channels.append((x - plan["halo"], pin_edge - plan["min_channel"],
                         x + plan["macro_width"] + plan["halo"], pin_edge + plan["min_channel"]))

    text = Path(sys.argv[1]).read_text()
    edges = defaultdict(int)
    tracks = defaultdict(int)
    for comment, x1, y1, x2, y2 in re.findall(
            r"comment: (.*?)\n\s*bbox = \(([\d.]+), ([\d.]+)\) - \(([\d.]+), ([\d.]+)\)", text):
        over = int(re.search(r"congestion:(\d+)", comment).group(1))
        middle = ((float(x1) + float(x2)) / 2, (float(y1) + float(y2)) / 2)
        if any(inside(middle, box) for box in plan["corridor"]):
            where = "corridor"
        elif any(inside(middle, box) for box in channels):
            where = "macro channels"
        else:
            where = next((name for name, boxes in plan["regions"].items()
                          if any(inside(middle, box) for box in boxes)), "outside")
        edges[where] += 1
        tracks[where] += over

    print(f"{'where':16s} {'gcells':>7s} {'tracks over':>12s}")
    for where in ("corridor", "macro channels", "upper", "bottom", "corner", "outside"):
        print(f"{where:16s} {edges[where]:7d} {tracks[where]:12d}")
    print(f"{'total':16s} {sum(edges.values()):7d} {sum(tracks.values()):12d}")


if __name__ == "__main__":
    main()
