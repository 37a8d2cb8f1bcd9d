#!/usr/bin/env bash
# Deliberate test fault: the first scan flop of the placed netlist takes a constant on SI, which cuts its chain.
set -euo pipefail
make --no-print-directory build/checks/3_place.v
sed -i -E "0,/\.SI\([^)]*\)/s//.SI(1'b0)/" build/checks/3_place.v
grep -q "\.SI(1'b0)" build/checks/3_place.v
