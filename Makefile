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

.PHONY: all synth layout views signoff ci test model-test vectors bench early clean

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

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

bench:
	signoff run $(SIGNOFF) --only lock,design,bench --out $(BUILD)/signoff_bench

signoff: layout
	signoff run $(SIGNOFF)

clean:
	rm -rf $(BUILD)/*
