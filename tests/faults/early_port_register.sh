#!/usr/bin/env bash
# Deliberate test fault: one register of the fabric port is clocked from the clock port, ahead of the tree.
set -euo pipefail
make --no-print-directory edit-database DATABASE=build/flow/results/asap7/belperite_tlb/base/4_cts.odb \
	EDIT=tests/faults/early_port_register.tcl
