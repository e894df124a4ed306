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
include tools/equivalence.mk
include tools/gatesim.mk

export TOP LANES SYNTH_DIR SDC_FILE THREADS
export RTL_FILES := $(RTL_FILES)

.PHONY: all synth layout views signoff ci ci-checks model-test vectors bench clean layout-netlist stage-slack broadcast-table port-table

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
-include flow/views.mk

stage-slack:
	FLOW_BUILD=$(BUILD)/flow NETLIST=$(SYNTH_DIR)/$(TOP).v FLOW_THREADS=$(THREADS) \
	  $(PNR) flow/stage_slack.tcl > $(BUILD)/flow/logs/stage_slack.log 2>&1
	$(PYTHON) scripts/check_stage_slack.py $(BUILD)/flow/logs/stage_slack.log

# table of the duplicated registers for the integration notes
broadcast-table:
	$(PYTHON) scripts/check_fanout.py $(BUILD)/flow/placed.def --table doc/broadcast_loads.rst --run "$(RUN)"

# port table for the integration notes, from the routed layout and its views
port-table: $(BUILD)/views/$(TOP)_func.sdc
	$(PYTHON) scripts/port_table.py $(BUILD)/flow/final.def $< --out doc/port_table.rst --run "$(RUN)"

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
# Continuous integration: model, bench and mutants, the flow through
# detailed routing, the early sign-off on the placed layout, slack, the
# project's checks on the routed layout, and the equivalence of the routed
# netlist to the RTL. The views are left to make signoff.
#
# The equivalence check, the longest step, runs in the background once the
# layout is built, while every other check runs in the foreground on the
# remaining cores. CI fails if either branch fails; the equivalence log is
# printed at the end.
# ---------------------------------------------------------------------------

ci:
	$(MAKE) model-test
	$(PYTHON) model/gen_cases.py --check
	$(MAKE) synth
	$(MAKE) layout
	$(MAKE) final
	@echo "ci: layout built at $$(date +%T); equivalence in the background, checks beside it"
	@$(MAKE) --no-print-directory equivalence EQ_NETLIST=$(FLOW_BUILD)/final.v THREADS=$(CI_EQ_THREADS) \
	    EQ_WALL=$(CI_EQ_WALL) > $(BUILD)/ci_equivalence.log 2>&1 & equivalence=$$!; \
	  status=0; \
	  $(MAKE) --no-print-directory ci-checks THREADS=$(CI_CHECK_THREADS) || { status=1; echo "ci: a check failed"; }; \
	  echo "ci: checks ended at $$(date +%T), waiting for the equivalence check"; \
	  wait $$equivalence || { status=1; echo "ci: the equivalence check failed"; }; \
	  tail -4 $(BUILD)/ci_equivalence.log; \
	  if [ $$status -ne 0 ]; then exit 1; fi
	@echo "ci: all steps passed at $$(date +%T)"

# Every check of CI but the equivalence, in the order of the builds.
ci-checks:
	signoff run $(SIGNOFF) --only lock,design,bench,coverage,mutants -j $(THREADS) --out $(BUILD)/signoff_ci
	signoff run $(SIGNOFF) --early $(BUILD)/flow/placed.def -j $(THREADS) --out $(BUILD)/signoff_early
	$(PYTHON) scripts/check_fanout.py $(BUILD)/flow/placed.def --report $(BUILD)/flow/broadcast_loads.txt
	grep -q '^route: router DRC violations 0$$' $(BUILD)/flow/logs/route.log || \
	  (grep '^route:' $(BUILD)/flow/logs/route.log; echo "ci: router DRC violations"; exit 1)
	$(PYTHON) scripts/check_slack.py $(BUILD)/flow/logs/final.log final \
	  --groups clk_core,hclk,asynchronous,clk_core_hold,hclk_hold
	$(MAKE) stage-slack check-routed
	$(MAKE) scan-shift reset-sim
	$(MAKE) reset-timing
	@echo "ci: checks passed"

# The equivalence check of the routed netlist took 1,274 s to 2,048 s at 8
# threads alone, and at 14 threads in CI it once had no answer after
# 2,400 s, so it keeps 8 threads and the checks beside it get 6 of the 15
# cores.
CI_EQ_THREADS    ?= 8
CI_CHECK_THREADS ?= 6
CI_EQ_WALL       ?= 2700

# The whole sign-off on a build of the layout, then the project's own
# checks on it whatever the sign-off's verdict. The target fails if any of
# them failed. The reset timing takes the parasitics of this sign-off run.
# SIGNOFF_FLAGS=--record renews the rows of runs/signoff.csv.
SIGNOFF_FLAGS ?=
SIGNOFF_OUT   := $(BUILD)/signoff/pilchuck_sfn

signoff: gds
	status=0; \
	signoff run $(SIGNOFF) $(SIGNOFF_FLAGS) > $(BUILD)/signoff.log 2>&1 || status=1; \
	tail -3 $(BUILD)/signoff.log; \
	$(MAKE) stage-slack check-routed scan-shift reset-sim views-check || status=1; \
	$(PYTHON) scripts/check_fanout.py $(BUILD)/flow/placed.def --report $(BUILD)/flow/broadcast_loads.txt || status=1; \
	$(MAKE) reset-timing RESET_RC_DIR=$(SIGNOFF_OUT)/parasitics || status=1; \
	$(MAKE) equivalence EQ_NETLIST=$(FLOW_BUILD)/final.v || status=1; \
	exit $$status

clean:
	rm -rf $(BUILD)/*
