#!/usr/bin/env bash
# Deliberate test fault: the output buffer of ins_req_ready drives an inner wire, so the port floats.
set -euo pipefail
make --no-print-directory build/checks/3_place.v
sed -i 's/\.Y(ins_req_ready)/.Y(ins_req_ready_cut)/' build/checks/3_place.v
grep -q 'ins_req_ready_cut' build/checks/3_place.v
