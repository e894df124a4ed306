include = "signoff/pilchuck_sfn.limits.toml"
design = "build/eco/tree/design.json"
patience = 3

[vars]
synth_dir = "build/eco/synth"
layout_dir = "build/eco/flow"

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
# Frozen 1.0 layout
# ---------------------------------------------------------------------------

# The ECO starts from the routed 1.0 database, read as its DEF.
[frozen]
start = "build/flow/final.def"
keep = ["ports", "pins", "outline", "placement", "clock_tree"]
except = [
  "u_regs.irq_persist*", "u_regs.persist_count*", "eco_clkbuf_*", "spare_*",
  "_068044_", "_087062_", "_087063_", "_087064_", "_087065_", "_087066_",
  "_110895_", "_110899_", "_110901_", "_110902_", "_110903_", "_110904_",
  "_110907_", "_110908_", "_110909_", "_110915_", "_110919_", "_110920_",
  "_110921_", "_110922_", "_110923_", "_111198_", "_111199_", "_111200_",
  "_111201_", "_111202_", "_111203_", "_111204_", "_111205_", "_111206_",
  "_111207_", "_111208_", "_111209_", "_111210_", "_111211_", "_111212_",
  "_111213_", "_111214_", "_111215_", "_111216_", "_111217_", "_111219_",
  "_111220_", "_111221_", "_111222_", "_111223_", "_111224_", "_111225_",
  "_111226_", "_111227_", "_111228_", "_111229_", "rebuffer5479",
  "rebuffer5480"
]
reason = "the new registers of 1.1 and the spare flip-flops join the clock tree, the new registers behind six new leaf buffers because the register unit's leaves drive up to the fanout limit already; the listed gates drove only the old inputs of the changed registers and are swept as dead logic (build/eco/flow/swept_cells.txt)"

# ---------------------------------------------------------------------------
# ECO size
# ---------------------------------------------------------------------------

# The patch that the ECO copies in is 282 gates and 34 flip-flops (316
# cells, against 307 more cells in the whole patched synthesis). Added
# cells: the patch, six leaf buffers, a quarter more for repair buffers,
# and the 1,088 spare cells, so 1.25 x 316 + 6 + 1088 = 1489.
[[goal]]
figure = "cells_added"
max = 1489

# Removed cells: only gates that fed the changed registers alone can go.
# In the 1.0 synthesis those are 56 gates; twice that allows for their
# buffers.
[[goal]]
figure = "cells_removed"
max = 112

# Rerouted nets: about 3.5 nets for each added cell of the patch and its
# repairs (1.25 x 316 + 6 = 401 cells, 1404 nets), the 320 tie nets of the
# spares, and a quarter more for neighbours that the router moves:
# 1.25 x (1404 + 320) = 2155.
[[goal]]
figure = "nets_rerouted"
max = 2155

# ---------------------------------------------------------------------------
# Mutants of the 1.1 register logic
# ---------------------------------------------------------------------------

# Each is planted in the patched copy of the register unit and must fail
# the bench; eco/faults/mutants.py writes them. The two mutants of the
# counts' reset value are left out: a site's count is always cleared by
# its start before its first record, so no port shows it (tb/README.rst).

[[fault]]
patch = "eco/faults/id_version_1.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/window_short.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/window_long.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/index_bit0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/read_bit0_stuck0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/read_bit1_stuck0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/read_bit2_stuck1.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/persist_no_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/persist_reset_ones.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/write_bit0_stuck0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/write_bit1_stuck0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/write_bit0_stuck1.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/write_bit1_stuck1.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/start_index_inverted.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/start_any_access.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/start_never.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/start_bits_inverted.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/set_or.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/reached_inverted.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/set_unconditional.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/compare_greater.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/compare_less.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/compare_equal.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/within_flag_inverted.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/within_any_cycle.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/within_site_mismatch.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/within_site_bit0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/flag_bit.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/site_bit0_stuck0.patch"
fails = "bench"



[[fault]]
patch = "eco/faults/clear_and.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/clear_no_start.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/clear_no_within.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/increment_or.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/saturation_inverted.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/saturation_at_2.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/increment_any.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/step_zero.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/step_three.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/count_bit0_stuck0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/count_bit1_stuck0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/count_bit0_stuck1.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/count_bit1_stuck1.patch"
fails = "bench"
