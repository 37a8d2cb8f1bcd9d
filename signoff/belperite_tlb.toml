include = ["signoff/belperite_tlb.limits.toml", "signoff/belperite_tlb.power.toml"]
design = "design.json"

patience = 2

[files]
synth = "build/synth/belperite_tlb.v"
def = "build/flow/results/asap7/belperite_tlb/base/6_final.def"
gds = "build/flow/results/asap7/belperite_tlb/base/6_final.gds"

# MODES

[[mode]]
name = "func"
sdc = ["constraints/belperite_tlb.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/belperite_tlb_shift.sdc"]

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

# OWN CHECKS
# The floorplan check must fail on a placed design with a page macro turned upside down.
[[fault]]
name = "turned_page_macro"
build = "bash tests/faults/turn_macro.sh"
command = "python3 scripts/check_floorplan.py --config flow/config.mk --floorplan build/flow/results/asap7/belperite_tlb/base/2_floorplan.def --placed build/flow/results/asap7/belperite_tlb/base/3_place.def"
says = "FAIL  macro orientation"
needs = ["build/flow/results/asap7/belperite_tlb/base/2_floorplan.def", "build/flow/results/asap7/belperite_tlb/base/3_place.def"]

# Each chain must be flushed end to end; a chain cut in the netlist must fail the shift simulation.
[[fault]]
name = "cut_scan_chain"
build = "bash tests/faults/cut_scan_chain.sh"
command = "make check-scan"
says = "FAIL  chain"
needs = ["build/flow/results/asap7/belperite_tlb/base/3_place.odb", "build/flow/logs/asap7/belperite_tlb/base/3_1_place_gp_skip_io.log"]

# No control output may be unknown after reset; an undriven ready must fail the four-state run.
[[fault]]
name = "undriven_ready"
build = "bash tests/faults/undriven_ready.sh"
command = "make check-reset-x"
says = "FAIL  cycle"
needs = ["build/flow/results/asap7/belperite_tlb/base/3_place.odb"]

# The specification's SLVT cap of 28%.
[[fault]]
name = "slvt_everywhere"
build = "bash tests/faults/slvt_everywhere.sh"
command = "python3 scripts/check_vt.py --layout build/flow/results/asap7/belperite_tlb/base/3_place.def"
says = "FAIL  SLVT share"
needs = ["build/flow/results/asap7/belperite_tlb/base/3_place.def"]

# Utilization of the placed design against the bound of the check.
[[fault]]
name = "half_core"
build = "bash tests/faults/half_core.sh"
command = "python3 scripts/check_utilization.py --def build/flow/results/asap7/belperite_tlb/base/3_place.def"
says = "FAIL  utilization"
needs = ["build/flow/results/asap7/belperite_tlb/base/3_place.def"]

# The sweep controls' unit bench must miss the 1,100-cycle release on the release 1.2 page sweep,
# at the first page-row cycle of an origin-load sweep (F1). The build points the bench's default
# page sweep at the released file, because the command must also pass on a clean copy.
[[fault]]
name = "released_page_sweep"
build = "bash tests/faults/released_page_sweep.sh"
command = "make sweep-bench"
says = "FAIL  release"

# SECOND BENCH CONFIGURATION
# Five page ways, so that the second LRU group has one way (review row R14).
[[extra_bench]]
top = "tb"
files = ["tb/tlb_ref_model.sv", "tb/tb.sv"]
defines = ["BELPERITE_PAGE_WAYS=5"]
plusargs = ["+test=ways5", "+test=random +seed=3"]

# The routed-design gate must fail on a router DRC marker that the pending list does not name.
[[fault]]
name = "router_marker"
build = "bash tests/faults/router_marker.sh"
command = "python3 scripts/check_global_route.py --log build/flow/logs/asap7/belperite_tlb/base/5_1_grt.log --pending signoff/pending --drc build/flow/reports/asap7/belperite_tlb/base/5_route_drc.rpt --slack build/flow/reports/asap7/belperite_tlb/base/route_slack.txt"
says = "FAIL  router DRC"
needs = ["build/flow/logs/asap7/belperite_tlb/base/5_1_grt.log", "build/flow/reports/asap7/belperite_tlb/base/5_route_drc.rpt", "build/flow/reports/asap7/belperite_tlb/base/route_slack.txt"]

# The views' func constraints must hold scan_en at 0, as sign-off's mode func does.
[[fault]]
name = "free_scan_en_view"
build = "bash tests/faults/free_scan_en_view.sh"
command = "python3 scripts/check_view_sdc.py --views build/views/base"
says = "FAIL  func scan_en"
needs = ["build/views/base/belperite_tlb_func.sdc", "build/views/base/belperite_tlb_shift.sdc"]
