ifndef TOOLS_MK_INCLUDED
TOOLS_MK_INCLUDED := 1

GATESYN ?= gatesyn
LAYPNR ?= /usr/local/bin/laypnr
EQCHECK ?= eqcheck
TOOL_THREADS ?= 8

ASAP7_LIB_DIR = $(FLOW_HOME)/platforms/asap7/lib/NLDM
SRAM_LIBS = $(foreach macro,fakeram_256x128 fakeram_256x64 fakeregfile_64x64,$(ASAP7_LIB_DIR)/$(macro).lib)
LVT_SS_LIBS = $(ASAP7_LIB_DIR)/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
              $(ASAP7_LIB_DIR)/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
              $(ASAP7_LIB_DIR)/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
              $(ASAP7_LIB_DIR)/asap7sc7p5t_OA_LVT_SS_nldm_211120.lib.gz \
              $(ASAP7_LIB_DIR)/asap7sc7p5t_SIMPLE_LVT_SS_nldm_211120.lib.gz
ALL_SS_LIBS = $(foreach vt,LVT RVT SLVT,$(subst _LVT_,_$(vt)_,$(LVT_SS_LIBS))) $(SRAM_LIBS)

# SYNTHESIS
# $(1) output folder, $(2) constraints, $(3) PAGE_WAYS, $(4) RTL files
synth_command = NUM_CORES=$(TOOL_THREADS) SCAN_EN_FREE=1 $(GATESYN) tools/synth.tcl $(1) $(2) $(3) $(4)

# EQUIVALENCE
# $(1) folder of the synthesis run, $(2) PAGE_WAYS, $(3) RTL files. The job runs in the real
# folder of the build link, with its inputs one folder below.
reference_command = $(GATESYN) ref --top belperite_tlb -G PAGE_WAYS=$(2) $(foreach lib,$(ALL_SS_LIBS),--lib $(lib)) \
	--findings $(1)/eq/ref.findings -o $(1)/eq/ref.v $(3)
define eqcheck_job
input_paths:
  - ['eq/ref.v', 'eq/ref.v.boxes']
  - ['eq/belperite_tlb.v', 'eq/ref.v.boxes']
verilog_design1_top: 'belperite_tlb'
verilog_design2_top: 'belperite_tlb'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(ALL_SS_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
hints: ['stages']
constants: {scan_en: 0}
budget_wall_s: 1800
endef
export eqcheck_job
eqcheck_command = cd $(realpath $(1)) && $(EQCHECK) --config eq/job.yaml

# $(1) folder of the synthesis run, $(2) PAGE_WAYS, $(3) RTL files, $(4) netlist
define equivalence_recipe
	rm -rf $(1)/eq
	mkdir -p $(1)/eq
	$(call reference_command,$(1),$(2),$(3))
	cp $(4) $(1)/eq/belperite_tlb.v
	echo "$$eqcheck_job" > $(1)/eq/job.yaml
	$(call eqcheck_command,$(1))
endef

# PLACE AND ROUTE
# $(1) WORK_HOME of the run, $(2) netlist, $(3) targets of the stock flow. repair_timing.tcl is
# read before each timing repair after the tree, and routed_repair.tcl after detailed routing.
pnr_command = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
	DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(1) SYNTH_NETLIST_FILES=$(2) \
	OPENROAD_EXE=$(LAYPNR) NUM_CORES=$(TOOL_THREADS) \
	REPAIR_TIMING_TCL=$(CURDIR)/tools/repair_timing.tcl PRE_GLOBAL_ROUTE_TCL=$(CURDIR)/tools/repair_timing.tcl \
	POST_DETAIL_ROUTE_TCL=$(CURDIR)/tools/routed_repair.tcl \
	DONT_USE_CELLS="*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* FAx1*" $(3)

# $(1) database, $(2) DEF
def_command = ODB_FILE=$(1) DEF_FILE=$(2) $(LAYPNR) -no_splash -threads $(TOOL_THREADS) -exit flow/write_def.tcl

# EQUIVALENCE OF THE PLACED NETLIST
# $(1) folder of the flow run, $(2) PAGE_WAYS, $(3) RTL files, $(4) placed database, $(5) the
# synthesis stages, which guide the search. The stitched
# chains drive scan_out, which the RTL ties low, so scan_out leaves both sides and scan_en is held
# at 0. The flow's netlist gets scan_out as an inner wire. Without a reset to start from the search
# found no relation between the registers, so the run starts from four cycles of reset.
define eqcheck_placed_job
input_paths:
  - ['eq/ref.v', 'eq/ref.v.boxes']
  - ['eq/belperite_tlb.v', 'eq/ref.v.boxes']
verilog_design1_top: 'belperite_tlb'
verilog_design2_top: 'belperite_tlb'
liberty_files: [$(subst $(space),$(comma) ,$(foreach lib,$(ALL_SS_LIBS),'$(lib)'))]
mode: replace
golden_x: free
coarse_cells: true
clock: ['clk']
constants: {scan_en: 0}
reset: {rst_n: 0}
reset_cycles: 4
hints: ['stages']
threads: $(TOOL_THREADS)
budget_wall_s: 1800
endef
export eqcheck_placed_job

define equivalence_placed_recipe
	rm -rf $(1)/eq
	mkdir -p $(1)/eq
	ODB_FILE=$(4) VERILOG_FILE=$(1)/eq/placed.v $(LAYPNR) -no_splash -threads $(TOOL_THREADS) -exit flow/write_verilog.tcl
	sed -E -e '1,/\);/ {/^ *scan_out,$$/d}' -e 's/^ *output \[15:0\] scan_out;/ wire [15:0] scan_out;/' \
		$(1)/eq/placed.v > $(1)/eq/belperite_tlb.v
	$(GATESYN) ref --top belperite_tlb -G PAGE_WAYS=$(2) $(foreach lib,$(ALL_SS_LIBS),--lib $(lib)) \
		--remove-port scan_out --findings $(1)/eq/ref.findings -o $(1)/eq/ref.v $(3)
	rm -rf $(1)/stages
	cp -r $(5) $(1)/stages
	echo "$$eqcheck_placed_job" > $(1)/eq/job.yaml
	cd "$$(realpath $(1))" && $(EQCHECK) --config eq/job.yaml
endef

comma := ,
empty :=
space := $(empty) $(empty)

endif
