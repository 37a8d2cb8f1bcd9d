# Belperite-TLB build
SHELL := /bin/bash
ROOT  := $(CURDIR)
BUILD := $(ROOT)/build

.PHONY: all test ci bench signoff model clean

all: place

include tools/tools.mk
include flow/flow.mk
include model/model.mk
include scripts/checks.mk

# FUNCTION
bench:
	signoff run signoff/belperite_tlb.toml --only lock,design,bench --out build/signoff_bench

mutants:
	signoff run signoff/belperite_tlb.toml --only mutants --out build/signoff_mutants

# CONTINUOUS INTEGRATION
test ci: bench place early check-floorplan equivalence

# SIGN-OFF
signoff:
	signoff run signoff/belperite_tlb.toml

clean:
	rm -rf build/flow build/signoff* build/synth
