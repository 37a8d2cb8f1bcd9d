#!/usr/bin/env bash
# Deliberate test fault: the last ECO round's DEF loses its first row.
set -euo pipefail
round=$(ls flow/eco/round*.tcl | sed 's/[^0-9]//g' | sort -n | tail -1)
def=build/flow/results/asap7/belperite_tlb/eco$round/6_final.def
row=$(grep -m1 '^ROW ' "$def" | cut -d' ' -f2)
sed -i "/^ROW $row /d" "$def"
! grep -q "^ROW $row " "$def"
