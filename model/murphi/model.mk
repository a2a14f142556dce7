MODEL_SOURCE := model/murphi
MODEL_BUILD := build/model
RUMUR ?= rumur
MODEL_CC ?= gcc
MODEL_THREADS := 4
RUMUR_FLAGS := --threads $(MODEL_THREADS) --deadlock-detection stuttering --colour off
MODEL_CFLAGS := -O2 -mcx16 -pthread

# SIZES
# Each run is a copy of a model with some constants changed (NAME=VALUE).
MSG_A :=
MSG_B := NUM_CLUSTERS=4 NUM_LINES=1 NUM_NODES=4
MSG_C := NUM_CLUSTERS=2 NUM_ENTRIES=2 NUM_NODES=2 MAX_OUTSTANDING=2
PIPE_A := NUM_ENTRIES=2
PIPE_B := PRELOAD=1 REQUEST_BUDGET=3

# BUILD AND RUN
# model_variant: run name, model, constant settings
define model_variant
	mkdir -p $(MODEL_BUILD)
	cp $(MODEL_SOURCE)/$(2).m $(MODEL_BUILD)/$(1).m
	for setting in $(3); do \
	  name=$${setting%%=*}; \
	  value=$${setting#*=}; \
	  grep -q "^  $$name: [0-9]*;" $(MODEL_BUILD)/$(1).m || { echo "$(1): no constant $$name"; exit 1; }; \
	  sed -i "s/^  $$name: [0-9]*;/  $$name: $$value;/" $(MODEL_BUILD)/$(1).m; \
	done
	$(RUMUR) $(RUMUR_FLAGS) --output $(MODEL_BUILD)/$(1).c $(MODEL_BUILD)/$(1).m
	$(MODEL_CC) $(MODEL_CFLAGS) -o $(MODEL_BUILD)/$(1) $(MODEL_BUILD)/$(1).c
endef

# A checked size must end with no error, every cover hit.
define model_pass
	$(call model_variant,$(1),$(2),$(3))
	$(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1 || { tail -60 $(MODEL_BUILD)/$(1).log; exit 1; }
	grep -q "No error found" $(MODEL_BUILD)/$(1).log
	@echo "$(1): `grep 'states, ' $(MODEL_BUILD)/$(1).log`"
endef

# A fault variant must end with an error trace.
define model_fault
	$(call model_variant,$(1),$(2),$(3))
	! $(MODEL_BUILD)/$(1) > $(MODEL_BUILD)/$(1).log 2>&1
	grep -q "error trace for the error" $(MODEL_BUILD)/$(1).log
	@echo "$(1): `grep -A2 'error trace for the error' $(MODEL_BUILD)/$(1).log | tail -1`"
endef

.PHONY: model model-msg model-pipe

model: model-msg model-pipe

model-msg:
	$(call model_pass,msg_a,dir_msg,$(MSG_A))
	$(call model_pass,msg_b,dir_msg,$(MSG_B))
	$(call model_pass,msg_c,dir_msg,$(MSG_C))
	$(call model_fault,msg_fault1,dir_msg,$(MSG_A) FAULT=1)
	$(call model_fault,msg_fault2,dir_msg,$(MSG_A) FAULT=2)
	$(call model_fault,msg_fault3,dir_msg,$(MSG_A) FAULT=3)
	$(call model_fault,msg_fault4,dir_msg,$(MSG_A) FAULT=4)
	$(call model_fault,msg_fault5,dir_msg,$(MSG_A) FAULT=5)

model-pipe:
	$(call model_pass,pipe_a,dir_pipe,$(PIPE_A))
	$(call model_pass,pipe_b,dir_pipe,$(PIPE_B))
	$(call model_fault,pipe_fault1,dir_pipe,$(PIPE_A) FAULT=1)
	$(call model_fault,pipe_fault2,dir_pipe,$(PIPE_A) FAULT=2)
	$(call model_fault,pipe_fault3,dir_pipe,$(PIPE_B) FAULT=3)
	$(call model_fault,pipe_fault4,dir_pipe,$(PIPE_A) FAULT=4)
	$(call model_fault,pipe_fault5,dir_pipe,$(PIPE_B) FAULT=5)
	$(call model_fault,pipe_fault6,dir_pipe,$(PIPE_B) FAULT=6)
	$(call model_fault,pipe_fault7,dir_pipe,$(PIPE_B) FAULT=7)
