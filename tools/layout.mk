# LAYOUT TOOL
LAYOUT_TOOL := laypnr

# The tool stops at a constraint that matches nothing and at any value it
# would otherwise guess (a site, tracks, wire values), and exits non-zero.
LAYOUT_RUN := $(LAYOUT_TOOL) --no-guess -exit

LAYOUT_HOOK := tools/layout_checks.tcl

# run_layout: stage script in flow/, log file, optional environment, optional launcher
define run_layout
	@mkdir -p $(LAYOUT_DIR)
	@start=$$(date +%s); \
	$(LAYOUT_ENV) $(3) LAYOUT_STAGE=$(1) LAYOUT_HOOK=$(LAYOUT_HOOK) $(4) $(LAYOUT_RUN) flow/$(1).tcl > $(2) 2>&1 \
	  || { tail -25 $(2) >&2; echo "$(1): failed, see $(2)" >&2; exit 1; }; \
	echo "$(1) wall_s $$(( $$(date +%s) - start ))" | tee -a $(LAYOUT_DIR)/run_times.txt
endef
