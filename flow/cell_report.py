#!/usr/bin/env python3
"""Cells and area of a flat gate netlist of hrc, by top-level unit.

usage: cell_report.py NETLIST.v LIBERTY.lib [LIBERTY.lib ...]

Registers, macros and clock gates keep their hierarchical names through synthesis, and
each logic cell is given to the unit of the nearest of them along its nets, which is a
fair share of the logic between registers.
"""

import re
import sys
from collections import defaultdict, deque

KINDS = (
    ("macros", re.compile(r"RM_IHPSG13")),
    ("clock gates", re.compile(r"sg13g2_\w*lgcp")),
    ("flops", re.compile(r"sg13g2_s?df")),
    ("latches", re.compile(r"sg13g2_dl[lh]")),
    ("buffers", re.compile(r"sg13g2_(buf|dlygate)")),
    ("inverters", re.compile(r"sg13g2_inv")),
    ("ties", re.compile(r"sg13g2_tie")),
    ("logic", re.compile(r".")),
)
WIDE_NET = 64


def areas(paths):
    found = {}
    for path in paths:
        cell = None
        for line in open(path, errors="replace"):
            match = re.match(r"\s*cell\s*\(\s*\"?(\w+)\"?\s*\)", line)
            if match:
                cell = match.group(1)
                continue
            match = re.match(r"\s*area\s*:\s*([\d.]+)", line)
            if cell and match and cell not in found:
                found[cell] = float(match.group(1))
    return found


def unit(name):
    parts = name.lstrip("\\").split(".")
    if len(parts) == 1:
        return None
    if parts[0].startswith("g_") and len(parts) > 2:
        return ".".join(parts[:2])
    return parts[0]


def main():
    netlist, libraries = sys.argv[1], sys.argv[2:]
    area_of = areas(libraries)
    text = open(netlist).read()

    cells = {}
    nets = defaultdict(list)
    for match in re.finditer(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", text, re.M | re.S):
        cell, name, body = match.groups()
        if cell not in area_of:
            continue
        cells[name] = cell
        for net in re.findall(r"\.\w+\s*\(\s*(\\\S+\s|[\w\[\]]+)\s*\)", body):
            nets[net.strip()].append(name)

    neighbours = defaultdict(list)
    for members in nets.values():
        if len(members) > WIDE_NET:
            continue
        for member in members:
            neighbours[member].extend(members)

    owner = {name: unit(name) for name in cells if unit(name)}
    queue = deque(owner)
    while queue:
        name = queue.popleft()
        for other in neighbours[name]:
            if other not in owner:
                owner[other] = owner[name]
                queue.append(other)

    counts = defaultdict(lambda: defaultdict(int))
    area = defaultdict(float)
    for name, cell in cells.items():
        kind = next(label for label, pattern in KINDS if pattern.match(cell))
        for group in (owner.get(name, "(top)"), "total"):
            counts[group][kind] += 1
            if kind != "macros":
                area[group] += area_of[cell]

    labels = [label for label, _ in KINDS]
    print(f"{'unit':24s} {'cells':>8s} " + " ".join(f"{label:>11s}" for label in labels) + f" {'area um2':>11s}")
    for group in sorted(name for name in counts if name != "total") + ["total"]:
        row = counts[group]
        total = sum(row[label] for label in labels if label != "macros")
        print(f"{group:24s} {total:8d} " + " ".join(f"{row[label]:11d}" for label in labels) + f" {area[group]:11.0f}")
    print("cells count every instance but the macros, and area is that of the standard cells alone")


if __name__ == "__main__":
    main()
