# ---------------------------------------------------------------------------
# eco.mk  Revision 1.1 as an ECO on the routed 1.0 layout
# ---------------------------------------------------------------------------

ECO_BUILD    := $(BUILD)/eco
ECO_TREE     := $(ECO_BUILD)/tree
ECO_SYNTH    := $(ECO_BUILD)/synth

# applied in this order to a copy of the tree
ECO_PATCHES  := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_SIGNOFF  := signoff/pilchuck_sfn_eco1.toml
ECO_COPIED   := rtl model tb tests design.json

.PHONY: eco-tree eco-synth

# ---------------------------------------------------------------------------
# Patched tree
# ---------------------------------------------------------------------------

# The copy's design.json names its own files, because sign-off reads every
# path from the project's root.
eco-tree: $(ECO_TREE)/design.json

ECO_SOURCES  := $(wildcard rtl/*.sv model/*.py tb/*.sv tb/gate/* tests/*.py) design.json

$(ECO_TREE)/design.json: $(ECO_PATCHES) $(ECO_SOURCES)
	rm -rf $(ECO_TREE) && mkdir -p $(ECO_TREE)
	cp -r $(ECO_COPIED) $(ECO_TREE)/
	for patch in $(ECO_PATCHES); do \
	  patch -p1 -s --no-backup-if-mismatch -d $(ECO_TREE) < $$patch || { echo "eco-tree: $$patch does not apply"; exit 1; }; \
	done
	sed -E -i 's#"(rtl|tb|tests|model)/#"$(ECO_TREE)/\1/#g' $@
	@echo "eco-tree: $(words $(ECO_PATCHES)) patches applied in $(ECO_TREE)"

# ---------------------------------------------------------------------------
# Synthesis of the patched RTL
# ---------------------------------------------------------------------------

eco-synth: $(ECO_SYNTH)/$(TOP).v

# package first, then every module, as for 1.0
ECO_RTL_LIST  = $(ECO_TREE)/rtl/sfn_pkg.sv $$(ls $(ECO_TREE)/rtl/*.sv | grep -v '/sfn_pkg.sv$$' | sort | tr '\n' ' ')

$(ECO_SYNTH)/$(TOP).v: $(ECO_TREE)/design.json $(SDC_FILE) $(SYNTH_SCRIPT)
	mkdir -p $(ECO_SYNTH)
	SYNTH_DIR=$(ECO_SYNTH) RTL_FILES="$(ECO_RTL_LIST)" $(SYNTHESIS) $(SYNTH_SCRIPT) > $(ECO_SYNTH)/synth.log 2>&1 || \
	  (tail -40 $(ECO_SYNTH)/synth.log; exit 1)
	tail -25 $(ECO_SYNTH)/synth.log

# ---------------------------------------------------------------------------
# Patch of the routed 1.0 layout
# ---------------------------------------------------------------------------

ECO_FLOW     := $(ECO_BUILD)/flow
ECO_KIT      := $(PDK_ROOT)/ihp-sg13g2/libs.ref
ECO_LIBS     := $(ECO_KIT)/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                $(foreach size,256x48 256x64 64x64,$(ECO_KIT)/sg13g2_sram/lib/RM_IHPSG13_1P_$(size)_c2_bm_bist_slow_1p08V_125C.lib)

# register unit instances whose registers the patched RTL may change
ECO_PROVE    := u_regs.

.PHONY: eco-patch eco-layout

eco-patch: $(ECO_BUILD)/patch.tcl

$(ECO_BUILD)/patch.tcl: $(ECO_SYNTH)/$(TOP).v $(FLOW_BUILD)/final.v eco/cone_patch.py
	$(PYTHON) eco/cone_patch.py --new $(ECO_SYNTH)/$(TOP).v --layout $(FLOW_BUILD)/final.v \
	  $(addprefix --prove ,$(ECO_PROVE)) $(addprefix --lib ,$(ECO_LIBS)) \
	  --tcl $@ --summary $(ECO_BUILD)/patch_summary.txt

eco-layout: $(ECO_FLOW)/final.gds

$(ECO_FLOW)/final.odb $(ECO_FLOW)/final.def $(ECO_FLOW)/final.v &: $(ECO_BUILD)/patch.tcl $(FLOW_BUILD)/final.odb \
    eco/eco.tcl $(wildcard eco/spares.tcl) flow/report.tcl $(SDC_FILE) $(FLOW_COMMON)
	@mkdir -p $(ECO_FLOW)
	@start=$$(date +%s); \
	ECO_FLOW=$(ECO_FLOW) ECO_PATCH=$(ECO_BUILD)/patch.tcl NETLIST=$(ECO_SYNTH)/$(TOP).v \
	  $(PNR) eco/eco.tcl > $(ECO_FLOW)/eco.log 2>&1 || { tail -40 $(ECO_FLOW)/eco.log; exit 1; }; \
	grep -h '^eco' $(ECO_FLOW)/eco.log | grep -v ' clocked from \| stitched into '; \
	echo "eco: wall time $$(( $$(date +%s) - start )) s"

$(ECO_FLOW)/final.gds: $(ECO_FLOW)/final.def flow/gds.py
	$(PYTHON) flow/gds.py $< $@
	test -s $@

# ---------------------------------------------------------------------------
# Hand-off views of 1.1
# ---------------------------------------------------------------------------

# The 1.0 view rules run again on the ECO layout. Its files are marked
# old, so that the 1.0 layout rules never try to rebuild them.
ECO_VIEWS    := $(ECO_BUILD)/views
ECO_AS_FLOW  := FLOW_BUILD=$(ECO_FLOW) VIEWS_BUILD=$(ECO_VIEWS) SYNTH_DIR=$(ECO_SYNTH) \
  $(foreach file,final.odb final.def final.v final.gds final.spef,-o $(ECO_FLOW)/$(file))

.PHONY: eco-views eco-checks eco-gate-sims eco-equivalence

views: eco-views

eco-views: $(ECO_FLOW)/final.gds
	$(MAKE) --no-print-directory views-check $(ECO_AS_FLOW)

# ---------------------------------------------------------------------------
# Project checks on the ECO layout
# ---------------------------------------------------------------------------

eco-gate-sims: $(ECO_FLOW)/final.v
	$(MAKE) --no-print-directory scan-shift reset-sim GATE_NETLIST=$(ECO_FLOW)/final.v \
	  GATE_CHAINS=$(ECO_FLOW)/scan_chains.rpt GATESIM_DIR=$(ECO_BUILD)/gatesim

# The register load count of the front end, lanes and delay-lock unit reads
# the placed 1.0 layout, before buffering; the ECO changes none of their
# registers, so it is not repeated here.
eco-checks: $(ECO_FLOW)/final.gds
	FLOW_BUILD=$(ECO_FLOW) NETLIST=$(ECO_SYNTH)/$(TOP).v FLOW_THREADS=$(THREADS) \
	  $(PNR) flow/stage_slack.tcl > $(ECO_FLOW)/stage_slack.log 2>&1
	$(PYTHON) scripts/check_stage_slack.py $(ECO_FLOW)/stage_slack.log
	$(PYTHON) scripts/check_floorplan.py --settings flow/settings.tcl \
	  --floorplan $(FLOW_BUILD)/pdn.def --placed $(FLOW_BUILD)/placed.def --routed $(ECO_FLOW)/final.def
	$(PYTHON) scripts/check_clock_tree.py $(ECO_FLOW)/eco.log $(CLOCK_TREE_LIMITS)
	$(PYTHON) scripts/check_slack.py $(ECO_FLOW)/eco.log final \
	  --groups clk_core,hclk,asynchronous,clk_core_hold,hclk_hold
	grep -q '^eco: router DRC violations 0$$' $(ECO_FLOW)/eco.log || \
	  { grep 'router DRC' $(ECO_FLOW)/eco.log; echo "eco-checks: router DRC violations"; exit 1; }
	$(MAKE) --no-print-directory eco-gate-sims eco-views

# ---------------------------------------------------------------------------
# Equivalence of the routed ECO netlist to the patched RTL
# ---------------------------------------------------------------------------

eco-equivalence: $(ECO_FLOW)/final.v $(ECO_SYNTH)/$(TOP).v
	$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(ECO_FLOW)/final.v SYNTH_DIR=$(ECO_SYNTH) \
	  EQ_DIR=$(realpath $(BUILD))/eq_eco RTL_FILES="$(ECO_RTL_LIST)" -o $(ECO_FLOW)/final.v

# ---------------------------------------------------------------------------
# Picture
# ---------------------------------------------------------------------------

# doc/eco_layout.png and its small copy are generated from the routed ECO
# DEF and committed. RUN names the layout in the title.
.PHONY: eco-picture

eco-picture:
	test -s $(ECO_FLOW)/final.def
	$(PYTHON) eco/eco_picture.py $(ECO_FLOW)/final.def doc/eco_layout.png \
	  --eco-cells $(ECO_FLOW)/eco_cells.txt --small doc/eco_layout_small.png --run "$(RUN)"
