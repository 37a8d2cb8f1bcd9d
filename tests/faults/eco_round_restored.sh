#!/usr/bin/env bash
# Deliberate test fault: a first round swaps every tenth RVT cell to LVT, far past the budget, and a
# second round, the released last one, puts them back, so only the count over all rounds sees them.
set -euo pipefail
round=$(ls flow/eco/round*.tcl | sed 's/[^0-9]//g' | sort -n | tail -1)
results=build/flow/results/asap7/belperite_tlb
next=$((round + 1))
mkdir -p "$results/eco$next"
cp "$results/eco$round/6_final.def" "$results/eco$next/6_final.def"
cp "flow/eco/round$round.tcl" "flow/eco/round$next.tcl"
def=$results/eco$round/6_final.def
awk '/^COMPONENTS/ {inside = 1} /^END COMPONENTS/ {inside = 0}
     inside && !/FILLER|TAPCELL/ && /_ASAP7_75t_R / && ++count % 10 == 0 {sub(/_ASAP7_75t_R /, "_ASAP7_75t_L ")} {print}' "$def" > "$def.fault"
mv "$def.fault" "$def"
