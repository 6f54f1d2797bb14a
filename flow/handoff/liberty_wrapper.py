#!/usr/bin/env python3
"""A netlist that holds the hrc timing model as one cell, every pin on a port of its own.

usage: liberty_wrapper.py HRC.lib WRAPPER.v
"""

import re
import sys
from pathlib import Path


def main():
    source, target = sys.argv[1:3]
    text = Path(source).read_text()
    cell = re.search(r'^\s*cell\s*\(\s*"?(\w+)"?\s*\)', text, re.M).group(1)
    ports = {}
    for name, direction in re.findall(r'^\s*pin\s*\(\s*"?([^")]+)"?\s*\)\s*\{\s*direction\s*:\s*(\w+)', text, re.M):
        bus = re.fullmatch(r"(\w+)\[(\d+)\]", name)
        base, bit = (bus.group(1), int(bus.group(2))) if bus else (name, None)
        ports.setdefault(base, [direction, set()])[1].add(bit)

    declarations = []
    for name, (direction, bits) in ports.items():
        width = f"[{max(bits)}:{min(bits)}] " if None not in bits else ""
        declarations.append(f"  {direction} {width}{name}")
    connections = ",\n".join(f"    .{name}({name})" for name in ports)
    Path(target).write_text(f"module {cell}_wrapper (\n" + ",\n".join(declarations) + "\n);\n"
                            f"  {cell} u_{cell} (\n{connections}\n  );\nendmodule\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
