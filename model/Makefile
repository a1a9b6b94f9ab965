# Model checking

MODEL_DIR := $(patsubst %/,%,$(dir $(lastword $(MAKEFILE_LIST))))
MODEL_BUILD ?= $(MODEL_DIR)/../build/model
RUN_MODEL := $(MODEL_DIR)/run_model.sh

# Pinned so that every run explores the same states in the same order
export THREADS ?= 2
export TIME_LIMIT ?= 300

PROTOCOL := $(MODEL_DIR)/miss_protocol.m
PIPELINE := $(MODEL_DIR)/step_pipeline.m
PIPELINE_FLAGS := RUMUR_FLAGS=--deadlock-detection=off

# Configurations of the message model
PROTOCOL_WALKS := CONTEXTS=3 ENTRIES=1 READS=1 RESETS=0 FLUSHES=0 PORT_STAGES=0
PROTOCOL_FLUSH := CONTEXTS=2 ENTRIES=1 READS=1 RESETS=0 FLUSHES=1 PORT_STAGES=0
PROTOCOL_RESETS := CONTEXTS=2 ENTRIES=1 READS=3 RESETS=2 FLUSHES=0 PORT_STAGES=1

# Configurations of the pipeline model
PIPELINE_A := REVISION=0 ENTRIES=1 PROBES=4
PIPELINE_A_ENTRIES := REVISION=0 ENTRIES=2 PROBES=3
PIPELINE_A_FLUSH := REVISION=0 ENTRIES=1 PROBES=3 FLUSHES=1
PIPELINE_A_RESET := REVISION=0 ENTRIES=1 PROBES=3 RESETS=1
PIPELINE_B := REVISION=1 ENTRIES=1 PROBES=4
PIPELINE_B_ENTRIES := REVISION=1 ENTRIES=2 PROBES=3 MASKS=1
PIPELINE_B_SAFETY := REVISION=1 ENTRIES=2 PROBES=4 MASKS=1 END_CHECK=0
PIPELINE_B_FLUSH := REVISION=1 ENTRIES=1 PROBES=3 FLUSHES=1
PIPELINE_B_RESET := REVISION=1 ENTRIES=1 PROBES=3 RESETS=1

.PHONY: model model-faults

model:
	@$(RUN_MODEL) $(PROTOCOL) protocol_walks $(MODEL_BUILD) pass $(PROTOCOL_WALKS)
	@$(RUN_MODEL) $(PROTOCOL) protocol_flush $(MODEL_BUILD) pass $(PROTOCOL_FLUSH)
	@$(RUN_MODEL) $(PROTOCOL) protocol_resets $(MODEL_BUILD) pass $(PROTOCOL_RESETS)
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_a $(MODEL_BUILD) pass $(PIPELINE_A)
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_a_entries $(MODEL_BUILD) pass $(PIPELINE_A_ENTRIES)
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_a_flush $(MODEL_BUILD) pass $(PIPELINE_A_FLUSH)
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_a_reset $(MODEL_BUILD) pass $(PIPELINE_A_RESET)
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_b $(MODEL_BUILD) pass $(PIPELINE_B)
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_b_entries $(MODEL_BUILD) pass $(PIPELINE_B_ENTRIES)
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_b_safety $(MODEL_BUILD) pass $(PIPELINE_B_SAFETY)
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_b_flush $(MODEL_BUILD) pass $(PIPELINE_B_FLUSH)
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_b_reset $(MODEL_BUILD) pass $(PIPELINE_B_RESET)

# Each seeded fault must be caught
model-faults:
	@$(RUN_MODEL) $(PROTOCOL) protocol_fault1 $(MODEL_BUILD) fail $(PROTOCOL_WALKS) FAULT=1
	@$(RUN_MODEL) $(PROTOCOL) protocol_fault2 $(MODEL_BUILD) fail $(PROTOCOL_WALKS) FAULT=2
	@$(RUN_MODEL) $(PROTOCOL) protocol_fault3 $(MODEL_BUILD) fail $(PROTOCOL_RESETS) FAULT=3
	@$(RUN_MODEL) $(PROTOCOL) protocol_fault4 $(MODEL_BUILD) fail $(PROTOCOL_FLUSH) FAULT=4
	@$(RUN_MODEL) $(PROTOCOL) protocol_fault5 $(MODEL_BUILD) fail $(PROTOCOL_WALKS) FAULT=5
	@$(RUN_MODEL) $(PROTOCOL) protocol_fault6 $(MODEL_BUILD) fail $(PROTOCOL_RESETS) FAULT=6
	@$(RUN_MODEL) $(PROTOCOL) protocol_fault7 $(MODEL_BUILD) fail $(PROTOCOL_RESETS) FAULT=7
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_fault1 $(MODEL_BUILD) fail $(PIPELINE_A) FAULT=1
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_fault2 $(MODEL_BUILD) fail $(PIPELINE_A) FAULT=2
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_fault3 $(MODEL_BUILD) fail $(PIPELINE_A) FAULT=3
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_fault4 $(MODEL_BUILD) fail $(PIPELINE_A_ENTRIES) FAULT=4
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_fault5 $(MODEL_BUILD) fail $(PIPELINE_A) FAULT=5
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_fault6 $(MODEL_BUILD) fail $(PIPELINE_A) FAULT=6
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_fault7 $(MODEL_BUILD) fail $(PIPELINE_B_ENTRIES) FAULT=7
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_fault8 $(MODEL_BUILD) fail $(PIPELINE_A_RESET) FAULT=8
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_fault9 $(MODEL_BUILD) fail $(PIPELINE_B_SAFETY) FAULT=9
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_fault10 $(MODEL_BUILD) fail $(PIPELINE_A_FLUSH) FAULT=10
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_fault11 $(MODEL_BUILD) fail $(PIPELINE_A) FAULT=11
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_fault12 $(MODEL_BUILD) fail $(PIPELINE_A) FAULT=12
	@$(PIPELINE_FLAGS) $(RUN_MODEL) $(PIPELINE) pipeline_fault13 $(MODEL_BUILD) fail $(PIPELINE_A) FAULT=13
