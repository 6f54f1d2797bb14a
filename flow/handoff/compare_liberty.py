#!/usr/bin/env python3
"""Port slacks of the hrc timing models against sign-off's own at the same corner.

usage: compare_liberty.py --report REPORT.json --def HRC.def [--tolerance PS] [--model-tolerance PS]
                          CORNER MODEL.tsv FLAT.tsv ...

FLAT.tsv is the flat layout's slack table (sdc_slack.tcl) under the same hand-off constraints
on the hand-off parasitics, which holds the model apart from the parasitics.
"""

import argparse
import hashlib
import json
import re
import sys
from pathlib import Path

SAMPLES = r"^in_(valid|chan\[\d+\]|i\[\d+\]|q\[\d+\])$"
STREAM = r"^out_(valid|chan\[\d+\]|i\[\d+\]|q\[\d+\])$"
APB_INPUTS = r"^(psel|penable|pwrite|paddr\[\d+\]|pwdata\[\d+\])$"
APB_OUTPUTS = r"^(prdata\[\d+\]|pready|pslverr)$"

# Group of the model's table: checks of sign-off's table and the port on its start or end
GROUPS = {"samples": ("setup", "hold", "start", SAMPLES),
          "ready": ("setup", "hold", "start", r"^out_ready$"),
          "apb_inputs": ("setup", "hold", "start", APB_INPUTS),
          "stream": ("output setup", "output hold", "end", STREAM),
          "apb_outputs": ("output setup", "output hold", "end", APB_OUTPUTS)}


def signoff_slacks(path):
    """Worst slack of each group in sign-off's own table of endpoints."""
    worst = {}
    for line in Path(path).read_text().splitlines():
        fields = line.split("\t")
        if fields[0] != "slack" or len(fields) < 7:
            continue
        side, check, slack, end, start = fields[1], fields[2], float(fields[4]), fields[5], fields[6]
        for group, (setup, hold, where, pattern) in GROUPS.items():
            if check != (setup if side == "max" else hold):
                continue
            if re.match(pattern, start if where == "start" else end):
                key = (side, group)
                worst[key] = min(worst.get(key, slack), slack)
    return worst


def flat_slacks(path):
    """Worst slack of each group in a table of sdc_slack.tcl, whose groups are single ports."""
    worst = {}
    for line in Path(path).read_text().splitlines():
        side, name, slack = line.split("\t")[:3]
        where, _, port = name.partition(" ")
        for group, (setup, hold, side_of_port, pattern) in GROUPS.items():
            if where == ("from" if side_of_port == "start" else "to") and re.match(pattern, port):
                key = (side, group)
                worst[key] = min(worst.get(key, float(slack)), float(slack))
    return worst


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--tolerance", type=float, default=150.0, help="ps, against sign-off")
    parser.add_argument("--model-tolerance", type=float, default=5.0, help="ps, against the flat layout")
    parser.add_argument("runs", nargs="+")
    arguments = parser.parse_args()
    faults = 0

    # Sign-off must have timed this very layout
    report = json.loads(Path(arguments.report).read_text()) if Path(arguments.report).exists() else {}
    digest = hashlib.sha256(Path(arguments.layout).read_bytes()).hexdigest()
    timed = [value for key, value in report.get("inputs", {}).items() if Path(key).name == Path(arguments.layout).name]
    same_layout = digest in timed
    if not same_layout:
        print(f"FAIL {arguments.report} is missing or the sign-off of another layout than {arguments.layout}, "
              f"so its figures are left out")
        faults += 1
    items = {item["name"]: item.get("text", "") for check in report.get("checks", {}).values()
             for item in check.get("items") or []}

    print(f"{'corner':7} {'check':6} {'ports':12} {'model ns':>9} {'flat ns':>9} {'diff ps':>8} "
          f"{'sign-off ns':>11} {'diff ps':>8}")
    timing = Path(arguments.report).parent / "timing" / "func"
    if len(arguments.runs) % 3:
        parser.error("give CORNER MODEL.tsv FLAT.tsv for each corner")
    for corner, table, flat_table in zip(arguments.runs[::3], arguments.runs[1::3], arguments.runs[2::3]):
        folders = [folder for folder in timing.glob(f"{corner}_*") if (folder / "sta.tsv").exists()]
        signoff = signoff_slacks(folders[0] / "sta.tsv") if same_layout and len(folders) == 1 else {}
        if same_layout and len(folders) != 1:
            print(f"FAIL {corner}: sign-off has {len(folders)} tables of that corner under {timing}")
            faults += 1
        flat = flat_slacks(flat_table)
        model = {}
        for line in Path(table).read_text().splitlines():
            side, group, slack = line.split("\t")[:3]
            model[(side, group)] = float(slack)

        for side in ("max", "min"):
            for group in GROUPS:
                key = (side, group)
                check = "setup" if side == "max" else "hold"
                missing = [name for name, table in (("model", model), ("flat layout", flat)) if key not in table]
                if missing:
                    print(f"FAIL {corner} {check} {group}: no slack from the {' or the '.join(missing)}")
                    faults += 1
                    continue
                to_flat = (model[key] - flat[key]) * 1000.0
                bad = abs(to_flat) > arguments.model_tolerance
                if key in signoff:
                    to_signoff = (model[key] - signoff[key]) * 1000.0
                    bad = bad or abs(to_signoff) > arguments.tolerance
                    figures = f"{signoff[key]:11.4f} {to_signoff:+8.1f}"
                else:
                    bad = True
                    figures = f"{'none':>11} {'':8}"
                faults += bad
                print(f"{corner:7} {check:6} {group:12} {model[key]:9.4f} {flat[key]:9.4f} {to_flat:+8.1f} "
                      f"{figures}{'  FAIL' if bad else ''}")

        # The figures that report.json itself carries for the ports
        for folder in folders:
            for name in (f"output_setup/func/{folder.name}", f"output_hold/func/{folder.name}"):
                print(f"  report.json {name}: {items.get(name, 'missing')}")

    print(f"{'FAIL' if faults else 'PASS'}: {faults} port slacks beyond {arguments.model_tolerance:g} ps of "
          f"the flat layout or {arguments.tolerance:g} ps of sign-off, or without a figure")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
