#!/usr/bin/env python3
"""Table of the changed paths' slacks, release 1.2 against release 1.3.

Reads the rows that flow/changed_paths.tcl wrote for each layout, mode and corner (layout,
mode, corner, side, group, channel, slack, start, end; tab-separated) and prints, for each
group of paths, mode, corner and check, the worst slack over the eight channels in each
layout and the change. Exits 1 when a file is missing or empty, a line does not parse, a
layout, mode or corner is not the one its file is named for, one of the eight tables (two
layouts, two modes, two corners) is not given, a channel has no row for a group it must
have, a group is timed in one layout only, or a slack is negative.

Usage: changed_paths_table.py FILE...   (files named LAYOUT_MODE_CORNER.tsv)
"""
import os
import sys

LAYOUTS = {"spare": "1.2", "adapt": "1.3"}
SIDES = {"max": "setup", "min": "hold"}
# Groups that every channel must have in each mode and check. The write data has no hold
# check in func, where it is bounded at one core period; scan data is timed in func too,
# as the project's constraints leave the scan enable free.
ALL = ("read_and_select", "scan_data", "write_data")
REQUIRED = {("func", "max"): ("read_and_select", "write_data"), ("func", "min"): ("read_and_select",),
            ("shift", "max"): ALL, ("shift", "min"): ALL}
MODES = {mode for mode, _ in REQUIRED}
CHANNELS = [str(n) for n in range(8)]
CORNERS = ("slow", "fast")


def read(paths):
    rows, faults = [], []
    for path in paths:
        name = os.path.basename(path)
        stem = name[:-4] if name.endswith(".tsv") else name
        parts = stem.split("_")
        if len(parts) != 3 or parts[0] not in LAYOUTS or parts[1] not in MODES or parts[2] not in CORNERS:
            faults.append(f"{name}: not named LAYOUT_MODE_CORNER.tsv")
            continue
        if not os.path.isfile(path) or os.path.getsize(path) == 0:
            faults.append(f"{name}: missing or empty")
            continue
        seen = set()
        with open(path) as table:
            for number, line in enumerate(table, 1):
                fields = line.rstrip("\n").split("\t")
                try:
                    layout, mode, corner, side, group, channel, slack = fields[:7]
                    slack = float(slack)
                    if len(fields) != 9 or side not in SIDES or channel not in CHANNELS:
                        raise ValueError
                except ValueError:
                    faults.append(f"{name}:{number}: unparsed line: {line.strip()}")
                    continue
                if [layout, mode, corner] != parts:
                    faults.append(f"{name}:{number}: row of {layout} {mode} {corner}")
                    continue
                rows.append((layout, mode, corner, side, group, channel, slack, fields[7], fields[8]))
                seen.add((side, group, channel))
        for side in SIDES:
            for group in REQUIRED[(parts[1], side)]:
                for channel in CHANNELS:
                    if (side, group, channel) not in seen:
                        faults.append(f"{name}: no {SIDES[side]} path for {group} of channel {channel}")
    return rows, faults


def main(paths):
    if not paths:
        print("FAIL changed paths: no tables given")
        return 1
    rows, faults = read(paths)
    given = {os.path.basename(path) for path in paths}
    for layout in LAYOUTS:
        for mode in sorted(MODES):
            for corner in CORNERS:
                if f"{layout}_{mode}_{corner}.tsv" not in given:
                    faults.append(f"{layout}_{mode}_{corner}.tsv: not given")
    worst = {}
    for layout, mode, corner, side, group, channel, slack, start, end in rows:
        key = (group, mode, corner, side, layout)
        if key not in worst or slack < worst[key][0]:
            worst[key] = (slack, channel, end)
        if slack < 0:
            faults.append(f"{LAYOUTS[layout]} {mode} {corner} {SIDES[side]} {group} channel {channel}: "
                          f"slack {slack:.3f} ns")
    print(f"{'group':16} {'mode':6} {'corner':6} {'check':6} {'1.2 (ns)':>9} {'1.3 (ns)':>9} {'change':>7}"
          "  worst 1.3 channel and endpoint")
    for group, mode, corner, side in sorted({key[:4] for key in worst}):
        old = worst.get((group, mode, corner, side, "spare"))
        new = worst.get((group, mode, corner, side, "adapt"))
        text = [f"{old[0]:9.3f}" if old else f"{'none':>9}", f"{new[0]:9.3f}" if new else f"{'none':>9}"]
        change = f"{new[0] - old[0]:+7.3f}" if old and new else f"{'':>7}"
        if not (old and new):
            faults.append(f"{group} {mode} {corner} {SIDES[side]}: timed in one layout only")
        where = f"  {new[1]} {new[2]}" if new else ""
        print(f"{group:16} {mode:6} {corner:6} {SIDES[side]:6} {text[0]} {text[1]} {change}{where}")
    for fault in faults:
        print(f"FAIL {fault}")
    if faults:
        return 1
    print(f"PASS changed paths: {len(rows)} rows from {len(paths)} tables, no negative slack")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
