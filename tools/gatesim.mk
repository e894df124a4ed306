# ---------------------------------------------------------------------------
# gatesim.mk  Scan shift and reset simulations of the netlist
# ---------------------------------------------------------------------------

BUILD               ?= build
PYTHON              ?= python3

GATE_NETLIST        ?= $(BUILD)/flow/final.v
GATE_CHAINS         ?= $(BUILD)/flow/scan_chains.rpt
GATESIM_DIR         ?= $(BUILD)/gatesim
GATESIM_THREADS     ?= 2
GATESIM_SEED        ?= 1

# odd seeds assert the core reset first, even seeds the fabric reset
GATESIM_RESET_SEEDS ?= 1 2 3 4

# Wall-clock limit of one run in seconds. Both runs take seconds on the
# routed netlist, so reaching it means the simulator hung.
GATESIM_TIMEOUT     ?= 600

# The netlist runs zero-delay from X with the kit's cell models. Their
# specify blocks hold only zero delays and timing checks, so they are off.
GATESIM = timeout $(GATESIM_TIMEOUT) poppy sim --threads $(GATESIM_THREADS) \
  --build-threads $(GATESIM_THREADS) -nospecify --seed $(GATESIM_SEED) -f tb/gate/kit.f

.PHONY: scan-shift reset-sim gate-sims

gate-sims: scan-shift reset-sim

# ---------------------------------------------------------------------------
# Scan shift
# ---------------------------------------------------------------------------

scan-shift:
	@test -f $(GATE_NETLIST) || { echo "scan-shift: FAIL: no netlist $(GATE_NETLIST)"; exit 1; }
	mkdir -p $(GATESIM_DIR)/scan_shift
	$(PYTHON) scripts/scan_shift.py $(GATE_CHAINS) --netlist $(GATE_NETLIST) \
	  -o $(GATESIM_DIR)/scan_shift/chains.f
	@$(GATESIM) --top scan_shift_tb tb/gate/scan_shift_tb.sv $(GATE_NETLIST) \
	  -f $(GATESIM_DIR)/scan_shift/chains.f +seed=$(GATESIM_SEED) \
	  > $(GATESIM_DIR)/scan_shift/sim.log 2>&1; status=$$?; \
	  grep -E '^(ERROR|scan_shift|SCAN SHIFT)' $(GATESIM_DIR)/scan_shift/sim.log | head -60; \
	  grep -q '^SCAN SHIFT ' $(GATESIM_DIR)/scan_shift/sim.log || tail -20 $(GATESIM_DIR)/scan_shift/sim.log; \
	  if [ $$status -ne 0 ] || ! grep -q '^SCAN SHIFT PASS' $(GATESIM_DIR)/scan_shift/sim.log; then \
	    echo "scan-shift: FAIL (exit $$status) on $(GATE_NETLIST), log $(GATESIM_DIR)/scan_shift/sim.log"; exit 1; fi; \
	  echo "scan-shift: PASS on $(GATE_NETLIST)"

# ---------------------------------------------------------------------------
# Reset from X
# ---------------------------------------------------------------------------

reset-sim:
	@test -f $(GATE_NETLIST) || { echo "reset-sim: FAIL: no netlist $(GATE_NETLIST)"; exit 1; }
	mkdir -p $(GATESIM_DIR)/reset_sim
	@failed=0; for seed in $(GATESIM_RESET_SEEDS); do \
	  log=$(GATESIM_DIR)/reset_sim/seed$$seed.log; \
	  $(GATESIM) --top reset_sim_tb tb/gate/reset_sim_tb.sv $(GATE_NETLIST) +seed=$$seed > $$log 2>&1; status=$$?; \
	  echo "reset-sim: seed $$seed"; \
	  grep -E '^(ERROR|reset_sim|RESET SIM)' $$log | head -40; \
	  grep -q '^RESET SIM ' $$log || tail -20 $$log; \
	  if [ $$status -ne 0 ] || ! grep -q '^RESET SIM PASS' $$log; then \
	    echo "reset-sim: FAIL (exit $$status) for seed $$seed, log $$log"; failed=1; fi; \
	done; \
	if [ $$failed -ne 0 ]; then echo "reset-sim: FAIL on $(GATE_NETLIST)"; exit 1; fi; \
	echo "reset-sim: PASS on $(GATE_NETLIST)"
