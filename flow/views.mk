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

# The func models keep the names of release 1.0, and the shift models
# carry the mode in theirs.
FUNC_MODELS  := $(VIEWS_BUILD)/$(TOP)_slow.lib $(VIEWS_BUILD)/$(TOP)_fast.lib
SHIFT_MODELS := $(VIEWS_BUILD)/$(TOP)_shift_slow.lib $(VIEWS_BUILD)/$(TOP)_shift_fast.lib

VIEW_FILES := $(addprefix $(VIEWS_BUILD)/$(TOP), \
  .gds .lef .v _slow.spef _fast.spef _func.sdc _shift.sdc) $(FUNC_MODELS) $(SHIFT_MODELS)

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

$(VIEWS_WORK)/$(TOP)_%_model.sdc: $(VIEWS_BUILD)/$(TOP)_%.sdc
	@mkdir -p $(VIEWS_WORK)
	grep -v '^set_driving_cell' $< > $@
	! grep -q 'set_driving_cell' $@

# Each model is written in a session of its own, with one corner loaded.
MODEL_INPUTS := $(FLOW_BUILD)/final.odb flow/views.tcl flow/settings.tcl

$(FUNC_MODELS): $(VIEWS_BUILD)/$(TOP)_%.lib: $(VIEWS_BUILD)/$(TOP)_%.spef $(VIEWS_WORK)/$(TOP)_func_model.sdc $(MODEL_INPUTS)
	$(call run_view,VIEW_STEP=model VIEW_MODE=func VIEW_CORNER=$* MODEL_SDC=$(VIEWS_WORK)/$(TOP)_func_model.sdc,$(PNR),model_func_$*)

$(SHIFT_MODELS): $(VIEWS_BUILD)/$(TOP)_shift_%.lib: $(VIEWS_BUILD)/$(TOP)_%.spef $(VIEWS_WORK)/$(TOP)_shift_model.sdc $(MODEL_INPUTS)
	$(call run_view,VIEW_STEP=model VIEW_MODE=shift VIEW_CORNER=$* MODEL_SDC=$(VIEWS_WORK)/$(TOP)_shift_model.sdc,$(PNR),model_shift_$*)

# ---------------------------------------------------------------------------
# Boundary timing of each model against the flat block
# ---------------------------------------------------------------------------

# The constraints of each mode without their reference pins, which lie
# inside the block, and with the driver found in whichever corner is loaded
$(VIEWS_WORK)/$(TOP)_%_readback.sdc: $(VIEWS_BUILD)/$(TOP)_%.sdc
	@mkdir -p $(VIEWS_WORK)
	sed -e '/^current_design /d' -e 's/ -reference_pin \[get_pins {[^}]*}\]//' \
	  -e 's/ -library [^ ]*//' $< > $@
	! grep -q -e '-reference_pin' -e '-library' $@

TIMING_INPUTS := $(VIEWS_BUILD)/$(TOP).v flow/views_timing.tcl flow/settings.tcl
TIMING_RUN     = $(STA) -no_init -exit

$(VIEWS_WORK)/timing_func_%_model.txt: $(VIEWS_BUILD)/$(TOP)_%.lib $(VIEWS_WORK)/$(TOP)_func_readback.sdc $(TIMING_INPUTS)
	$(call run_view,VIEW_MODE=func VIEW_SIDE=model VIEW_CORNER=$*,$(TIMING_RUN),timing_func_$*_model,flow/views_timing.tcl)

$(VIEWS_WORK)/timing_shift_%_model.txt: $(VIEWS_BUILD)/$(TOP)_shift_%.lib $(VIEWS_WORK)/$(TOP)_shift_readback.sdc $(TIMING_INPUTS)
	$(call run_view,VIEW_MODE=shift VIEW_SIDE=model VIEW_CORNER=$*,$(TIMING_RUN),timing_shift_$*_model,flow/views_timing.tcl)

$(VIEWS_WORK)/timing_func_%_flat.txt: $(VIEWS_BUILD)/$(TOP)_%.spef $(VIEWS_WORK)/$(TOP)_func_readback.sdc $(TIMING_INPUTS)
	$(call run_view,VIEW_MODE=func VIEW_SIDE=flat VIEW_CORNER=$*,$(TIMING_RUN),timing_func_$*_flat,flow/views_timing.tcl)

$(VIEWS_WORK)/timing_shift_%_flat.txt: $(VIEWS_BUILD)/$(TOP)_%.spef $(VIEWS_WORK)/$(TOP)_shift_readback.sdc $(TIMING_INPUTS)
	$(call run_view,VIEW_MODE=shift VIEW_SIDE=flat VIEW_CORNER=$*,$(TIMING_RUN),timing_shift_$*_flat,flow/views_timing.tcl)

TIMING_FILES := $(foreach mode,func shift,$(foreach corner,slow fast, \
  $(foreach side,model flat,$(VIEWS_WORK)/timing_$(mode)_$(corner)_$(side).txt)))

# ---------------------------------------------------------------------------
# Read-back
# ---------------------------------------------------------------------------

# Figures of one mode and corner, model against flat; the fourth argument
# gives the folder of the model's figures.
compare_timing = $(PYTHON) scripts/compare_timing.py $(2) --mode $(1) --lib $(3) \
  --spef $(VIEWS_BUILD)/$(TOP)_$(2).spef $(or $(4),$(VIEWS_WORK))/timing_$(1)_$(2)_model.txt \
  $(VIEWS_WORK)/timing_$(1)_$(2)_flat.txt

views-check: $(VIEW_FILES) $(TIMING_FILES)
	$(call run_view,VIEW_STEP=check_lef,$(PNR),check_lef)
	$(call run_view,VIEW_STEP=check_lib,$(STA) -no_init -exit,check_lib)
	$(PYTHON) scripts/spef_capacitance.py $(FLOW_BUILD)/final.spef \
	  slow=$(VIEWS_BUILD)/$(TOP)_slow.spef fast=$(VIEWS_BUILD)/$(TOP)_fast.spef
	$(call compare_timing,func,slow,$(VIEWS_BUILD)/$(TOP)_slow.lib)
	$(call compare_timing,func,fast,$(VIEWS_BUILD)/$(TOP)_fast.lib)
	$(call compare_timing,shift,slow,$(VIEWS_BUILD)/$(TOP)_shift_slow.lib)
	$(call compare_timing,shift,fast,$(VIEWS_BUILD)/$(TOP)_shift_fast.lib)
	@ls -l $(VIEW_FILES)

# ---------------------------------------------------------------------------
# Read-back of damaged copies
# ---------------------------------------------------------------------------

# Each damaged view must be refused: the slow func model with its
# s_axis_tvalid setup scaled by 1.2, the slow shift model with its
# scan_in[0] setup scaled by 1.2, the slow func model without gnss_pps, and
# the abstract without gnss_pps. The copies lie in build/views/damaged.
DAMAGED     := $(VIEWS_BUILD)/damaged
DAMAGED_ENV  = VIEWS_BUILD=$(DAMAGED)/$(1) FLOW_BUILD=$(FLOW_BUILD) NETLIST=$(SYNTH_DIR)/$(TOP).v \
  SDC_FILE=$(SDC_FILE) FLOW_THREADS=$(VIEWS_THREADS)

views-damaged: $(VIEW_FILES) $(VIEWS_WORK)/timing_func_slow_flat.txt $(VIEWS_WORK)/timing_shift_slow_flat.txt \
    $(VIEWS_WORK)/$(TOP)_func_readback.sdc $(VIEWS_WORK)/$(TOP)_shift_readback.sdc
	rm -rf $(DAMAGED)
	for case in scaled scaled_shift dropped abstract; do \
	  mkdir -p $(DAMAGED)/$$case/work; \
	  ln -s $(abspath $(VIEWS_BUILD))/$(TOP).v $(DAMAGED)/$$case/$(TOP).v; \
	  cp $(VIEWS_WORK)/$(TOP)_func_readback.sdc $(VIEWS_WORK)/$(TOP)_shift_readback.sdc $(DAMAGED)/$$case/work/; \
	done
	$(PYTHON) scripts/damage_view.py scale-arc $(VIEWS_BUILD)/$(TOP)_slow.lib $(DAMAGED)/scaled/$(TOP)_slow.lib \
	  --pin s_axis_tvalid --timing-type setup_rising --factor 1.2
	$(PYTHON) scripts/damage_view.py scale-arc $(VIEWS_BUILD)/$(TOP)_shift_slow.lib \
	  $(DAMAGED)/scaled_shift/$(TOP)_shift_slow.lib --pin 'scan_in[0]' --timing-type setup_rising --factor 1.2
	$(PYTHON) scripts/damage_view.py drop-pin $(VIEWS_BUILD)/$(TOP)_slow.lib $(DAMAGED)/dropped/$(TOP)_slow.lib \
	  --pin gnss_pps
	$(PYTHON) scripts/damage_view.py drop-lef-pin $(VIEWS_BUILD)/$(TOP).lef $(DAMAGED)/abstract/$(TOP).lef \
	  --pin gnss_pps
	$(call DAMAGED_ENV,scaled) VIEW_MODE=func VIEW_SIDE=model VIEW_CORNER=slow $(TIMING_RUN) flow/views_timing.tcl \
	  > $(DAMAGED)/scaled.log 2>&1
	! $(call compare_timing,func,slow,$(DAMAGED)/scaled/$(TOP)_slow.lib,$(DAMAGED)/scaled/work) \
	  > $(DAMAGED)/scaled_compare.log
	grep OUTSIDE $(DAMAGED)/scaled_compare.log
	$(call DAMAGED_ENV,scaled_shift) VIEW_MODE=shift VIEW_SIDE=model VIEW_CORNER=slow $(TIMING_RUN) flow/views_timing.tcl \
	  > $(DAMAGED)/scaled_shift.log 2>&1
	! $(call compare_timing,shift,slow,$(DAMAGED)/scaled_shift/$(TOP)_shift_slow.lib,$(DAMAGED)/scaled_shift/work) \
	  > $(DAMAGED)/scaled_shift_compare.log
	grep OUTSIDE $(DAMAGED)/scaled_shift_compare.log
	! $(call DAMAGED_ENV,dropped) VIEW_MODE=func VIEW_SIDE=model VIEW_CORNER=slow $(TIMING_RUN) flow/views_timing.tcl \
	  > $(DAMAGED)/dropped.log 2>&1
	grep '^Error' $(DAMAGED)/dropped.log
	! $(call DAMAGED_ENV,abstract) VIEW_STEP=check_lef $(PNR) flow/views.tcl > $(DAMAGED)/abstract.log 2>&1
	grep '^Error' $(DAMAGED)/abstract.log
	@echo "views: every damaged view was refused"
