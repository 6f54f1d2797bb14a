#!/usr/bin/env python3
"""Holds a placed or routed hrc DEF and the flow settings to the floorplan and scan targets.

usage: check_floorplan.py LAYOUT.def [--target 62] [--tolerance 5] [--spares]
"""

import argparse
import json
import os
import re
import subprocess
import sys
from pathlib import Path

import numpy

FLOW = Path(__file__).resolve().parent
sys.path.insert(0, str(FLOW))
import spares  # noqa: E402

SRAM = "RM_IHPSG13_2P_256x32_c2_bm_bist"
CHAINS = 12
PHYSICAL = re.compile(r"sg13g2_(fill|decap|antenna)")


def outline():
    text = subprocess.run(["tclsh", os.environ.get("HRC_OUTLINE", str(FLOW / "outline.tcl")), "json"], check=True,
                          capture_output=True, text=True).stdout
    return json.loads(text)


def lef_masters(paths):
    """Size and pin directions of each macro in the LEF files."""
    masters = {}
    for path in paths:
        name = None
        pin = None
        for line in Path(path).read_text(errors="replace").splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO":
                name = words[1]
                masters[name] = {"size": (0.0, 0.0), "pins": {}}
            elif name and words[0] == "SIZE":
                masters[name]["size"] = (float(words[1]), float(words[3]))
            elif name and words[0] == "PIN":
                pin = words[1]
            elif name and pin and words[0] == "DIRECTION":
                masters[name]["pins"][pin] = words[1]
            elif name and words[0] == "END" and len(words) > 1 and words[1] == name:
                name = None
    return masters


def sections(text):
    """Statements of each DEF section, split at semicolons."""
    found = {}
    for section in ("COMPONENTS", "PINS", "NETS", "SPECIALNETS", "BLOCKAGES"):
        match = re.search(rf"^{section} \d+ ;(.*?)^END {section}", text, re.M | re.S)
        body = match.group(1) if match else ""
        found[section] = [part.split() for part in body.split(";") if part.strip().startswith("-")]
    return found


def read_def(path):
    text = Path(path).read_text(errors="replace")
    scale = float(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    die = [float(value) / scale for value in re.findall(r"-?\d+", re.search(r"DIEAREA (.*?);", text).group(1))]
    parts = sections(text)

    components = {}
    for words in parts["COMPONENTS"]:
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED", "COVER"):
                place = (float(words[index + 2]) / scale, float(words[index + 3]) / scale, words[index + 5])
        components[words[1].replace("\\", "")] = {"master": words[2], "place": place}

    pins = {}
    for words in parts["PINS"]:
        name = words[1].replace("\\", "")
        layer = words[words.index("LAYER") + 1] if "LAYER" in words else None
        place = None
        for index, word in enumerate(words):
            if word in ("PLACED", "FIXED"):
                place = (float(words[index + 2]) / scale, float(words[index + 3]) / scale)
        use = words[words.index("USE") + 1] if "USE" in words else "SIGNAL"
        if use in ("POWER", "GROUND"):
            continue
        pins[name] = {"layer": layer, "place": place}

    nets = {}
    layers = set()
    for words in parts["NETS"]:
        connections = []
        index = 2
        while index + 3 < len(words) and words[index] == "(":
            connections.append((words[index + 1].replace("\\", ""), words[index + 2]))
            index += 4
        nets[words[1].replace("\\", "")] = connections
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                layers.add(words[position + 1])

    supply_layers = set()
    for words in parts["SPECIALNETS"]:
        for position, word in enumerate(words):
            if word in ("ROUTED", "NEW", "FIXED") and position + 1 < len(words):
                supply_layers.add(words[position + 1])

    blockages = []
    soft_blockages = []
    for words in parts["BLOCKAGES"]:
        if words[1] == "PLACEMENT" and "RECT" in words:
            numbers = [float(word) / scale for word in words if re.fullmatch(r"-?\d+", word)]
            blockages.append(numbers[-4:])
            if "SOFT" in words:
                soft_blockages.append(numbers[-4:])

    return {"die": die, "components": components, "pins": pins, "nets": nets,
            "signal_layers": layers, "supply_layers": supply_layers, "blockages": blockages,
            "soft_blockages": soft_blockages, "has_blockages": bool(parts["BLOCKAGES"])}


def box(component, masters):
    x, y, orientation = component["place"]
    width, height = masters[component["master"]]["size"]
    if orientation in ("E", "W", "FE", "FW"):
        width, height = height, width
    return (x, y, x + width, y + height)


def overlap(first, second):
    return first[0] < second[2] and second[0] < first[2] and first[1] < second[3] and second[1] < first[3]


def expand_pins(words):
    pins = []
    for word in words:
        match = re.fullmatch(r"(\w+)\[(\d+):(\d+)\]", word)
        if match:
            base, first, last = match.group(1), int(match.group(2)), int(match.group(3))
            step = 1 if first <= last else -1
            pins += [f"{base}[{bit}]" for bit in range(first, last + step, step)]
        else:
            pins.append(word)
    return pins


class Checks:
    """Verdicts of the checks.

    A miss that signoff/pending lists under floorplan.NAME (the check's name with spaces
    and brackets as underscores, such as floorplan.utilization) is printed as OPEN and
    does not fail the run. A listed check that passes fails, so that its row is removed.
    """

    def __init__(self, pending):
        self.passed = 0
        self.failed = 0
        self.open = 0
        self.pending = set()
        if pending.exists():
            for line in pending.read_text().splitlines():
                words = line.split()
                if words and words[0].startswith("floorplan."):
                    self.pending.add(words[0])

    def judge(self, name, good, detail):
        key = "floorplan." + re.sub(r"\W+", "_", name).strip("_")
        if key in self.pending and good:
            print(f"FAIL {name}: {detail}; passes, so its row {key} must leave signoff/pending")
            self.failed += 1
        elif key in self.pending:
            print(f"OPEN {name}: {detail} (signoff/pending {key})")
            self.open += 1
        elif good:
            print(f"PASS {name}: {detail}")
            self.passed += 1
        else:
            print(f"FAIL {name}: {detail}")
            self.failed += 1


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("layout")
    parser.add_argument("--target", type=float, default=62.0, help="utilization over the L, percent")
    parser.add_argument("--tolerance", type=float, default=5.0, help="allowed distance from the target, points")
    parser.add_argument("--config", default=str(FLOW / "config.mk"))
    parser.add_argument("--pending", default=str(FLOW.parent / "signoff" / "pending"))
    parser.add_argument("--spares", action="store_true", help="judge the spare clusters of release 1.2")
    arguments = parser.parse_args()

    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    masters = lef_masters([kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef",
                           kit / "sg13g2_sram" / "lef" / f"{SRAM}.lef"])
    plan = outline()
    layout = read_def(arguments.layout)
    checks = Checks(Path(arguments.pending))
    components = layout["components"]

    # Outline
    expected = [round(value, 3) for value in plan["polygon"]]
    corners = sorted(zip(layout["die"][0::2], layout["die"][1::2]))
    wanted = sorted(zip(expected[0::2], expected[1::2]))
    same = len(corners) == len(wanted) and all(abs(a - c) < 0.01 and abs(b - d) < 0.01
                                                 for (a, b), (c, d) in zip(corners, wanted))
    checks.judge("outline", same, f"die {corners}, outline.tcl {wanted}")
    # About 1.4:1, with the notch at 40% of W by 45% of H
    ratio = plan["width"] / plan["height"]
    notch_error = (plan["notch_width"] - 0.40 * plan["width"], plan["notch_height"] - 0.45 * plan["height"])
    checks.judge("shape", 1.38 <= ratio <= 1.42 and all(abs(error) <= 5.0 for error in notch_error),
                 f"W/H {ratio:.3f}, notch {plan['notch_width']:.0f} x {plan['notch_height']:.0f} um, "
                 f"{notch_error[0]:+.1f} and {notch_error[1]:+.1f} um from 40% of W and 45% of H")

    # Utilization over the L
    cell_area = 0.0
    macro_area = 0.0
    cells = []
    macros = {}
    for name, component in components.items():
        master = component["master"]
        if master not in masters or component["place"] is None:
            continue
        width, height = masters[master]["size"]
        if master == SRAM:
            macro_area += width * height
            macros[name] = component
        elif not PHYSICAL.match(master):
            cell_area += width * height
            cells.append((name, box(component, masters)))
    unplaced = [name for name, component in components.items() if component["place"] is None]
    checks.judge("placed", not unplaced, f"{len(unplaced)} instances without a place")
    utilization = 100.0 * (cell_area + macro_area) / plan["area"]
    checks.judge("utilization", abs(utilization - arguments.target) <= arguments.tolerance,
                 f"{utilization:.1f}% over the L ({cell_area / 1e6:.3f} mm2 of cells, {macro_area / 1e6:.3f} mm2 of macros, "
                 f"{plan['area'] / 1e6:.3f} mm2), target {arguments.target:.0f} +- {arguments.tolerance:.0f}")

    # Macros at their sites and orientations
    sites = {(site["role"], site["lane"]): site for site in plan["macros"]}
    orientation_names = {"N": "R0", "FS": "MX", "S": "R180", "FN": "MY"}
    placed_sites = set()
    for name, component in sorted(macros.items()):
        if "sideband" in name:
            key = ("sideband", 0)
        else:
            lane = re.search(r"lane\D*(\d+)", name)
            role = "coefficient" if "coef" in name else "delay" if "delay" in name else None
            key = (role, int(lane.group(1)) if lane else -1)
        site = sites.get(key)
        x, y, orientation = component["place"]
        good = site is not None and abs(site["x"] - x) < 0.01 and abs(site["y"] - y) < 0.01 \
            and orientation_names.get(orientation) == site["orientation"]
        checks.judge(f"macro {name}", good,
                     f"{key[0]} of lane {key[1]} at ({x}, {y}) {orientation_names.get(orientation, orientation)}"
                     + ("" if site is None else f", site ({site['x']}, {site['y']}) {site['orientation']}"))
        placed_sites.add(key)
    checks.judge("macro count", len(macros) in (5, 7, 9) and len(placed_sites) == len(macros),
                 f"{len(macros)} macros on {len(placed_sites)} sites")

    # Keep-outs: halo round each macro, nothing in the notch, no macro in the corner corridor
    halo = plan["halo"]
    keep_outs = []
    for component in macros.values():
        x1, y1, x2, y2 = box(component, masters)
        keep_outs.append((x1 - halo, y1 - halo, x2 + halo, y2 + halo))
    notch_box = (plan["arm_width"], plan["arm_height"], plan["width"], plan["height"])
    intruders = [name for name, cell in cells if any(overlap(cell, keep_out) for keep_out in keep_outs)]
    checks.judge("macro halos", not intruders, f"{len(intruders)} cells within {halo} um of a macro"
                 + (f", such as {intruders[0]}" if intruders else ""))
    outside = [name for name, cell in cells if overlap(cell, notch_box)]
    checks.judge("notch", not outside, f"{len(outside)} cells in the notch")
    corridor = [name for name, component in macros.items()
                if any(overlap(box(component, masters), (x1 + 0.01, y1 + 0.01, x2 - 0.01, y2 - 0.01))
                       for x1, y1, x2, y2 in plan["corridor"])]
    checks.judge("corner corridor", not corridor, f"{len(corridor)} macros in the corridor {corridor}")

    # A soft placement blockage over each routing channel between macros side by side
    # The DEF writer leaves soft blockages out once nets have wires, so a routed DEF is
    # judged on its placed predecessor.
    channel = plan["min_channel"]
    macro_boxes = [box(component, masters) for component in macros.values()]
    channels = []
    for x1, y1, x2, y2 in macro_boxes:
        for u1, v1, u2, v2 in macro_boxes:
            if channel <= u1 - x2 < 2 * channel and v1 < y2 and y1 < v2:
                channels.append((x2, min(y1, v1), u1, max(y2, v2)))
    if layout["signal_layers"]:
        print(f"SKIP channel blockages: {len(channels)} channels, not judged on a routed DEF, "
              "which holds no soft blockages; judged on the placed DEF")
    else:
        covered = [wanted for wanted in channels
                   if any(all(abs(a - b) < 0.01 for a, b in zip(wanted, soft)) for soft in layout["soft_blockages"])]
        expected_count = 1 if channel <= plan["band_pair_gap"] < 2 * channel else 0
        checks.judge("channel blockages", len(channels) == expected_count and len(covered) == len(channels),
                     f"{len(covered)} of {len(channels)} channels between macros under a soft blockage, "
                     f"{expected_count} planned")

    # Pin sides and order
    order = {}
    for line in Path(os.environ.get("HRC_PIN_ORDER", str(FLOW / "pin_order.cfg"))).read_text().splitlines():
        words = line.split()
        if words and not words[0].startswith("#"):
            order.setdefault(words[0], []).extend(expand_pins(words[1:]))
    listed = [pin for pins in order.values() for pin in pins]
    missing = sorted(set(layout["pins"]) - set(listed))
    checks.judge("pin order covers every port", not missing, f"{len(missing)} ports not in pin_order.cfg {missing[:4]}")
    for stretch, pins in order.items():
        edge = plan["stretches"][stretch]
        places = []
        wrong = []
        for pin in pins:
            entry = layout["pins"].get(pin)
            if entry is None or entry["place"] is None:
                wrong.append(pin)
                continue
            x, y = entry["place"]
            if edge["edge"] == "left":
                along, on_edge = y, abs(x) < 1.0
            elif edge["edge"] == "notch":
                along, on_edge = y, abs(x - plan["arm_width"]) < 1.0
            else:
                along, on_edge = x, abs(y) < 1.0
            if not on_edge or not edge["start"] - 1.0 <= along <= edge["end"] + 1.0:
                wrong.append(pin)
            places.append(along)
        in_order = places == sorted(places)
        checks.judge(f"pins {stretch}", not wrong and in_order,
                     f"{len(pins)} pins on the {edge['edge']} edge from {edge['start']:.1f} to {edge['end']:.1f} um"
                     + (f", misplaced {wrong[:4]}" if wrong else "") + ("" if in_order else ", out of order"))
    pin_layers = {entry["layer"] for entry in layout["pins"].values() if entry["layer"]}
    checks.judge("pin layers", pin_layers <= {"Metal2", "Metal3"}, f"signal pins on {sorted(pin_layers)}")

    # Routing layers in the settings and the layout
    settings = Path(arguments.config).read_text()
    low = re.search(r"^export MIN_ROUTING_LAYER\s*=\s*(\S+)", settings, re.M)
    high = re.search(r"^export MAX_ROUTING_LAYER\s*=\s*(\S+)", settings, re.M)
    fastroute = (FLOW / "fastroute.tcl").read_text()
    checks.judge("routing layer settings",
                 bool(low and high and low.group(1) == "Metal2" and high.group(1) == "Metal5")
                 and "set_routing_layers -signal Metal2-Metal5" in fastroute,
                 f"MIN_ROUTING_LAYER {low.group(1) if low else None}, MAX_ROUTING_LAYER {high.group(1) if high else None}")
    high_signals = sorted(layer for layer in layout["signal_layers"] if layer.startswith("TopMetal"))
    checks.judge("signal layers", not high_signals, f"signal wires on {sorted(layout['signal_layers']) or 'no layer yet'}")
    checks.judge("TopMetal2 empty", "TopMetal2" not in layout["supply_layers"],
                 f"supply wires on {sorted(layout['supply_layers'])}")

    # Scan chains, traced from each scan_in through SCD pins to its scan_out
    loads = {}
    drives = {}
    for net, connections in layout["nets"].items():
        for instance, pin in connections:
            if instance == "PIN":
                drives.setdefault(("PIN", pin), net)
                continue
            master = components.get(instance, {}).get("master")
            direction = masters.get(master, {}).get("pins", {}).get(pin)
            if direction == "OUTPUT":
                drives[(instance, pin)] = net
            else:
                loads.setdefault(net, []).append((instance, pin))
    # A spare flop whose clock a tie cell holds is outside the chains by design
    tie_nets = {net for (instance, pin), net in drives.items()
                if instance != "PIN" and components.get(instance, {}).get("master") in (spares.TIE_LOW, spares.TIE_HIGH)}
    net_of = {connection: net for net, connections in layout["nets"].items() for connection in connections}
    idle_spares = {name for name, component in components.items()
                   if spares.NAME.match(name) and spares.is_register(component["master"]) and net_of.get((name, "CLK")) in tie_nets}
    scan_flops = {name for name, component in components.items()
                  if component["master"].startswith("sg13g2_sdf") and name not in idle_spares}

    # Repairs put buffers, delay cells and pairs of inverters into the chains
    def passed_on(instance):
        master = components[instance]["master"]
        if re.match(r"sg13g2_(buf|dlygate)", master):
            return drives.get((instance, "X"))
        if master.startswith("sg13g2_inv"):
            return drives.get((instance, "Y"))
        return None

    def follow(net, depth=0):
        """Scan flop or latch that a net feeds, through buffers, delay cells and inverters."""
        for instance, pin in loads.get(net, []):
            master = components[instance]["master"]
            if pin == "SCD" or (master.startswith("sg13g2_dllrq") and pin == "D"):
                return instance
        if depth < 12:
            for instance, pin in loads.get(net, []):
                output = passed_on(instance)
                if output:
                    found = follow(output, depth + 1)
                    if found:
                        return found
        return None

    def reaches_port(net, port, depth=0):
        if (("PIN", port) in [(instance, pin) for instance, pin in layout["nets"].get(net, [])]):
            return True
        if depth < 12:
            for instance, pin in loads.get(net, []):
                output = passed_on(instance)
                if output and reaches_port(output, port, depth + 1):
                    return True
        return False

    lengths = []
    seen = set()
    latches = []
    for chain in range(CHAINS):
        start = drives.get(("PIN", f"scan_in[{chain}]"))
        element = follow(start) if start else None
        members = []
        last = None
        while element and element not in members and len(members) <= len(scan_flops) + 1:
            members.append(element)
            last = element
            element = follow(drives.get((element, "Q")))
        flops = [member for member in members if member in scan_flops]
        for member in members:
            if member not in scan_flops:
                latches.append((chain, member))
        ends = bool(last) and reaches_port(drives.get((last, "Q")), f"scan_out[{chain}]")
        first_stage_end = bool(last) and "first_stage" in last
        checks.judge(f"scan chain {chain}", ends and not first_stage_end and flops,
                     f"{len(flops)} flops" + ("" if ends else ", does not reach its scan_out")
                     + (", ends on a synchronizer's first stage" if first_stage_end else ""))
        lengths.append(len(flops))
        seen.update(flops)
    balanced = bool(lengths) and max(lengths) - min(lengths) <= 1
    checks.judge("scan balance", balanced, f"chains of {min(lengths)} to {max(lengths)} flops")
    checks.judge("scan coverage", seen == scan_flops and scan_flops,
                 f"{len(seen)} of {len(scan_flops)} scan flops on chains")
    checks.judge("lockup latch", len(latches) == 1 and latches[0][0] == 0,
                 f"latches on chains: {latches}")
    if idle_spares:
        print(f"NOTE {len(idle_spares)} spare flops with a tied clock stay outside the chains and the scan coverage")

    # Spare clusters: complete, in the rows' free area, tied within the cluster, and one
    # within reach of every functional register
    if arguments.spares:
        clusters = {}
        for name, component in components.items():
            match = spares.NAME.match(name)
            if match:
                clusters.setdefault(int(match.group(1)), []).append(name)
        checks.judge("spare clusters", bool(clusters), f"{len(clusters)} clusters of "
                     f"{sum(len(names) for names in clusters.values())} spare cells")
        tie_masters = (spares.TIE_LOW, spares.TIE_HIGH)
        cluster_ties = {number: {drives.get((name, pin)) for name in names
                                 for pin in masters[components[name]["master"]]["pins"]
                                 if components[name]["master"] in tie_masters}
                        for number, names in clusters.items()}

        # A spare is taken by a metal fix once an input leaves its cluster's ties or its
        # output drives a net
        used = set()
        for number, names in clusters.items():
            for name in names:
                master = components[name]["master"]
                if master in tie_masters:
                    continue
                for pin, direction in masters[master]["pins"].items():
                    if direction == "INPUT" and net_of.get((name, pin)) not in cluster_ties[number]:
                        used.add(name)
                    if direction == "OUTPUT" and (name, pin) in drives:
                        used.add(name)
        print(f"NOTE {len(used)} spare logic cells taken by a fix" + (f": {', '.join(sorted(used))}" if used else ""))

        # The base mix as placed, and the clusters that still hold it unused
        base = spares.base_counts()
        complete = {}
        incomplete = []
        depleted = []
        for number, names in sorted(clusters.items()):
            placed = {}
            free = {}
            for name in names:
                master = components[name]["master"]
                placed[master] = placed.get(master, 0) + 1
                if name not in used:
                    free[master] = free.get(master, 0) + 1
            if not all(placed.get(master, 0) >= count for master, count in base.items()):
                incomplete.append(number)
            elif all(free.get(master, 0) >= count for master, count in base.items()):
                boxes = [box(components[name], masters) for name in names]
                complete[number] = ((min(b[0] for b in boxes) + max(b[2] for b in boxes)) / 2,
                                    (min(b[1] for b in boxes) + max(b[3] for b in boxes)) / 2)
            else:
                depleted.append(number)
        checks.judge("spare cluster mix", not incomplete,
                     f"{len(clusters) - len(incomplete)} clusters were placed with the base mix"
                     + (f", not {incomplete[:6]}" if incomplete else ""))
        print(f"NOTE {len(depleted)} clusters left incomplete by the spares taken"
              + (f": {', '.join(str(number) for number in depleted)}" if depleted else ""))

        # Tie slots given to cells outside the clusters must hold inputs of cells without a
        # use, whose outputs stay open
        outside = []
        for number, names in sorted(clusters.items()):
            for net in sorted(cluster_ties[number] - {None}):
                for instance, pin in loads.get(net, []):
                    if spares.NAME.match(instance) and int(spares.NAME.match(instance).group(1)) == number:
                        continue
                    outputs = [(instance, output) for output, direction
                               in masters[components[instance]["master"]]["pins"].items() if direction == "OUTPUT"]
                    outside.append((instance, pin, net, any(connection in drives for connection in outputs)))
        crowded = [net for ties in cluster_ties.values() for net in ties - {None}
                   if len(loads.get(net, [])) > spares.TIE_FANOUT]
        driving = [f"{instance}/{pin}" for instance, pin, net, drives_net in outside if drives_net]
        for instance, pin, net, drives_net in outside:
            print(f"NOTE tie slot of {net} holds {instance}/{pin}")
        full = []
        for number, names in sorted(clusters.items()):
            for master, label in ((spares.TIE_LOW, "low"), (spares.TIE_HIGH, "high")):
                nets = {drives.get((name, pin)) for name in names if components[name]["master"] == master
                        for pin in masters[master]["pins"]} - {None}
                if nets and all(len(loads.get(net, [])) >= spares.TIE_FANOUT for net in nets):
                    full.append(f"{number} ({label})")
        print(f"NOTE {len(full)} clusters without a free tie slot" + (f": {', '.join(full)}" if full else ""))
        checks.judge("spare tie loads", not crowded and not driving,
                     f"{len(outside)} tie slots hold cells left without a use"
                     + (f", {len(crowded)} ties over {spares.TIE_FANOUT} loads" if crowded else "")
                     + (f", tied cells that still drive a net: {driving[:4]}" if driving else ""))
        spare_boxes = [(name, box(components[name], masters)) for names in clusters.values() for name in names]
        forbidden = keep_outs + [tuple(value) for value in layout["blockages"]] + [notch_box]
        soft = [tuple(value) for value in layout["soft_blockages"]] or [
            (x2, min(y1, v1), u1, max(y2, v2)) for x1, y1, x2, y2 in macro_boxes for u1, v1, u2, v2 in macro_boxes
            if channel <= u1 - x2 < 2 * channel and v1 < y2 and y1 < v2]
        misplaced = [name for name, cell in spare_boxes if any(overlap(cell, area) for area in forbidden + soft)]
        checks.judge("spare places", not misplaced,
                     f"{len(misplaced)} spare cells over a macro, its halo, a blockage, the soft blockage or the notch"
                     + (f", such as {misplaced[0]}" if misplaced else ""))
        untied = []
        for number, names in clusters.items():
            for name in names:
                master = components[name]["master"]
                if master in tie_masters or name in used:
                    continue
                for pin, direction in masters[master]["pins"].items():
                    if direction == "INPUT" and net_of.get((name, pin)) not in cluster_ties[number]:
                        untied.append(f"{name}/{pin}")
        checks.judge("spare ties", not untied, f"{len(untied)} inputs of unused spares not on a tie of their own cluster"
                     + (f", such as {untied[0]}" if untied else ""))
        registers = [(name, box(component, masters)) for name, component in components.items()
                     if component["place"] and spares.is_register(component["master"]) and not spares.NAME.match(name)]
        worst = (0.0, None, None)
        centres = numpy.array(list(complete.values())) if complete else numpy.zeros((0, 2))
        numbers = list(complete)
        for name, (x1, y1, x2, y2) in registers:
            if not len(centres):
                worst = (float("inf"), name, None)
                break
            distance = numpy.abs(centres[:, 0] - (x1 + x2) / 2) + numpy.abs(centres[:, 1] - (y1 + y2) / 2)
            nearest = int(numpy.argmin(distance))
            if distance[nearest] > worst[0]:
                worst = (float(distance[nearest]), name, numbers[nearest])
        checks.judge("spare reach", worst[0] <= spares.LIMIT_UM,
                     f"{len(registers)} functional registers, the farthest {worst[0]:.1f} um from a complete unused cluster "
                     f"along x plus y ({worst[1]}, cluster {worst[2]}), limit {spares.LIMIT_UM:.0f} um")

    # Density by region, for the record
    step = 5.0
    columns = int(plan["width"] / step) + 1
    rows = int(plan["height"] / step) + 1
    free = numpy.ones((columns, rows), dtype=bool)
    for blocked in keep_outs + [tuple(value) for value in layout["blockages"]]:
        x1, y1, x2, y2 = (int(max(value, 0) / step) for value in blocked)
        free[x1:x2 + 1, y1:y2 + 1] = False
    for name, boxes in plan["regions"].items():
        region = numpy.zeros_like(free)
        used = 0.0
        for x1, y1, x2, y2 in boxes:
            region[int(x1 / step):int(x2 / step), int(y1 / step):int(y2 / step)] = True
            for _, cell in cells:
                middle = ((cell[0] + cell[2]) / 2, (cell[1] + cell[3]) / 2)
                if x1 <= middle[0] < x2 and y1 <= middle[1] < y2:
                    used += (cell[2] - cell[0]) * (cell[3] - cell[1])
        room = numpy.count_nonzero(region & free) * step * step
        print(f"DENSITY {name}: {100.0 * used / room:.1f}% ({used / 1e6:.3f} mm2 of cells in {room / 1e6:.3f} mm2 free)")

    print(f"{checks.open} open in signoff/pending")
    print(f"{checks.passed} passed, {checks.failed} failed")
    return 1 if checks.failed else 0


if __name__ == "__main__":
    sys.exit(main())
