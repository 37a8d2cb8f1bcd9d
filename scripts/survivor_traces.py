#!/usr/bin/env python3
"""Run a mutant draw's bench with +trace in the twelve runs and compare the traces.

A draw's bench (``mutants/bench0/obj/bench`` under the draw's folder) runs one
mutant at a time, selected by ``+signoff_mutant=N``; 150 selects none. This
script runs the twelve runs of the design's own configuration with ``+trace``,
writes each run's output to OUT/RUN.log, and with ``--against DIR`` compares
each trace line by line with the same run's trace in DIR (normally the runs
with no mutant). The simulator's closing report, which holds the wall time,
is left out of the compare. One line per run goes to OUT/summary.txt and to
the terminal.

  survivor_traces.py BENCH OUT [--mutant N] [--against DIR] [--cwd DIR]
"""

import argparse
import gzip
import os
import subprocess
import sys
import time

# RUNS
RUNS = [
    ("workload", ["+test=workload"]),
    ("conflicts", ["+test=conflicts"]),
    ("misses", ["+test=misses"]),
    ("broadcasts", ["+test=broadcasts"]),
    ("origin", ["+test=origin"]),
    ("reset", ["+test=reset"]),
    ("errors", ["+test=errors"]),
    ("ways", ["+test=ways"]),
    ("lru", ["+test=lru"]),
    ("spaces", ["+test=spaces"]),
    ("random1", ["+test=random", "+seed=1"]),
    ("random2", ["+test=random", "+seed=2"]),
]

NO_MUTANT = 150


def trace_lines(path):
    """The lines of a run's output without the simulator's closing report."""
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt", errors="replace") as handle:
        return [line for line in handle if not line.startswith("- ")]


def find_log(folder, run):
    for name in (run + ".log", run + ".log.gz"):
        path = os.path.join(folder, name)
        if os.path.exists(path):
            return path
    return None


def compare(mine, theirs):
    """Count the differing lines and give the first difference."""
    if mine == theirs:
        return "identical", ""
    first = next((i for i, (a, b) in enumerate(zip(mine, theirs)) if a != b),
                 min(len(mine), len(theirs)))
    only_mine = len(set(mine) - set(theirs))
    only_theirs = len(set(theirs) - set(mine))
    here = mine[first].strip() if first < len(mine) else "(end of trace)"
    there = theirs[first].strip() if first < len(theirs) else "(end of trace)"
    text = "differs: %d lines only here, %d only there; first at line %d: '%s' against '%s'" % (
        only_mine, only_theirs, first + 1, here, there)
    return "differs", text


def verdict(lines):
    for line in reversed(lines):
        if line.startswith("BENCH PASS"):
            return "PASS"
        if line.startswith("BENCH FAIL"):
            return "FAIL"
    return "NO VERDICT"


# MAIN
def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("bench", help="the draw's bench executable")
    parser.add_argument("out", help="folder for the traces and the summary")
    parser.add_argument("--mutant", type=int, default=NO_MUTANT)
    parser.add_argument("--against", help="folder of the traces to compare with")
    parser.add_argument("--cwd", default=os.getcwd(), help="work tree the bench runs in")
    parser.add_argument("--timeout", type=int, default=900, help="seconds for one run")
    parser.add_argument("--gzip", action="store_true", help="compress each trace after the compare")
    args = parser.parse_args()

    os.makedirs(args.out, exist_ok=True)
    summary = []
    for run, plusargs in RUNS:
        log = os.path.join(args.out, run + ".log")
        command = ["prlimit", "--core=0", "--stack=1000000000", args.bench,
                   "+verilator+seed+1"] + plusargs + [
                   "+period_ns=0.8695", "+signoff_mutant=%d" % args.mutant, "+trace"]
        start = time.time()
        with open(log, "w") as handle:
            try:
                subprocess.run(command, cwd=args.cwd, stdout=handle,
                               stderr=subprocess.STDOUT, timeout=args.timeout)
            except subprocess.TimeoutExpired:
                handle.write("TIMEOUT after %d s\n" % args.timeout)
        seconds = time.time() - start
        lines = trace_lines(log)
        row = "%-10s %-10s %6.1f s %8d lines" % (run, verdict(lines), seconds, len(lines))
        if args.against:
            other = find_log(args.against, run)
            if other is None:
                row += "  no trace to compare"
            else:
                state, text = compare(lines, trace_lines(other))
                row += "  " + (text if text else state)
        if args.gzip:
            subprocess.run(["gzip", "-f", log], check=True)
        print(row, flush=True)
        summary.append(row)
    with open(os.path.join(args.out, "summary.txt"), "w") as handle:
        handle.write("bench %s mutant %d\n" % (args.bench, args.mutant))
        handle.write("\n".join(summary) + "\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
