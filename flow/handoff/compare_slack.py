#!/usr/bin/env python3
"""Worst slack by path group under the project's constraints and under the hand-off's.

usage: compare_slack.py [--tolerance PS] MODE/CORNER PROJECT.tsv HANDOFF.tsv HANDOFF.sdc ...
"""

import argparse
import re
import sys
from pathlib import Path

FLOW_WORDS = ("source", "::env", "clock_tree_built", "at_mean_arrival", "mean_clock_arrival",
              "-reference_pin")
KINDS = (("sample inputs", r"^from in_"), ("ready", r"^from out_ready$"),
         ("stream outputs", r"^to out_"), ("APB inputs", r"^from p"), ("APB outputs", r"^to p"),
         ("scan inputs", r"^from scan_"), ("scan outputs", r"^to scan_out"),
         ("resets", r"^from (rst_n|presetn)$"))


def kind(group):
    for name, pattern in KINDS:
        if re.search(pattern, group):
            return name
    return group


def read_table(path):
    slacks = {}
    for line in Path(path).read_text().splitlines():
        side, group, slack = line.split("\t")[:3]
        slacks[(side, group)] = float(slack)
    return slacks


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--tolerance", type=float, default=1.0, help="ps")
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()
    if len(arguments.runs) % 4:
        parser.error("give MODE/CORNER PROJECT.tsv HANDOFF.tsv HANDOFF.sdc for each run")

    faults = 0
    print(f"{'mode/corner':18} {'check':6} {'groups':28} {'project ns':>11} {'hand-off ns':>11} {'worst diff ps':>13}")
    for start in range(0, len(arguments.runs), 4):
        label, project_path, handoff_path, sdc_path = arguments.runs[start:start + 4]

        sdc_lines = [line for line in Path(sdc_path).read_text().splitlines() if not line.startswith("#")]
        for word in FLOW_WORDS:
            if any(word in line for line in sdc_lines):
                print(f"FAIL {label}: {sdc_path} still uses {word}")
                faults += 1

        project = read_table(project_path)
        handoff = read_table(handoff_path)
        for key in sorted(set(project) ^ set(handoff)):
            side = "project" if key in project else "hand-off"
            print(f"FAIL {label} {key[0]} {key[1]}: only under the {side} constraints")
            faults += 1

        summary = {}
        for key in sorted(set(project) & set(handoff)):
            difference = (handoff[key] - project[key]) * 1000.0
            if abs(difference) > arguments.tolerance:
                print(f"FAIL {label} {key[0]} {key[1]}: {project[key]:.4f} ns under the project's, "
                      f"{handoff[key]:.4f} ns under the hand-off's ({difference:+.1f} ps)")
                faults += 1
            row = summary.setdefault((key[0], kind(key[1])), [project[key], handoff[key], 0.0])
            row[0] = min(row[0], project[key])
            row[1] = min(row[1], handoff[key])
            row[2] = max(row[2], abs(difference))
        for (side, name), (worst_project, worst_handoff, worst_difference) in sorted(summary.items()):
            check = "setup" if side == "max" else "hold"
            print(f"{label:18} {check:6} {name:28} {worst_project:11.4f} {worst_handoff:11.4f} {worst_difference:13.2f}")

    print(f"{'FAIL' if faults else 'PASS'}: {faults} groups or files differ by more than "
          f"{arguments.tolerance:g} ps or lean on the flow")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
