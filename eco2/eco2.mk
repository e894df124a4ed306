# ---------------------------------------------------------------------------
# eco2.mk  Revision 1.2 as a metal-only ECO on the routed 1.1 layout
# ---------------------------------------------------------------------------

ECO2_BUILD   := $(BUILD)/eco2
ECO2_TREE    := $(ECO2_BUILD)/tree
ECO2_SYNTH   := $(ECO2_BUILD)/synth

# applied in this order to a copy of the 1.1 patched tree
ECO2_PATCHES := eco2/rtl.patch eco2/model.patch eco2/bench.patch
ECO2_SIGNOFF := signoff/pilchuck_sfn_eco2.toml

.PHONY: eco2-tree eco2-synth

# ---------------------------------------------------------------------------
# Patched tree
# ---------------------------------------------------------------------------

eco2-tree: $(ECO2_TREE)/design.json

$(ECO2_TREE)/design.json: $(ECO2_PATCHES) $(ECO_TREE)/design.json
	rm -rf $(ECO2_TREE) && mkdir -p $(ECO2_TREE)
	cp -r $(addprefix $(ECO_TREE)/,$(ECO_COPIED)) $(ECO2_TREE)/
	for patch in $(ECO2_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO2_TREE) < $$patch || { echo "eco2-tree: $$patch does not apply"; exit 1; }; \
	done
	sed -i 's#$(ECO_TREE)/#$(ECO2_TREE)/#g' $@
	@echo "eco2-tree: $(words $(ECO2_PATCHES)) patches applied in $(ECO2_TREE)"

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

eco2-synth: $(ECO2_SYNTH)/$(TOP).v

ECO2_RTL_LIST = $(ECO2_TREE)/rtl/sfn_pkg.sv $$(ls $(ECO2_TREE)/rtl/*.sv | grep -v '/sfn_pkg.sv$$' | sort | tr '\n' ' ')

$(ECO2_SYNTH)/$(TOP).v: $(ECO2_TREE)/design.json $(SDC_FILE) $(SYNTH_SCRIPT)
	mkdir -p $(ECO2_SYNTH)
	SYNTH_DIR=$(ECO2_SYNTH) RTL_FILES="$(ECO2_RTL_LIST)" $(SYNTHESIS) $(SYNTH_SCRIPT) > $(ECO2_SYNTH)/synth.log 2>&1 || \
	  (tail -40 $(ECO2_SYNTH)/synth.log; exit 1)
	tail -25 $(ECO2_SYNTH)/synth.log

# ---------------------------------------------------------------------------
# Spare patch of the routed 1.1 layout
# ---------------------------------------------------------------------------

ECO2_FLOW    := $(ECO2_BUILD)/flow

.PHONY: eco2-patch eco2-layout

eco2-patch: $(ECO2_BUILD)/patch.tcl

$(ECO2_BUILD)/patch.tcl: $(ECO2_SYNTH)/$(TOP).v $(ECO_FLOW)/final.v $(ECO_FLOW)/final.def eco2/spare_patch.py eco/cone_patch.py
	$(PYTHON) eco2/spare_patch.py --new $(ECO2_SYNTH)/$(TOP).v --layout $(ECO_FLOW)/final.v --def $(ECO_FLOW)/final.def \
	  $(addprefix --prove ,$(ECO_PROVE)) $(addprefix --lib ,$(ECO_LIBS)) \
	  $(foreach size,256x48 256x64 64x64,--macro-lef $(ECO_KIT)/sg13g2_sram/lef/RM_IHPSG13_1P_$(size)_c2_bm_bist.lef) \
	  --tcl $@ --log $(ECO2_BUILD)/patch.log

eco2-layout: $(ECO2_FLOW)/final.gds

$(ECO2_FLOW)/final.odb $(ECO2_FLOW)/final.def $(ECO2_FLOW)/final.v &: $(ECO2_BUILD)/patch.tcl $(ECO_FLOW)/final.odb \
    eco2/eco.tcl flow/report.tcl $(SDC_FILE) $(FLOW_COMMON)
	@mkdir -p $(ECO2_FLOW)
	@start=$$(date +%s); \
	ECO_START=$(ECO_FLOW) ECO2_FLOW=$(ECO2_FLOW) ECO2_PATCH=$(ECO2_BUILD)/patch.tcl \
	  $(PNR) eco2/eco.tcl > $(ECO2_FLOW)/eco.log 2>&1 || { tail -40 $(ECO2_FLOW)/eco.log; exit 1; }; \
	grep -h '^eco2' $(ECO2_FLOW)/eco.log; \
	echo "eco2: wall time $$(( $$(date +%s) - start )) s"

$(ECO2_FLOW)/final.gds: $(ECO2_FLOW)/final.def flow/gds.py
	$(PYTHON) flow/gds.py $< $@
	test -s $@

# ---------------------------------------------------------------------------
# Checksums of the earlier layouts
# ---------------------------------------------------------------------------

# The 1.0 and 1.1 DEFs that this build made must equal those of the
# released runs, because 1.2 is drawn on top of them.
LAYOUT_CHECKSUMS := runs/layout_checksums.sha256

.PHONY: layout-checksums

layout-checksums: $(FLOW_BUILD)/final.def $(ECO_FLOW)/final.def
	sha256sum --check $(LAYOUT_CHECKSUMS) || { echo "layout-checksums: FAIL: a layout differs from its released run"; exit 1; }

# ---------------------------------------------------------------------------
# Changed layers
# ---------------------------------------------------------------------------

.PHONY: eco2-masks

eco2-masks: $(ECO2_FLOW)/final.gds $(ECO_FLOW)/final.gds
	$(PYTHON) scripts/mask_diff.py $(ECO_FLOW)/final.gds $(ECO2_FLOW)/final.gds \
	  --names $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyp --report $(ECO2_FLOW)/mask_diff.txt

# ---------------------------------------------------------------------------
# Stage delays of the used spares
# ---------------------------------------------------------------------------

# Each used spare's slowest arc at the slow corner against the stage budget
# of the specification, section 8.7. Two wires of the fix run beyond the
# reach that the budget allows, so this target fails on the 1.2 layout and
# is a listed miss (runs/eco2.rst); it is not part of eco2-checks.
STAGE_BUDGET ?= 0.6

.PHONY: eco2-stage-delays

eco2-stage-delays: $(ECO2_FLOW)/final.odb $(ECO2_FLOW)/final.spef
	ECO2_FLOW=$(ECO2_FLOW) STAGE_BUDGET=$(STAGE_BUDGET) STAGE_REPORT=$(ECO2_FLOW)/stage_delays.txt \
	  FLOW_THREADS=$(THREADS) $(PNR) eco2/stage_delays.tcl > $(ECO2_FLOW)/stage_delays.log 2>&1; \
	  status=$$?; cat $(ECO2_FLOW)/stage_delays.txt 2>/dev/null; grep '^stage_delays' $(ECO2_FLOW)/stage_delays.log; \
	  if [ $$status -ne 0 ]; then echo "eco2-stage-delays: FAIL"; exit 1; fi

# ---------------------------------------------------------------------------
# Hand-off views of 1.2
# ---------------------------------------------------------------------------

ECO2_VIEWS   := $(ECO2_BUILD)/views
ECO2_AS_FLOW := FLOW_BUILD=$(ECO2_FLOW) VIEWS_BUILD=$(ECO2_VIEWS) SYNTH_DIR=$(ECO2_SYNTH) \
  $(foreach file,final.odb final.def final.v final.gds final.spef,-o $(ECO2_FLOW)/$(file))

.PHONY: eco2-views eco2-checks eco2-gate-sims eco2-equivalence

views: eco2-views

eco2-views: $(ECO2_FLOW)/final.gds
	$(MAKE) --no-print-directory views-check $(ECO2_AS_FLOW)

# ---------------------------------------------------------------------------
# Project checks on the 1.2 layout
# ---------------------------------------------------------------------------

eco2-gate-sims: $(ECO2_FLOW)/final.v
	$(MAKE) --no-print-directory scan-shift reset-sim GATE_NETLIST=$(ECO2_FLOW)/final.v \
	  GATE_CHAINS=$(ECO2_FLOW)/scan_chains.rpt GATESIM_DIR=$(ECO2_BUILD)/gatesim

eco2-checks: $(ECO2_FLOW)/final.gds
	FLOW_BUILD=$(ECO2_FLOW) NETLIST=$(ECO2_SYNTH)/$(TOP).v FLOW_THREADS=$(THREADS) \
	  $(PNR) flow/stage_slack.tcl > $(ECO2_FLOW)/stage_slack.log 2>&1
	$(PYTHON) scripts/check_stage_slack.py $(ECO2_FLOW)/stage_slack.log
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(FLOW_BUILD)/pdn.def --placed $(FLOW_BUILD)/placed.def --routed $(ECO2_FLOW)/final.def
	$(PYTHON) scripts/check_clock_tree.py $(ECO2_FLOW)/eco.log $(CLOCK_TREE_LIMITS)
	$(PYTHON) scripts/check_slack.py $(ECO2_FLOW)/eco.log final \
	  --groups clk_core,hclk,asynchronous,clk_core_hold,hclk_hold
	grep -q '^eco2: router DRC violations 0$$' $(ECO2_FLOW)/eco.log || \
	  { grep 'router DRC' $(ECO2_FLOW)/eco.log; echo "eco2-checks: router DRC violations"; exit 1; }
	grep -q '^eco2: antenna violations 0$$' $(ECO2_FLOW)/eco.log || \
	  { grep 'antenna' $(ECO2_FLOW)/eco.log; echo "eco2-checks: antenna violations"; exit 1; }
	$(MAKE) --no-print-directory eco2-masks eco2-gate-sims

# ---------------------------------------------------------------------------
# Equivalence of the routed 1.2 netlist to the patched RTL
# ---------------------------------------------------------------------------

eco2-equivalence: $(ECO2_FLOW)/final.v $(ECO2_SYNTH)/$(TOP).v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ECO2_FLOW)/final.v SYNTH_DIR=$(ECO2_SYNTH) \
	  EQ_DIR=$(realpath $(BUILD))/eq_eco2 RTL_FILES="$(ECO2_RTL_LIST)" -o $(ECO2_FLOW)/final.v

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

# doc/eco2_layout.png and its small copy are generated from the routed 1.2
# DEF with the spares that the fix uses marked, and committed. RUN names
# the layout in the title.
.PHONY: eco2-picture

eco2-picture:
	test -s $(ECO2_FLOW)/spares_used.txt
	awk 'NR > 1 {print $$1}' $(ECO2_FLOW)/spares_used.txt > $(ECO2_FLOW)/spares_used_names.txt
	$(PYTHON) eco/eco_picture.py $(ECO2_FLOW)/final.def doc/eco2_layout.png \
	  --eco-cells $(ECO2_FLOW)/spares_used_names.txt --eco-label "spares used by 1.2" \
	  --small doc/eco2_layout_small.png --run "$(RUN)"
