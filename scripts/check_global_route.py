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


# A row of the pending list names an open item of the project's own checks by a key without a
# colon, followed by its figure and reason.
def pending_keys(path):
    keys = set()
    if path:
        for line in open(path):
            words = line.split()
            if words and ":" not in words[0]:
                keys.add(words[0])
    return keys


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--log", required=True, help="log of the global-route step")
    parser.add_argument("--report", help="report of the global-route step, with its worst slack")
    parser.add_argument("--setup-floor", type=float, help="least setup slack in ps")
    parser.add_argument("--drc", help="DRC report of the router")
    parser.add_argument("--slack", help="routed timing report with worst setup and hold slack")
    parser.add_argument("--pending", help="the pending list, whose rows may hold an open item")
    args = parser.parse_args()

    text = open(args.log).read()
    listed = pending_keys(args.pending)
    failed = False

    def judge(key, passed, message):
        nonlocal failed
        if passed:
            print(f"PASS  {message}")
        elif key in listed:
            print(f"OPEN  {message} (listed as {key})")
        else:
            print(f"FAIL  {message}")
            failed = True

    overflow = last_overflow(text)
    if overflow is None:
        print("FAIL  overflow: no congestion report in the log")
        failed = True
    else:
        judge("route-overflow", overflow == 0, f"overflow: {overflow} gcell edges")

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
        judge("router-drc", markers == 0, f"router DRC: {markers} markers")

    if args.slack:
        report = open(args.slack).read()
        for kind, key in (("max", "routed-setup"), ("min", "routed-hold")):
            found = re.findall(rf"^worst slack {kind} (-?[\d.]+)", report, re.M)
            if not found:
                print(f"FAIL  {key}: no worst slack {kind} in the report")
                failed = True
            else:
                slack = float(found[-1])
                judge(key, slack >= 0, f"{key}: worst slack {slack} ps")

    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
