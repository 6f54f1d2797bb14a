#!/usr/bin/env python3
"""A hand-off SDC with the setup input delay of in_i[5] alone 50 ps later.

usage: sdc_port_delay_case.py GOOD.sdc BAD.sdc
"""

import re
import sys
from pathlib import Path


def main():
    good, bad = sys.argv[1:3]
    lines = Path(good).read_text().splitlines()
    pattern = re.compile(r"^set_input_delay -clock clk -max (\S+) \[get_ports \{in_valid ")
    for number, line in enumerate(lines):
        match = pattern.match(line)
        if match:
            later = float(match.group(1)) + 0.050
            lines.insert(number + 1, f"set_input_delay -clock clk -max {later:.4f} [get_ports {{in_i[5]}}]")
            Path(bad).write_text("\n".join(lines) + "\n")
            return 0
    print(f"{good} has no setup input delay of the samples", file=sys.stderr)
    return 1


if __name__ == "__main__":
    sys.exit(main())
