include tools/tools.mk
include tools/checks.mk

CHECKS_BUILD ?= build/checks
CHECK_THREADS ?= 3
CHECK_DB ?= $(FLOW_RESULTS)/3_place.odb
CHECK_DEF ?= $(PLACED_DEF)
STITCH_LOG ?= $(FLOW_LOGS)/3_1_place_gp_skip_io.log
RESET_X_SOURCE ?= netlist

CHECK_NETLIST = $(CHECKS_BUILD)/$(basename $(notdir $(CHECK_DB))).v
CELL_MODELS = $(CHECKS_BUILD)/cells/asap7_cells.v
KIT_VERILOG = $(FLOW_HOME)/platforms/asap7/verilog/stdcell
MACRO_MODELS = tb/macros/tlb_inject_pkg.sv tb/macros/fakeram_256x128.sv tb/macros/fakeram_256x64.sv tb/macros/fakeregfile_64x64.sv
RTL_SOURCES = rtl/tlb_pkg.sv $(filter-out rtl/tlb_pkg.sv,$(RTL_FILES))
SIM_LINES = '^(PASS|FAIL|INFO|ERROR)'

.PHONY: checks check-scan check-reset-x check-vt check-utilization check-view-sdc cell-growth ir-layers sweep-bench

checks: check-scan check-reset-x check-vt check-utilization

# CELL MODELS
# The kit's Verilog has RVT cells only, so the LVT and SLVT cells are renamed copies.
$(CELL_MODELS):
	mkdir -p $(@D)
	for vt in R L SL; do \
		sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$vt/g" $(KIT_VERILOG)/asap7sc7p5t_*.v $(KIT_VERILOG)/empty.v; \
	done > $@

# NETLIST OF THE LAYOUT
$(CHECK_NETLIST): $(CHECK_DB)
	mkdir -p $(@D)
	$(call netlist_command,$<,$@)

# SCAN SHIFT
check-scan: $(CELL_MODELS) $(CHECK_NETLIST)
	mkdir -p $(CHECKS_BUILD)/scan
	python3 scripts/scan_record.py --log $(STITCH_LOG) --netlist $(CHECK_NETLIST) --out $(CHECKS_BUILD)/scan/scan_chains.svh
	printf '%s\n' -I$(CHECKS_BUILD)/scan -Iscripts $(CELL_MODELS) $(MACRO_MODELS) $(CHECK_NETLIST) scripts/scan_shift_tb.sv \
		> $(CHECKS_BUILD)/scan/files.f
	$(call simulation_command,$(CHECKS_BUILD)/scan/files.f,scan_shift_tb) > $(CHECKS_BUILD)/scan/sim.log 2>&1 \
		|| { grep -E $(SIM_LINES) $(CHECKS_BUILD)/scan/sim.log; exit 1; }
	grep -E $(SIM_LINES) $(CHECKS_BUILD)/scan/sim.log

# CONTROL OUTPUTS AFTER RESET
# RESET_X_SOURCE=rtl runs the same testbench on the RTL.
check-reset-x: $(CELL_MODELS) $(if $(filter rtl,$(RESET_X_SOURCE)),,$(CHECK_NETLIST))
	mkdir -p $(CHECKS_BUILD)/reset_x
	printf '%s\n' -Irtl -Iscripts $(CELL_MODELS) $(MACRO_MODELS) \
		$(if $(filter rtl,$(RESET_X_SOURCE)),$(RTL_SOURCES),$(CHECK_NETLIST)) scripts/reset_x_tb.sv \
		> $(CHECKS_BUILD)/reset_x/files.f
	$(call simulation_command,$(CHECKS_BUILD)/reset_x/files.f,reset_x_tb) > $(CHECKS_BUILD)/reset_x/sim.log 2>&1 \
		|| { grep -E $(SIM_LINES) $(CHECKS_BUILD)/reset_x/sim.log; exit 1; }
	grep -E $(SIM_LINES) $(CHECKS_BUILD)/reset_x/sim.log

# PURGE RELEASE OF THE SWEEP CONTROLS
# SWEEP_PAGE_SWEEP=rtl/release_1_2/tlb_page_sweep.sv runs the same bench on the released page sweep.
SWEEP_PAGE_SWEEP ?= rtl/tlb_page_sweep.sv

sweep-bench:
	mkdir -p $(CHECKS_BUILD)/sweep
	printf '%s\n' rtl/tlb_pkg.sv $(SWEEP_PAGE_SWEEP) rtl/tlb_sweep.sv tb/sweep/tlb_sweep_tb.sv \
		> $(CHECKS_BUILD)/sweep/files.f
	$(call simulation_command,$(CHECKS_BUILD)/sweep/files.f,tlb_sweep_tb) > $(CHECKS_BUILD)/sweep/sim.log 2>&1 \
		|| { grep -E $(SIM_LINES) $(CHECKS_BUILD)/sweep/sim.log; exit 1; }
	grep -E $(SIM_LINES) $(CHECKS_BUILD)/sweep/sim.log

# THRESHOLD MIX AND UTILIZATION
check-vt: $(CHECK_DEF)
	python3 scripts/check_vt.py --layout $(CHECK_DEF)

check-utilization: $(CHECK_DEF)
	python3 scripts/check_utilization.py --def $(CHECK_DEF)

# SCAN ENABLE IN THE VIEWS' CONSTRAINTS
# Reads the views as they stand in build/views and builds nothing.
check-view-sdc:
	python3 scripts/check_view_sdc.py --views $(foreach revision,$(VIEW_REVISIONS),$(VIEWS_BUILD)/$(revision))

# CELL GROWTH
# The stage layouts are read, never built, so the report can also count another build folder
# (FLOW_BUILD=... SYNTH_BUILD=...).
GROWTH_DEF ?= $(FINAL_DEF)

cell-growth:
	python3 scripts/cell_growth.py --synth $(SYNTH_NETLIST) --floorplan $(FLOORPLAN_DEF) \
		--global-place $(GLOBAL_PLACE_DEF) --placed $(PLACED_DEF) --cts $(CTS_DEF) \
		--global-route $(GLOBAL_ROUTE_DEF) --def $(GROWTH_DEF)

# DROP BY LAYER
# Reads the ir folder of a finished sign-off run made with '--only ir --out IR_RUN'. It measures
# only, so it is not among the checks.
IR_RUN ?= build/so_ir
NET ?= VDD
IR_DEF ?= $(FINAL_DEF)
KIT_LEF = $(FLOW_HOME)/platforms/asap7/lef
IR_LEFS = $(KIT_LEF)/asap7_tech_1x_201209.lef \
	$(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(KIT_LEF)/$(macro).lef)

ir-layers:
	python3 scripts/ir_layers.py --run $(IR_RUN) --net $(NET) --def $(IR_DEF) --lef $(IR_LEFS)

