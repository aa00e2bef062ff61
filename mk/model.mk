# PROTOCOL MODELS
MODEL_DIR ?= build/model
MODEL_TIMEOUT ?= 300
MODEL_THREADS ?= 4

# Each run is a model file, the constants it overrides and its planted faults.
model_messages_order_source := protocol/cplt_messages.m
model_messages_order_set := ERRORS=0
model_messages_order_faults := 3 5 6

model_messages_errors_source := protocol/cplt_messages.m
model_messages_errors_set := WRITES=0 NUM_TAGS=2
model_messages_errors_faults := 1 2 4

model_pipeline_source := protocol/cplt_pipeline.m
model_pipeline_set :=
model_pipeline_faults := 1 2 3 4

MODEL_RUNS := messages_order messages_errors pipeline

model_name = $(word 1,$(subst =, ,$(1)))
model_value = $(word 2,$(subst =, ,$(1)))
model_sed = $(foreach s,$(1),-e 's/^  $(call model_name,$(s)) : [0-9]*;/  $(call model_name,$(s)) : $(call model_value,$(s));/')

# model_build RUN FAULT
define model_build
	mkdir -p $(MODEL_DIR)
	sed $(call model_sed,$(model_$(1)_set) FAULT=$(2)) $(model_$(1)_source) > $(MODEL_DIR)/$(1)_$(2).m
	rumur --quiet --threads $(MODEL_THREADS) --output $(MODEL_DIR)/$(1)_$(2).c $(MODEL_DIR)/$(1)_$(2).m
	cc -O2 -mcx16 -o $(MODEL_DIR)/$(1)_$(2) $(MODEL_DIR)/$(1)_$(2).c -lpthread
endef

# A run passes only when the checker finishes in time and finds no error.
define model_rules
.PHONY: model-$(1)
model-$(1):
	$(call model_build,$(1),0)
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1)_0 > $(MODEL_DIR)/$(1)_0.out
	grep -q "No error found" $(MODEL_DIR)/$(1)_0.out
	@echo "$(1): `grep 'states, ' $(MODEL_DIR)/$(1)_0.out | tail -1`"

# A planted fault passes only when the checker reports an error trace.
.PHONY: model-$(1)-faults
model-$(1)-faults:
	@for fault in $(model_$(1)_faults); do \
	  $(MAKE) --no-print-directory model-$(1)-fault FAULT_NUMBER=$$$$fault || exit 1; \
	done

.PHONY: model-$(1)-fault
model-$(1)-fault:
	$(call model_build,$(1),$(FAULT_NUMBER))
	timeout $(MODEL_TIMEOUT) $(MODEL_DIR)/$(1)_$(FAULT_NUMBER) > $(MODEL_DIR)/$(1)_$(FAULT_NUMBER).out; test $$$$? -eq 1
	grep -q "error trace" $(MODEL_DIR)/$(1)_$(FAULT_NUMBER).out
	@echo "$(1) fault $(FAULT_NUMBER): `grep -m1 -A2 'error trace for' $(MODEL_DIR)/$(1)_$(FAULT_NUMBER).out | tail -1`"
endef

$(foreach run,$(MODEL_RUNS),$(eval $(call model_rules,$(run))))

.PHONY: model model-faults
model: $(foreach run,$(MODEL_RUNS),model-$(run))
model-faults: $(foreach run,$(MODEL_RUNS),model-$(run)-faults)
