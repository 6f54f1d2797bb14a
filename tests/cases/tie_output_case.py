#!/usr/bin/env python3
"""Writes a copy of a release 1.3 DEF in which one tied cell drives a net again.

usage: tie_output_case.py LAYOUT.def CASE.def
"""

import re
import sys
from pathlib import Path


def main(source, target):
    text = Path(source).read_text()

    # The first cell on a spare tie that is no spare itself
    nets = re.search(r"^NETS \d+ ;\n(.*?)^END NETS", text, re.M | re.S).group(1)
    tied = None
    for statement in nets.split(";\n"):
        name = re.match(r"\s*- (\S+)", statement)
        if not name or not re.match(r"spare_c\d+_tie(lo|hi)_\d+_net$", name.group(1)):
            continue
        for instance, pin in re.findall(r"\( (\S+) (\S+) \)", statement.split("+")[0]):
            if not instance.startswith("spare_"):
                tied = instance
                break
        if tied:
            break
    if not tied:
        sys.exit(f"{source} has no tied cell outside the spare clusters")

    # Its output joins the first signal net of the DEF
    first = re.search(r"^NETS \d+ ;\n\s*- \S+ ", text, re.M)
    text = text[:first.end()] + f"( {tied} Y ) " + text[first.end():]
    Path(target).write_text(text)
    print(f"{tied} drives a net again")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
