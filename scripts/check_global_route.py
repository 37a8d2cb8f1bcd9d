#!/usr/bin/env python3
import argparse
import re
import sys


# A full route ends with a table. An incremental route that reroutes around congestion
# prints GRT-0752, and then GRT-9010 only if some overflow is left.
def last_overflow(text):
    found = None
    pattern = (r"^Total\s+\d+\s+\d+\s+[\d.]+%\s+\d+ /\s*\d+ /\s*(\d+)"
               r"|GRT-9010\] (\d+) gcell edges exceed"
               r"|(GRT-0752)\]")
    for match in re.finditer(pattern, text, re.M):
        table, edges, rerouted = match.groups()
        if table is not None:
            found = int(table)
        elif edges is not None:
            found = int(edges)
        else:
            found = 0
    return found


def last_setup_slack(text):
    slacks = re.findall(r"^worst slack max (-?[\d.]+)", text, re.M)
    return float(slacks[-1]) if slacks else None


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the global-route step")
    parser.add_argument("--report", help="report of the global-route step, with its worst slack")
    parser.add_argument("--setup-floor", type=float, help="least setup slack in ps")
    parser.add_argument("--drc", help="DRC report of the router")
    args = parser.parse_args()

    text = open(args.log).read()
    failed = False

    overflow = last_overflow(text)
    if overflow is None:
        print("FAIL  overflow: no congestion report in the log")
        failed = True
    else:
        print(f"{'PASS' if overflow == 0 else 'FAIL'}  overflow: {overflow} gcell edges")
        failed |= overflow != 0

    if args.setup_floor is not None:
        slack = last_setup_slack(open(args.report).read())
        if slack is None:
            print("FAIL  setup: no worst slack in the log")
            failed = True
        else:
            passed = slack >= args.setup_floor
            print(f"{'PASS' if passed else 'FAIL'}  setup: worst slack {slack} ps, floor {args.setup_floor} ps")
            failed |= not passed

    if args.drc:
        markers = sum(1 for line in open(args.drc) if line.startswith("violation type"))
        print(f"{'PASS' if markers == 0 else 'FAIL'}  router DRC: {markers} markers")
        failed |= markers != 0

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
