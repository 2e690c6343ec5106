# SYNTHESIS TOOL
SYNTH_TOOL := gatesyn
SYNTH_SCRIPT := tools/synth.tcl
SYNTH_PLATFORM := $(FLOW_HOME)/platforms/asap7
SYNTH_DIR := $(BUILD_DIR)/syn
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_REFERENCE := $(SYNTH_DIR)/reference.v
SYNTH_REFERENCE_FINDINGS := $(SYNTH_DIR)/reference.findings
SYNTH_HINTS := $(SYNTH_DIR)/hints
SIGNOFF_SDC_HELPER := /opt/signoff/sdc.tcl

# SS libraries in the order that synthesis reads them, which the equivalence job repeats.
SYNTH_LIB_DIR := $(SYNTH_PLATFORM)/lib/NLDM
SYNTH_LIBERTY := \
  $(foreach vt,RVT LVT SLVT, \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_INVBUF_$(vt)_SS_nldm_220122.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_SIMPLE_$(vt)_SS_nldm_211120.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_AO_$(vt)_SS_nldm_211120.lib.gz \
    $(SYNTH_LIB_DIR)/asap7sc7p5t_OA_$(vt)_SS_nldm_211120.lib.gz) \
  $(SYNTH_LIB_DIR)/asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib \
  $(SYNTH_LIB_DIR)/fakeram7_64x256.lib \
  $(SYNTH_LIB_DIR)/fakeram_256x64.lib

SYNTH_INPUTS = $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT) tools/synth.mk $(SIGNOFF_SDC_HELPER)

# run_synthesis: output folder, parameter assignments
define run_synthesis
	rm -rf $(1)/stages $(1)/hints
	@mkdir -p $(1)
	@start=$$(date +%s); \
	SYNTH_TOP=$(TOP) SYNTH_OUT=$(1) SYNTH_PLATFORM=$(SYNTH_PLATFORM) SYNTH_THREADS=$(THREADS) \
	SYNTH_LIBERTY="$(strip $(SYNTH_LIBERTY))" SYNTH_RTL="$(RTL_FILES)" SYNTH_SDC=$(SDC_FILE) \
	SYNTH_PARAMETERS="$(2)" SIGNOFF_MODE=func $(3) \
	  $(SYNTH_TOOL) $(SYNTH_SCRIPT) > $(1)/synth.log 2>&1 \
	  || { grep -E 'ERROR|FLOW-04' $(1)/synth.log >&2; exit 1; }; \
	echo "wall_s $$(( $$(date +%s) - start ))" >> $(1)/summary.txt
	@grep -E 'FLOW-040|PROOF-001' $(1)/synth.log
	@cat $(1)/summary.txt
endef

# MAIN NETLIST
SYNTH_PARAMETERS := $(if $(CHAIN_COUNT),CHAIN_COUNT=$(CHAIN_COUNT))

$(SYNTH_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),$(SYNTH_PARAMETERS) $(SYNTH_LIBERTY))

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	$(call run_synthesis,$(SYNTH_DIR),$(SYNTH_PARAMETERS))

# CHAIN COUNT TRIALS
CHAIN_TRIALS := 8 16 32
CHAIN_TRIAL_NETLISTS := $(foreach count,$(CHAIN_TRIALS),$(BUILD_DIR)/syn_chains/$(count)/$(TOP).v)

.PRECIOUS: $(BUILD_DIR)/syn_chains/%/inputs.sha256
$(BUILD_DIR)/syn_chains/%/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),CHAIN_COUNT=$* $(SYNTH_LIBERTY))

$(BUILD_DIR)/syn_chains/%/$(TOP).v: $(BUILD_DIR)/syn_chains/%/inputs.sha256
	$(call run_synthesis,$(@D),CHAIN_COUNT=$*)

# CELLS BY UNIT
# The units are kept as modules only to count their cells; the flat netlist above is the one laid out.
SYNTH_UNIT_MODULES := crf_ingress crf_crc32c crf_order crf_records crf_ackpath crf_fbuf crf_pbuf \
  crf_apb crf_regs crf_reset_ctrl
SYNTH_UNITS_DIR := $(BUILD_DIR)/syn_units

$(SYNTH_UNITS_DIR)/inputs.sha256: FORCE
	$(call content_stamp,$(SYNTH_INPUTS),units $(SYNTH_UNIT_MODULES) $(SYNTH_LIBERTY))

$(SYNTH_UNITS_DIR)/$(TOP).v: $(SYNTH_UNITS_DIR)/inputs.sha256
	$(call run_synthesis,$(@D),$(SYNTH_PARAMETERS),SYNTH_UNITS="$(SYNTH_UNIT_MODULES)")

clean::
	rm -rf $(SYNTH_DIR) $(BUILD_DIR)/syn_chains $(SYNTH_UNITS_DIR)
