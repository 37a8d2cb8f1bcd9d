#!/usr/bin/env python3
import argparse
import re
import sys
from collections import Counter

LIMIT = 28.0                      # percent of standard cells in SLVT, the specification's cap
LEFT_OUT = ("TAPCELL", "FILLER", "DECAP", "fakeram", "fakeregfile")


def masters(path):
    text = open(path).read()
    components = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S)
    if components:
        return re.findall(r"^\s*-\s+\S+\s+(\S+)", components.group(1), re.M)
    return re.findall(r"^\s*(\w+_ASAP7_75t_\w+|fake\w+)\s+\S+\s*\(", text, re.M)


def main():
    parser = argparse.ArgumentParser(description="Bounds the share of SLVT standard cells in a layout or netlist.")
    parser.add_argument("--layout", required=True, help="DEF or Verilog netlist")
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    counts = Counter()
    for master in masters(args.layout):
        if master.startswith(LEFT_OUT):
            continue
        match = re.search(r"_ASAP7_75t_(SL|L|R)$", master)
        counts[match.group(1) if match else "other"] += 1

    total = sum(counts.values())
    if total == 0:
        print(f"FAIL  SLVT share: no standard cells in {args.layout}")
        return 1
    share = 100.0 * counts["SL"] / total
    passed = share <= args.limit and counts["other"] == 0
    print(f"{'PASS' if passed else 'FAIL'}  SLVT share: {share:.1f}% at most {args.limit:.0f}%, of {total} standard cells "
          f"(LVT {counts['L']}, RVT {counts['R']}, SLVT {counts['SL']}, other {counts['other']}; "
          f"taps, fill, decap and macros left out)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
