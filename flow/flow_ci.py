#!/usr/bin/env python3
"""Verdict of the flow's own checks on the routed hrc layout, against signoff/pending.

usage: flow_ci.py CHECKS.txt CHECKS.log DRC.rpt [--pending signoff/pending] [--block hrc4]

CHECKS.txt holds a line per check from flow_checks.tcl (name, fault count, note), CHECKS.log is
that session's log, and DRC.rpt the router's last report. A failing check whose key
(flow.NAME, or BLOCK.flow.NAME for another block) stands in signoff/pending is OPEN; a listed check that passes fails, so that its
row is removed. A file that is missing or unreadable fails its checks.
"""

import argparse
import re
import sys
from pathlib import Path

CHECKS = ("unconstrained", "sdc", "macros", "supply", "unrouted", "drc", "setup", "hold")


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("checks")
    parser.add_argument("log")
    parser.add_argument("drc")
    parser.add_argument("--pending", default=str(Path(__file__).resolve().parent.parent / "signoff" / "pending"))
    parser.add_argument("--block", help="the block whose keys these are, when it is not hrc")
    arguments = parser.parse_args()

    results = {}
    try:
        for line in Path(arguments.checks).read_text().splitlines():
            name, count, note = line.split("\t", 2)
            results[name] = (int(count), note)
    except (OSError, ValueError) as error:
        print(f"cannot read {arguments.checks}: {error}")

    # Constraints that match nothing, as the timer warned while reading them
    try:
        misses = [line for line in Path(arguments.log).read_text(errors="replace").splitlines()
                  if re.search(r"WARNING STA-\d+.*(not found|matches nothing|no match)", line)]
        results["sdc"] = (len(misses), misses[0] if misses else "every name in the constraints matches")
    except OSError as error:
        print(f"cannot read {arguments.log}: {error}")

    # Router violations of the last iteration
    try:
        violations = Path(arguments.drc).read_text(errors="replace").count("violation type")
        results["drc"] = (violations, f"{violations} router violations")
    except OSError as error:
        print(f"cannot read {arguments.drc}: {error}")

    pending = set()
    path = Path(arguments.pending)
    if path.exists():
        pending = {line.split()[0] for line in path.read_text().splitlines()
                   if line.strip() and not line.startswith("#")}

    passed = failed = 0
    for name in CHECKS:
        key = f"{arguments.block}.flow.{name}" if arguments.block else f"flow.{name}"
        if name not in results:
            print(f"FAIL {key}: not checked")
            failed += 1
            continue
        count, note = results[name]
        if count and key in pending:
            print(f"OPEN {key}: {note} (signoff/pending)")
        elif count:
            print(f"FAIL {key}: {note}")
            failed += 1
        elif key in pending:
            print(f"FAIL {key}: {note}; passes, so its row must leave signoff/pending")
            failed += 1
        else:
            print(f"PASS {key}: {note}")
            passed += 1
    print(f"{passed} passed, {failed} failed")
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
