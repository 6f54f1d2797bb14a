#!/usr/bin/env python3
"""Copy a stitched netlist with the scan inputs of two flops on different chains swapped."""

import re
import sys
from collections import defaultdict
from pathlib import Path

# Chain 2 takes the tail of chain 7 and ends at its scan output, and the other way round
FIRST = (2, 1 / 8)
SECOND = (7, 3 / 8)


def scan_input(text, name):
    """Span of the SCD connection of one instance in the netlist text."""
    escaped = re.escape(name)
    header = re.search(r"(?:\\" + escaped + r"|\b" + escaped + r")\s+\(", text)
    if header is None:
        sys.exit(f"no instance {name}")
    connection = re.compile(r"\.SCD\((\s*(?:\\\S+\s+|[^)\s]+)\s*)\)").search(text, header.end())
    if connection is None or text.find(";", header.end()) < connection.start():
        sys.exit(f"no SCD connection on {name}")
    return connection.span(1)


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: scan_swap_case.py NETLIST MEMBERS OUTPUT")
    netlist, members, output = sys.argv[1:]

    chains = defaultdict(list)
    for line in Path(members).read_text().splitlines():
        chain, cell, name, _ = line.split()
        if cell.startswith("sg13g2_sdf"):
            chains[int(chain)].append(name)
    names = [chains[chain][int(len(chains[chain]) * share)] for chain, share in (FIRST, SECOND)]

    text = Path(netlist).read_text()
    spans = sorted((scan_input(text, name) for name in names), reverse=True)
    nets = [text[start:end] for start, end in spans]
    for (start, end), net in zip(spans, reversed(nets)):
        text = text[:start] + net + text[end:]
    Path(output).write_text(text)
    print(f"swapped the scan inputs of {names[0]} and {names[1]}")


if __name__ == "__main__":
    main()
