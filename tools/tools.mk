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

# simulation
SIMULATOR    = poppy sim

# equivalence
EQUIVALENCE  = eqcheck
