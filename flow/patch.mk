# FUNCTIONAL PATCH OF THE ROUTED BASE
# Release 1.3's patch of F1. The Makefile no longer includes this file, because the base is laid
# out from rtl/ again. It runs with flow/patch_round.tcl and scripts/patch_cone.py at commit
# 92b932f, where flow/flow.mk defines RELEASED_RTL_FILES.
# The base was laid out from the RTL of release 1.2 (RELEASED_RTL_FILES). The patch stage brings it
# to the fixed RTL without a new layout: the fixed RTL is synthesized with the released settings,
# the fan-in cone of each register whose next state changed is copied from that netlist into the
# routed base, the cells left driving nothing are removed, the new cells are legalized with every
# other cell fixed, and only the touched nets are routed again. The 1.2 GHz rounds start from the
# patched base, and both revisions are signed off against the fixed RTL.
PATCH_SYNTH_BUILD = build/synth_fixed
PATCH_NETLIST = $(PATCH_SYNTH_BUILD)/belperite_tlb.v
PATCH_BUILD = $(FLOW_BUILD)/patch
PATCH_RESULTS = $(FLOW_BUILD)/results/asap7/belperite_tlb/patch
PATCH_EDITS = $(PATCH_BUILD)/edits.tcl
PATCH_SCRIPTS = scripts/patch_cone.py flow/patch_round.tcl flow/eco_round.tcl flow/eco_edits.tcl flow/eco_constraints.tcl \
	flow/eco_report.tcl scripts/eco_changes.py scripts/check_eco_frozen.py
CELL_LEF_DIR = $(FLOW_HOME)/platforms/asap7/lef

# Registers whose next state differs between the released and the fixed RTL, with the change:
# u_page.u_sweep.reads_done keeps a stop that comes with the start (design fault F1).
PATCH_REGISTERS = u_page.u_sweep.reads_done$$_SDFFE_PP0P_

.PHONY: synth-fixed patch equivalence-patch checks-patch

# SYNTHESIS OF THE FIXED RTL
synth-fixed: $(PATCH_NETLIST)

$(PATCH_SYNTH_BUILD)/inputs.sha: content-stamps
	@mkdir -p $(@D)
	@cat $(RTL_FILES) $(FLOW_SDC) tools/synth.tcl | sha256sum | sed 's/$$/ $(STAMP_SETTINGS)/' > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

$(PATCH_NETLIST): $(PATCH_SYNTH_BUILD)/inputs.sha
	rm -rf $(PATCH_SYNTH_BUILD)/stages
	$(call synth_command,$(PATCH_SYNTH_BUILD),$(FLOW_SDC),$(PAGE_WAYS),$(RTL_FILES)) > $(PATCH_SYNTH_BUILD)/synth.log 2>&1 \
		|| (tail -40 $(PATCH_SYNTH_BUILD)/synth.log; exit 1)
	tail -12 $(PATCH_SYNTH_BUILD)/synth.log
	cp $(FLOW_SDC) $(PATCH_SYNTH_BUILD)/belperite_tlb.sdc

# EDIT LIST
$(PATCH_EDITS): $(PATCH_NETLIST) $(FINAL_GDS) scripts/patch_cone.py
	mkdir -p $(@D)
	python3 scripts/patch_cone.py --fixed $(PATCH_NETLIST) --base $(FLOW_RESULTS)/6_final.v --lef-dir $(CELL_LEF_DIR) \
		$(foreach register,$(PATCH_REGISTERS),--register '$(register)') --prefix patch_f1_ --out $@

$(FLOW_BUILD)/patch.sha: $(FLOW_BUILD)/final.sha $(PATCH_EDITS) content-stamps
	@cat $(FLOW_BUILD)/final.sha $(PATCH_EDITS) $(PATCH_SCRIPTS) | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# PATCHED BASE
patch_command = $(call pnr_command,$(abspath $(FLOW_BUILD)),$(abspath $(SYNTH_NETLIST)),FLOW_VARIANT=patch ECO_ROUND=patch $(1))

patch: $(PATCH_RESULTS)/6_final.gds

$(PATCH_RESULTS)/6_final.gds: $(FLOW_BUILD)/patch.sha $(FINAL_GDS)
	rm -rf $(PATCH_RESULTS) $(FLOW_BUILD)/logs/asap7/belperite_tlb/patch $(FLOW_BUILD)/reports/asap7/belperite_tlb/patch
	$(call patch_command,ECO_ROUND_TCL=$(CURDIR)/flow/patch_round.tcl PATCH_EDITS=$(abspath $(PATCH_EDITS)) \
		ECO_START_DB=$(abspath $(FLOW_RESULTS))/6_final.odb \
		ECO_START_SPEF="slow $(abspath $(FLOW_RESULTS))/6_final.spef fast $(abspath $(FLOW_RESULTS))/6_final.spef" \
		run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl RUN_LOG_NAME_STEM=6_0_eco)
	$(call patch_command,do-6_report)
	$(call patch_command,PATCH_EDITS=$(abspath $(PATCH_EDITS)) run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=6_eco_report)
	$(call patch_command,do-gds)
	python3 scripts/eco_changes.py --base $(FLOW_RESULTS)/6_final.def $(PATCH_RESULTS)/6_final.def \
		--list $(PATCH_BUILD)/changes.txt
	python3 scripts/check_eco_frozen.py --base $(FLOW_RESULTS)/6_final.def --round $(PATCH_RESULTS)/6_final.def

# The patched netlist against the fixed RTL.
equivalence-patch: $(PATCH_RESULTS)/6_final.gds
	$(call equivalence_placed_recipe,$(PATCH_BUILD),$(PAGE_WAYS),$(RTL_FILES),$(PATCH_RESULTS)/6_final.odb,$(PATCH_SYNTH_BUILD)/stages)

# Scan shift and the four-state reset run on the patched netlist.
checks-patch: $(PATCH_RESULTS)/6_final.gds
	$(MAKE) check-scan check-reset-x check-vt check-utilization CHECKS_BUILD=build/checks_patch \
		CHECK_DB=$(PATCH_RESULTS)/6_final.odb CHECK_DEF=$(PATCH_RESULTS)/6_final.def
