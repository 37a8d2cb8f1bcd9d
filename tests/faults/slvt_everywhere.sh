#!/usr/bin/env bash
# Deliberate test fault: every RVT cell of the placed design is swapped for its SLVT twin.
set -euo pipefail
def=build/flow/results/asap7/belperite_tlb/base/3_place.def
sed -i -E '/^COMPONENTS/,/^END COMPONENTS/ s/(_ASAP7_75t_)R /\1SL /' "$def"
grep -q '_ASAP7_75t_SL ' "$def"
