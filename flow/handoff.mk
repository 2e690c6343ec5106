# HAND-OFF SETTINGS
HANDOFF_DIR := $(BUILD_DIR)/handoff
HANDOFF_THREADS := 4
HANDOFF_CORNERS := SS FF
HANDOFF_MODES := func shift
HANDOFF_ODB := $(LAYOUT_DIR)/6_final.odb
HANDOFF_ENV = FINAL_ODB=$(HANDOFF_ODB) HANDOFF_DIR=$(HANDOFF_DIR) HANDOFF_THREADS=$(HANDOFF_THREADS)
HANDOFF_VIEWS_DIR := views
STA := sta

HANDOFF_VIEWS := $(HANDOFF_DIR)/rotuma_crf.gds $(HANDOFF_DIR)/rotuma_crf.lef \
  $(HANDOFF_DIR)/rotuma_crf.v $(HANDOFF_DIR)/rotuma_crf_lvs.v \
  $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rotuma_crf_$(corner).lib $(HANDOFF_DIR)/rotuma_crf_$(corner).spef) \
  $(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rotuma_crf_$(mode)_$(corner).sdc))
COMMITTED_VIEWS := $(HANDOFF_VIEWS_DIR)/rotuma_crf.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_VIEWS_DIR)/rotuma_crf_$(corner).lib)

.PHONY: handoff views handoff-check handoff-check-negative

handoff: $(HANDOFF_VIEWS)

# handoff_run: script in flow/, log file, command, optional environment
define handoff_run
	@mkdir -p $(HANDOFF_DIR)
	$(HANDOFF_ENV) $(4) $(3) flow/$(1) > $(2) 2>&1 || { tail -20 $(2) >&2; exit 1; }
endef

# GDS
$(HANDOFF_DIR)/rotuma_crf.gds: $(LAYOUT_DIR)/6_final.gds
	@mkdir -p $(@D)
	cp $< $@

# PARASITICS
# The routed stages extract the final layout as sign-off does (flow/extract.tcl), so the hand-off
# takes that file. ASAP7 has one set of extraction rules, so the fast corner's file is a copy of
# the slow one's.
$(HANDOFF_DIR)/rotuma_crf_SS.spef: $(HANDOFF_ODB)
	@mkdir -p $(@D)
	cp $(LAYOUT_DIR)/6_final.spef $@

$(HANDOFF_DIR)/rotuma_crf_FF.spef: $(HANDOFF_DIR)/rotuma_crf_SS.spef
	cp $< $@

# ABSTRACT AND NETLISTS
$(HANDOFF_DIR)/rotuma_crf.lef $(HANDOFF_DIR)/rotuma_crf.v $(HANDOFF_DIR)/rotuma_crf_lvs.v &: $(HANDOFF_ODB) flow/handoff_layout.tcl
	$(call handoff_run,handoff_layout.tcl,$(HANDOFF_DIR)/layout.log,$(HANDOFF_RUN))

# CONSTRAINTS
define handoff_sdc_rule
$(HANDOFF_DIR)/rotuma_crf_$(1)_$(2).sdc: $(HANDOFF_ODB) $(HANDOFF_DIR)/rotuma_crf_$(2).spef $(SDC_FILE) flow/handoff_sdc.tcl
	$$(call handoff_run,handoff_sdc.tcl,$(HANDOFF_DIR)/sdc_$(1)_$(2).log,$$(HANDOFF_RUN),HANDOFF_MODE=$(1) HANDOFF_CORNER=$(2) HANDOFF_SPEF=$(HANDOFF_DIR)/rotuma_crf_$(2).spef BLOCK_SDC=$(SDC_FILE))
endef
$(foreach mode,$(HANDOFF_MODES),$(foreach corner,$(HANDOFF_CORNERS),$(eval $(call handoff_sdc_rule,$(mode),$(corner)))))

# TIMING MODELS
$(HANDOFF_DIR)/rotuma_crf_%.lib: $(HANDOFF_ODB) $(HANDOFF_DIR)/rotuma_crf_%.spef $(HANDOFF_DIR)/rotuma_crf_func_%.sdc flow/handoff_liberty.tcl
	$(call handoff_run,handoff_liberty.tcl,$(HANDOFF_DIR)/liberty_$*.log,$(HANDOFF_MODEL_RUN),HANDOFF_CORNER=$* HANDOFF_SPEF=$(HANDOFF_DIR)/rotuma_crf_$*.spef HANDOFF_SDC=$(HANDOFF_DIR)/rotuma_crf_func_$*.sdc)

# COMMITTED VIEWS
# The abstract and the models are kept in the repository. Sign-off holds them equal to the ones
# just built, and this target renews them.
views: $(HANDOFF_DIR)/rotuma_crf.lef $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_DIR)/rotuma_crf_$(corner).lib)
	@mkdir -p $(HANDOFF_VIEWS_DIR)
	cp $^ $(HANDOFF_VIEWS_DIR)/

# WRAPPER CHECK
# The block is timed flat on its routed netlist under its own constraints and under the hand-off
# ones, and as its model inside a wrapper under the hand-off ones. Each port's setup slack at SS
# and hold slack at FF must agree between the three.
HANDOFF_CHECK_DIR := $(HANDOFF_DIR)/check
HANDOFF_TOLERANCE := 10
HANDOFF_CHECK_ENV = HANDOFF_NETLIST=$(HANDOFF_DIR)/rotuma_crf.v CHECK_WRAPPER=$(HANDOFF_CHECK_DIR)/wrapper.v BLOCK_SDC=$(SDC_FILE)

$(HANDOFF_CHECK_DIR)/wrapper.v: $(HANDOFF_DIR)/rotuma_crf.v flow/handoff_wrapper.py
	@mkdir -p $(@D)
	python3 flow/handoff_wrapper.py $< $@

# handoff_check_side: own, block or model, corner, model file, result folder
define handoff_check_side
	@mkdir -p $(4)
	$(HANDOFF_CHECK_ENV) CHECK_SIDE=$(1) CHECK_CORNER=$(2) CHECK_DIR=$(4) HANDOFF_LIBERTY=$(3) \
	  HANDOFF_SPEF=$(HANDOFF_DIR)/rotuma_crf_$(2).spef HANDOFF_SDC=$(HANDOFF_DIR)/rotuma_crf_func_$(2).sdc \
	  $(STA) -no_splash -exit flow/handoff_check.tcl > $(4)/$(1)_$(2).log 2>&1 \
	  || { tail -20 $(4)/$(1)_$(2).log >&2; exit 1; }
endef

$(HANDOFF_CHECK_DIR)/block_%.tsv: $(HANDOFF_DIR)/rotuma_crf.v $(HANDOFF_DIR)/rotuma_crf_%.spef $(HANDOFF_DIR)/rotuma_crf_func_%.sdc flow/handoff_check.tcl
	$(call handoff_check_side,block,$*,,$(HANDOFF_CHECK_DIR))

$(HANDOFF_CHECK_DIR)/own_%.tsv: $(HANDOFF_DIR)/rotuma_crf.v $(HANDOFF_DIR)/rotuma_crf_%.spef $(SDC_FILE) flow/handoff_check.tcl
	$(call handoff_check_side,own,$*,,$(HANDOFF_CHECK_DIR))

$(HANDOFF_CHECK_DIR)/model_%.tsv: $(HANDOFF_CHECK_DIR)/wrapper.v $(HANDOFF_DIR)/rotuma_crf_%.lib $(HANDOFF_DIR)/rotuma_crf_func_%.sdc flow/handoff_check.tcl
	$(call handoff_check_side,model,$*,$(HANDOFF_DIR)/rotuma_crf_$*.lib,$(HANDOFF_CHECK_DIR))

# Its exceptions are the reset pins, whose bound ignores the clock latency that the model
# counts into every check.
HANDOFF_EXCEPT := rst_n apb_rst_n

handoff-check: $(foreach side,own block model,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/$(side)_$(corner).tsv))
	python3 flow/handoff_compare.py --tolerance $(HANDOFF_TOLERANCE) --except "$(HANDOFF_EXCEPT)" $(HANDOFF_CHECK_DIR) \
	  | tee $(HANDOFF_CHECK_DIR)/comparison.txt

# The fast model timed at SS must fail the comparison.
HANDOFF_NEGATIVE_DIR := $(HANDOFF_CHECK_DIR)/negative
HANDOFF_KEPT_SIDES := $(foreach side,own block,$(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF_CHECK_DIR)/$(side)_$(corner).tsv)) \
  $(HANDOFF_CHECK_DIR)/model_FF.tsv
handoff-check-negative: $(HANDOFF_KEPT_SIDES) $(HANDOFF_CHECK_DIR)/wrapper.v $(HANDOFF_DIR)/rotuma_crf_FF.lib
	@mkdir -p $(HANDOFF_NEGATIVE_DIR)
	cp $(HANDOFF_KEPT_SIDES) $(HANDOFF_NEGATIVE_DIR)/
	$(call handoff_check_side,model,SS,$(HANDOFF_DIR)/rotuma_crf_FF.lib,$(HANDOFF_NEGATIVE_DIR))
	@if python3 flow/handoff_compare.py --tolerance $(HANDOFF_TOLERANCE) --except "$(HANDOFF_EXCEPT)" \
	    $(HANDOFF_NEGATIVE_DIR) > $(HANDOFF_NEGATIVE_DIR)/comparison.txt; then \
	  echo "handoff-check-negative: the comparison passed the fast model at SS" >&2; exit 1; \
	fi
	@tail -4 $(HANDOFF_NEGATIVE_DIR)/comparison.txt
	@echo "handoff-check-negative: failed as expected"

clean::
	rm -rf $(HANDOFF_DIR)
