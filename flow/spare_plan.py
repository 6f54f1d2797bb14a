#!/usr/bin/env python3
"""Places the spare clusters on the free sites of a placed or routed DEF.

usage: spare_plan.py LAYOUT.def --tcl SPARES.tcl --report PLAN.txt [--step 20]
"""

import argparse
import collections
import os
import re
import sys
from pathlib import Path

import numpy

sys.path.insert(0, str(Path(__file__).resolve().parent))
import spares  # noqa: E402
from check_floorplan import SRAM, PHYSICAL, lef_masters, outline  # noqa: E402


def read_layout(path):
    """Rows, components and placement blockages of the DEF, in DEF units."""
    text = Path(path).read_text(errors="replace")
    scale = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    rows = []
    for match in re.finditer(r"^ROW \S+ \S+ (\d+) (\d+) (\S+) DO (\d+) BY 1 STEP (\d+) 0", text, re.M):
        x, y, orientation, count, step = match.groups()
        rows.append((int(x), int(y), orientation, int(count), int(step)))

    components = {}
    body = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    for part in body.split(";"):
        words = part.split()
        if not words or words[0] != "-":
            continue
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                components[words[1]] = (words[2], int(words[index + 2]), int(words[index + 3]), words[index + 5])

    blockages = []
    match = re.search(r"^BLOCKAGES \d+ ;(.*?)^END BLOCKAGES", text, re.M | re.S)
    for part in (match.group(1) if match else "").split(";"):
        words = part.split()
        if len(words) > 1 and words[1] == "PLACEMENT" and "RECT" in words:
            numbers = [int(word) for word in words if re.fullmatch(r"-?\d+", word)]
            blockages.append(numbers[-4:])

    return scale, rows, components, blockages


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("--tcl", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--step", type=float, default=20.0, help="spacing of the candidate sites, um")
    parser.add_argument("--rounds", type=int, default=1500, help="rounds of the local search")
    arguments = parser.parse_args()

    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    masters = lef_masters([kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef",
                           kit / "sg13g2_sram" / "lef" / f"{SRAM}.lef"])
    plan = outline()
    scale, rows, components, blockages = read_layout(arguments.layout)
    clashes = [name for name in components if name.startswith(spares.PREFIX)]
    if clashes:
        sys.exit(f"the start layout already holds {len(clashes)} spare cells")

    # Site grid: one line per row, one column per site over the die's width
    site = rows[0][4]
    bottoms = sorted({row[1] for row in rows})
    row_height = min(upper - lower for lower, upper in zip(bottoms, bottoms[1:]))
    origin_y = bottoms[0]
    row_bottoms = list(range(origin_y, bottoms[-1] + 1, row_height))
    orientation_of = {}
    columns = int(plan["width"] * scale) // site + 1
    free = numpy.zeros((len(row_bottoms), columns), dtype=bool)
    for x, y, orientation, count, step in rows:
        first = x // site
        index = (y - origin_y) // row_height
        free[index, first:first + count] = True
        orientation_of[index] = orientation

    def block(x1, y1, x2, y2):
        """Takes the sites that a box touches out of the grid."""
        first_row = max(0, (y1 - origin_y) // row_height)
        last_row = min(len(row_bottoms) - 1, (y2 - 1 - origin_y) // row_height)
        if last_row < first_row:
            return
        free[first_row:last_row + 1, max(0, x1 // site):max(0, -(-x2 // site))] = False

    # Cells that stay, macros with their halo, blockages, the soft blockage and the notch
    halo = round(plan["halo"] * scale)
    macro_boxes = []
    cell_area = 0.0
    registers = []
    for name, (master, x, y, orientation) in components.items():
        width, height = (round(value * scale) for value in masters[master]["size"])
        if orientation in ("E", "W", "FE", "FW"):
            width, height = height, width
        if master == SRAM:
            macro_boxes.append((x, y, x + width, y + height))
            block(x - halo, y - halo, x + width + halo, y + height + halo)
        elif PHYSICAL.match(master):
            continue
        else:
            cell_area += width * height / scale / scale
            block(x, y, x + width, y + height)
            if spares.is_register(master):
                registers.append((name.replace("\\", ""), (x + width / 2) / scale, (y + height / 2) / scale))
    for box in blockages:
        block(*box)
    channel = round(plan["min_channel"] * scale)
    for x1, y1, x2, y2 in macro_boxes:
        for u1, v1, u2, v2 in macro_boxes:
            if channel <= u1 - x2 < 2 * channel and v1 < y2 and y1 < v2:
                block(x2, min(y1, v1), u1, max(y2, v2))
    notch = [round(value * scale) for value in (plan["arm_width"], plan["arm_height"], plan["width"], plan["height"])]
    block(*notch)

    def window_sums(grid, height, width):
        total = numpy.zeros((grid.shape[0] + 1, grid.shape[1] + 1), dtype=numpy.int64)
        total[1:, 1:] = numpy.cumsum(numpy.cumsum(grid, axis=0), axis=1)
        return total[height:, width:] - total[:-height, width:] - total[height:, :-width] + total[:-height, :-width]

    # Every register needs a complete cluster within reach, measured along x plus along y
    # between the register's centre and the cluster's, since an ECO wire runs that way
    limit = spares.LIMIT_UM
    register_places = numpy.array([(x, y) for _, x, y in registers])
    groups = numpy.array([2 if spares.CONTROL_GROUPS.match(name) else 1 if spares.LANE_GROUPS.match(name) else 0
                          for name, _, _ in registers])
    reach = spares.REACH_UM

    def nearest(centres):
        centres = numpy.array(centres)
        distance = numpy.full(len(register_places), numpy.inf)
        owner = numpy.zeros(len(register_places), dtype=int)
        for index, (x, y) in enumerate(centres):
            this = numpy.abs(register_places[:, 0] - x) + numpy.abs(register_places[:, 1] - y)
            better = this < distance
            distance[better] = this[better]
            owner[better] = index
        return distance, owner

    def kind_near(x, y):
        """The kind that most registers nearby ask for."""
        near = numpy.abs(register_places[:, 0] - x) + numpy.abs(register_places[:, 1] - y) <= spares.KIND_RADIUS_UM
        votes = numpy.bincount(groups[near], minlength=3)
        if not votes.any():
            return "base"
        return ("base", "lane", "control")[int(numpy.argmax(votes))]

    def members(kind):
        """(name within the cluster, master) of each cell of a cluster, ties last."""
        cells = spares.cluster_cells(kind)
        inputs = [pin for _, master in cells for pin, direction in masters[master]["pins"].items() if direction == "INPUT"]
        low = sum(1 for pin in inputs if pin not in spares.HIGH_PINS)
        high = len(inputs) - low
        cells = cells + [("tielo", spares.TIE_LOW)] * -(-low // spares.TIE_FANOUT) \
            + [("tiehi", spares.TIE_HIGH)] * -(-high // spares.TIE_FANOUT)
        numbered = collections.Counter()
        named = []
        for cell_kind, master in cells:
            named.append((f"{cell_kind}_{numbered[cell_kind]}", master))
            numbered[cell_kind] += 1
        return named

    def sites_of(master):
        return round(masters[master]["size"][0] * scale) // site

    # A cluster goes into the free sites of a window of a few rows, between the cells that stay
    window_rows = spares.ROWS + 2
    window_columns = 100
    free_count = None
    clusters = []

    def pack(row, column, cells):
        """Places of the cells in the window's free runs, widest cell first, middle rows first."""
        order = sorted(range(window_rows), key=lambda offset: abs(offset - (window_rows - 1) / 2))
        runs = []
        for offset in order:
            line = free[row + offset, column:column + window_columns]
            position = 0
            while position < window_columns:
                if line[position]:
                    end = position
                    while end < window_columns and line[end]:
                        end += 1
                    runs.append([row + offset, column + position, column + end])
                    position = end
                else:
                    position += 1
        places = {}
        for name, master in sorted(cells, key=lambda item: (-sites_of(item[1]), item[0])):
            width = sites_of(master)
            for run in runs:
                if run[2] - run[1] >= width:
                    places[name] = (run[0], run[1])
                    run[1] += width
                    break
            else:
                return None
        return places

    def window_near(x, y, cells, span):
        """Free windows within span of a point that can hold the cells, nearest first."""
        need = sum(sites_of(master) for _, master in cells)
        widest = max(sites_of(master) for _, master in cells)
        row_from = max(0, int((y - span) * scale - origin_y) // row_height)
        row_to = min(free_count.shape[0] - 1, int((y + span) * scale - origin_y) // row_height)
        column_from = max(0, int((x - span) * scale) // site)
        column_to = min(free_count.shape[1] - 1, int((x + span) * scale) // site)
        if row_to < row_from or column_to < column_from:
            return []
        counts = free_count[row_from:row_to + 1, column_from:column_to + 1]
        wide = wide_count[widest][row_from:row_to + 1, column_from:column_to + 1]
        rows_found, columns_found = numpy.nonzero((counts >= need) & (wide > 0))
        candidates = []
        for row, column in zip(rows_found + row_from, columns_found + column_from):
            centre_x = (column + window_columns / 2) * site / scale
            centre_y = (origin_y + (row + window_rows / 2) * row_height) / scale
            candidates.append((abs(centre_x - x) + abs(centre_y - y), int(row), int(column)))
        candidates.sort()
        return candidates

    def refresh():
        global_free = free.astype(numpy.int32)
        counts = window_sums(global_free, window_rows, window_columns)
        wide = {}
        for width in {sites_of(master) for kind in ("base", "lane", "control") for _, master in members(kind)}:
            runs = (window_sums(global_free, 1, width) == width).astype(numpy.int32)
            wide[width] = window_sums(runs, window_rows, window_columns - width + 1)[:, :counts.shape[1]]
        return counts, wide

    def try_place(x, y, kind, span):
        cells = members(kind)
        for _, row, column in window_near(x, y, cells, span)[:400]:
            places = pack(row, column, cells)
            if places is not None:
                return cells, places
        return None

    def commit(cells, places, kind, target, reason):
        for name, master in cells:
            place_row, place_column = places[name]
            free[place_row, place_column:place_column + sites_of(master)] = False
        left = min(column for _, column in places.values()) * site
        right = max(places[name][1] * site + sites_of(master) * site for name, master in cells)
        bottom = row_bottoms[min(row for row, _ in places.values())]
        top = row_bottoms[max(row for row, _ in places.values())] + row_height
        clusters.append({"kind": kind, "cells": cells, "places": places, "box": (left, bottom, right, top),
                         "centre": ((left + right) / 2 / scale, (bottom + top) / 2 / scale),
                         "target": target, "reason": reason})

    # Candidate sites on a grid of a few microns, wherever a cluster of the kind that the
    # registers nearby ask for fits
    free_count, wide_count = refresh()
    step = arguments.step
    sites = []
    for y in numpy.arange(step / 2, plan["height"], step):
        for x in numpy.arange(step / 2, plan["width"], step):
            kind = kind_near(x, y)
            found = try_place(x, y, kind, step / 2)
            if found:
                cells, places = found
                left = min(column for _, column in places.values()) * site
                right = max(places[name][1] * site + sites_of(master) * site for name, master in cells)
                bottom = row_bottoms[min(row for row, _ in places.values())]
                top = row_bottoms[max(row for row, _ in places.values())] + row_height
                sites.append(((left + right) / 2 / scale, (bottom + top) / 2 / scale, x, y, kind))
    centres = numpy.array([(x, y) for x, y, _, _, _ in sites])
    covers = numpy.zeros((len(sites), len(registers)), dtype=bool)
    for index, (x, y) in enumerate(centres):
        covers[index] = numpy.abs(register_places[:, 0] - x) + numpy.abs(register_places[:, 1] - y) <= reach
    if not covers.any(axis=0).all():
        missing = numpy.nonzero(~covers.any(axis=0))[0]
        sys.exit(f"{len(missing)} registers have no site for a cluster within reach, such as {registers[missing[0]][0]}")
    counts = covers.astype(numpy.int32)
    random = numpy.random.RandomState(1)

    def cover(start, wander):
        """Greedy cover from a start set; with wander, now and then the second or third best."""
        served = covers[start].any(axis=0) if len(start) else numpy.zeros(len(registers), dtype=bool)
        chosen = list(start)
        useful = numpy.nonzero(covers[:, ~served].any(axis=1))[0]
        candidates = counts[useful]
        gains = candidates[:, ~served].sum(axis=1)
        while not served.all():
            best = numpy.argsort(-gains, kind="stable")[:3]
            best = [useful[index] for index in best if gains[index] > 0]
            pick = int(best[random.randint(len(best))]) if wander and random.rand() < 0.3 else int(best[0])
            chosen.append(pick)
            newly = covers[pick] & ~served
            gains -= candidates[:, newly].sum(axis=1)
            served |= newly
        return chosen

    def prune(chosen, wander):
        """Drops each site whose registers all have another chosen site within reach."""
        chosen = list(chosen)
        served = counts[chosen].sum(axis=0)
        order = random.permutation(len(chosen)) if wander else numpy.argsort(covers[chosen].sum(axis=1), kind="stable")
        dropped = set()
        for index in order:
            candidate = chosen[index]
            if (served[covers[candidate]] >= 2).all():
                served -= counts[candidate]
                dropped.add(index)
        return [candidate for index, candidate in enumerate(chosen) if index not in dropped]

    # Greedy cover, then a local search that clears the sites within a few hundred microns of
    # one site and covers that area again, keeping the result when it needs no more sites.
    # The seed and the number of rounds are fixed, so the plan repeats exactly.
    chosen = prune(cover([], False), False)
    greedy_count = len(chosen)
    for _ in range(arguments.rounds):
        middle = centres[chosen[random.randint(len(chosen))]]
        radius = (200.0, 300.0, 400.0)[random.randint(3)]
        rest = [index for index in chosen if abs(centres[index][0] - middle[0]) + abs(centres[index][1] - middle[1]) > radius]
        trial = prune(cover(rest, True), True)
        if len(trial) <= len(chosen):
            chosen = trial

    # The chosen sites are packed again in turn, since each takes sites from the grid. The
    # window counts are not brought up to date: they can only overstate the room, and the
    # packing reads the grid itself.
    for index in sorted(chosen, key=lambda index: (sites[index][3], sites[index][2])):
        x, y, grid_x, grid_y, kind = sites[index]
        found = try_place(grid_x, grid_y, kind, step / 2)
        if found:
            commit(*found, kind, (grid_x, grid_y), "cover")
    distance, _ = nearest([cluster["centre"] for cluster in clusters])
    if (distance > reach).any():
        sys.exit(f"{numpy.count_nonzero(distance > reach)} registers lost their cluster when the sites were packed again")

    # Clusters numbered by their bottom row, then from left to right
    clusters.sort(key=lambda cluster: (cluster["box"][1], cluster["box"][0]))
    lines = ["# Spare cells of release 1.2, written by flow/spare_plan.py from the routed layout of release 1.1",
             "set spare_cells {"]
    tie_lines = ["set spare_ties {"]
    used = collections.Counter()
    kinds = collections.Counter()
    spare_area = 0.0
    for number, cluster in enumerate(clusters):
        prefix = f"{spares.PREFIX}c{number:02d}_"
        cluster["name"] = prefix.rstrip("_")
        kinds[cluster["kind"]] += 1
        centres = {}
        for name, master in cluster["cells"]:
            row, column = cluster["places"][name]
            x = column * site
            y = row_bottoms[row]
            centres[name] = (x + sites_of(master) * site / 2, y + row_height / 2)
            lines.append(f"    {{{prefix}{name} {master} {x} {y} {orientation_of[row]}}}")
            used[master] += 1
            spare_area += masters[master]["size"][0] * masters[master]["size"][1]

        # Ties: each input goes to the nearest tie of its value that has room
        for tie_kind, high in (("tielo", False), ("tiehi", True)):
            tie_names = [name for name, _ in cluster["cells"] if name.startswith(tie_kind + "_")]
            pins = [(name, pin) for name, master in cluster["cells"] if not name.startswith("tie")
                    for pin, direction in masters[master]["pins"].items()
                    if direction == "INPUT" and (pin in spares.HIGH_PINS) == high]
            room = {name: spares.TIE_FANOUT for name in tie_names}
            served = {name: [] for name in tie_names}
            for name, pin in sorted(pins, key=lambda item: centres[item[0]]):
                choices = [tie for tie in tie_names if room[tie]]
                tie = min(choices, key=lambda tie: abs(centres[tie][0] - centres[name][0]) + abs(centres[tie][1] - centres[name][1]))
                room[tie] -= 1
                served[tie].append(f"{{{prefix}{name} {pin}}}")
            for tie in tie_names:
                master = spares.TIE_HIGH if high else spares.TIE_LOW
                tie_lines.append(f"    {{{prefix}{tie} {master} {' '.join(served[tie])}}}")
    lines.append("}")
    tie_lines.append("}")
    Path(arguments.tcl).write_text("\n".join(lines + tie_lines) + "\n")

    # Report
    distance, owner = nearest([cluster["centre"] for cluster in clusters])
    worst = int(numpy.argmax(distance))
    tie_nets = sum(count for master, count in used.items() if master in (spares.TIE_LOW, spares.TIE_HIGH))
    cells_total = sum(used.values())
    regions = collections.Counter()
    for cluster in clusters:
        x, y = cluster["centre"]
        for region, boxes in plan["regions"].items():
            if any(x1 <= x < x2 and y1 <= y < y2 for x1, y1, x2, y2 in boxes):
                regions[region] += 1
    with open(arguments.report, "w") as report:
        report.write(f"{len(sites)} candidate sites {step:.0f} um apart, reach {spares.REACH_UM:.0f} um, "
                     f"{greedy_count} clusters from the greedy cover, {len(clusters)} after {arguments.rounds} rounds\n")
        report.write(f"clusters {len(clusters)}: " + ", ".join(f"{kinds[kind]} {kind}" for kind in ("base", "lane", "control")) + "\n")
        report.write(f"cells {cells_total}, of which {tie_nets} ties; tie nets {tie_nets}\n")
        report.write(f"spare area {spare_area:.0f} um2, {100.0 * spare_area / cell_area:.2f}% of {cell_area:.0f} um2 of cells\n")
        report.write(f"worst register distance {distance[worst]:.1f} um ({registers[worst][0]} to {clusters[owner[worst]]['name']}), "
                     f"limit {limit:.0f} um, {len(registers)} registers\n")
        # A fix takes a cell, not the cluster's centre: the nearest cell of each kind of the base mix
        cell_places = collections.defaultdict(list)
        for cluster in clusters:
            for name, master in cluster["cells"]:
                row, column = cluster["places"][name]
                cell_places[master].append(((column + sites_of(master) / 2) * site / scale,
                                            (row_bottoms[row] + row_height / 2) / scale))
        for master in sorted(spares.base_counts()):
            points = numpy.array(cell_places[master])
            farthest = 0.0
            for start in range(0, len(register_places), 2000):
                chunk = register_places[start:start + 2000]
                span = numpy.abs(chunk[:, None, 0] - points[None, :, 0]) + numpy.abs(chunk[:, None, 1] - points[None, :, 1])
                farthest = max(farthest, float(span.min(axis=1).max()))
            report.write(f"worst register distance to a {master} {farthest:.1f} um\n")
        report.write("clusters by region: " + ", ".join(f"{regions[region]} {region}" for region in plan["regions"]) + "\n")
        for master, count in sorted(used.items()):
            report.write(f"master {master} {count}\n")
        for cluster in clusters:
            x, y = cluster["centre"]
            report.write(f"cluster {cluster['name']} {cluster['kind']} at ({x:.1f}, {y:.1f}) "
                         f"from ({cluster['target'][0]:.0f}, {cluster['target'][1]:.0f}) {cluster['reason']}, "
                         f"{(cluster['box'][2] - cluster['box'][0]) / scale:.1f} by {(cluster['box'][3] - cluster['box'][1]) / scale:.1f} um\n")
    print(Path(arguments.report).read_text().split("master ")[0].rstrip())
    return 0


if __name__ == "__main__":
    sys.exit(main())
