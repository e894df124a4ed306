# ---------------------------------------------------------------------------
# route.tcl  Global and detailed routing, antennas and fill
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit.tcl
source flow/report.tcl

read_db $flow_dir/cts.odb
source flow/outline.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/reset_paths.tcl
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $route_layer_range

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# The router treats the die as its bounding box and has run wires along
# the notch's inner edges, outside the L-shaped outline. Every signal layer
# is obstructed over the notch while routing. The obstruction stands off
# the edges by less than a wire and its spacing, so that the pins on the
# notch's edges keep their clearance.
set notch_obstruction_gap 0.3
set notch_obstructions {}
foreach layer_name $signal_layers {
  lappend notch_obstructions [odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    [expr {round(($notch_x + $notch_obstruction_gap) * $dbu)}] [expr {round(($notch_y + $notch_obstruction_gap) * $dbu)}] \
    [expr {round($die_width * $dbu)}] [expr {round($die_height * $dbu)}]]
}

dict for {layer adjustment} $route_layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

file delete -force $flow_dir/congestion.rpt
global_route -congestion_report_file $flow_dir/congestion.rpt

estimate_parasitics -global_routing
report_slack global_route

# entries of a congestion or DRC report, one "violation type" line each
proc report_count {path} {
  if {![file exists $path]} {
    return 0
  }
  set handle [open $path]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

puts "route: gcells over the adjusted capacity [report_count $flow_dir/congestion.rpt]"

# ---------------------------------------------------------------------------
# Repair on the global routes
# ---------------------------------------------------------------------------

global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# Nets routed again in the first round can detour round crowded gcells,
# so setup is repaired once more on their new routes.
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

report_slack global_route_repaired

# Detailed routing takes most of the run, so a design that misses setup
# by far at this point stops here.
set worst_setup [sta::worst_slack -max]
if {$worst_setup < $global_route_slack_floor} {
  write_db $flow_dir/global_route.odb
  error [format "setup slack %.3f ns at global route is below %.3f ns" $worst_setup $global_route_slack_floor]
}

# ---------------------------------------------------------------------------
# Antennas
# ---------------------------------------------------------------------------

repair_antennas $antenna_diode -ratio_margin $antenna_margin
check_placement

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

set bottom_layer [lindex [split $route_layer_range -] 0]
set top_layer    [lindex [split $route_layer_range -] 1]
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer

# ---------------------------------------------------------------------------
# Hold repair on extracted wires
# ---------------------------------------------------------------------------

# Hold at the SRAM inputs reads 0.1 to 0.2 ns worse on extracted wires
# than on global routes, so it is repaired once more on the routed design
# and the changed nets are routed again. Setup comes first, because long
# scan_en nets that the router detoured lost up to 0.45 ns against their
# global routes.
# A read-data gate fenced into the channel below u_hist_ph drove a wire
# detoured round the SRAM (0.23 pF) at a slew of 2.94 ns, over the
# Liberty limit of 2.51 ns, so design rules are repaired here too, and
# again after hold repair, whose buffers on nets round the SRAMs sign-off
# read up to 13% over their capacitance limit.
# The changed nets can come out of the second route longer than their
# global routes: in a trial of the 1.2.1 layout, hold into an SRAM data pin read -0.16 ns after
# it. So the extraction and repair repeat, up to twice more, until both
# setup and hold are met on extracted wires.
set routed_rounds 3
for {set round 1} {$round <= $routed_rounds} {incr round} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $flow_dir/routed.spef
  read_spef  $flow_dir/routed.spef
  report_slack [expr {$round == 1 ? "routed" : "routed_$round"}]
  if {$round > 1 && [sta::worst_slack -max] >= 0.0 && [sta::worst_slack -min] >= 0.0} break
  if {$round == $routed_rounds} break

  global_route -start_incremental
  repair_design -slew_margin $routed_drv_margin -cap_margin $routed_drv_margin
  repair_timing -setup -setup_margin $setup_margin
  repair_timing -hold -hold_margin $hold_margin
  repair_design -slew_margin $routed_drv_margin -cap_margin $routed_drv_margin
  detailed_placement
  global_route -end_incremental

  file delete -force $flow_dir/route_drc.rpt
  detailed_route \
    -output_drc           $flow_dir/route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer
}

puts "route: router DRC violations [report_count $flow_dir/route_drc.rpt]"

# ---------------------------------------------------------------------------
# Fill and supply connections
# ---------------------------------------------------------------------------

filler_placement $fill_cells
check_placement

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

set antenna_count [check_antennas -report_file $flow_dir/antenna.rpt]
puts "route: antenna violations $antenna_count"

foreach obstruction $notch_obstructions {
  odb::dbObstruction_destroy $obstruction
}

write_db  $flow_dir/routed.odb
write_def $flow_dir/routed.def
