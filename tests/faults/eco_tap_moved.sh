#!/usr/bin/env bash
# Deliberate test fault: the first tap cell of the last ECO round moves by one site.
set -euo pipefail
round=$(ls flow/eco/round*.tcl | sed 's/[^0-9]//g' | sort -n | tail -1)
def=build/flow/results/asap7/belperite_tlb/eco$round/6_final.def
line=$(grep -n -m1 ' TAPCELL[A-Za-z0-9_]* + .*FIXED' "$def" | cut -d: -f1)
x=$(sed -n "${line}p" "$def" | sed -E 's/.*FIXED \( ([0-9]+) .*/\1/')
sed -i -E "${line}s/FIXED \( $x /FIXED ( $((x + 54)) /" "$def"
