#!/usr/bin/env bash
# Deliberate test fault: the first placement blockage of the last ECO round moves by one site.
set -euo pipefail
round=$(ls flow/eco/round*.tcl | sed 's/[^0-9]//g' | sort -n | tail -1)
def=build/flow/results/asap7/belperite_tlb/eco$round/6_final.def
awk '/^BLOCKAGES/ {inside = 1} /^END BLOCKAGES/ {inside = 0}
     inside && !moved && /- PLACEMENT/ {
         split($0, parts, /[()]/); split(parts[2], start, " "); split(parts[4], end, " ")
         sub(/\(.*$/, "( " start[1] + 54 " " start[2] " ) ( " end[1] + 54 " " end[2] " ) ;")
         moved = 1
     } {print}' "$def" > "$def.fault"
mv "$def.fault" "$def"
