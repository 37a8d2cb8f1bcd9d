# The 1.2 GHz revision is the base's routed database after the timing ECO
# rounds in flow/eco/, each round a file roundN.tcl that flow/eco_round.tcl runs on the database of
# the round before, with the edit commands of flow/eco_edits.tcl.
ECO_PERIOD_PS ?= 833.3
ECO_ROUNDS := $(shell ls flow/eco/round*.tcl 2>/dev/null | sed 's/[^0-9]//g' | sort -n)
ECO_LAST := $(lastword $(ECO_ROUNDS))
ECO_SCRIPTS = flow/eco_round.tcl flow/eco_edits.tcl flow/eco_constraints.tcl flow/eco_report.tcl scripts/eco_changes.py scripts/check_eco_frozen.py
FLOW_PLATFORM_RESULTS = $(FLOW_BUILD)/results/asap7/belperite_tlb
ECO_SIGNOFF = signoff/belperite_tlb_1200.toml
LOGIC_CHECKS = lock,design,size,equiv,rtl,structure,crossings,frozen

eco_results = $(FLOW_PLATFORM_RESULTS)/eco$(1)
eco_previous = $(if $(filter 1,$(1)),base,eco$(shell expr $(1) - 1))
eco_command = $(call pnr_command,$(abspath $(FLOW_BUILD)),$(abspath $(SYNTH_NETLIST)),FLOW_VARIANT=eco$(1) \
	CLOCK_PERIOD_PS=$(ECO_PERIOD_PS) ECO_ROUND=$(1) $(2))

# The base has one extraction for both corners, and every round one for each corner.
eco_start_spef = $(foreach corner,slow fast,$(corner) $(abspath $(FLOW_PLATFORM_RESULTS)/$(call eco_previous,$(1)))/$(if $(filter 1,$(1)),6_final.spef,6_final_$(corner).spef))

ECO_DEFS = $(foreach round,$(ECO_ROUNDS),$(call eco_results,$(round))/6_final.def)

.PHONY: eco eco-changes check-eco-frozen net-changes $(foreach round,$(ECO_ROUNDS),eco$(round) equivalence-eco$(round) logic-eco$(round))

eco: $(if $(ECO_LAST),eco$(ECO_LAST))

# ROUND N
# The round edits the cells, routes the nets it touched, fills, and gives the database, DEF,
# netlist, GDS and one extraction for each corner in results/.../ecoN, like the base's final stage.
define eco_round_rules
$(FLOW_BUILD)/eco$(1).sha: $(FLOW_BUILD)/$(if $(filter 1,$(1)),final,eco$(shell expr $(1) - 1)).sha content-stamps
	@cat $$< flow/eco/round$(1).tcl $(ECO_SCRIPTS) | sha256sum | sed 's/$$$$/ ECO_PERIOD_PS=$(ECO_PERIOD_PS)/' > $$@.new
	@cmp -s $$@.new $$@ && rm $$@.new || mv $$@.new $$@

$(call eco_results,$(1))/6_final.gds: $(FLOW_BUILD)/eco$(1).sha $(FLOW_PLATFORM_RESULTS)/$(call eco_previous,$(1))/6_final.gds
	rm -rf $(call eco_results,$(1)) $(FLOW_BUILD)/logs/asap7/belperite_tlb/eco$(1) $(FLOW_BUILD)/reports/asap7/belperite_tlb/eco$(1)
	$(call eco_command,$(1),ECO_ROUND_TCL=$(CURDIR)/flow/eco/round$(1).tcl \
		ECO_START_DB=$(abspath $(FLOW_PLATFORM_RESULTS))/$(call eco_previous,$(1))/6_final.odb \
		ECO_START_SPEF="$(call eco_start_spef,$(1))" \
		run RUN_SCRIPT=$(CURDIR)/flow/eco_round.tcl RUN_LOG_NAME_STEM=6_0_eco)
	$(call eco_command,$(1),do-6_report)
	$(call eco_command,$(1),run RUN_SCRIPT=$(CURDIR)/flow/eco_report.tcl RUN_LOG_NAME_STEM=6_eco_report)
	$(call eco_command,$(1),do-gds)
	mkdir -p $(FLOW_BUILD)/eco$(1)
	python3 scripts/eco_changes.py --base $(FLOW_RESULTS)/6_final.def \
		$(foreach round,$(shell seq 1 $(1)),$(call eco_results,$(round))/6_final.def) --list $(FLOW_BUILD)/eco$(1)/changes.txt
	python3 scripts/check_eco_frozen.py --base $(FLOW_RESULTS)/6_final.def --round $(call eco_results,$(1))/6_final.def

eco$(1): $(call eco_results,$(1))/6_final.gds

# The round's netlist against the RTL, by the project's equivalence job and by sign-off's logic
# checks, which also compare the round with the base ([frozen]).
equivalence-eco$(1): $(call eco_results,$(1))/6_final.gds
	$$(call equivalence_placed_recipe,$(FLOW_BUILD)/eco$(1),$(PAGE_WAYS),$(RTL_FILES),$(call eco_results,$(1))/6_final.odb,$(SYNTH_BUILD)/stages)

logic-eco$(1): $(call eco_results,$(1))/6_final.gds
	signoff run $(ECO_SIGNOFF) -D round=eco$(1) --only $(LOGIC_CHECKS) --out build/signoff_eco$(1)_logic
endef
$(foreach round,$(ECO_ROUNDS),$(eval $(call eco_round_rules,$(round))))

# CHECKS OF THE LAST ROUND
# Cells added, removed, resized and moved in each round, with the budget judged on the cells
# changed in any round, and the supply wiring, macros, taps, rows and placement blockages
# against the base. Both read the DEFs as they stand.
eco-changes:
	python3 scripts/eco_changes.py --base $(FLOW_RESULTS)/6_final.def $(ECO_DEFS)

check-eco-frozen:
	python3 scripts/check_eco_frozen.py --base $(FLOW_RESULTS)/6_final.def --round $(call eco_results,$(ECO_LAST))/6_final.def

# NETS CHANGED, AS THE LAYOUTS SHOW THEM
# The last round against the base: every net with other wiring (the nets the router was given and
# any neighbour that it moved), new or gone.
net-changes:
	mkdir -p $(FLOW_BUILD)/eco$(ECO_LAST)
	python3 scripts/net_changes.py --base $(FLOW_RESULTS)/6_final.def $(call eco_results,$(ECO_LAST))/6_final.def \
		--list $(FLOW_BUILD)/eco$(ECO_LAST)/nets.txt
