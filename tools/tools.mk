# ---------------------------------------------------------------------------
# tools.mk  Commands of the installed tools, for the Makefile
# ---------------------------------------------------------------------------

THREADS     ?= 8

# synthesis
SYNTHESIS    = gatesyn
SYNTH_SCRIPT = tools/synth.tcl

# place and route, one Tcl stage script per call
PNR          = laypnr -exit -no_init
PNR_THREADS  = $(THREADS)

# The tree builder's own skew and sink-slew bounds; without them the
# clk_core tree came out with 943 ps of skew.
export CTS_ARGS = -max_skew 0.20 -max_sink_slew 0.25

# timer that reads the hand-off views back
STA          = sta

# simulation
SIMULATOR    = poppy sim

# equivalence
EQUIVALENCE  = eqcheck

# every tool the build calls must be installed
TOOL_COMMANDS = signoff gatesyn laypnr poppy eqcheck openroad sta verilator klayout

.PHONY: tools-check
tools-check:
	@for tool in $(TOOL_COMMANDS); do command -v $$tool >/dev/null || { echo "missing tool: $$tool"; exit 1; }; done
	@echo "tools present: $(TOOL_COMMANDS)"
