#!/usr/bin/env bash
# Deliberate test fault: turns the first page macro of the placed design upside down.
set -euo pipefail
def=build/flow/results/asap7/belperite_tlb/base/3_place.def
line=$(grep -n -m1 'fakeram_256x64 + FIXED' "$def" | cut -d: -f1)
sed -i -E "${line}s/\) (N|FN) ;/) S ;/" "$def"
grep -q -m1 'fakeram_256x64 + FIXED ( [0-9]* [0-9]* ) S ;' "$def"
