#!/usr/bin/env python3
import argparse
import glob
import os
import re
import sys

# The placed design stands at about 62%, so 70% leaves the standard cells a third more area for the
# clock tree, hold buffers and repair. Growth past that means repair has run away, and the strip's
# narrow channels would no longer route.
LIMIT = 70.0                      # percent of the core
ROW_HEIGHT = 0.27                 # um, ASAP7 7.5-track rows
LEFT_OUT = ("TAPCELL", "FILLER", "DECAP")


def read_sizes(lef_dir):
    sizes = {}
    for path in glob.glob(os.path.join(lef_dir, "*.lef")):
        macro = None
        for line in open(path):
            words = line.split()
            if len(words) >= 2 and words[0] == "MACRO":
                macro = words[1]
            elif macro and len(words) >= 4 and words[0] == "SIZE":
                sizes[macro] = float(words[1]) * float(words[3])
    return sizes


def main():
    parser = argparse.ArgumentParser(description="Reports and bounds the utilization of a placed or routed layout.")
    parser.add_argument("--def", dest="layout", required=True)
    parser.add_argument("--lef-dir", default=os.path.join(os.environ.get("FLOW_HOME", "/opt/orfs/flow"), "platforms/asap7/lef"))
    parser.add_argument("--limit", type=float, default=LIMIT)
    args = parser.parse_args()

    text = open(args.layout).read()
    scale = float(re.search(r"UNITS\s+DISTANCE\s+MICRONS\s+(\d+)", text).group(1))
    sizes = read_sizes(args.lef_dir)

    # CORE
    rows = [[float(v) for v in match.groups()] for match in
            re.finditer(r"^ROW\s+\S+\s+\S+\s+(\S+)\s+(\S+)\s+\S+\s+DO\s+(\d+)\s+BY\s+\d+\s+STEP\s+(\S+)", text, re.M)]
    left = min(x for x, y, count, step in rows) / scale
    right = max(x + count * step for x, y, count, step in rows) / scale
    bottom = min(y for x, y, count, step in rows) / scale
    top = max(y for x, y, count, step in rows) / scale + ROW_HEIGHT
    core_area = (right - left) * (top - bottom)

    # CELLS AND MACROS
    section = re.search(r"^COMPONENTS\s+\d+\s*;(.*?)^END COMPONENTS", text, re.M | re.S).group(1)
    cell_area = macro_area = 0.0
    unknown = set()
    for master in re.findall(r"^\s*-\s+\S+\s+(\S+)", section, re.M):
        if master.startswith(LEFT_OUT):
            continue
        if master not in sizes:
            unknown.add(master)
        elif master.startswith(("fakeram", "fakeregfile")):
            macro_area += sizes[master]
        else:
            cell_area += sizes[master]
    if unknown:
        print(f"FAIL  utilization: no LEF size for {sorted(unknown)[:5]}")
        return 1

    utilization = 100.0 * (cell_area + macro_area) / core_area
    passed = utilization <= args.limit
    print(f"{'PASS' if passed else 'FAIL'}  utilization: {utilization:.1f}% at most {args.limit:.0f}%, "
          f"cells {cell_area:.0f} um2 and macros {macro_area:.0f} um2 in a core of {core_area:.0f} um2 "
          f"(taps, fill and decap left out)")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
