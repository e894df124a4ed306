# ---------------------------------------------------------------------------
# eco2.mk  Revision 1.2 as a metal-only ECO on the routed 1.1 layout
# ---------------------------------------------------------------------------

ECO2_BUILD   := $(BUILD)/eco2
ECO2_TREE    := $(ECO2_BUILD)/tree
ECO2_SYNTH   := $(ECO2_BUILD)/synth

# applied in this order to a copy of the 1.1 patched tree
ECO2_PATCHES := $(wildcard eco2/rtl.patch eco2/model.patch eco2/bench.patch eco2/cases.patch)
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
