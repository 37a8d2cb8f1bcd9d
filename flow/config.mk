export PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/..)
export BUILD_DIR ?= $(PROJECT_ROOT)/build

export DESIGN_NAME = belperite_tlb
export DESIGN_NICKNAME = belperite_tlb
export PLATFORM = asap7

export NUM_CORES ?= 8

# SRAM VIEWS
export MACRO_NAMES = fakeram_256x128 fakeram_256x64 fakeregfile_64x64
export ADDITIONAL_LEFS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACRO_NAMES),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)
export GDS_ALLOW_EMPTY = fake.*

# SYNTHESIS
# The netlist comes from the project's own synthesis step, at the slow corner.
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_NETLIST_FILES ?= $(BUILD_DIR)/synth/belperite_tlb.v
export SDC_FILE = $(PROJECT_ROOT)/constraints/belperite_tlb.sdc
export PROJECT_SDC = $(SDC_FILE)
export SCAN_EN_FREE = 1

# CORNERS
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(PROJECT_ROOT)/flow/layer_rc.tcl

# FLOORPLAN
export FLOORPLAN_UTILIZATION = 61
export FLOORPLAN_ASPECT = 4.5
# The core is held at the size that the chip floorplan gives the block (die 505.71 x 112.59 um,
# 56,938 um2, under the 56,970 um2 of the limits). The size derived from the netlist at the
# utilization and aspect above is printed beside it; the RTL of release 1.5 derives a die
# 0.38 um wider, over the limit.
export FLOORPLAN_CORE_SIZE = 503.55 110.43
export PRE_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/outline.tcl
export POST_FLOORPLAN_TCL = $(PROJECT_ROOT)/flow/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(PROJECT_ROOT)/flow/floorplan.tcl
# Halos are the rows cut around each macro, so cells may stand next to its pins.
export MACRO_PLACE_HALO = 0 0
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 2.0
export TAPCELL_TCL = $(PROJECT_ROOT)/flow/tapcell.tcl
export PDN_TCL = $(PROJECT_ROOT)/flow/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export FASTROUTE_TCL = $(PROJECT_ROOT)/flow/fastroute.tcl

# SCAN
export SCAN_CHAINS = 16
export SCAN_EXCLUDE = *u_reset_sync*

# PLACEMENT
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(PROJECT_ROOT)/flow/scan_stitch.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_ROOT)/flow/place_repair.tcl
# Cells are spread with two sites of padding on each side, so that the bands beside the
# macro row keep room for the long-axis wires and the miss queue does not pack the bands
# over the instruction copy.
export PLACE_DENSITY = 0.55
export CELL_PAD_IN_SITES_GLOBAL_PLACEMENT = 2
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1

# CLOCK TREE
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SRAM_CLOCK_BUFFER = BUFx4_ASAP7_75t_L
export PRE_CTS_TCL = $(PROJECT_ROOT)/flow/pre_cts.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(PROJECT_ROOT)/flow/post_cts.tcl
# Hold repair before routing aims at 5 ps. On r05 and r08 the global-route estimate read hold
# at FF at most 4.6 ps above sign-off at the ends below 10 ps, and the routed repair, which
# aims at ROUTED_HOLD_MARGIN, mends what routing moves. At 20 ps hold repair added about 9,000
# buffers, most of them on scan hops between leaves.
export HOLD_SLACK_MARGIN = 5
# Setup repair keeps 10 ps in hand, and hold repair may not spend setup slack below it. On
# r05 the routed extraction read setup at SS up to 7.1 ps above sign-off at the ends below
# 50 ps. At 0 the hold repair at global route had put 35 ps buffers on the data pins that end
# the longest miss-queue paths.
export SETUP_SLACK_MARGIN = 10

# ROUTING
# Hold margin at FF of the routed repair and of every ECO round. The flow's extraction read
# hold up to 6.9 ps above sign-off's on the routed database of r05 and up to 9.6 ps on that of
# r08, at the ends below 20 ps, so a round that kept 8 ps could leave -1.6 ps at sign-off.
export ROUTED_HOLD_MARGIN = 12

# FINAL DATABASE
export PRE_FINAL_REPORT_TCL = $(PROJECT_ROOT)/flow/release_port_nets.tcl

# REPORTS
export SKIP_REPORT_METRICS = 0
