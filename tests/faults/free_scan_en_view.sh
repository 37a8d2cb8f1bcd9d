#!/usr/bin/env bash
# Deliberate test fault: the base's func view constraints leave scan_en free, as the layout flow reads them.
set -euo pipefail
sdc=build/views/base/belperite_tlb_func.sdc
sed -i 's/^set_case_analysis 0 \[get_ports {scan_en}\]$/set_false_path -setup -from [get_ports {scan_en}]/' "$sdc"
grep -q '^set_false_path -setup -from \[get_ports {scan_en}\]$' "$sdc"
