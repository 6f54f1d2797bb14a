#!/usr/bin/env python3
"""The hrc abstract against the L outline, the supply layers and the pin order.

usage: check_lef.py HRC.lef [PIN_ORDER.cfg]
"""

import json
import re
import subprocess
import sys
from pathlib import Path

FLOW = Path(__file__).resolve().parent.parent
SUPPLY_USES = {"POWER", "GROUND"}
NOTCH_SETBACK = 0.24


def read_lef(path):
    text = Path(path).read_text()
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", text, re.M)
    pins = {}
    for match in re.finditer(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", text, re.M | re.S):
        use = re.search(r"^\s*USE\s+(\S+)\s*;", match.group(2), re.M)
        pins[match.group(1)] = {"use": use.group(1) if use else "SIGNAL",
                                "shapes": shapes(match.group(2))}
    obstruction = re.search(r"^\s*OBS\s*$(.*?)^\s*END\s*$", text, re.M | re.S)
    return {"size": (float(size.group(1)), float(size.group(2))) if size else None, "pins": pins,
            "obstructions": shapes(obstruction.group(1)) if obstruction else [],
            "polygons": len(re.findall(r"^\s*POLYGON\b", text, re.M))}


def shapes(text):
    found = []
    layer = None
    for line in text.splitlines():
        words = line.replace(";", " ").split()
        if words[:1] == ["LAYER"]:
            layer = words[1]
        elif words[:1] == ["RECT"]:
            x1, y1, x2, y2 = map(float, words[-4:])
            found.append((layer, (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))))
    return found


def inside(box, boxes, slack=1e-3):
    """Whether the box is covered by the union of boxes, by cutting it on their edges."""
    xs = sorted({box[0], box[2]} | {x for b in boxes for x in (b[0], b[2]) if box[0] < x < box[2]})
    ys = sorted({box[1], box[3]} | {y for b in boxes for y in (b[1], b[3]) if box[1] < y < box[3]})
    for x1, x2 in zip(xs, xs[1:]):
        for y1, y2 in zip(ys, ys[1:]):
            cx, cy = (x1 + x2) / 2, (y1 + y2) / 2
            if not any(b[0] - slack <= cx <= b[2] + slack and b[1] - slack <= cy <= b[3] + slack for b in boxes):
                return False
    return True


def overlaps(a, b, slack=1e-3):
    return a[0] < b[2] - slack and b[0] < a[2] - slack and a[1] < b[3] - slack and b[1] < a[3] - slack


def pin_sequence(path):
    """Stretch names and their pins, in order along each stretch."""
    stretches = {}
    for line in Path(path).read_text().splitlines():
        words = line.split("#")[0].split()
        if not words:
            continue
        names = stretches.setdefault(words[0], [])
        for word in words[1:]:
            bus = re.fullmatch(r"(.+)\[(\d+):(\d+)\]", word)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                names += [f"{bus.group(1)}[{bit}]" for bit in range(first, last + step, step)]
            else:
                names.append(word)
    return stretches


def main():
    lef_path = sys.argv[1]
    order_path = sys.argv[2] if len(sys.argv) > 2 else FLOW / "pin_order.cfg"
    plan = json.loads(subprocess.run(["tclsh", str(FLOW / "outline.tcl"), "json"], check=True,
                                     capture_output=True, text=True).stdout)
    width, height = plan["width"], plan["height"]
    arm_width, arm_height = plan["arm_width"], plan["arm_height"]
    outline = [(0.0, 0.0, width, arm_height), (0.0, arm_height, arm_width, height)]
    notch = (arm_width, arm_height, width, height)
    lef = read_lef(lef_path)
    faults = []

    def judge(name, good, detail):
        print(f"{'PASS' if good else 'FAIL'} {name}: {detail}")
        if not good:
            faults.append(name)

    # Size and outline
    judge("size", lef["size"] is not None and abs(lef["size"][0] - width) < 1e-3 and abs(lef["size"][1] - height) < 1e-3,
          f"SIZE {lef['size']}, bounding box of the L ({width:g}, {height:g})")
    judge("shapes", lef["polygons"] == 0, f"{lef['polygons']} polygons, which this check does not read")
    overlap = [box for layer, box in lef["obstructions"] if layer == "OVERLAP"]
    overlap_area = sum((box[2] - box[0]) * (box[3] - box[1]) for box in overlap)
    judge("overlap", bool(overlap) and all(inside(box, outline) for box in overlap)
          and all(inside(box, overlap) for box in outline) and abs(overlap_area - plan["area"]) < 1.0,
          f"{len(overlap)} rectangles of {overlap_area:.0f} um2 on OVERLAP, the L has {plan['area']:.0f} um2")

    # Obstructions
    entering = [(layer, box) for layer, box in lef["obstructions"] if overlaps(box, notch)]
    judge("notch", not entering, f"{len(entering)} obstructions enter the notch {notch}"
          + (f", first {entering[0]}" if entering else ""))
    outside = [(layer, box) for layer, box in lef["obstructions"] if not inside(box, outline)]
    judge("obstructions", not outside, f"{len(outside)} obstructions reach outside the L")

    # Top metal
    top2 = [("OBS", box) for layer, box in lef["obstructions"] if layer == "TopMetal2"]
    top2 += [(name, box) for name, pin in lef["pins"].items() for layer, box in pin["shapes"] if layer == "TopMetal2"]
    judge("TopMetal2", not top2, f"{len(top2)} shapes on TopMetal2")
    top1 = [("OBS", box) for layer, box in lef["obstructions"] if layer == "TopMetal1"]
    top1 += [(name, box) for name, pin in lef["pins"].items() if pin["use"] not in SUPPLY_USES
             for layer, box in pin["shapes"] if layer == "TopMetal1"]
    supplies = sorted(name for name, pin in lef["pins"].items() if pin["use"] in SUPPLY_USES
                      and any(layer == "TopMetal1" for layer, box in pin["shapes"]))
    judge("TopMetal1", not top1 and len(supplies) >= 2,
          f"{len(top1)} shapes other than supply pins, supply pins {supplies} on TopMetal1")

    # Signal pins on their edges, in order
    stretches = pin_sequence(order_path)
    signals = {name for name, pin in lef["pins"].items() if pin["use"] not in SUPPLY_USES}
    listed = [name for names in stretches.values() for name in names]
    judge("pins", signals == set(listed) and len(listed) == len(set(listed)),
          f"{len(signals)} signal pins in the abstract, {len(listed)} in the pin order; "
          f"missing from it {sorted(signals - set(listed))[:4]}, absent from the abstract {sorted(set(listed) - signals)[:4]}")
    for stretch, names in stretches.items():
        edge = plan["stretches"][stretch]
        previous = None
        misplaced = []
        reversed_pairs = []
        for name in names:
            pin_shapes = lef["pins"].get(name, {"shapes": []})["shapes"]
            boxes = [box for layer, box in pin_shapes]
            if not boxes:
                misplaced.append(name)
                continue
            if edge["edge"] == "left":
                touching = all(abs(box[0]) < 1e-3 for box in boxes)
                place = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
            elif edge["edge"] == "notch":
                # A notch pin may stand back from the edge by its layer's spacing, if no
                # obstruction of that layer lies between it and the edge.
                touching = all(arm_width - box[2] < NOTCH_SETBACK + 1e-3
                               and not any(other_layer == layer and overlaps((box[2], box[1], arm_width, box[3]), other)
                                           for other_layer, other in lef["obstructions"])
                               for layer, box in pin_shapes)
                place = sum((box[1] + box[3]) / 2 for box in boxes) / len(boxes)
            else:
                touching = all(abs(box[1]) < 1e-3 for box in boxes)
                place = sum((box[0] + box[2]) / 2 for box in boxes) / len(boxes)
            if not touching or not edge["start"] <= place <= edge["end"] or not all(inside(box, outline) for box in boxes):
                misplaced.append(name)
            if previous is not None and place <= previous[1]:
                reversed_pairs.append(f"{previous[0]} then {name}")
            previous = (name, place)
        judge(f"order {stretch}", not misplaced and not reversed_pairs,
              f"{len(names)} pins on the {edge['edge']} edge from {edge['start']:g} to {edge['end']:g} um; "
              f"off the stretch {misplaced[:4]}, out of order {reversed_pairs[:2]}")

    print(f"{'FAIL' if faults else 'PASS'}: {len(faults)} faults in {lef_path}")
    return 1 if faults else 0


if __name__ == "__main__":
    sys.exit(main())
