#!/usr/bin/env python3
"""Writes a copy of a routed DEF without the spare cluster that leaves a register farthest from the rest.

usage: spare_cluster_case.py LAYOUT.def CASE.def
"""

import os
import re
import sys
from pathlib import Path

import numpy

FLOW = Path(__file__).resolve().parents[2] / "flow"
sys.path.insert(0, str(FLOW))
import spares  # noqa: E402
from check_floorplan import SRAM, box, lef_masters, read_def  # noqa: E402


def main(source, target):
    kit = Path(os.environ["PDK_ROOT"]) / "ihp-sg13g2" / "libs.ref"
    masters = lef_masters([kit / "sg13g2_stdcell" / "lef" / "sg13g2_stdcell.lef",
                           kit / "sg13g2_sram" / "lef" / f"{SRAM}.lef"])
    components = read_def(source)["components"]

    clusters = {}
    for name, component in components.items():
        match = spares.NAME.match(name)
        if match:
            clusters.setdefault(int(match.group(1)), []).append(box(component, masters))
    if len(clusters) < 2:
        sys.exit(f"{source} holds {len(clusters)} spare clusters")
    numbers = sorted(clusters)
    centres = numpy.array([((min(b[0] for b in clusters[n]) + max(b[2] for b in clusters[n])) / 2,
                            (min(b[1] for b in clusters[n]) + max(b[3] for b in clusters[n])) / 2) for n in numbers])
    places = numpy.array([((x1 + x2) / 2, (y1 + y2) / 2) for x1, y1, x2, y2 in
                          (box(component, masters) for name, component in components.items()
                           if component["place"] and spares.is_register(component["master"]) and not spares.NAME.match(name))])
    distance = numpy.abs(places[:, None, 0] - centres[None, :, 0]) + numpy.abs(places[:, None, 1] - centres[None, :, 1])
    worst = []
    for index in range(len(numbers)):
        others = numpy.delete(distance, index, axis=1)
        worst.append(others.min(axis=1).max())
    dropped = numbers[int(numpy.argmax(worst))]

    # The cluster's components leave the DEF; its tie nets keep their names and wires
    text = Path(source).read_text()
    match = re.search(r"^COMPONENTS (\d+) ;\n(.*?)^END COMPONENTS", text, re.M | re.S)
    pattern = re.compile(rf"^\s*- spare_c{dropped:02d}_\S+ ")
    statements = match.group(2).split(";\n")
    kept = [statement for statement in statements if not pattern.match(statement)]
    removed = len(statements) - len(kept)
    body = ";\n".join(kept)
    text = text[:match.start()] + f"COMPONENTS {int(match.group(1)) - removed} ;\n" + body + text[match.end(2):]
    Path(target).write_text(text)
    print(f"cluster {dropped} left out ({removed} cells); its farthest register is then {max(worst):.1f} um from a cluster")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
