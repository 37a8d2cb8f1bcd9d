#!/usr/bin/env python3
import argparse
import hashlib
import re
import sys
from collections import Counter

MACROS = ("fakeram", "fakeregfile")
TAPS = ("TAPCELL",)
ROW = re.compile(r"^ROW\s+(\S+)\s+(.*?)\s*;", re.M)


def section(text, name):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}", text, re.M | re.S)
    return match.group(1) if match else None


def components(text, masters):
    placed = {}
    for entry in (section(text, "COMPONENTS") or "").split(";"):
        fields = entry.split()
        if len(fields) > 2 and fields[0] == "-" and fields[2].startswith(masters):
            placed[fields[1]] = " ".join(fields[2:])
    return placed


def rows(text):
    return {name: " ".join(rest.split()) for name, rest in ROW.findall(text)}


# Blockages have no names, so each is known by its shape and a repeated shape is numbered.
def placement_blockages(text):
    found = {}
    copies = Counter()
    for entry in (section(text, "BLOCKAGES") or "").split(";"):
        fields = entry.split()
        if len(fields) > 1 and fields[0] == "-" and fields[1] == "PLACEMENT":
            shape = " ".join(fields[1:])
            copies[shape] += 1
            found[shape if copies[shape] == 1 else f"{shape} (copy {copies[shape]})"] = shape
    return found


def compare(label, before, now, unit, needed=True):
    changed = sorted(name for name in before.keys() | now.keys() if before.get(name) != now.get(name))
    passed = not changed and (bool(before) or not needed)
    print(f"{'PASS' if passed else 'FAIL'}  {label}: {len(now)} {unit}, {len(changed)} changed against "
          f"{len(before)} in the base{': ' + ', '.join(changed[:5]) if changed else ''}")
    return not passed


def main():
    parser = argparse.ArgumentParser(description="Holds an ECO round's supply wiring, macros, taps, rows and placement "
                                                 "blockages to the base's.")
    parser.add_argument("--base", required=True, help="DEF of the base")
    parser.add_argument("--round", required=True, help="DEF of the round")
    args = parser.parse_args()

    base = open(args.base).read()
    after = open(args.round).read()
    failures = 0

    # Supply wiring on every layer, M1 rails to the M9 straps and every via between them
    grids = [section(text, "SPECIALNETS") for text in (base, after)]
    if grids[0] is None or grids[1] is None:
        print("FAIL  supply wiring: a DEF has no SPECIALNETS")
        failures += 1
    else:
        digests = [hashlib.sha256(grid.encode()).hexdigest()[:12] for grid in grids]
        same = digests[0] == digests[1]
        failures += not same
        print(f"{'PASS' if same else 'FAIL'}  supply wiring: {len(grids[1].splitlines())} lines, "
              f"base {digests[0]}, round {digests[1]}")

    # Floorplan: macros, taps, rows and placement blockages
    failures += compare("macros", components(base, MACROS), components(after, MACROS), "placed")
    failures += compare("taps", components(base, TAPS), components(after, TAPS), "placed")
    failures += compare("rows", rows(base), rows(after), "rows")
    failures += compare("placement blockages", placement_blockages(base), placement_blockages(after), "blockages",
                        needed=False)
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
