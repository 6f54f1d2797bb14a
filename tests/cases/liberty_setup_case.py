#!/usr/bin/env python3
"""An hrc timing model whose setup checks on the sample inputs are all 50 ps longer.

usage: liberty_setup_case.py GOOD.lib BAD.lib
"""

import re
import sys
from pathlib import Path

SAMPLE = re.compile(r'pin\("(in_valid|in_chan\[\d+\]|in_i\[\d+\]|in_q\[\d+\])"\)')


def later(values):
    numbers = re.sub(r"-?\d+(\.\d+)?(e-?\d+)?", lambda number: f"{float(number.group()) + 0.05:.5f}", values.group(1))
    return f"values({numbers})"


def main():
    good, bad = sys.argv[1:3]
    text = Path(good).read_text()
    pieces = []
    done = 0
    count = 0
    for setup in re.finditer(r"timing_type : setup_rising;", text):
        pin = text.rfind('pin("', 0, setup.start())
        if not SAMPLE.match(text, pin):
            continue
        end = text.find("timing() {", setup.end())
        end = text.find("\n    }\n", setup.end()) if end < 0 else min(end, text.find("\n    }\n", setup.end()))
        pieces += [text[done:setup.start()], re.sub(r"values\(([^)]*)\)", later, text[setup.start():end])]
        done = end
        count += 1
    if count != 36:
        print(f"{good} has setup checks on {count} sample inputs, not 36", file=sys.stderr)
        return 1
    Path(bad).write_text("".join(pieces) + text[done:])
    return 0


if __name__ == "__main__":
    sys.exit(main())
