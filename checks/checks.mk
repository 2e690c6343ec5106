# OWN CHECKS
CHECK_DIR := $(BUILD_DIR)/checks
CHECK_THREADS := 4
CHECK_NETLIST ?= $(LAYOUT_DIR)/3_place.v
CHECK_DEF ?= $(LAYOUT_DIR)/3_place.def
CHECK_SPEF ?=
CHECK_CHAINS ?= $(LAYOUT_DIR)/scan_chains.txt
RESET_NETLIST ?= $(SYNTH_NETLIST)

OPENROAD ?= openroad

CELL_MODEL_DIR := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
CELL_MODELS := $(CHECK_DIR)/cells.v
MACRO_MODELS := models/fakeram7_64x256.sv models/fakeram_256x64.sv
BENCH_TOP := rotuma_crf_tb
BENCH_FILES := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["bench"]["files"]))')

# LIMITS
SLVT_SHARE_MAX := 25
GATED_SHARE_MIN := 85
UTILISATION_TARGET := 47
UTILISATION_TOLERANCE := 1      # points, on the routed layout
IDLE_SHARE_MAX := 15
PARTIAL_SHARE_MAX := 40
ANNOTATION_SHORT_MAX := 0       # driver pins without activity, at each load

.PHONY: own-checks scan-shift scan-shift-negative reset-xcheck reset-xcheck-negative \
  static-figures static-figures-negative power power-negative

own-checks: scan-shift scan-shift-negative reset-xcheck reset-xcheck-negative \
  static-figures static-figures-negative power power-negative

# The default netlist and layout come from the placement stage.
$(LAYOUT_DIR)/3_place.v $(LAYOUT_DIR)/scan_chains.txt: $(LAYOUT_DIR)/3_place.odb

# CELL MODELS
# The kit has models for RVT cells only. LVT and SLVT cells behave alike, so
# their models are copies under the other names.
$(CELL_MODELS):
	@mkdir -p $(@D)
	cat $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v $(CELL_MODEL_DIR)/empty.v > $@.new
	for flavour in L SL; do \
	  sed -n "/^module /,/^endmodule/{s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g;p}" \
	    $(CELL_MODEL_DIR)/asap7sc7p5t_*_RVT_TT_*.v $(CELL_MODEL_DIR)/empty.v >> $@.new; \
	done
	mv $@.new $@

# SCAN SHIFT
SCAN_DIR := $(CHECK_DIR)/scan_shift
BROKEN_CHAIN := 3
scan_shift = $(call simulate,scan_shift_tb,+chains=$(2) $(SIM_NETLIST_OPTIONS),$(CELL_MODELS) $(MACRO_MODELS) $(1) checks/scan_shift_tb.sv)

scan-shift: $(CELL_MODELS) $(CHECK_NETLIST) $(CHECK_CHAINS)
	@mkdir -p $(SCAN_DIR)
	@$(call scan_shift,$(CHECK_NETLIST),$(CHECK_CHAINS)) > $(SCAN_DIR)/run.log 2>&1; \
	  status=$$?; grep -E '^chain|SCAN SHIFT' $(SCAN_DIR)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(SCAN_DIR)/run.log; then \
	    echo "scan shift: failed, see $(SCAN_DIR)/run.log" >&2; exit 1; \
	  fi

# One flop of a chain is skipped in a copy of the netlist, and the run must
# then fail with that chain among the faults.
scan-shift-negative: $(CELL_MODELS) $(CHECK_NETLIST) $(CHECK_CHAINS)
	@mkdir -p $(SCAN_DIR)
	tclsh checks/break_chain.tcl $(CHECK_NETLIST) $(CHECK_CHAINS) $(BROKEN_CHAIN) $(SCAN_DIR)/broken.v
	@if $(call scan_shift,$(SCAN_DIR)/broken.v,$(CHECK_CHAINS)) > $(SCAN_DIR)/broken.log 2>&1; then \
	  echo "scan shift: passed a broken chain" >&2; exit 1; \
	fi
	@grep -E '^chain $(BROKEN_CHAIN) |SCAN SHIFT' $(SCAN_DIR)/broken.log
	@grep -qE '^chain $(BROKEN_CHAIN) length [0-9]+ compared [0-9]+ wrong ([1-9]|0 unknown [1-9])' $(SCAN_DIR)/broken.log \
	  || { echo "scan shift: chain $(BROKEN_CHAIN) was not reported" >&2; exit 1; }
	@echo "scan shift: failed on the broken chain as expected"

# RESET
RESET_DIR := $(CHECK_DIR)/reset_xcheck
RESET_NEGATIVE_DIR := $(RESET_DIR)/negative
reset_xcheck = $(call simulate,reset_xcheck_tb,$(2),$(CELL_MODELS) $(MACRO_MODELS) $(1) checks/reset_xcheck_tb.sv)

# run_reset_xcheck: design files, options, log
run_reset_xcheck = $(call reset_xcheck,$(1),$(2)) > $(3) 2>&1; \
  status=$$?; grep -E 'unknown at|RESET XCHECK' $(3); \
  if [ $$status -ne 0 ] || ! grep -q '^RESET XCHECK PASS' $(3); then \
    echo "reset check: failed, see $(3)" >&2; exit 1; \
  fi

reset-xcheck: $(CELL_MODELS) $(RESET_NETLIST)
	@mkdir -p $(RESET_DIR)
	@$(call run_reset_xcheck,$(RTL_FILES),,$(RESET_DIR)/rtl.log)
	@$(call run_reset_xcheck,$(RESET_NETLIST),$(SIM_NETLIST_OPTIONS),$(RESET_DIR)/netlist.log)

# A copy of the RTL loses the full reset of axi_awvalid, which must then show
# as unknown.
reset-xcheck-negative: $(CELL_MODELS)
	rm -rf $(RESET_NEGATIVE_DIR)
	@mkdir -p $(RESET_NEGATIVE_DIR)/rtl
	cp $(RTL_FILES) $(RESET_NEGATIVE_DIR)/rtl/
	perl -0pi -e 's/if \(full_reset\) begin(\s+axi_awvalid <= 1.b0;)/if (1\x27b0) begin$$1/' \
	  $(RESET_NEGATIVE_DIR)/rtl/crf_pbuf.sv
	@if cmp -s rtl/crf_pbuf.sv $(RESET_NEGATIVE_DIR)/rtl/crf_pbuf.sv; then \
	  echo "reset check: the reset of axi_awvalid was not found in crf_pbuf.sv" >&2; exit 1; \
	fi
	@if $(call reset_xcheck,$(addprefix $(RESET_NEGATIVE_DIR)/,$(RTL_FILES)),) > $(RESET_NEGATIVE_DIR)/run.log 2>&1; then \
	  echo "reset check: passed an RTL without the reset of axi_awvalid" >&2; exit 1; \
	fi
	@grep -E 'unknown at|RESET XCHECK' $(RESET_NEGATIVE_DIR)/run.log
	@grep -q '^axi_awvalid unknown' $(RESET_NEGATIVE_DIR)/run.log \
	  || { echo "reset check: axi_awvalid was not reported" >&2; exit 1; }
	@echo "reset check: failed on the missing reset as expected"

# STATIC FIGURES
FIGURES_DIR := $(CHECK_DIR)/static_figures
static_figures = FIGURES_DEF=$(1) SLVT_SHARE_MAX=$(2) GATED_SHARE_MIN=$(3) UTILISATION_TARGET=$(4) \
  UTILISATION_TOLERANCE=$(5) \
  $(OPENROAD) -exit -no_init checks/static_figures.tcl

static-figures: $(CHECK_DEF)
	@mkdir -p $(FIGURES_DIR)
	@$(call static_figures,$<,$(SLVT_SHARE_MAX),$(GATED_SHARE_MIN),$(UTILISATION_TARGET),$(UTILISATION_TOLERANCE)) > $(FIGURES_DIR)/run.log 2>&1; \
	  status=$$?; sed -n '/^cells /,$$p' $(FIGURES_DIR)/run.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^static figures: PASS' $(FIGURES_DIR)/run.log; then \
	    echo "static figures: failed, see $(FIGURES_DIR)/run.log" >&2; exit 1; \
	  fi

# Each limit is set just past the measured figure in turn, and one
# register-level gate is moved onto the clock port in a copy of the layout.
# Each run must fail with its own message.
measured = $$(awk '/^figure $(1) /{print $$3}' $(FIGURES_DIR)/loose.log)
expect_failure = if $(1) > $(FIGURES_DIR)/$(2).log 2>&1; then \
    echo "static figures: the $(2) case passed" >&2; exit 1; \
  fi; \
  grep -q '$(3)' $(FIGURES_DIR)/$(2).log || { echo "static figures: the $(2) case failed without '$(3)'" >&2; exit 1; }; \
  echo "$(2): failed as expected"

static-figures-negative: $(CHECK_DEF)
	@mkdir -p $(FIGURES_DIR)
	@$(call static_figures,$<,100,0,50,100) > $(FIGURES_DIR)/loose.log 2>&1; \
	  grep -q '^figure utilisation_pct' $(FIGURES_DIR)/loose.log \
	    || { echo "static figures: no figures, see $(FIGURES_DIR)/loose.log" >&2; exit 1; }
	@slvt=$(call measured,slvt_share_pct); gated=$(call measured,gated_flops_pct); \
	  utilisation=$(call measured,utilisation_pct); \
	  $(call expect_failure,$(call static_figures,$<,$$(awk "BEGIN{print $$slvt - 0.01}"),0,50,100),slvt,SLVT share); \
	  $(call expect_failure,$(call static_figures,$<,100,$$(awk "BEGIN{print $$gated + 0.01}"),50,100),gated,of flops are gated); \
	  $(call expect_failure,$(call static_figures,$<,100,0,$$(awk "BEGIN{print $$utilisation - $(UTILISATION_TOLERANCE) - 0.01}"),$(UTILISATION_TOLERANCE)),utilisation,utilisation .* is not within)
	UNGATE_DEF=$< UNGATE_OUTPUT=$(FIGURES_DIR)/ungated.def $(OPENROAD) -exit -no_init checks/ungate_clock.tcl \
	  > $(FIGURES_DIR)/ungate.log 2>&1 || { tail -5 $(FIGURES_DIR)/ungate.log >&2; exit 1; }
	@$(call expect_failure,$(call static_figures,$(FIGURES_DIR)/ungated.def,100,0,50,100),ungated,below no unit gate)
	@before=$$(awk '/^figure register_gates_below_unit_gates /{print $$3}' $(FIGURES_DIR)/loose.log); \
	  after=$$(awk '/^figure register_gates_below_unit_gates /{print $$3}' $(FIGURES_DIR)/ungated.log); \
	  if [ "$$after" != "$$((before - 1))" ]; then \
	    echo "static figures: $$after register-level gates below a unit gate after the move, $$before before" >&2; exit 1; \
	  fi

# POWER
# Each load runs twice on the netlist, with activity from the start and from
# the end of its traffic, and the difference is the traffic alone. The RTL run
# gives the window and must agree with the netlist runs.
POWER_DIR := $(CHECK_DIR)/power
POWER_LOADS := idle load25 workload
POWER_SCOPE := $(BENCH_TOP).dut
POWER_REPORTS := $(foreach load,$(POWER_LOADS),$(POWER_DIR)/$(load).rpt)
window_figure = $$(awk '/^FIGURE traffic_$(1)_ns /{print $$3}' $(2))

# power_report: start record, end record
power_report = POWER_DEF=$(CHECK_DEF) POWER_SPEF=$(CHECK_SPEF) POWER_SDC=$(SDC_FILE) SIGNOFF_MODE=func \
  POWER_SAIF=$(1) POWER_SAIF_TAIL=$(2) POWER_SHORT_PINS_MAX=$(ANNOTATION_SHORT_MAX) \
  $(OPENROAD) -exit -no_init checks/power.tcl

# bench_run: options, files, log
bench_run = $(call simulate,$(BENCH_TOP),$(1),$(2)) > $(3) 2>&1 \
  || { grep -E 'BENCH FAIL' $(3) >&2; echo "power: the bench failed, see $(3)" >&2; exit 1; }; \
  grep -q '^BENCH PASS' $(3) || { echo "power: no bench verdict in $(3)" >&2; exit 1; }

$(POWER_DIR)/%.rpt: $(CELL_MODELS) $(CHECK_NETLIST) $(CHECK_DEF) $(RTL_FILES) $(BENCH_FILES) checks/power.tcl
	@mkdir -p $(@D)
	@$(call bench_run,+test=$*,$(CELL_MODELS) $(RTL_FILES) $(BENCH_FILES),$(@D)/$*_rtl.log); \
	  start=$(call window_figure,start,$(@D)/$*_rtl.log); end=$(call window_figure,end,$(@D)/$*_rtl.log); \
	  if [ -z "$$start" ] || [ -z "$$end" ]; then echo "power: $* gives no traffic window" >&2; exit 1; fi; \
	  echo "$*: traffic from $$start ns to $$end ns"; \
	  for edge in start end; do \
	    from=$$start; [ $$edge = end ] && from=$$end; \
	    $(call bench_run,+test=$* $(SIM_NETLIST_OPTIONS) $(SIM_RANDOM_START) $(call sim_activity,$(@D)/$*_$$edge.saif,$(POWER_SCOPE),$$from),$(CELL_MODELS) $(BENCH_FILES) $(CHECK_NETLIST),$(@D)/$*_$$edge.log); \
	    if [ "$(call window_figure,start,$(@D)/$*_$$edge.log)" != "$$start" ] \
	        || [ "$(call window_figure,end,$(@D)/$*_$$edge.log)" != "$$end" ]; then \
	      echo "power: the netlist run of $* has another traffic window than the RTL" >&2; exit 1; \
	    fi; \
	  done
	$(call power_report,$(@D)/$*_start.saif,$(@D)/$*_end.saif) > $(@D)/$*.log 2>&1 \
	  || { tail -5 $(@D)/$*.log >&2; exit 1; }
	@grep -E '^(activity window|driver pins|excluded|nets of the netlist|macros enabled|Total|figure)' $(@D)/$*.log
	grep -E '^(activity window|macros enabled|Group|Sequential|Combinational|Clock|Macro|Total|figure)' $(@D)/$*.log > $@

power: $(POWER_REPORTS)
	IDLE_SHARE_MAX=$(IDLE_SHARE_MAX) PARTIAL_SHARE_MAX=$(PARTIAL_SHARE_MAX) \
	  tclsh checks/power_ratios.tcl $(POWER_REPORTS) | tee $(POWER_DIR)/shares.txt

# Each share limit is set just below its measured figure in turn, the
# full-load report stands in for the idle one to show enabled macros, and a
# copy of the 25% report with one annotated pin fewer shows loads that differ.
# A copy of the 25% start record without every thousandth net of the block
# (macro models keep theirs) must then fail the annotation check short by
# exactly the nets removed.
SHORT_RECORD_STRIDE := 1000
power-negative: $(POWER_REPORTS)
	@full=$$(awk '/^figure standard_cell_mw /{print $$3}' $(POWER_DIR)/workload.rpt); \
	  idle=$$(awk '/^figure standard_cell_mw /{print $$3}' $(POWER_DIR)/idle.rpt); \
	  partial=$$(awk '/^figure standard_cell_mw /{print $$3}' $(POWER_DIR)/load25.rpt); \
	  idle_max=$$(awk "BEGIN{print 100 * $$idle / $$full - 0.1}"); \
	  partial_max=$$(awk "BEGIN{print 100 * $$partial / $$full - 0.1}"); \
	  for case in idle:$$idle_max:100:'idle power is' partial:100:$$partial_max:'at 25% load is'; do \
	    IFS=: read name idle_limit partial_limit message <<< "$$case"; \
	    if IDLE_SHARE_MAX=$$idle_limit PARTIAL_SHARE_MAX=$$partial_limit \
	        tclsh checks/power_ratios.tcl $(POWER_REPORTS) > $(POWER_DIR)/negative_$$name.log 2>&1; then \
	      echo "power: the $$name case passed" >&2; exit 1; \
	    fi; \
	    grep -q "$$message" $(POWER_DIR)/negative_$$name.log \
	      || { echo "power: the $$name case failed without '$$message'" >&2; exit 1; }; \
	    echo "$$name: failed as expected"; \
	  done
	@if IDLE_SHARE_MAX=100 PARTIAL_SHARE_MAX=100 tclsh checks/power_ratios.tcl \
	    $(POWER_DIR)/workload.rpt $(POWER_DIR)/load25.rpt $(POWER_DIR)/workload.rpt > $(POWER_DIR)/negative_macros.log 2>&1; then \
	  echo "power: the macros case passed" >&2; exit 1; \
	fi
	@grep -q 'macros are enabled while idle' $(POWER_DIR)/negative_macros.log \
	  || { echo "power: the macros case failed without the enabled macros" >&2; exit 1; }
	@echo "macros: failed as expected"
	@awk '$$1 == "figure" && $$2 == "annotated_pins" { $$3 = $$3 - 1 } { print }' $(POWER_DIR)/load25.rpt > $(POWER_DIR)/negative_annotation.rpt
	@if IDLE_SHARE_MAX=100 PARTIAL_SHARE_MAX=100 tclsh checks/power_ratios.tcl \
	    $(POWER_DIR)/idle.rpt $(POWER_DIR)/negative_annotation.rpt $(POWER_DIR)/workload.rpt > $(POWER_DIR)/negative_annotation.log 2>&1; then \
	  echo "power: the annotation case passed" >&2; exit 1; \
	fi
	@grep -q 'annotated driver pins differ between loads' $(POWER_DIR)/negative_annotation.log \
	  || { echo "power: the annotation case failed without the differing counts" >&2; exit 1; }
	@echo "annotation: failed as expected"
	@removed=$$(awk -v stride=$(SHORT_RECORD_STRIDE) -v copy=$(POWER_DIR)/negative_short.saif \
	    '/^\(INSTANCE/ || /^\(NET$$/ { depth++ } /^\)$$/ { depth-- } \
	     depth == 3 && /^\([^ ]+ \(T0 / && ++nets % stride == 0 { removed++; next } \
	     { print > copy } END { print removed + 0 }' \
	    $(POWER_DIR)/load25_start.saif); \
	  echo "short record: $$removed nets removed from the 25% start record"; \
	  if $(call power_report,$(POWER_DIR)/negative_short.saif,$(POWER_DIR)/load25_end.saif) \
	      > $(POWER_DIR)/negative_short.log 2>&1; then \
	    echo "power: the short record passed" >&2; exit 1; \
	  fi; \
	  grep -E '^(figure|power annotation)' $(POWER_DIR)/negative_short.log; \
	  grep -q "^figure annotation_short_pins $$removed " $(POWER_DIR)/negative_short.log \
	    || { echo "power: the short record failed without $$removed pins short" >&2; exit 1; }; \
	  echo "short record: failed as expected"

clean::
	rm -rf $(CHECK_DIR)

# IR MAP
# The worst static drop in each 2 um bin from the sign-off run's pin voltages, scaled in millivolts
# and in percent of the 0.63 V supply at SS.
IR_DIR ?= $(BUILD_DIR)/signoff_full/ir
IR_PICTURE := doc/images/rotuma_crf_ir.png
IR_SUPPLY := 0.63
IR_PICTURE_WIDTH := 640

.PHONY: ir-map
ir-map:
	python3 checks/ir_map.py $(IR_DIR) $(IR_PICTURE) $(IR_SUPPLY) $(IR_PICTURE_WIDTH)
