#!/usr/bin/env python3
"""Fails when the timing ECO leaves a negative slack in any scene."""

import argparse
import re
import sys

SCENES = ("slow", "fast", "shift_slow", "shift_fast")
SLACK_LINE = re.compile(r"^  (\S+)\s+setup\s+(-?\d+\.\d+) ns\s+hold\s+(-?\d+\.\d+) ns$")


def read_blocks(path):
    blocks = {}
    current = None
    outcome = None
    with open(path) as report:
        for line in report:
            line = line.rstrip("\n")
            match = SLACK_LINE.match(line)
            if line.startswith("before the ECO"):
                current = blocks.setdefault("before", {})
            elif line.startswith("after the ECO"):
                current = blocks.setdefault("after", {})
            elif line.startswith(("clean:", "no change:")):
                outcome = "unchanged"
                current = None
            elif current is not None and match:
                scene, setup, hold = match.groups()
                current[scene] = (float(setup), float(hold))
            elif current is not None and line.strip():
                raise ValueError(f"unread line in {path}: {line!r}")
            else:
                current = None
    return blocks, outcome


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("report", help="eco_changes.txt of the ECO stage")
    args = parser.parse_args()

    try:
        blocks, outcome = read_blocks(args.report)
    except (OSError, ValueError) as error:
        print(f"FAIL {error}")
        return 1

    # A layout left as it was is judged by its slacks before the ECO
    stage = "before" if outcome == "unchanged" else "after"
    slacks = blocks.get(stage)
    if not slacks:
        print(f"FAIL no slacks {stage} the ECO in {args.report}")
        return 1

    failed = 0
    for scene in SCENES:
        if scene not in slacks:
            print(f"FAIL scene {scene} missing {stage} the ECO")
            failed += 1
            continue
        setup, hold = slacks[scene]
        if setup < 0 or hold < 0:
            print(f"FAIL {scene}: setup {setup:.3f} ns, hold {hold:.3f} ns {stage} the ECO")
            failed += 1
        else:
            print(f"PASS {scene}: setup {setup:.3f} ns, hold {hold:.3f} ns {stage} the ECO")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
