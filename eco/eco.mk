# ---------------------------------------------------------------------------
# eco.mk  Revision 1.1 as an ECO on the routed 1.0 layout
# ---------------------------------------------------------------------------

ECO_BUILD    := $(BUILD)/eco
ECO_TREE     := $(ECO_BUILD)/tree
ECO_SYNTH    := $(ECO_BUILD)/synth

# applied in this order to a copy of the tree
ECO_PATCHES  := eco/rtl.patch eco/model.patch eco/bench.patch
ECO_COPIED   := rtl model tb tests design.json

.PHONY: eco-tree eco-synth

# ---------------------------------------------------------------------------
# Patched tree
# ---------------------------------------------------------------------------

# The copy's design.json names its own files, because sign-off reads every
# path from the project's root.
eco-tree: $(ECO_TREE)/design.json

$(ECO_TREE)/design.json: $(ECO_PATCHES) $(RTL_FILES) design.json $(wildcard model/*.py tb/*.sv tb/gate/* tests/*.py)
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

$(ECO_SYNTH)/$(TOP).v: $(ECO_TREE)/design.json $(SDC_FILE) $(SYNTH_SCRIPT)
	$(MAKE) --no-print-directory synth SYNTH_DIR=$(ECO_SYNTH) \
	  RTL_FILES="$(ECO_TREE)/rtl/sfn_pkg.sv $$(ls $(ECO_TREE)/rtl/*.sv | grep -v '/sfn_pkg.sv$$' | sort)"
