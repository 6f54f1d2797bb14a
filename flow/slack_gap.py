#!/usr/bin/env python3
"""Endpoint slacks of the flow's routed timing against sign-off's, by mode and corner.

usage: slack_gap.py FLOW.tsv SIGNOFF.tsv [FLOW.tsv SIGNOFF.tsv ...] --worst 500

Each pair holds the tables of flow/slack_table.tcl for one mode and corner, the first timed
as the flow times it, the second on sign-off's parasitics. For each side the table gives
both worst slacks and, over the endpoints that are among the worst of both, the gap
(sign-off less flow): its smallest, median and largest value. A missing table, an empty
side or a line that does not parse fails.
"""

import argparse
import statistics
import sys
from pathlib import Path


def read(path):
    table = {"max": {}, "min": {}}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        fields = line.split("\t")
        if len(fields) != 3 or fields[0] not in table:
            sys.exit(f"{path}:{number}: cannot read '{line}'")
        table[fields[0]][fields[2]] = float(fields[1])
    for side, slacks in table.items():
        if not slacks:
            sys.exit(f"{path}: no {side} endpoint")
    return table


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("tables", nargs="+")
    parser.add_argument("--worst", type=int, default=500)
    arguments = parser.parse_args()
    if len(arguments.tables) % 2:
        sys.exit("tables come in pairs")

    print(f"{'scene':<14}{'check':<7}{'flow':>9}{'sign-off':>10}{'gap min':>9}{'median':>9}{'max':>9}  endpoints")
    for flow_path, signoff_path in zip(arguments.tables[::2], arguments.tables[1::2]):
        scene = Path(flow_path).stem.split("_", 1)[-1].replace("_", " ")
        flow, signoff = read(flow_path), read(signoff_path)
        for side, check in (("max", "setup"), ("min", "hold")):
            flow_worst = sorted(flow[side], key=flow[side].get)[:arguments.worst]
            signoff_worst = set(sorted(signoff[side], key=signoff[side].get)[:arguments.worst])
            common = [name for name in flow_worst if name in signoff_worst]
            if not common:
                sys.exit(f"{scene} {check}: no endpoint among the worst of both")
            gaps = [signoff[side][name] - flow[side][name] for name in common]
            print(f"{scene:<14}{check:<7}{min(flow[side].values()):>9.3f}{min(signoff[side].values()):>10.3f}"
                  f"{min(gaps):>9.3f}{statistics.median(gaps):>9.3f}{max(gaps):>9.3f}  {len(common)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
