#!/usr/bin/env python3
import argparse
import re
import sys

BUDGET_PERCENT = 4.0              # cells added, removed, resized or moved over all rounds, of the base's
SLVT_LIMIT = 28.0                 # percent of standard cells in SLVT
LEFT_OUT = ("TAPCELL", "FILLER", "DECAP", "fakeram", "fakeregfile")
COMPONENT = re.compile(r"-\s+(\S+)\s+(\S+)(.*)", re.S)
PLACE = re.compile(r"\+\s+(PLACED|FIXED|FIRM|COVER)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s+(\S+)")


def components(path):
    text = open(path).read()
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if not section:
        sys.exit(f"FAIL  no COMPONENTS in {path}")
    cells = {}
    for entry in section.group(1).split(";"):
        match = COMPONENT.search(entry)
        if not match:
            continue
        name, master, rest = match.groups()
        if master.startswith(LEFT_OUT):
            continue
        place = PLACE.search(rest)
        cells[name] = (master, place.groups()[1:] if place else None)
    return cells


def changes(before, after):
    added = after.keys() - before.keys()
    removed = before.keys() - after.keys()
    kept = before.keys() & after.keys()
    resized = {name for name in kept if before[name][0] != after[name][0]}
    moved = {name for name in kept if before[name][1] != after[name][1]}
    return {"added": added, "removed": removed, "resized": resized, "moved": moved}


def slvt_share(cells):
    standard = [master for master, _ in cells.values() if "_ASAP7_75t_" in master]
    slvt = sum(1 for master in standard if master.endswith("_ASAP7_75t_SL"))
    return 100.0 * slvt / len(standard)


def line(label, counts, cells):
    total = len(set().union(*counts.values()))
    return (f"{label:<12} added {len(counts['added']):>5}  removed {len(counts['removed']):>5}  "
            f"resized {len(counts['resized']):>5}  moved {len(counts['moved']):>5}  cells {total:>5}  "
            f"SLVT {slvt_share(cells):.1f}%")


def main():
    parser = argparse.ArgumentParser(description="Counts the cells that each ECO round changed against the "
                                                 "round before, and the cells changed in any round, with the "
                                                 "SLVT share.")
    parser.add_argument("--base", required=True, help="DEF of the base")
    parser.add_argument("rounds", nargs="+", help="DEF of each round, in order")
    parser.add_argument("--list", help="file for the cells changed by the last round against the one before")
    args = parser.parse_args()

    base = components(args.base)
    print(f"base         {len(base)} placed cells (taps, fill, decap and macros left out), SLVT {slvt_share(base):.1f}%")
    previous = base
    union = {"added": set(), "removed": set(), "resized": set(), "moved": set()}
    for number, path in enumerate(args.rounds, 1):
        cells = components(path)
        counts = changes(previous, cells)
        print(line(f"round {number}", counts, cells))
        for kind, names in counts.items():
            union[kind] |= names
        previous = cells

    if args.list:
        before = base if len(args.rounds) == 1 else components(args.rounds[-2])
        with open(args.list, "w") as out:
            out.write(f"{'change':<8} {'cell':<48} {'before':<24} {'after':<24} place (um)\n")
            for kind, names in changes(before, previous).items():
                for name in sorted(names):
                    old = before.get(name, ("-", None))
                    new = previous.get(name, ("-", None))
                    place = new[1] or old[1]
                    where = f"{int(place[0]) / 1000:.3f} {int(place[1]) / 1000:.3f}" if place else "-"
                    out.write(f"{kind:<8} {name:<48} {old[0]:<24} {new[0]:<24} {where}\n")

    # The budget is judged on the cells changed in any round, so a cell that a later round puts
    # back still counts. The last round against the base is printed for comparison.
    print(line("against base", changes(base, previous), previous))
    print(line("all rounds", union, previous))
    changed = len(set().union(*union.values()))
    budget = int(BUDGET_PERCENT / 100.0 * len(base))
    share = slvt_share(previous)
    passed = changed <= budget and share <= SLVT_LIMIT
    print(f"{'PASS' if passed else 'FAIL'}  ECO cells: {changed} changed in any round, at most "
          f"{budget} ({BUDGET_PERCENT:.0f}% of {len(base)}); SLVT {share:.1f}% at most {SLVT_LIMIT:.0f}%")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
