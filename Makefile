SHELL := /bin/bash
.SHELLFLAGS := -o pipefail -c
.DELETE_ON_ERROR:
.DEFAULT_GOAL := synth

# DESIGN
TOP := rotuma_crf
RTL_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
SDC_FILE := constraints/rotuma_crf.sdc
CHAIN_COUNT ?=
BUILD_DIR := build
THREADS := 8

# CONTENT STAMPS
# A stage depends on a stamp that holds a hash of its inputs' content and settings. The stamp is
# rewritten only when that hash changes, so a stage is redone on new content and never on a new date.
define content_stamp
	@mkdir -p $(@D)
	@{ sha256sum $(1); echo '$(2)'; } | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

.PHONY: FORCE
FORCE:

# TOOLS
# Synthesis comes first because the other includes name its netlist in their prerequisites.
include tools/synth.mk
include $(filter-out tools/synth.mk,$(sort $(wildcard tools/*.mk)))

# TARGETS
.PHONY: synth synth-chains synth-units equiv equiv-layout bench model clean

synth: $(SYNTH_NETLIST)

synth-chains: $(CHAIN_TRIAL_NETLISTS)

synth-units: $(SYNTH_UNITS_DIR)/$(TOP).v

equiv: $(EQUIV_PASSED)

equiv-layout: $(EQUIV_LAYOUT_DIR)/passed

bench:
	signoff run signoff/$(TOP).toml -j $(THREADS) --only lock,design,bench --out $(BUILD_DIR)/signoff_bench

clean::
	rm -rf $(BUILD_DIR)/signoff_bench

# LAYOUT
ifneq ($(wildcard flow/layout.mk),)
include flow/layout.mk
else
.PHONY: floorplan place
floorplan place:
	@echo "$@: flow/layout.mk is missing" >&2
	@exit 1
endif

# HAND-OFF VIEWS
include flow/handoff.mk

# OWN CHECKS
include checks/checks.mk

# SIGN-OFF
# Everything from the RTL to GDS, the whole sign-off run and the own checks on
# the final layout. Each step runs even when an earlier one fails, and the
# summary names the file behind every figure and fails unless all passed.
FINAL_CHECKS := CHECK_NETLIST=$(BUILD_DIR)/layout/6_final.v CHECK_DEF=$(BUILD_DIR)/layout/6_final.def \
  CHECK_SPEF=$(BUILD_DIR)/layout/6_final.spef CHECK_CHAINS=$(BUILD_DIR)/layout/scan_chains_cts.txt

# SIGNOFF_FLAGS=--record renews runs/signoff.csv from the run.
SIGNOFF_FLAGS ?=

.PHONY: signoff
signoff:
	$(MAKE) gds picture-routed picture-clock handoff
	-signoff run signoff/$(TOP).toml $(SIGNOFF_FLAGS) --out $(BUILD_DIR)/signoff_full > $(BUILD_DIR)/signoff_full.log 2>&1
	-$(MAKE) -k own-checks $(FINAL_CHECKS) > $(BUILD_DIR)/own_checks.log 2>&1
	-$(MAKE) clock-report > $(BUILD_DIR)/clock_report.log 2>&1
	-$(MAKE) ir-map > $(BUILD_DIR)/ir_map.log 2>&1
	python3 checks/figures.py $(BUILD_DIR)

# MODEL
ifneq ($(wildcard model/model.mk),)
include model/model.mk
else
model:
	@echo "model: model/model.mk is missing" >&2
	@exit 1
endif
