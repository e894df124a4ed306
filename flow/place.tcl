# ---------------------------------------------------------------------------
# place.tcl  Timing-driven placement, design repair and legalization
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit.tcl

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

estimate_parasitics -placement
repair_design

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Reports at the slow corner
# ---------------------------------------------------------------------------

estimate_parasitics -placement

puts [format "place: WNS %.3f ns" [sta::worst_slack -max]]
puts [format "place: TNS %.3f ns" [sta::total_negative_slack -max]]
foreach group {clk_core hclk asynchronous} {
  set path [lindex [find_timing_paths -path_group $group -sort_by_slack -group_path_count 1] 0]
  if {$path ne ""} {
    puts [format "place: worst slack of %-12s %.3f ns" $group [get_property $path slack]]
  }
}

# utilization over the L-shaped core, SRAMs included
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set placed_area [expr {$placed_area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
}
set core_l_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) \
                       - ($core_right - $core_notch_x) * ($core_top - $core_notch_y)}]
puts [format "place: cells %d, area %.0f um2, utilization %.4f" \
  [llength [$block getInsts]] $placed_area [expr {$placed_area / $core_l_area}]]

report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/placed_paths.rpt
report_checks -path_delay max -path_group clk_core -digits 3 >> $flow_dir/placed_paths.rpt

write_db  $flow_dir/placed.odb
write_def $flow_dir/placed.def
