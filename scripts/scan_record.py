#!/usr/bin/env python3
import argparse
import re
import sys


def main():
    parser = argparse.ArgumentParser(description="Writes the chain lengths of the stitch record for the scan shift testbench.")
    parser.add_argument("--log", required=True, help="log of the placement step that stitched the chains")
    parser.add_argument("--netlist", required=True, help="netlist written from the same layout")
    parser.add_argument("--chains", type=int, default=16)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    record = None
    for line in open(args.log):
        match = re.match(r"Scan: (\d+) flops in (\d+) chains of ([\d ]+)$", line.strip())
        if match:
            record = match
    if not record:
        print(f"FAIL  stitch record: no chain lengths in {args.log}")
        return 1
    total, chains = int(record.group(1)), int(record.group(2))
    lengths = [int(word) for word in record.group(3).split()]

    scan_flops = 0
    for line in open(args.netlist):
        if re.match(r"\s*SDFH\w+\s", line):
            scan_flops += 1

    passed = chains == args.chains == len(lengths) and sum(lengths) == total == scan_flops
    print(f"{'PASS' if passed else 'FAIL'}  stitch record: {chains} chains of {min(lengths)} to {max(lengths)} "
          f"stages, {total} flops in the record and {scan_flops} scan flops in the netlist")
    if not passed:
        return 1

    with open(args.out, "w") as out:
        out.write(f"localparam int CHAIN_LENGTH [{chains}] = '{{{', '.join(str(n) for n in lengths)}}};\n")
    return 0


if __name__ == "__main__":
    sys.exit(main())
