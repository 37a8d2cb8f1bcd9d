#!/usr/bin/env bash
# Deliberate test fault: the sweep bench takes the release 1.2 page sweep, which loses a stop in the cycle of its start (F1).
set -euo pipefail
test -f rtl/release_1_2/tlb_page_sweep.sv
sed -i 's|^SWEEP_PAGE_SWEEP ?= rtl/tlb_page_sweep.sv$|SWEEP_PAGE_SWEEP ?= rtl/release_1_2/tlb_page_sweep.sv|' scripts/checks.mk
grep -q '^SWEEP_PAGE_SWEEP ?= rtl/release_1_2/tlb_page_sweep.sv$' scripts/checks.mk
