include = "signoff/pilchuck_sfn.limits.toml"
design = "design.json"
patience = 3

[files]
synth = "build/synth/pilchuck_sfn.v"
def = "build/flow/final.def"
gds = "build/flow/final.gds"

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

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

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
