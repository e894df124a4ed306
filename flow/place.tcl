# ---------------------------------------------------------------------------
# place.tcl  Timing-driven placement, design repair and legalization
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit.tcl
source flow/report.tcl

read_db $flow_dir/scan_stitched.odb
source flow/outline.tcl
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_range

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# starts from the places of the stitching run, with the chains in place
global_placement -timing_driven -skip_initial_place -density $place_density

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

# Every port gets a buffer of its own, which the later repairs leave in
# place, so the port's load and drive are known to the integration.
estimate_parasitics -placement
buffer_ports
repair_design

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement

report_slack place
report_area place

report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/placed_paths.rpt
report_checks -path_delay max -path_group clk_core -digits 3 >> $flow_dir/placed_paths.rpt

write_db  $flow_dir/placed.odb
write_def $flow_dir/placed.def
