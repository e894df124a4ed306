# ---------------------------------------------------------------------------
# netlist.tcl  Verilog netlist of a saved stage
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit.tcl

set stage $::env(NETLIST_STAGE)
read_db $flow_dir/$stage.odb

# supplies and fill stay out of the logic netlist
write_verilog $flow_dir/$stage.v
puts "netlist: wrote $flow_dir/$stage.v"
