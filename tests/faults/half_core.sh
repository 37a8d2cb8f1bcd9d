#!/usr/bin/env bash
# Deliberate test fault: the placed design loses the rows of the northern half of its core.
set -euo pipefail
def=build/flow/results/asap7/belperite_tlb/base/3_place.def
half=$(awk '/^DIEAREA/ {print int($8 / 2)}' "$def")
awk -v half="$half" '!($1 == "ROW" && $5 > half)' "$def" > "$def.cut"
mv "$def.cut" "$def"
