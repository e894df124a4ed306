# ---------------------------------------------------------------------------
# views.mk  Hand-off views from the routed layout
# ---------------------------------------------------------------------------

FLOW_BUILD    ?= $(BUILD)/flow
VIEWS_BUILD   := $(BUILD)/views
VIEWS_WORK    := $(VIEWS_BUILD)/work
VIEWS_LOGS    := $(VIEWS_BUILD)/logs
VIEWS_THREADS := 4

# Capacitance of the slow and fast parasitics against the nominal
# extraction. Sign-off times its slow corner with maximum and its fast
# corner with minimum RC. The kit's maximum and minimum rule sets give
# 1.116 and 0.881 times the capacitance of its nominal set of the same
# kind (views-rc), but all three hold about 2.5 times the capacitance of
# the nominal rules that the flow extracts with, and on layout R7 the
# maximum set timed the slow corner 6.8 ns short. Each corner therefore
# scales the nominal extraction by that spread.
RC_SCALE_slow := 1.12
RC_SCALE_fast := 0.88
RC_RULE_SETS  := max nom min

VIEW_FILES := $(addprefix $(VIEWS_BUILD)/$(TOP), \
  .gds .lef .v _slow.spef _fast.spef _slow.lib _fast.lib _func.sdc _shift.sdc)

VIEWS_ENV := VIEWS_BUILD=$(VIEWS_BUILD) FLOW_BUILD=$(FLOW_BUILD) NETLIST=$(SYNTH_DIR)/$(TOP).v \
  SDC_FILE=$(SDC_FILE) FLOW_THREADS=$(VIEWS_THREADS)

# One session of the view script, or of the script given as the fourth
# argument; prints its wall time, or the end of its log on failure.
define run_view
	@mkdir -p $(VIEWS_WORK) $(VIEWS_LOGS)
	@start=$$(date +%s); \
	$(VIEWS_ENV) $(1) $(2) $(or $(4),flow/views.tcl) > $(VIEWS_LOGS)/$(3).log 2>&1 || \
	  { tail -30 $(VIEWS_LOGS)/$(3).log; exit 1; }; \
	grep -h '^views:' $(VIEWS_LOGS)/$(3).log || true; \
	echo "views: $(3) wall time $$(( $$(date +%s) - start )) s"
endef

.PHONY: views views-check views-rc views-damaged

views: views-check

# ---------------------------------------------------------------------------
# Layout, netlist and parasitics
# ---------------------------------------------------------------------------

$(VIEWS_BUILD)/$(TOP).gds: $(FLOW_BUILD)/final.gds
	@mkdir -p $(VIEWS_BUILD)
	cp $< $@

$(VIEWS_BUILD)/$(TOP).v: $(FLOW_BUILD)/final.v
	@mkdir -p $(VIEWS_BUILD)
	cp $< $@

# The final step writes its SPEF beside the database.
$(VIEWS_BUILD)/$(TOP)_%.spef: $(FLOW_BUILD)/final.odb
	@mkdir -p $(VIEWS_BUILD)
	sed '0,/^\*C_UNIT 1 PF$$/s//*C_UNIT $(RC_SCALE_$*) PF/' $(FLOW_BUILD)/final.spef > $@
	grep -q '^\*C_UNIT $(RC_SCALE_$*) PF$$' $@ || { rm -f $@; echo "views: no capacitance unit in $(FLOW_BUILD)/final.spef"; exit 1; }

$(VIEWS_BUILD)/$(TOP).lef: $(FLOW_BUILD)/final.odb flow/views.tcl flow/settings.tcl flow/outline.tcl
	$(call run_view,VIEW_STEP=abstract,$(PNR),abstract)

# The kit's own rule sets, each extracted in a session of its own, and
# their capacitance against the flow's nominal extraction
$(VIEWS_WORK)/rc_%.spef: $(FLOW_BUILD)/final.odb flow/views.tcl
	$(call run_view,VIEW_STEP=extract VIEW_RULES=$*,$(PNR),extract_$*)

views-rc: $(foreach set,$(RC_RULE_SETS),$(VIEWS_WORK)/rc_$(set).spef)
	$(PYTHON) scripts/spef_capacitance.py $(FLOW_BUILD)/final.spef --base nom \
	  $(foreach set,$(RC_RULE_SETS),$(set)=$(VIEWS_WORK)/rc_$(set).spef)

# ---------------------------------------------------------------------------
# Constraints and timing models
# ---------------------------------------------------------------------------

$(VIEWS_BUILD)/$(TOP)_%.sdc: $(FLOW_BUILD)/final.odb $(VIEWS_BUILD)/$(TOP)_slow.spef \
    $(VIEWS_BUILD)/$(TOP)_fast.spef $(SDC_FILE) flow/views.tcl flow/settings.tcl flow/kit.tcl
	$(call run_view,VIEW_STEP=constraints VIEW_MODE=$*,$(PNR),constraints_$*)

$(VIEWS_WORK)/$(TOP)_model.sdc: $(VIEWS_BUILD)/$(TOP)_func.sdc
	@mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

$(VIEWS_BUILD)/$(TOP)_%.lib: $(FLOW_BUILD)/final.odb $(VIEWS_BUILD)/$(TOP)_%.spef \
    $(VIEWS_WORK)/$(TOP)_model.sdc flow/views.tcl flow/settings.tcl
	$(call run_view,VIEW_STEP=model VIEW_CORNER=$* MODEL_SDC=$(VIEWS_WORK)/$(TOP)_model.sdc,$(PNR),model_$*)

# ---------------------------------------------------------------------------
# Boundary timing of each model against the flat block
# ---------------------------------------------------------------------------

# The func constraints without their reference pins, which lie inside the
# block, and with the driver found in whichever corner is loaded
$(VIEWS_WORK)/$(TOP)_readback.sdc: $(VIEWS_BUILD)/$(TOP)_func.sdc
	@mkdir -p $(VIEWS_WORK)
	sed -e '/^current_design /d' -e 's/ -reference_pin \[get_pins {[^}]*}\]//' \
	  -e 's/ -library [^ ]*//' $< > $@
	! grep -q -e '-reference_pin' -e '-library' $@

TIMING_INPUTS := $(VIEWS_BUILD)/$(TOP).v $(VIEWS_WORK)/$(TOP)_readback.sdc flow/views_timing.tcl flow/settings.tcl

$(VIEWS_WORK)/timing_%_model.txt: $(VIEWS_BUILD)/$(TOP)_%.lib $(TIMING_INPUTS)
	$(call run_view,VIEW_SIDE=model VIEW_CORNER=$*,$(STA) -no_init -exit,timing_$*_model,flow/views_timing.tcl)

$(VIEWS_WORK)/timing_%_flat.txt: $(VIEWS_BUILD)/$(TOP)_%.spef $(TIMING_INPUTS)
	$(call run_view,VIEW_SIDE=flat VIEW_CORNER=$*,$(STA) -no_init -exit,timing_$*_flat,flow/views_timing.tcl)

TIMING_FILES := $(foreach corner,slow fast,$(foreach side,model flat,$(VIEWS_WORK)/timing_$(corner)_$(side).txt))

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------

views-check: $(VIEW_FILES) $(TIMING_FILES)
	$(call run_view,VIEW_STEP=check_lef,$(PNR),check_lef)
	$(call run_view,VIEW_STEP=check_lib,$(STA) -no_init -exit,check_lib)
	$(PYTHON) scripts/spef_capacitance.py $(FLOW_BUILD)/final.spef \
	  slow=$(VIEWS_BUILD)/$(TOP)_slow.spef fast=$(VIEWS_BUILD)/$(TOP)_fast.spef
	$(PYTHON) scripts/compare_timing.py slow $(VIEWS_WORK)/timing_slow_model.txt $(VIEWS_WORK)/timing_slow_flat.txt
	$(PYTHON) scripts/compare_timing.py fast $(VIEWS_WORK)/timing_fast_model.txt $(VIEWS_WORK)/timing_fast_flat.txt
	@ls -l $(VIEW_FILES)

# ---------------------------------------------------------------------------
# Read-back of damaged copies
# ---------------------------------------------------------------------------

# Each damaged view must be refused: the slow model with its s_axis_tvalid
# setup scaled by 1.2, the slow model without gnss_pps, and the abstract
# without gnss_pps. The copies lie in build/views/damaged.
DAMAGED     := $(VIEWS_BUILD)/damaged
DAMAGED_ENV  = VIEWS_BUILD=$(DAMAGED)/$(1) FLOW_BUILD=$(FLOW_BUILD) NETLIST=$(SYNTH_DIR)/$(TOP).v \
  SDC_FILE=$(SDC_FILE) FLOW_THREADS=$(VIEWS_THREADS)

views-damaged: $(VIEW_FILES) $(VIEWS_WORK)/timing_slow_flat.txt $(VIEWS_WORK)/$(TOP)_readback.sdc
	rm -rf $(DAMAGED)
	for case in scaled dropped abstract; do \
	  mkdir -p $(DAMAGED)/$$case/work; \
	  ln -s $(abspath $(VIEWS_BUILD))/$(TOP).v $(DAMAGED)/$$case/$(TOP).v; \
	  cp $(VIEWS_WORK)/$(TOP)_readback.sdc $(DAMAGED)/$$case/work/; \
	done
	$(PYTHON) scripts/damage_view.py scale-arc $(VIEWS_BUILD)/$(TOP)_slow.lib $(DAMAGED)/scaled/$(TOP)_slow.lib \
	  --pin s_axis_tvalid --timing-type setup_rising --factor 1.2
	$(PYTHON) scripts/damage_view.py drop-pin $(VIEWS_BUILD)/$(TOP)_slow.lib $(DAMAGED)/dropped/$(TOP)_slow.lib \
	  --pin gnss_pps
	$(PYTHON) scripts/damage_view.py drop-lef-pin $(VIEWS_BUILD)/$(TOP).lef $(DAMAGED)/abstract/$(TOP).lef \
	  --pin gnss_pps
	$(call DAMAGED_ENV,scaled) VIEW_SIDE=model VIEW_CORNER=slow $(STA) -no_init -exit flow/views_timing.tcl \
	  > $(DAMAGED)/scaled.log 2>&1
	! $(PYTHON) scripts/compare_timing.py slow $(DAMAGED)/scaled/work/timing_slow_model.txt \
	  $(VIEWS_WORK)/timing_slow_flat.txt > $(DAMAGED)/scaled_compare.log
	grep OUTSIDE $(DAMAGED)/scaled_compare.log
	! $(call DAMAGED_ENV,dropped) VIEW_SIDE=model VIEW_CORNER=slow $(STA) -no_init -exit flow/views_timing.tcl \
	  > $(DAMAGED)/dropped.log 2>&1
	grep '^Error' $(DAMAGED)/dropped.log
	! $(call DAMAGED_ENV,abstract) VIEW_STEP=check_lef $(PNR) flow/views.tcl > $(DAMAGED)/abstract.log 2>&1
	grep '^Error' $(DAMAGED)/abstract.log
	@echo "views: every damaged view was refused"
