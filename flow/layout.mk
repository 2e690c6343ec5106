# LAYOUT SETTINGS
LAYOUT_DIR := $(BUILD_DIR)/layout
LAYOUT_NETLIST := $(SYNTH_NETLIST)
LAYOUT_SDC := $(SDC_FILE)
LAYOUT_MODE := layout
LAYOUT_THREADS := 6
# The routed stages extract in OpenROAD, on one thread as sign-off does (flow/extract.tcl).
EXTRACT_RUN = $(OPENROAD) -no_splash -exit
EXTRACT_THREADS := 1
LAYOUT_ENV = LAYOUT_DIR=$(LAYOUT_DIR) LAYOUT_NETLIST=$(LAYOUT_NETLIST) LAYOUT_SDC=$(LAYOUT_SDC) \
  LAYOUT_THREADS=$(LAYOUT_THREADS) SIGNOFF_MODE=$(LAYOUT_MODE) \
  EXTRACT_RUN="$(EXTRACT_RUN)" EXTRACT_THREADS=$(EXTRACT_THREADS)
LAYOUT_COMMON := flow/settings.tcl flow/common.tcl tools/layout.mk tools/layout_checks.tcl

OPENROAD := openroad
PICTURE := doc/images/rotuma_crf_placed.png
PICTURE_ROUTED := doc/images/rotuma_crf_routed.png
PICTURE_CLOCK := doc/images/rotuma_crf_clock.png
PICTURE_WIDTH := 640
PICTURE_DIR := $(BUILD_DIR)/pictures

.PHONY: floorplan pdn place cts route eco gds picture picture-routed picture-clock clock-report clock-layers \
  signoff-timing signoff-full check-floorplan check-floorplan-negative layout-early

floorplan: $(LAYOUT_DIR)/1_floorplan.odb
pdn: $(LAYOUT_DIR)/2_pdn.odb
place: $(LAYOUT_DIR)/3_place.odb
cts: $(LAYOUT_DIR)/4_cts.odb
route: $(LAYOUT_DIR)/5_route.odb
eco: $(LAYOUT_DIR)/6_final.odb
gds: $(LAYOUT_DIR)/6_final.gds

# FLOORPLAN
$(LAYOUT_DIR)/1_floorplan.sha256: $(LAYOUT_NETLIST) FORCE
	$(call content_stamp,$(LAYOUT_NETLIST) $(LAYOUT_SDC) $(LAYOUT_COMMON) flow/floorplan.tcl flow/scan_swap.tcl,$(LAYOUT_MODE) $(LAYOUT_THREADS))

$(LAYOUT_DIR)/1_floorplan.odb: $(LAYOUT_DIR)/1_floorplan.sha256
	$(call run_layout,floorplan,$(LAYOUT_DIR)/1_floorplan.log)

# POWER GRID
$(LAYOUT_DIR)/2_pdn.sha256: $(LAYOUT_DIR)/1_floorplan.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/1_floorplan.odb $(LAYOUT_SDC) $(LAYOUT_COMMON) flow/pdn.tcl flow/bumps.tcl,$(LAYOUT_MODE) $(LAYOUT_THREADS))

$(LAYOUT_DIR)/2_pdn.odb: $(LAYOUT_DIR)/2_pdn.sha256
	$(call run_layout,pdn,$(LAYOUT_DIR)/2_pdn.log)

# PLACEMENT
$(LAYOUT_DIR)/3_place.sha256: $(LAYOUT_DIR)/2_pdn.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/2_pdn.odb $(LAYOUT_SDC) $(LAYOUT_COMMON) flow/place.tcl flow/scan_stitch.tcl,$(LAYOUT_MODE) $(LAYOUT_THREADS))

$(LAYOUT_DIR)/3_place.odb: $(LAYOUT_DIR)/3_place.sha256
	$(call run_layout,place,$(LAYOUT_DIR)/3_place.log)

$(LAYOUT_DIR)/3_place.def: $(LAYOUT_DIR)/3_place.odb

# CLOCK TREE
$(LAYOUT_DIR)/4_cts.sha256: $(LAYOUT_DIR)/3_place.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/3_place.odb $(LAYOUT_SDC) $(LAYOUT_COMMON) flow/corners.tcl flow/cts.tcl flow/scan_reorder.tcl,$(LAYOUT_MODE) $(LAYOUT_THREADS))

$(LAYOUT_DIR)/4_cts.odb: $(LAYOUT_DIR)/4_cts.sha256
	$(call run_layout,cts,$(LAYOUT_DIR)/4_cts.log)

$(LAYOUT_DIR)/4_cts.def: $(LAYOUT_DIR)/4_cts.odb

# ROUTING
$(LAYOUT_DIR)/5_route.sha256: $(LAYOUT_DIR)/4_cts.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/4_cts.odb $(LAYOUT_SDC) $(LAYOUT_COMMON) flow/corners.tcl flow/route.tcl flow/extract.tcl,$(LAYOUT_MODE) $(LAYOUT_THREADS))

# Detailed routing runs on eight threads, held to eight cores so that its run time can be compared.
ROUTE_CORES := 0-7
$(LAYOUT_DIR)/5_route.odb: $(LAYOUT_DIR)/5_route.sha256
	$(call run_layout,route,$(LAYOUT_DIR)/5_route.log,,taskset -c $(ROUTE_CORES))

$(LAYOUT_DIR)/5_route.def: $(LAYOUT_DIR)/5_route.odb

# ECO
$(LAYOUT_DIR)/6_final.sha256: $(LAYOUT_DIR)/5_route.odb FORCE
	$(call content_stamp,$(LAYOUT_DIR)/5_route.odb $(LAYOUT_SDC) $(LAYOUT_COMMON) flow/corners.tcl flow/eco.tcl flow/extract.tcl,$(LAYOUT_MODE) $(LAYOUT_THREADS))

$(LAYOUT_DIR)/6_final.odb: $(LAYOUT_DIR)/6_final.sha256
	$(call run_layout,eco,$(LAYOUT_DIR)/6_final.log,,taskset -c $(ROUTE_CORES))

$(LAYOUT_DIR)/6_final.def $(LAYOUT_DIR)/6_final.v: $(LAYOUT_DIR)/6_final.odb

# GDS
# The platform has no layout for the macros, so they stay empty cells in the GDS.
KLAYOUT := klayout
# The database, not the DEF, is the prerequisite: the DEF is written by the
# same stage and has no rule of its own that make would see remade.
$(LAYOUT_DIR)/6_final.gds: $(LAYOUT_DIR)/6_final.odb flow/stream.py
	FINAL_DEF=$(LAYOUT_DIR)/6_final.def FINAL_GDS=$@ $(KLAYOUT) -zz -r flow/stream.py > $(LAYOUT_DIR)/6_final_gds.log 2>&1 \
	  || { tail -20 $(LAYOUT_DIR)/6_final_gds.log >&2; exit 1; }

# CLOCK REPORT
CLOCK_REPORT_STAGE ?= 6_final
clock-report: $(LAYOUT_DIR)/$(CLOCK_REPORT_STAGE).odb
	$(call run_layout,clock_report,$(LAYOUT_DIR)/$(CLOCK_REPORT_STAGE)_clock.log,CLOCK_REPORT_STAGE=$(CLOCK_REPORT_STAGE))
	@cat $(LAYOUT_DIR)/$(CLOCK_REPORT_STAGE)_clock.rpt

# PICTURE
# Both pictures are drawn from the DEF: the placed one with the cells coloured by unit, the
# routed one with the metal share of each signal layer.
picture: $(LAYOUT_DIR)/3_place.def flow/picture.py
	@mkdir -p $(dir $(PICTURE)) $(PICTURE_DIR)
	PICTURE_DEF=$< PICTURE_PNG=$(PICTURE) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  python3 flow/picture.py > $(PICTURE_DIR)/picture.log 2>&1 || { tail -5 $(PICTURE_DIR)/picture.log >&2; exit 1; }
	@test -s $(PICTURE)

picture-routed: $(LAYOUT_DIR)/6_final.def flow/picture.py
	@mkdir -p $(dir $(PICTURE_ROUTED)) $(PICTURE_DIR)
	PICTURE_STYLE=routed PICTURE_DEF=$< PICTURE_PNG=$(PICTURE_ROUTED) PICTURE_WIDTH=$(PICTURE_WIDTH) \
	  python3 flow/picture.py > $(PICTURE_DIR)/picture_routed.log 2>&1 || { tail -5 $(PICTURE_DIR)/picture_routed.log >&2; exit 1; }
	@test -s $(PICTURE_ROUTED)

# The clock picture draws the routed clk tree by role: trunk, levels below the unit gates, leaves.
PICTURE_CLOCK_WIDTH := 960
picture-clock: $(LAYOUT_DIR)/6_final.def flow/picture_clock.py
	@mkdir -p $(dir $(PICTURE_CLOCK)) $(PICTURE_DIR)
	PICTURE_DEF=$< PICTURE_PNG=$(PICTURE_CLOCK) PICTURE_WIDTH=$(PICTURE_CLOCK_WIDTH) \
	  python3 flow/picture_clock.py > $(PICTURE_DIR)/picture_clock.log 2>&1 || { tail -5 $(PICTURE_DIR)/picture_clock.log >&2; exit 1; }
	@cat $(PICTURE_DIR)/picture_clock.log
	@test -s $(PICTURE_CLOCK)

# CLOCK WIRE BY LAYER
# The routed clk wire of a stage's DEF by layer, split into trunk, upper tree levels and leaf nets.
CLOCK_LAYERS_STAGE ?= 6_final
clock-layers: $(LAYOUT_DIR)/$(CLOCK_LAYERS_STAGE).def flow/clock_layers.py
	CLOCK_DEF=$< CLOCK_CSV=$(LAYOUT_DIR)/$(CLOCK_LAYERS_STAGE)_clock_layers.csv \
	  python3 flow/clock_layers.py | tee $(LAYOUT_DIR)/$(CLOCK_LAYERS_STAGE)_clock_layers.rpt

# FLOORPLAN CHECK
check-floorplan: $(LAYOUT_DIR)/3_place.def
	CHECK_DEF=$< $(OPENROAD) -exit flow/check_floorplan.tcl 2>&1 | tee $(LAYOUT_DIR)/check_floorplan.log | grep -v '^\[INFO'
	@grep -q '^floorplan check: .* checks passed' $(LAYOUT_DIR)/check_floorplan.log

# Each case alters one thing in a copy of the placed layout, and the check
# must fail on it with the expected message.
NEGATIVE_DIR := $(LAYOUT_DIR)/negative
check-floorplan-negative: $(LAYOUT_DIR)/3_place.def
	@mkdir -p $(NEGATIVE_DIR)
	sed '0,/\(fakeram7_64x256 + FIXED ( [0-9-]* [0-9-]* )\) FN ;/s//\1 N ;/' $< > $(NEGATIVE_DIR)/unmirrored.def
	awk '/^ *- rx_tdata\[0\] /{pin=1} pin && /LAYER M[46] /{sub(/LAYER M[46] /, "LAYER M5 "); pin=0} {print}' \
	  $< > $(NEGATIVE_DIR)/pin_layer.def
	@for case in unmirrored:'is R0, not MY' pin_layer:'port rx_tdata\[0\] is on M5'; do \
	  name=$${case%%:*}; message=$${case#*:}; \
	  if CHECK_DEF=$(NEGATIVE_DIR)/$$name.def $(OPENROAD) -exit flow/check_floorplan.tcl \
	      > $(NEGATIVE_DIR)/$$name.log 2>&1; then \
	    echo "$$name: the floorplan check passed an altered layout" >&2; exit 1; \
	  fi; \
	  grep -q "$$message" $(NEGATIVE_DIR)/$$name.log \
	    || { echo "$$name: the check failed without '$$message'" >&2; exit 1; }; \
	  echo "$$name: failed as expected"; \
	done

# EARLY SIGN-OFF
layout-early: $(LAYOUT_DIR)/3_place.def
	signoff run signoff/$(TOP).toml --early $<

# SIGN-OFF
# A whole run needs up to 36 GB: nothing else heavy should run beside it.
signoff-timing: $(LAYOUT_DIR)/6_final.def
	signoff run signoff/$(TOP).toml --only slack,electrical,clocks --out $(BUILD_DIR)/signoff_timing

signoff-full: $(LAYOUT_DIR)/6_final.gds
	signoff run signoff/$(TOP).toml --out $(BUILD_DIR)/signoff_full

clean::
	rm -rf $(LAYOUT_DIR)
