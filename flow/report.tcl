# ---------------------------------------------------------------------------
# report.tcl  Slack of each clock at both corners
# ---------------------------------------------------------------------------

# Worst and total negative slack of one path group, setup (max) or hold
# (min), over both corners.
proc group_slack {group side} {
  set paths [find_timing_paths -path_group $group -path_delay $side -sort_by_slack \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 0.0]
  set total 0.0
  foreach path $paths {
    set total [expr {$total + [get_property $path slack]}]
  }
  set worst [lindex [find_timing_paths -path_group $group -path_delay $side -sort_by_slack \
    -group_path_count 1] 0]
  if {$worst eq ""} {
    return [list "" $total [llength $paths]]
  }
  return [list [get_property $worst slack] $total [llength $paths]]
}

proc report_slack {stage} {
  foreach {side check} {max setup min hold} {
    puts [format "%s: %-5s WNS %7.3f ns  TNS %9.3f ns" $stage $check \
      [sta::worst_slack -$side] [sta::total_negative_slack -$side]]
    foreach group {clk_core hclk asynchronous} {
      lassign [group_slack $group $side] worst total count
      if {$worst eq ""} continue
      puts [format "%s: %-5s %-12s worst %7.3f ns  TNS %9.3f ns  %5d failing ends" \
        $stage $check $group $worst $total $count]
    }
  }
}

# Cells and utilization over the L-shaped core, SRAMs included and fill
# cells left out.
proc report_area {stage} {
  set dbu [$::block getDbUnitsPerMicron]
  set count 0
  set area 0.0
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] in $::fill_cells} continue
    incr count
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  }
  set core_area [expr {($::core_right - $::core_left) * ($::core_top - $::core_bottom) \
                       - ($::core_right - $::core_notch_x) * ($::core_top - $::core_notch_y)}]
  puts [format "%s: cells %d, area %.0f um2, utilization %.4f" $stage $count $area [expr {$area / $core_area}]]
}
