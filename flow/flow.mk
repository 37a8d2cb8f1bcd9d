include tools/tools.mk

PAGE_WAYS ?= 8
RTL_FILES ?= $(sort $(wildcard rtl/*.sv))
FLOW_SDC = constraints/belperite_tlb.sdc
SYNTH_BUILD ?= build/synth
FLOW_BUILD ?= build/flow
FLOW_RESULTS = $(FLOW_BUILD)/results/asap7/belperite_tlb/base
FLOW_LOGS = $(FLOW_BUILD)/logs/asap7/belperite_tlb/base
SYNTH_NETLIST = $(SYNTH_BUILD)/belperite_tlb.v
FLOORPLAN_DEF = $(FLOW_RESULTS)/2_floorplan.def
GLOBAL_PLACE_DEF = $(FLOW_RESULTS)/3_3_place_gp.def
PLACED_DEF = $(FLOW_RESULTS)/3_place.def
CTS_DEF = $(FLOW_RESULTS)/4_cts.def
GLOBAL_ROUTE_DEF = $(FLOW_RESULTS)/5_1_grt.def
ROUTED_DEF = $(FLOW_RESULTS)/5_route.def
FINAL_DEF = $(FLOW_RESULTS)/6_final.def
FINAL_GDS = $(FLOW_RESULTS)/6_final.gds
FLOW_OBJECTS = $(FLOW_BUILD)/objects/asap7/belperite_tlb/base
PICTURE = build/pictures/belperite_tlb.png

FLOORPLAN_SCRIPTS = flow/config.mk flow/fastroute.tcl flow/outline.tcl flow/scan_swap.tcl flow/floorplan.tcl flow/tapcell.tcl flow/pdn.tcl \
	flow/layer_rc.tcl tools/tools.mk
PLACE_SCRIPTS = flow/scan_stitch.tcl flow/place_repair.tcl
CTS_SCRIPTS = flow/pre_cts.tcl flow/post_cts.tcl flow/scan_restitch.tcl tools/repair_timing.tcl
ROUTE_SCRIPTS = scripts/check_global_route.py tools/routed_repair.tcl
FINAL_SCRIPTS = flow/final_image.tcl flow/release_port_nets.tcl

# The functional period is the constraints' default unless CLOCK_PERIOD_PS is given in ps.
STAMP_SETTINGS = PAGE_WAYS=$(PAGE_WAYS) CLOCK_PERIOD_PS=$(CLOCK_PERIOD_PS)

.PHONY: synth floorplan place place-report cts route final route-report early equivalence equivalence-placed \
	equivalence-routed check-floorplan content-stamps base-833 picture

# CONTENT STAMPS
# A stamp is rewritten only when the hash of its inputs changes, so a stage is redone when
# an input's content changes and not when a file is merely touched.
$(SYNTH_BUILD)/inputs.sha: content-stamps
	@mkdir -p $(@D)
	@cat $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl | sha256sum | sed 's/$$/ $(STAMP_SETTINGS)/' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_BUILD)/floorplan.sha: $(SYNTH_NETLIST) content-stamps
	@mkdir -p $(@D)
	@cat $(SYNTH_NETLIST) $(FLOW_SDC) $(FLOORPLAN_SCRIPTS) | sha256sum | sed 's/$$/ $(STAMP_SETTINGS)/' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_BUILD)/place.sha: $(FLOW_BUILD)/floorplan.sha content-stamps
	@cat $(FLOW_BUILD)/floorplan.sha $(PLACE_SCRIPTS) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_BUILD)/cts.sha: $(FLOW_BUILD)/place.sha content-stamps
	@cat $(FLOW_BUILD)/place.sha $(CTS_SCRIPTS) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_BUILD)/route.sha: $(FLOW_BUILD)/cts.sha content-stamps
	@cat $(FLOW_BUILD)/cts.sha $(ROUTE_SCRIPTS) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(FLOW_BUILD)/final.sha: $(FLOW_BUILD)/route.sha content-stamps
	@cat $(FLOW_BUILD)/route.sha $(FINAL_SCRIPTS) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# SYNTHESIS
synth: $(SYNTH_NETLIST)

$(SYNTH_NETLIST): $(SYNTH_BUILD)/inputs.sha
	rm -rf $(SYNTH_BUILD)/stages
	$(call synth_command,$(SYNTH_BUILD),$(FLOW_SDC),$(PAGE_WAYS),$(RTL_FILES)) > $(SYNTH_BUILD)/synth.log 2>&1 \
		|| (tail -40 $(SYNTH_BUILD)/synth.log; exit 1)
	tail -12 $(SYNTH_BUILD)/synth.log
	cp $(FLOW_SDC) $(SYNTH_BUILD)/belperite_tlb.sdc

# FLOORPLAN
floorplan: $(FLOORPLAN_DEF)

$(FLOORPLAN_DEF): $(FLOW_BUILD)/floorplan.sha
	rm -rf $(FLOW_RESULTS) $(FLOW_LOGS) $(FLOW_BUILD)/reports $(FLOW_BUILD)/objects
	$(call pnr_command,$(abspath $(FLOW_BUILD)),$(abspath $(SYNTH_NETLIST)),do-yosys-canonicalize do-yosys do-1_synth do-floorplan)
	$(call def_command,$(FLOW_RESULTS)/2_floorplan.odb,$@)

# PLACEMENT
place: $(PLACED_DEF)

$(PLACED_DEF): $(FLOW_BUILD)/place.sha $(FLOORPLAN_DEF)
	$(call pnr_command,$(abspath $(FLOW_BUILD)),$(abspath $(SYNTH_NETLIST)),do-place)
	$(call def_command,$(FLOW_RESULTS)/3_3_place_gp.odb,$(GLOBAL_PLACE_DEF))
	$(call def_command,$(FLOW_RESULTS)/3_place.odb,$@)

# CLOCK TREE
cts: $(CTS_DEF)

$(CTS_DEF): $(FLOW_BUILD)/cts.sha $(PLACED_DEF)
	rm -f $(FLOW_RESULTS)/4_* $(FLOW_LOGS)/4_*
	$(call pnr_command,$(abspath $(FLOW_BUILD)),$(abspath $(SYNTH_NETLIST)),do-cts)
	$(call def_command,$(FLOW_RESULTS)/4_cts.odb,$@)

# ROUTING
# Detailed routing starts only from a global route without overflow, or with the overflow listed
# as open in signoff/pending, and with setup nearly met.
route: $(ROUTED_DEF)

$(ROUTED_DEF): $(FLOW_BUILD)/route.sha $(CTS_DEF)
	rm -f $(FLOW_RESULTS)/5_* $(FLOW_LOGS)/5_*
	$(call pnr_command,$(abspath $(FLOW_BUILD)),$(abspath $(SYNTH_NETLIST)),do-grt)
	$(call def_command,$(FLOW_RESULTS)/5_1_grt.odb,$(GLOBAL_ROUTE_DEF))
	python3 scripts/check_global_route.py --log $(FLOW_LOGS)/5_1_grt.log --pending signoff/pending \
		--report $(FLOW_BUILD)/reports/asap7/belperite_tlb/base/5_global_route.rpt --setup-floor -10
	$(call pnr_command,$(abspath $(FLOW_BUILD)),$(abspath $(SYNTH_NETLIST)),do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc)
	$(call def_command,$(FLOW_RESULTS)/5_route.odb,$@)

# FINAL DATABASE AND GDS
# The SRAMs have no layout and stay black boxes in the merged GDS.
final: $(FINAL_GDS)

$(FINAL_GDS): $(FLOW_BUILD)/final.sha $(ROUTED_DEF)
	rm -f $(FLOW_RESULTS)/6_* $(FLOW_LOGS)/6_*
	$(call pnr_command,$(abspath $(FLOW_BUILD)),$(abspath $(SYNTH_NETLIST)),do-finish do-gds)

# REPORTS
place-report: $(PLACED_DEF)
	$(call pnr_command,$(abspath $(FLOW_BUILD)),$(abspath $(SYNTH_NETLIST)),run RUN_SCRIPT=$(CURDIR)/flow/report_timing.tcl RUN_LOG_NAME_STEM=3_report)
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(PLACED_DEF) IMAGE_FILE=$(abspath $(FLOW_BUILD))/placed.png \
		openroad -no_splash -exit flow/layout_image.tcl

route-report: $(ROUTED_DEF)
	$(call pnr_command,$(abspath $(FLOW_BUILD)),$(abspath $(SYNTH_NETLIST)),run RUN_SCRIPT=$(CURDIR)/flow/report_routed.tcl RUN_LOG_NAME_STEM=5_report)
	python3 scripts/check_global_route.py --log $(FLOW_LOGS)/5_1_grt.log --pending signoff/pending \
		--drc $(FLOW_BUILD)/reports/asap7/belperite_tlb/base/5_route_drc.rpt \
		--slack $(FLOW_BUILD)/reports/asap7/belperite_tlb/base/route_slack.txt
	QT_QPA_PLATFORM=offscreen DEF_FILE=$(ROUTED_DEF) IMAGE_FILE=$(abspath $(FLOW_BUILD))/routed.png \
		openroad -no_splash -exit flow/final_image.tcl

# PICTURE OF THE ROUTED BLOCK
picture: $(PICTURE)

$(PICTURE): $(FINAL_GDS) scripts/layout_picture.py
	mkdir -p $(@D)
	python3 scripts/layout_picture.py --def $(FINAL_DEF) --tech $(FLOW_OBJECTS)/klayout.lyt --out $@

# ROUTED BASE AT 1.2 GHZ
# The routed base revision timed at 833.3 ps at SS, from the functional constraints as
# sign-off's mode func reads them. The layout is not changed.
BASE_833_BUILD = $(FLOW_BUILD)/base_833

base-833: $(ROUTED_DEF)
	mkdir -p $(BASE_833_BUILD)
	$(call pnr_command,$(abspath $(FLOW_BUILD)),$(abspath $(SYNTH_NETLIST)),run RUN_SCRIPT=$(CURDIR)/flow/report_period.tcl \
		RUN_LOG_NAME_STEM=5_report_833 CORNERS=slow CLOCK_PERIOD_PS=833.3 SCAN_EN_FREE=0 \
		PERIOD_REPORT_DIR=$(abspath $(BASE_833_BUILD))) > $(BASE_833_BUILD)/report.log 2>&1 \
		|| { tail -20 $(BASE_833_BUILD)/report.log; exit 1; }
	cat $(BASE_833_BUILD)/summary.txt

# CHECKS
early: $(PLACED_DEF)
	signoff run signoff/belperite_tlb.toml --early $(PLACED_DEF)

check-floorplan: $(PLACED_DEF)
	python3 scripts/check_floorplan.py --config flow/config.mk --floorplan $(FLOORPLAN_DEF) --placed $(PLACED_DEF)

equivalence-placed: $(PLACED_DEF)
	$(call equivalence_placed_recipe,$(FLOW_BUILD),$(PAGE_WAYS),$(RTL_FILES),$(FLOW_RESULTS)/3_place.odb,$(SYNTH_BUILD)/stages)

equivalence-routed: $(FINAL_GDS)
	$(call equivalence_placed_recipe,$(FLOW_BUILD)/routed,$(PAGE_WAYS),$(RTL_FILES),$(FLOW_RESULTS)/6_final.odb,$(SYNTH_BUILD)/stages)

equivalence: $(SYNTH_NETLIST)
	$(call equivalence_recipe,$(SYNTH_BUILD),$(PAGE_WAYS),$(RTL_FILES),$(SYNTH_NETLIST))
