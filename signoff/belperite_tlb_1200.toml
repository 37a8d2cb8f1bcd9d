include = ["signoff/belperite_tlb.limits.toml", "signoff/belperite_tlb.power.toml"]
# design_1200.json is design.json with the clock at 833.3 ps, written by make design_1200.json.
design = "design_1200.json"

patience = 2

# The 1.2 GHz revision is the last timing ECO round on the base's routed database. Make gives
# each round's own checks with -D round=ecoN.
[vars]
round = "eco1"

[files]
synth = "build/synth/belperite_tlb.v"
def = "build/flow/results/asap7/belperite_tlb/$round/6_final.def"
gds = "build/flow/results/asap7/belperite_tlb/$round/6_final.gds"

# MODES
# Both revisions read the same functional constraints, with the period given in ps.

[[mode]]
name = "func"
sdc = ["constraints/belperite_tlb.sdc"]
vars = { CLOCK_PERIOD_PS = "833.3" }

[[mode]]
name = "shift"
sdc = ["constraints/belperite_tlb_shift.sdc"]

[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8333                     # 1.2 GHz

# FROZEN AGAINST THE BASE
# Rounds may resize, swap thresholds, add buffers and move cells. A clock buffer that a round
# resizes, and that clock_tree then names, is listed under except with that reason. The supply
# wiring below M8, the macros' places, the taps, the rows and the placement blockages are held by
# the rounds' own check (scripts/check_eco_frozen.py), because layers would also hold the signal
# wires on M1, M2 and M5, and placement every cell.
[frozen]
start = "build/flow/results/asap7/belperite_tlb/base/6_final.def"
keep = ["ports", "pins", "pin_order", "outline", "logic", "clock_tree"]
layers = ["M8", "V7", "M9", "V8"]

# CELLS CHANGED
# All rounds together change at most 4% of the base's placed cells, 82,644.
[[goal]]
figure = "eco_cells_changed"
value = "cells_added + cells_removed + cells_resized + cells_moved"
max = 3305

# MACROS

[[macro]]
name = "fakeram_256x128"
model = ["tb/macros/tlb_inject_pkg.sv", "tb/macros/fakeram_256x128.sv"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/macros/fakeram_256x64.sv"]

[[macro]]
name = "fakeregfile_64x64"
model = ["tb/macros/fakeregfile_64x64.sv"]

# SCAN

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the chains are stitched after global placement and the scan outputs are tied low in the RTL"

# UNREAD INPUTS
[[allow]]
what = "unread_input"
names = ["ins_req_vaddr[0]", "ins_req_vaddr[1]", "ins_req_vaddr[2]", "ins_req_vaddr[3]", "ins_req_vaddr[4]", "ins_req_vaddr[5]", "ins_req_vaddr[6]", "ins_req_vaddr[7]", "ins_req_vaddr[8]", "ins_req_vaddr[9]", "ins_req_vaddr[10]", "ins_req_vaddr[11]", "opd_req_vaddr[0]", "opd_req_vaddr[1]", "opd_req_vaddr[2]", "opd_req_vaddr[3]", "opd_req_vaddr[4]", "opd_req_vaddr[5]", "opd_req_vaddr[6]", "opd_req_vaddr[7]", "opd_req_vaddr[8]", "opd_req_vaddr[9]", "opd_req_vaddr[10]", "opd_req_vaddr[11]"]
reason = "the byte offset within a 4 KiB page takes no part in translation; the port keeps the full address as the core sends it"

# RESET

[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the asynchronous reset enters through the two-flop synchronizer"

# SECOND BENCH CONFIGURATION
# Five page ways, so that the second LRU group has one way (review row R14).
[[extra_bench]]
top = "tb"
files = ["tb/tlb_ref_model.sv", "tb/tb.sv"]
defines = ["BELPERITE_PAGE_WAYS=5"]
plusargs = ["+test=ways5", "+test=random +seed=3"]

# OWN CHECKS OF THE ROUNDS
# The cell count must fail on a round that changes more than 4% of the base's cells.
[[fault]]
name = "eco_over_budget"
build = "bash tests/faults/eco_over_budget.sh"
command = "make eco-changes"
says = "FAIL  ECO cells"
needs = ["build/flow/results/asap7/belperite_tlb/base/6_final.def", "build/flow/results/asap7/belperite_tlb/$round/6_final.def"]

# The count over all rounds must also fail where a later round puts the cells back.
[[fault]]
name = "eco_round_restored"
build = "bash tests/faults/eco_round_restored.sh"
command = "make eco-changes"
says = "FAIL  ECO cells"
needs = ["build/flow/results/asap7/belperite_tlb/base/6_final.def", "build/flow/results/asap7/belperite_tlb/$round/6_final.def"]

# The frozen check must fail on a moved strap, macro, tap or placement blockage, and on a dropped row.
[[fault]]
name = "eco_strap_moved"
build = "bash tests/faults/eco_strap_moved.sh"
command = "make check-eco-frozen"
says = "FAIL  supply wiring"
needs = ["build/flow/results/asap7/belperite_tlb/base/6_final.def", "build/flow/results/asap7/belperite_tlb/$round/6_final.def"]

[[fault]]
name = "eco_macro_moved"
build = "bash tests/faults/eco_macro_moved.sh"
command = "make check-eco-frozen"
says = "FAIL  macros"
needs = ["build/flow/results/asap7/belperite_tlb/base/6_final.def", "build/flow/results/asap7/belperite_tlb/$round/6_final.def"]

[[fault]]
name = "eco_tap_moved"
build = "bash tests/faults/eco_tap_moved.sh"
command = "make check-eco-frozen"
says = "FAIL  taps"
needs = ["build/flow/results/asap7/belperite_tlb/base/6_final.def", "build/flow/results/asap7/belperite_tlb/$round/6_final.def"]

[[fault]]
name = "eco_row_dropped"
build = "bash tests/faults/eco_row_dropped.sh"
command = "make check-eco-frozen"
says = "FAIL  rows"
needs = ["build/flow/results/asap7/belperite_tlb/base/6_final.def", "build/flow/results/asap7/belperite_tlb/$round/6_final.def"]

[[fault]]
name = "eco_blockage_moved"
build = "bash tests/faults/eco_blockage_moved.sh"
command = "make check-eco-frozen"
says = "FAIL  placement blockages"
needs = ["build/flow/results/asap7/belperite_tlb/base/6_final.def", "build/flow/results/asap7/belperite_tlb/$round/6_final.def"]
