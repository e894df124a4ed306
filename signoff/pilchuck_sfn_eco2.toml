include = "signoff/pilchuck_sfn.limits.toml"
design = "build/eco2/tree/design.json"
patience = 3

[vars]
synth_dir = "build/eco2/synth"
layout_dir = "build/eco2/flow"

[files]
synth = "$synth_dir/pilchuck_sfn.v"
def = "$layout_dir/final.def"
gds = "$layout_dir/final.gds"
# ---------------------------------------------------------------------------
# Modes
# ---------------------------------------------------------------------------

[[mode]]
name = "func"
sdc = ["constraints/pilchuck_sfn.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pilchuck_sfn.sdc"]

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

[[timing.port]]
name = "*"
driver = "sg13g2_buf_4"
load_ff = 10

[[timing.port]]
name = "s_axis_tready"
modes = ["func"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "hresetn"
modes = ["func"]
input_ns = [0.0, 5.0]

# Shift keeps the function budgets on the functional ports, so that no
# endpoint is left unconstrained at the 40 ns shift clock.
[[timing.port]]
name = ["s_axis_tdata*", "s_axis_tvalid", "s_axis_tuser"]
modes = ["shift"]
input_ns = [0.0, 2.6]

[[timing.port]]
name = "s_axis_tready"
modes = ["shift"]
output_ns = [0.0, 2.6]

[[timing.port]]
name = "gnss_*"
modes = ["shift"]
input_ns = [0.0, 2.9]

[[timing.port]]
name = ["ahb_*", "hresetn"]
modes = ["shift"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]

[[timing.port]]
name = "irq_*"
modes = ["shift"]
output_ns = [0.0, 4.0]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Chain ports have a quarter of their clock's period in both modes.
[[timing.port]]
name = "scan_in*"
input_pct = [0.0, 25.0]

[[timing.port]]
name = "scan_out*"
output_pct = [0.0, 25.0]

[[inserted]]
hold = { scan_en = 0, test_mode = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan chains are stitched after global placement"

# ---------------------------------------------------------------------------
# Crossings
# ---------------------------------------------------------------------------

[[crossing]]
scheme = "synchroniser"
from = ["rst_core_n"]
modes = ["func"]
reason = "the core reset is synchronized on both edges; the fabric captures its assertion in a flop that two flops then synchronize"

# ---------------------------------------------------------------------------
# Structure
# ---------------------------------------------------------------------------

[[allow]]
what = "unread_input"
names = ["ahb_hburst*", "ahb_hprot*", "ahb_htrans[0]"]
reason = "a register slave with single transfers needs no burst or protection attributes, and treats SEQ as NONSEQ and BUSY as IDLE"

[[allow]]
what = "unread_input"
names = ["s_axis_tdata[12]", "s_axis_tdata[13]", "s_axis_tdata[14]", "s_axis_tdata[15]", "s_axis_tdata[28]", "s_axis_tdata[29]", "s_axis_tdata[30]", "s_axis_tdata[31]"]
reason = "I and Q are 12-bit values in the low bits of each 16-bit half of the stream word; the upper four bits of each half carry no information"

[[crossing]]
scheme = "synchroniser"
from = ["u_bridge_core.ack", "u_bridge_fabric.req", "u_regs.irq_core"]
reason = "the bridge's request and acknowledge and the registered interrupt level each enter a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["rst_core_n"]
to = ["u_bridge_fabric.core_reset_seen"]
reason = "the core reset sets the fabric's capture flop asynchronously; two hclk flops follow it"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_fabric.req_write", "u_bridge_fabric.req_wdata", "u_bridge_fabric.req_addr"]
reason = "the request payload is held while the request is up and is taken only after the core's synchronized request rises"

[[crossing]]
scheme = "qualified"
from = ["u_bridge_core.ack_error", "u_bridge_core.ack_rdata"]
reason = "the response is held while the acknowledge is up and is used only after the fabric's synchronized acknowledge rises"



# ---------------------------------------------------------------------------
# Frozen 1.1 layout
# ---------------------------------------------------------------------------

# The ECO starts from the routed 1.1 database, read as its DEF. It changes
# connections only, so every cell, fill included, keeps its place.
[frozen]
start = "build/eco/flow/final.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree", "base_layers"]

# ---------------------------------------------------------------------------
# ECO size
# ---------------------------------------------------------------------------

# A metal-only change adds, removes, resizes and moves nothing.
[[goal]]
figure = "cells_added"
max = 0

[[goal]]
figure = "cells_removed"
max = 0

[[goal]]
figure = "cells_resized"
max = 0

[[goal]]
figure = "cells_moved"
max = 0

# Rerouted nets: one output net for each spare the patch can use (three
# networks of up to three cells, the mux of a split, the register, its
# two-cell export and two relay pairs: 17), the layout nets that the
# networks read (four changed inputs with at most three each: 12) with the
# register's reset, scan enable and scan link (3), and the five tie nets of
# each of three clusters (15): 17 + 15 + 15 = 47.
[[goal]]
figure = "nets_rerouted"
max = 47

# ---------------------------------------------------------------------------
# Mutants of the 1.2 register logic
# ---------------------------------------------------------------------------

# Written by eco2/faults/mutants.py: the mutants of the 1.2 register logic.
# Known misses, left out because no run can catch them (tb/README.rst):
#   none

[[fault]]
patch = "eco2/faults/id_version_2.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/id_version_bit1_stuck0.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/id_version_bit2_stuck1.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/test_no_reset.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/test_reset_one.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/test_never_written.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/test_write_bit30.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/test_write_bit0.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/test_write_inverted.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/test_write_one.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/test_write_sticky.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/test_write_and_p.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/test_write_every_register.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/test_write_default_arm.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/test_write_enable_arm.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/test_write_on_read.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/read_test_stuck0.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/read_test_stuck1.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/read_test_bit30.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/read_bit30_stuck1.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/read_bit2_stuck1.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/read_test_into_p.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/irq_no_test.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/irq_test_only.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/irq_test_and.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/irq_test_xor.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/irq_test_inverted.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/irq_test_enables_all.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/irq_test_after_register.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/test_sets_pending.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/test_clears_pending.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/test_blocks_set.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/test_bypasses_count.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/test_clears_counts.patch"
fails = "bench"

[[fault]]
patch = "eco2/faults/test_steps_counts.patch"
fails = "bench"
