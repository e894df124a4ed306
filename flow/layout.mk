# ---------------------------------------------------------------------------
# layout.mk  Layout stages from the netlist to GDS
# ---------------------------------------------------------------------------

FLOW_BUILD   := $(BUILD)/flow
FLOW_LOGS    := $(FLOW_BUILD)/logs
NETLIST      ?= $(SYNTH_DIR)/$(TOP).v
FLOW_THREADS := $(PNR_THREADS)

# CTS_ARGS holds the tree builder's own limits, set in the tool layer.
CTS_ARGS     ?=

export FLOW_BUILD NETLIST SDC_FILE FLOW_THREADS CTS_ARGS

FLOW_COMMON  := flow/settings.tcl flow/kit.tcl flow/outline.tcl flow/reset_paths.tcl

# Each stage reads the database of the one before and writes its own.
# A failed stage prints the end of its log and stops the build.
define run_stage
	@mkdir -p $(FLOW_LOGS)
	@date +%s > $(FLOW_LOGS)/$(3).start
	$(1) $(PNR) $(2) > $(FLOW_LOGS)/$(3).log 2>&1 || (tail -40 $(FLOW_LOGS)/$(3).log; exit 1)
	@grep -h '^$(3):' $(FLOW_LOGS)/$(3).log || true
	@echo "$(3): wall time $$(( $$(date +%s) - $$(cat $(FLOW_LOGS)/$(3).start) )) s"
endef

.PHONY: layout floorplan place layout-picture check-floorplan

layout: place check-floorplan

floorplan: $(FLOW_BUILD)/pdn.def

place: $(FLOW_BUILD)/placed.def

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

$(FLOW_BUILD)/floorplan.odb: $(NETLIST) flow/floorplan.tcl $(FLOW_COMMON)
	$(call run_stage,,flow/floorplan.tcl,floorplan)

$(FLOW_BUILD)/scan_replaced.odb: $(FLOW_BUILD)/floorplan.odb flow/scan.tcl $(FLOW_COMMON)
	$(call run_stage,SCAN_STEP=replace,flow/scan.tcl,scan_replace)

$(FLOW_BUILD)/macros.odb: $(FLOW_BUILD)/scan_replaced.odb flow/macros.tcl $(FLOW_COMMON)
	$(call run_stage,,flow/macros.tcl,macros)

$(FLOW_BUILD)/pins.odb: $(FLOW_BUILD)/macros.odb flow/pins.tcl $(FLOW_COMMON)
	$(call run_stage,,flow/pins.tcl,pins)

$(FLOW_BUILD)/pdn.odb $(FLOW_BUILD)/pdn.def &: $(FLOW_BUILD)/pins.odb flow/pdn.tcl $(FLOW_COMMON)
	$(call run_stage,,flow/pdn.tcl,pdn)

$(FLOW_BUILD)/scan_stitched.odb: $(FLOW_BUILD)/pdn.odb flow/scan.tcl $(FLOW_COMMON)
	$(call run_stage,SCAN_STEP=stitch,flow/scan.tcl,scan_stitch)

$(FLOW_BUILD)/placed.odb $(FLOW_BUILD)/placed.def &: $(FLOW_BUILD)/scan_stitched.odb flow/place.tcl flow/spares.tcl flow/report.tcl $(SDC_FILE) $(FLOW_COMMON)
	$(call run_stage,,flow/place.tcl,place)

# ---------------------------------------------------------------------------
# Picture and floorplan check
# ---------------------------------------------------------------------------

layout-picture: $(FLOW_BUILD)/placed.png

# drawn by KLayout, because save_image of the OpenROAD GUI writes no file
# here, offscreen or under Xvfb
$(FLOW_BUILD)/placed.png: $(FLOW_BUILD)/placed.def flow/picture.py
	$(PYTHON) flow/picture.py $< $@
	test -s $@

# doc/floorplan_units.png and doc/floorplan_units_small.png are generated
# by flow/unit_picture.py from the routed DEF, and committed. The target
# reads final.def as it stands and never rebuilds it. RUN names the layout
# in the picture's title (make unit-picture RUN=R7).
UNIT_PICTURE       := doc/floorplan_units.png
UNIT_PICTURE_SMALL := doc/floorplan_units_small.png

.PHONY: unit-picture

unit-picture:
	@mkdir -p $(FLOW_LOGS)
	test -s $(FLOW_BUILD)/final.def
	$(PYTHON) flow/unit_picture.py $(FLOW_BUILD)/final.def $(UNIT_PICTURE) \
	  --small $(UNIT_PICTURE_SMALL) --run "$(RUN)" > $(FLOW_LOGS)/unit_picture.log \
	  || (cat $(FLOW_LOGS)/unit_picture.log; exit 1)
	cat $(FLOW_LOGS)/unit_picture.log

check-floorplan: $(FLOW_BUILD)/pdn.def $(FLOW_BUILD)/placed.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(FLOW_BUILD)/pdn.def --placed $(FLOW_BUILD)/placed.def

# ---------------------------------------------------------------------------
# Clock tree, routing and GDS
# ---------------------------------------------------------------------------

.PHONY: cts route final gds

cts: $(FLOW_BUILD)/cts.def

route: $(FLOW_BUILD)/routed.def

final: $(FLOW_BUILD)/final.def

gds: $(FLOW_BUILD)/final.gds

$(FLOW_BUILD)/cts.odb $(FLOW_BUILD)/cts.def &: $(FLOW_BUILD)/placed.odb flow/cts.tcl flow/report.tcl $(SDC_FILE) $(FLOW_COMMON)
	$(call run_stage,,flow/cts.tcl,cts)

$(FLOW_BUILD)/routed.odb $(FLOW_BUILD)/routed.def &: $(FLOW_BUILD)/cts.odb flow/route.tcl flow/report.tcl $(SDC_FILE) $(FLOW_COMMON)
	$(call run_stage,,flow/route.tcl,route)

$(FLOW_BUILD)/final.odb $(FLOW_BUILD)/final.def $(FLOW_BUILD)/final.v &: $(FLOW_BUILD)/routed.odb flow/finish.tcl flow/report.tcl $(SDC_FILE) $(FLOW_COMMON)
	$(call run_stage,,flow/finish.tcl,final)

$(FLOW_BUILD)/final.gds: $(FLOW_BUILD)/final.def flow/gds.py
	$(PYTHON) flow/gds.py $< $@
	test -s $@

# ---------------------------------------------------------------------------
# Routed checks
# ---------------------------------------------------------------------------

# Skew and largest insertion delay of each clock at its flip-flops, in ns,
# as the specification derives them from the port budgets.
CLOCK_TREE_LIMITS := --clock clk_core,0.30,2.45 --clock hclk,0.30,3.60

.PHONY: check-routed

check-routed: $(FLOW_BUILD)/pdn.def $(FLOW_BUILD)/placed.def $(FLOW_BUILD)/final.def
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(FLOW_BUILD)/pdn.def --placed $(FLOW_BUILD)/placed.def \
	  --routed $(FLOW_BUILD)/final.def
	$(PYTHON) scripts/check_clock_tree.py $(FLOW_LOGS)/final.log $(CLOCK_TREE_LIMITS)

# ---------------------------------------------------------------------------
# Reset assertion timing
# ---------------------------------------------------------------------------

# The paths from the core reset synchronizer through the clear pins to the
# SRAM inputs and the history clock gates, timed at the slow and fast
# corners with the sign-off's parasitics. RESET_RC_DIR holds the sign-off's
# SPEF of each corner. By default a sign-off run of its parasitics check
# alone writes them for the layout at hand; make signoff passes the folder
# of its own run.
RESET_BUILD   := $(BUILD)/reset_timing
RESET_RC_DIR  ?= $(RESET_BUILD)/signoff_rc/parasitics
RESET_CORNERS := slow:slow_1p08V_125C fast:fast_1p32V_m40C
RESET_ENV     ?=
RESET_SDC     ?= $(SDC_FILE)

.PHONY: reset-timing reset-timing-bad

$(RESET_BUILD)/signoff_rc/parasitics/%.spef: $(FLOW_BUILD)/final.def
	@mkdir -p $(RESET_BUILD)
	signoff run $(SIGNOFF) --only parasitics -j $(THREADS) --out $(RESET_BUILD)/signoff_rc \
	  > $(RESET_BUILD)/signoff_rc.log 2>&1 || { tail -5 $(RESET_BUILD)/signoff_rc.log; exit 1; }

reset-timing: $(FLOW_BUILD)/final.odb $(foreach entry,$(RESET_CORNERS),$(RESET_RC_DIR)/$(lastword $(subst :, ,$(entry))).spef)
	@mkdir -p $(RESET_BUILD)
	@status=0; \
	for entry in $(RESET_CORNERS); do \
	  corner=$${entry%%:*}; name=$${entry#*:}; \
	  SDC_FILE=$(RESET_SDC) RESET_LAYOUT=$(FLOW_BUILD)/final.odb RESET_CORNER=$$corner RESET_SPEF=$(RESET_RC_DIR)/$$name.spef \
	  RESET_REPORT=$(RESET_BUILD)/reset_timing_$$corner.txt $(RESET_ENV) \
	    $(PNR) flow/reset_timing.tcl > $(RESET_BUILD)/reset_timing_$$corner.log 2>&1 || status=1; \
	  grep -h -e '^reset_timing' -e '^Error' $(RESET_BUILD)/reset_timing_$$corner.log; \
	done; \
	if [ $$status -ne 0 ]; then echo "reset-timing: FAIL"; exit 1; fi

# The check must fail on bad inputs: with the clear arcs left out it finds
# no path, and with the core clock at 3.2 ns, half its period, the paths
# miss setup.
reset-timing-bad: $(FLOW_BUILD)/final.odb
	@mkdir -p $(RESET_BUILD)/bad
	sed 's/set core_period   6.45/set core_period   3.2/' $(SDC_FILE) > $(RESET_BUILD)/bad/short_period.sdc
	! grep -q 'core_period   6.45' $(RESET_BUILD)/bad/short_period.sdc
	! $(MAKE) --no-print-directory reset-timing RESET_ENV=RESET_CLEAR_ARCS=0 \
	  RESET_BUILD=$(RESET_BUILD)/bad/no_clear_arcs RESET_RC_DIR=$(RESET_RC_DIR) > $(RESET_BUILD)/bad/no_clear_arcs.log 2>&1
	grep 'reset_timing: no timed path' $(RESET_BUILD)/bad/no_clear_arcs.log | head -2
	! $(MAKE) --no-print-directory reset-timing RESET_SDC=$(RESET_BUILD)/bad/short_period.sdc \
	  RESET_BUILD=$(RESET_BUILD)/bad/short_period RESET_RC_DIR=$(RESET_RC_DIR) > $(RESET_BUILD)/bad/short_period.log 2>&1
	grep 'reset_timing: negative slack' $(RESET_BUILD)/bad/short_period.log | head -2
	@echo "reset-timing-bad: the check failed on both bad inputs"
