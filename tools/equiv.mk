# EQUIVALENCE TOOL
EQUIV_TOOL := eqcheck
EQUIV_WALL_S := 3600

# The checker refuses paths through a link and inputs in its own folder, so the job runs in the
# resolved build folder with copies of its inputs one folder below.
EQUIV_DIR := $(or $(realpath $(BUILD_DIR)),$(abspath $(BUILD_DIR)))/eqcheck
EQUIV_PASSED := $(EQUIV_DIR)/passed
EQUIV_INPUTS = $(SYNTH_NETLIST) $(SYNTH_REFERENCE) $(SYNTH_REFERENCE).boxes $(SYNTH_REFERENCE_FINDINGS) \
  $(SYNTH_HINTS)/hints.lec tools/equiv.mk

comma := ,
empty :=
space := $(empty) $(empty)
quoted_list = [$(subst $(space),$(comma)$(space),$(foreach item,$(1),'$(item)'))]

$(EQUIV_DIR)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(EQUIV_INPUTS),$(SYNTH_LIBERTY) $(EQUIV_WALL_S))

# An x that the RTL leaves open (a read past the end of an array, say) must be free to take any
# value in the netlist, or the proof fails on values that no simulation of the RTL defines.
$(EQUIV_DIR)/job.yaml: $(EQUIV_DIR)/inputs.sha256
	@mkdir -p $(@D)
	@golden_x=free; \
	 if grep -qE '^(x|undriven|full_case|parallel_case) ' $(SYNTH_REFERENCE_FINDINGS); then golden_x=dont_care; fi; \
	 { echo "input_paths:"; \
	   echo "  - ['inputs/reference.v', 'inputs/reference.v.boxes']"; \
	   echo "  - ['inputs/$(TOP).v', 'inputs/reference.v.boxes']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   echo "liberty_files: $(call quoted_list,$(strip $(SYNTH_LIBERTY)))"; \
	   echo "mode: replace"; \
	   echo "golden_x: $$golden_x"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'apb_clk']"; \
	   echo "control_rule: off"; \
	   echo "clock_gates: as_enables"; \
	   echo "hints: ['inputs/hints']"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: $(EQUIV_TOOL).log"; \
	} > $@

# Only exit status 0 is a proof. Status 2 (no answer) fails like a difference.
$(EQUIV_PASSED): $(EQUIV_DIR)/job.yaml
	rm -rf $(EQUIV_DIR)/inputs $@
	mkdir -p $(EQUIV_DIR)/inputs
	cp -r $(SYNTH_NETLIST) $(SYNTH_REFERENCE) $(SYNTH_REFERENCE).boxes $(SYNTH_HINTS) $(EQUIV_DIR)/inputs/
	cd $(EQUIV_DIR) && $(EQUIV_TOOL) --config job.yaml > run.out 2>&1; \
	  status=$$?; grep -h 'Verdict' run.out; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit status $$status" >&2; exit 1; fi
	grep -h 'Verdict' $(EQUIV_DIR)/run.out > $@

.PHONY: eqcheck
eqcheck: equiv

# LAYOUT NETLIST
# The placed netlist is proved equal to the synthesized one, which the job above proves equal to
# the RTL. Both keep the synthesized register names, so the proof pairs registers by name. Scan is
# compared in functional use: both test inputs are held at 0, and the scan outputs, which
# synthesis ties low and the stitched chains drive, are taken off both designs.
EQUIV_LAYOUT_NETLIST ?= $(BUILD_DIR)/layout/3_place.v
# From the clock tree on, the netlist holds SLVT clock gates, the routed one LVT flops from the
# routed repair and fill cells.
EQUIV_LAYOUT_LIBERTY := $(SYNTH_LIBERTY) $(foreach flavour,LVT SLVT,$(wildcard $(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_SEQ_$(flavour)_SS_nldm_*.lib))
EQUIV_IGNORED_CELLS := TAPCELL_ASAP7_75t_R $(foreach flavour,R L SL,FILLER_ASAP7_75t_$(flavour) FILLERxp5_ASAP7_75t_$(flavour))
EQUIV_LAYOUT_DIR := $(or $(realpath $(BUILD_DIR)),$(abspath $(BUILD_DIR)))/eqcheck_layout
EQUIV_DROP_SCAN_OUT := python3 -c 'import re, sys; text = open(sys.argv[1]).read(); \
  head, end, body = text.partition(");"); \
  head = re.sub(r",\s*scan_out\b|\bscan_out\s*,", "", head, count=1); \
  body = re.sub(r"output\s+(\[[^]]*\]\s*)?scan_out\s*;", r"wire \1scan_out;", body, count=1); \
  open(sys.argv[2], "w").write(head + end + body)'

$(EQUIV_LAYOUT_DIR)/inputs.sha256: $(EQUIV_LAYOUT_NETLIST) $(SYNTH_NETLIST) FORCE
	$(call content_stamp,$(EQUIV_LAYOUT_NETLIST) $(SYNTH_NETLIST) $(SYNTH_REFERENCE).boxes tools/equiv.mk,$(EQUIV_LAYOUT_LIBERTY) $(EQUIV_WALL_S))

$(EQUIV_LAYOUT_DIR)/passed: $(EQUIV_LAYOUT_DIR)/inputs.sha256 $(EQUIV_PASSED)
	rm -rf $(@D)/inputs $@
	mkdir -p $(@D)/inputs
	cp $(SYNTH_REFERENCE).boxes $(@D)/inputs/boxes.v
	$(EQUIV_DROP_SCAN_OUT) $(SYNTH_NETLIST) $(@D)/inputs/synthesized.v
	$(EQUIV_DROP_SCAN_OUT) $(EQUIV_LAYOUT_NETLIST) $(@D)/inputs/placed.v
	@{ echo "input_paths:"; \
	   echo "  - ['inputs/synthesized.v', 'inputs/boxes.v']"; \
	   echo "  - ['inputs/placed.v', 'inputs/boxes.v']"; \
	   echo "verilog_design1_top: '$(TOP)'"; \
	   echo "verilog_design2_top: '$(TOP)'"; \
	   echo "liberty_files: $(call quoted_list,$(strip $(EQUIV_LAYOUT_LIBERTY)))"; \
	   echo "ignored_cells: $(call quoted_list,$(EQUIV_IGNORED_CELLS))"; \
	   echo "mode: replace"; \
	   echo "coarse_cells: true"; \
	   echo "clock: ['clk', 'apb_clk']"; \
	   echo "constants: {scan_en: 0, scan_mode: 0}"; \
	   echo "control_rule: off"; \
	   echo "clock_gates: as_enables"; \
	   echo "threads: $(THREADS)"; \
	   echo "budget_wall_s: $(EQUIV_WALL_S)"; \
	   echo "report_json: report.json"; \
	   echo "log_file: $(EQUIV_TOOL).log"; \
	} > $(@D)/job.yaml
	cd $(@D) && $(EQUIV_TOOL) --config job.yaml > run.out 2>&1; \
	  status=$$?; grep -h 'Verdict' run.out; \
	  if [ $$status -ne 0 ]; then echo "equivalence: exit status $$status" >&2; exit 1; fi
	grep -h 'Verdict' $(@D)/run.out > $@

.PHONY: eqcheck-layout
eqcheck-layout: $(EQUIV_LAYOUT_DIR)/passed

clean::
	rm -rf $(EQUIV_DIR) $(EQUIV_LAYOUT_DIR)
