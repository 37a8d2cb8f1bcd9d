#!/usr/bin/env bash
# Deliberate test fault: adds one spacing marker to the router's DRC report.
set -euo pipefail
report=build/flow/reports/asap7/belperite_tlb/base/5_route_drc.rpt
printf 'violation type: Metal Spacing\n\tsrcs: net:n1 net:n2\n\tbbox = (1.0, 1.0) - (1.1, 1.1) on Layer M2\n' >> "$report"
