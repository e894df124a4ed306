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

# Arrival of the rising clock edge at every flip-flop of each clock, late
# and derated, at the slow corner. SRAM clock pins and clock gates are left
# out, because the tree runs the SRAM pins early on purpose.
proc report_clock_tree {stage} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set earliest ""
    set latest ""
    set count 0
    foreach cell [all_registers -clock $name -edge_triggered -cells] {
      if {![string match sg13g2_*df* [get_property [get_property $cell liberty_cell] name]]} {
        continue
      }
      set arrival [get_property [get_pins -of_objects $cell -filter is_register_clock] arrival_max_rise]
      if {$earliest eq "" || $arrival < $earliest} {
        set earliest $arrival
      }
      if {$latest eq "" || $arrival > $latest} {
        set latest $arrival
      }
      incr count
    }
    if {$count == 0} {
      puts [format "%s: clock %-8s flops 0" $stage $name]
      continue
    }
    puts [format "%s: clock %-8s flops %5d insertion %.3f to %.3f ns skew %.3f ns" \
      $stage $name $count $earliest $latest [expr {$latest - $earliest}]]
  }
}
