#!/usr/bin/env python3
"""Holds an abstract to an earlier one: outline, pins and obstructions equal, antenna figures listed.

usage: compare_lef.py EARLIER.lef LATER.lef
"""

import sys


def read(path):
    """The abstract without its antenna lines, and the antenna lines of each pin."""
    kept = []
    antenna = {}
    pin = None
    for line in open(path):
        words = line.split()
        if words[:1] == ["PIN"]:
            pin = words[1]
        elif words[:1] == ["END"] and len(words) > 1 and words[1] == pin:
            pin = None
        if words and words[0].startswith("ANTENNA"):
            antenna.setdefault(pin, []).append(" ".join(words))
        else:
            kept.append(line.rstrip("\n"))
    return kept, antenna


def main(earlier_path, later_path):
    earlier, earlier_antenna = read(earlier_path)
    later, later_antenna = read(later_path)
    if not earlier or not later:
        print("FAIL an abstract is empty")
        return 1
    if earlier != later:
        for number, (first, second) in enumerate(zip(earlier, later), 1):
            if first != second:
                print(f"FAIL line {number} of the geometry differs: '{first.strip()}' against '{second.strip()}'")
                break
        else:
            print(f"FAIL the geometry has {len(earlier)} lines against {len(later)}")
        return 1
    changed = sorted(pin for pin in set(earlier_antenna) | set(later_antenna)
                     if earlier_antenna.get(pin) != later_antenna.get(pin))
    print(f"PASS outline, pins and obstructions equal ({len(earlier)} lines)")
    print(f"antenna figures changed on {len(changed)} pins: {' '.join(changed) if changed else 'none'}")
    return 0


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit(__doc__)
    sys.exit(main(sys.argv[1], sys.argv[2]))
