# PROTOCOL MODELS

MODEL_DIR     := build/model
MODEL_THREADS := 4
MODEL_LIMIT   := 300
MODEL_CFLAGS  := -std=c11 -O2 -mcx16
RUMUR_FLAGS   := --deadlock-detection stuck --threads $(MODEL_THREADS) --colour off

MESSAGE_FAULTS  := 1 2 3 4 5 6 7 8 9
PIPELINE_FAULTS := 1 2 3 4 5 6

.PHONY: model model-faults rumur-installed
.NOTPARALLEL: model model-faults

model: $(MODEL_DIR)/messages.log $(MODEL_DIR)/pipeline.log $(MODEL_DIR)/pipeline_unbounded.log
	@grep -H "states, " $^

rumur-installed:
	@command -v rumur > /dev/null || apt-get install -y rumur || (apt-get update && apt-get install -y rumur)

$(MODEL_DIR):
	mkdir -p $@

# $(1) run name, $(2) model, $(3) constant settings as sed expressions
define model_run
$(MODEL_DIR)/$(1).log: model/$(2).m model/model.mk | $(MODEL_DIR) rumur-installed
	sed $(3) model/$(2).m > $(MODEL_DIR)/$(1).m
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$(1).c $(MODEL_DIR)/$(1).m
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1) $(MODEL_DIR)/$(1).c -lpthread
	timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(1) > $(MODEL_DIR)/$(1).out 2>&1 \
	  || { grep -v "thread [0-9]*:" $(MODEL_DIR)/$(1).out | tail -40; exit 1; }
	grep -v "thread [0-9]*:\|further liveness" $(MODEL_DIR)/$(1).out > $$@
endef

set_constant = -e 's/^  $(1) *: [0-9]*;/  $(1) : $(2);/'

$(eval $(call model_run,messages,messages,-e ''))
$(eval $(call model_run,pipeline,pipeline,-e ''))
$(eval $(call model_run,pipeline_unbounded,pipeline,$(call set_constant,INJECTIONS,0) $(call set_constant,LOOKUPS,0)))

# FAULT RUNS
# Each earlier form of the protocol must fail, and its trace is kept.
define fault_run
$(MODEL_DIR)/$(1)_fault$(2).log: model/$(1).m model/model.mk | $(MODEL_DIR) rumur-installed
	sed $(call set_constant,FAULT,$(2)) model/$(1).m > $(MODEL_DIR)/$(1)_fault$(2).m
	rumur $(RUMUR_FLAGS) --output $(MODEL_DIR)/$(1)_fault$(2).c $(MODEL_DIR)/$(1)_fault$(2).m
	cc $(MODEL_CFLAGS) -o $(MODEL_DIR)/$(1)_fault$(2) $(MODEL_DIR)/$(1)_fault$(2).c -lpthread
	! timeout $(MODEL_LIMIT) $(MODEL_DIR)/$(1)_fault$(2) > $(MODEL_DIR)/$(1)_fault$(2).out 2>&1
	grep -q "error trace" $(MODEL_DIR)/$(1)_fault$(2).out
	grep -v "thread [0-9]*:" $(MODEL_DIR)/$(1)_fault$(2).out > $$@
endef

$(foreach fault,$(MESSAGE_FAULTS),$(eval $(call fault_run,messages,$(fault))))
$(foreach fault,$(PIPELINE_FAULTS),$(eval $(call fault_run,pipeline,$(fault))))

model-faults: $(foreach fault,$(MESSAGE_FAULTS),$(MODEL_DIR)/messages_fault$(fault).log) \
              $(foreach fault,$(PIPELINE_FAULTS),$(MODEL_DIR)/pipeline_fault$(fault).log)
	@for log in $^; do echo "$$log: $$(sed -n '/error trace for/{n;n;p;}' $$log | tr -d '\t')"; done
