# ---------------------------------------------------------------------------
# Makefile  Build, test and sign-off targets for pilchuck_sfn
# ---------------------------------------------------------------------------

TOP        := pilchuck_sfn
LANES      ?= 4
BUILD      := build
SYNTH_DIR  := $(BUILD)/synth
SDC_FILE   := constraints/pilchuck_sfn.sdc
SIGNOFF    := signoff/pilchuck_sfn.toml
PYTHON     ?= python3

# package first, then every module
RTL_FILES  := rtl/sfn_pkg.sv $(sort $(filter-out rtl/sfn_pkg.sv,$(wildcard rtl/*.sv)))

comma := ,

include tools/tools.mk
include tools/eqcheck.mk

export TOP LANES SYNTH_DIR SDC_FILE THREADS
export RTL_FILES := $(RTL_FILES)

.PHONY: all synth layout views signoff ci model-test vectors bench clean layout-netlist

all: layout

# ---------------------------------------------------------------------------
# Model and vectors
# ---------------------------------------------------------------------------

model-test:
	$(PYTHON) -m pytest -q tests

vectors:
	$(PYTHON) model/gen_cases.py

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

synth: $(SYNTH_DIR)/$(TOP).v

$(SYNTH_DIR)/$(TOP).v: $(RTL_FILES) $(SDC_FILE) $(SYNTH_SCRIPT)
	mkdir -p $(SYNTH_DIR)
	$(SYNTHESIS) $(SYNTH_SCRIPT) > $(SYNTH_DIR)/synth.log 2>&1 || (tail -40 $(SYNTH_DIR)/synth.log; exit 1)
	tail -25 $(SYNTH_DIR)/synth.log

# ---------------------------------------------------------------------------
# Layout
# ---------------------------------------------------------------------------

-include flow/layout.mk

layout-netlist:
	NETLIST_STAGE=$(NETLIST_STAGE) FLOW_BUILD=$(BUILD)/flow NETLIST=$(SYNTH_DIR)/$(TOP).v FLOW_THREADS=$(THREADS) \
	  $(PNR) flow/netlist.tcl > $(BUILD)/flow/logs/netlist_$(NETLIST_STAGE).log 2>&1
	grep '^netlist:' $(BUILD)/flow/logs/netlist_$(NETLIST_STAGE).log

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff_bench

# ---------------------------------------------------------------------------
# Continuous integration: model, bench and mutants, the flow as far as it
# goes, the early sign-off on the placed layout, equivalence and slack
# ---------------------------------------------------------------------------

ci:
	$(MAKE) model-test
	$(PYTHON) model/gen_cases.py --check
	signoff run $(SIGNOFF) --only lock,design,bench,mutants --out $(BUILD)/signoff_ci
	$(MAKE) synth
	$(MAKE) layout
	$(MAKE) layout-netlist NETLIST_STAGE=placed
	$(MAKE) equivalence EQ_NETLIST=$(BUILD)/flow/placed.v
	signoff run $(SIGNOFF) --early $(BUILD)/flow/placed.def --out $(BUILD)/signoff_early
	$(PYTHON) scripts/check_slack.py $(BUILD)/flow/logs/place.log place
	@echo "ci: all steps passed"

signoff: layout
	signoff run $(SIGNOFF)

clean:
	rm -rf $(BUILD)/*
