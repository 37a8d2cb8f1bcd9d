# Hand-off views of both revisions: base (the routed base, 1.15 GHz) and eco (the last ECO round,
# 1.2 GHz).
VIEWS_BUILD = build/views
VIEW_REVISIONS = base $(if $(ECO_LAST),eco)
VIEW_SCRIPTS = flow/views_layout.tcl flow/views_timing.tcl flow/eco_constraints.tcl
TYPICAL_LIBS = $(subst _SS_,_TT_,$(ALL_SS_LIBS))

view_results = $(if $(filter base,$(1)),$(FLOW_RESULTS),$(call eco_results,$(ECO_LAST)))
view_period = $(if $(filter eco,$(1)),CLOCK_PERIOD_PS=$(ECO_PERIOD_PS))

# The layout flow's settings leave scan_en free (SCAN_EN_FREE=1), so the functional views set it to
# 0 and hold scan_en low, as sign-off's mode func does.
FUNC_MODE = SCAN_EN_FREE=0

view_command = $(call pnr_command,$(abspath $(FLOW_BUILD)),$(abspath $(SYNTH_NETLIST)),FLOW_VARIANT=views_$(1) \
	VIEW_DB=$(abspath $(call view_results,$(1)))/6_final.odb VIEW_DIR=$(abspath $(VIEWS_BUILD)/$(1)) $(2))

# $(1) revision, $(2) corner as the file names give it, $(3) the flow's name of the corner
view_model = $(call view_command,$(1),CORNERS=$(3) TYPICAL_LIB_FILES="$(TYPICAL_LIBS)" $(call view_period,$(1)) $(FUNC_MODE) \
	PROJECT_SDC=$(abspath $(VIEWS_BUILD)/$(1))/work/model.sdc VIEW_SPEF=$(abspath $(VIEWS_BUILD)/$(1))/belperite_tlb_$(2).spef \
	VIEW_LIB=$(abspath $(VIEWS_BUILD)/$(1))/belperite_tlb_$(2).lib run RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl \
	RUN_LOG_NAME_STEM=model_$(2))

.PHONY: views

views: $(foreach revision,$(VIEW_REVISIONS),$(VIEWS_BUILD)/$(revision)/SHA256SUMS)

$(FLOW_BUILD)/views.sha: content-stamps
	@mkdir -p $(@D)
	@cat flow/views.mk scripts/check_view_sdc.py $(VIEW_SCRIPTS) $(FLOW_SDC) constraints/belperite_tlb_shift.sdc | sha256sum > $@.new
	@cmp -s $@.new $@ && rm $@.new || mv $@.new $@

# REVISION
# Database, DEF, GDS and netlist are the flow's own. Each Liberty view is written in a session with
# its corner alone, from the functional constraints without set_driving_cell, because the driver
# would be counted into every arc. The func constraints are written as sign-off reads mode func and
# the shift constraints as the layout reads them.
define view_rules
$(VIEWS_BUILD)/$(1)/SHA256SUMS: $(call view_results,$(1))/6_final.gds $(FLOW_BUILD)/views.sha
	rm -rf $(VIEWS_BUILD)/$(1) $(FLOW_BUILD)/logs/asap7/belperite_tlb/views_$(1)
	mkdir -p $(VIEWS_BUILD)/$(1)/work
	cp $(call view_results,$(1))/6_final.odb $(VIEWS_BUILD)/$(1)/belperite_tlb.odb
	cp $(call view_results,$(1))/6_final.def $(VIEWS_BUILD)/$(1)/belperite_tlb.def
	cp $(call view_results,$(1))/6_final.gds $(VIEWS_BUILD)/$(1)/belperite_tlb.gds
	cp $(call view_results,$(1))/6_final.v $(VIEWS_BUILD)/$(1)/belperite_tlb.v
	grep -v '^set_driving_cell' $(FLOW_SDC) > $(VIEWS_BUILD)/$(1)/work/model.sdc
	$(call view_command,$(1),CORNERS=slow run RUN_SCRIPT=$(CURDIR)/flow/views_layout.tcl RUN_LOG_NAME_STEM=layout)
	$(call view_command,$(1),CORNERS=slow $(call view_period,$(1)) $(FUNC_MODE) PROJECT_SDC=$(abspath $(FLOW_SDC)) \
		VIEW_SPEF=$(abspath $(VIEWS_BUILD)/$(1))/belperite_tlb_ss.spef VIEW_SDC_OUT=$(abspath $(VIEWS_BUILD)/$(1))/belperite_tlb_func.sdc \
		run RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=sdc_func)
	$(call view_command,$(1),CORNERS=slow PROJECT_SDC=$(abspath constraints/belperite_tlb_shift.sdc) \
		VIEW_SPEF=$(abspath $(VIEWS_BUILD)/$(1))/belperite_tlb_ss.spef VIEW_SDC_OUT=$(abspath $(VIEWS_BUILD)/$(1))/belperite_tlb_shift.sdc \
		run RUN_SCRIPT=$(CURDIR)/flow/views_timing.tcl RUN_LOG_NAME_STEM=sdc_shift)
	python3 scripts/check_view_sdc.py --views $(VIEWS_BUILD)/$(1)
	$(call view_model,$(1),ss,slow)
	$(call view_model,$(1),tt,typical)
	$(call view_model,$(1),ff,fast)
	rm -rf $(VIEWS_BUILD)/$(1)/work
	cd $(VIEWS_BUILD)/$(1) && sha256sum belperite_tlb* > SHA256SUMS
endef
$(foreach revision,$(VIEW_REVISIONS),$(eval $(call view_rules,$(revision))))
