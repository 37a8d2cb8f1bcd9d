# Belperite-TLB build
SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: all test ci bench mutants function signoff model clean checks-placed checks-routed

all: place

include tools/tools.mk
include flow/flow.mk
include flow/eco.mk
include flow/views.mk
include model/model.mk
include scripts/checks.mk

# FUNCTION
bench:
	signoff run signoff/belperite_tlb.toml --only lock,design,bench --out build/signoff_bench

mutants:
	signoff run signoff/belperite_tlb.toml --only mutants --out build/signoff_mutants

function:
	signoff run signoff/belperite_tlb.toml --only lock,design,bench,mutants,coverage --out build/signoff_function

# CONTINUOUS INTEGRATION
test ci: function sweep-bench place early check-floorplan checks-placed equivalence equivalence-placed \
	final route-report equivalence-routed checks-routed

# OWN CHECKS ON THE PLACED DESIGN
checks-placed: check-scan check-reset-x check-vt check-utilization

# OWN CHECKS ON THE ROUTED DESIGN
checks-routed: final
	$(MAKE) check-scan check-reset-x check-vt check-utilization \
		CHECK_DB=$(FLOW_RESULTS)/6_final.odb CHECK_DEF=$(FLOW_RESULTS)/6_final.def

# SIGN-OFF
# Rebuilds every stage that changed, with the ECO rounds and the views of both
# revisions, runs the own checks, then the whole sign-off of each revision.
# SIGNOFF_ARGS holds the release bars by default; both revisions run, and the target fails if
# either verdict is not SIGNOFF PASS.
SIGNOFF_ARGS ?= --release -j 6
signoff: final route-report equivalence-routed checks-routed \
	eco equivalence-eco$(ECO_LAST) views
	status=0; \
	signoff run signoff/belperite_tlb.toml $(SIGNOFF_ARGS) || status=1; \
	signoff run signoff/belperite_tlb_1200.toml -D round=eco$(ECO_LAST) $(SIGNOFF_ARGS) || status=1; \
	exit $$status

# DESIGN FILE OF THE 1.2 GHZ REVISION
# design.json with the clock at 833.3 ps, so that the bench and the power workload run at the
# revision's period. The file is committed; this rule writes it again.
design_1200.json: design.json
	python3 -c "import json; d = json.load(open('design.json')); \
		[c.update(period_ns=0.8333, target_ns=0.8333) for c in d['clocks'] if c['port'] == 'clk']; \
		open('$@', 'w').write(json.dumps(d, indent=2) + '\n')"

clean:
	rm -rf build/flow build/signoff* build/synth
