# ---------------------------------------------------------------------------
# scan.tcl  Scan flop replacement and chain stitching by location
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit.tcl

set scan_step $::env(SCAN_STEP)
if {$scan_step eq "replace"} {
  read_db $flow_dir/floorplan.odb
} elseif {$scan_step eq "stitch"} {
  read_db $flow_dir/pdn.odb
} else {
  error "SCAN_STEP must be replace or stitch, not '$scan_step'"
}

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Synchronizers
# ---------------------------------------------------------------------------

# register name without hierarchy, bit index and the suffix of synthesis
proc register_name {inst} {
  set name [regsub {\$.*$} [$inst getName] ""]
  set name [regsub {\[[0-9]+\]$} $name ""]
  return [lindex [split $name .] end]
}

# first stage -> second stage, found through the first stage's Q net
set pairs [dict create]
foreach inst [$block getInsts] {
  if {[register_name $inst] ne $sync_first_register} continue
  set second ""
  foreach load [[[$inst findITerm Q] getNet] getITerms] {
    if {[[$load getMTerm] getName] eq "D"} {
      set second [$load getInst]
    }
  }
  if {$second eq ""} {
    error "synchronizer stage [$inst getName] drives no second stage"
  }
  dict set pairs $inst $second
}

# ---------------------------------------------------------------------------
# Scan flop replacement
# ---------------------------------------------------------------------------

if {$scan_step eq "replace"} {

  # Reset synchronizers are bypassed by test_mode and stay out of scan.
  set kept_out [dict create]
  dict for {first second} $pairs {
    if {[register_name $second] eq $reset_sync_register} {
      dict set kept_out $first 1
      dict set kept_out $second 1
    }
  }

  set scan_enable [[$block findBTerm scan_en] getNet]
  set replaced 0
  set already_scan 0

  # The twin has two more pins, so swapMaster refuses it. A new instance
  # takes over the nets and then the old name.
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[dict exists $kept_out $inst]} continue

    if {[dict exists $scan_twins $master_name]} {
      set name [$inst getName]
      set twin_master [$db findMaster [dict get $scan_twins $master_name]]
      set twin [odb::dbInst_create $block $twin_master "${name}_scan_twin"]
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
          [$twin findITerm [[$iterm getMTerm] getName]] connect $net
        }
      }
      odb::dbInst_destroy $inst
      $twin rename $name
      [$twin findITerm SCE] connect $scan_enable
      incr replaced
    } elseif {[[$inst getMaster] findMTerm SCD] ne "NULL"} {
      set enable [$inst findITerm SCE]
      $enable disconnect
      $enable connect $scan_enable
      incr already_scan
    } elseif {[regexp {^sg13g2_.*df} $master_name]} {
      error "flip-flop [$inst getName] ($master_name) has no scan twin"
    }
  }

  puts "scan_replace: replaced       $replaced"
  puts "scan_replace: already scan   $already_scan"
  puts "scan_replace: kept out       [dict size $kept_out] (reset synchronizers)"
  puts "scan_replace: synchronizers  [dict size $pairs]"

  write_db $flow_dir/scan_replaced.odb
  exit
}

# ---------------------------------------------------------------------------
# First global placement
# ---------------------------------------------------------------------------

# Only the places matter here. The timing-driven placement starts from
# them after stitching.
global_placement -density $place_density

# ---------------------------------------------------------------------------
# Clock domains
# ---------------------------------------------------------------------------

# port behind a clock pin, through clock gates, buffers and inverters
proc clock_root {net} {
  global clock_root_of
  if {[info exists clock_root_of($net)]} {
    return $clock_root_of($net)
  }
  set root ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set root [$bterm getName]
    }
  }
  set driver [$net getFirstOutput]
  if {$root eq "" && $driver ne "NULL"} {
    set inst [$driver getInst]
    set inputs {}
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs $iterm
      }
    }
    set clock_input [$inst findITerm CLK]
    if {$clock_input ne "NULL"} {
      set root [clock_root [$clock_input getNet]]
    } elseif {[llength $inputs] == 1} {
      set root [clock_root [[lindex $inputs 0] getNet]]
    }
  }
  set clock_root_of($net) $root
  return $root
}

# ---------------------------------------------------------------------------
# Scan units in location order
# ---------------------------------------------------------------------------

# index along a Hilbert curve of 2^order cells a side
proc hilbert_index {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set step [expr {$side >> 1}]} {$step > 0} {set step [expr {$step >> 1}]} {
    set rx [expr {($x & $step) > 0}]
    set ry [expr {($y & $step) > 0}]
    set index [expr {$index + $step * $step * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

set die         [$block getDieArea]
set curve_order 10
set curve_side  [expr {1 << $curve_order}]

# A synchronizer's second stage follows its first stage directly, so no
# chain ends on a first stage and the first stage's Q only feeds its pair.
set second_stages [dict create]
dict for {first second} $pairs {
  dict set second_stages $second 1
}

set units {fabric {} core {}}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] findMTerm SCD] eq "NULL"} continue
  if {[dict exists $second_stages $inst]} continue

  set flops [list $inst]
  if {[dict exists $pairs $inst]} {
    lappend flops [dict get $pairs $inst]
  }

  set root [clock_root [[$inst findITerm CLK] getNet]]
  if {$root eq $scan_fabric_clock} {
    set domain fabric
  } elseif {$root eq $scan_core_clock} {
    set domain core
  } else {
    error "scan flop [$inst getName] is clocked from '$root', not a known clock"
  }

  set box [$inst getBBox]
  set x [expr {int(double([$box xCenter] - [$die xMin]) / [$die dx] * ($curve_side - 1))}]
  set y [expr {int(double([$box yCenter] - [$die yMin]) / [$die dy] * ($curve_side - 1))}]
  dict lappend units $domain [list [hilbert_index $curve_order $x $y] $flops]
}

# ---------------------------------------------------------------------------
# Chains
# ---------------------------------------------------------------------------

# chain 0: every fabric flop
set chains [list [lmap unit [lsort -integer -index 0 [dict get $units fabric]] {lindex $unit 1}]]

# chains 1 to 15: the core flops cut into equal runs along the curve
set core_units [lsort -integer -index 0 [dict get $units core]]
set core_flops 0
foreach unit $core_units {
  incr core_flops [llength [lindex $unit 1]]
}
set core_chains [expr {$scan_chain_count - 1}]
set runs {}
set run {}
set run_flops 0
set placed_flops 0
foreach unit $core_units {
  lappend run [lindex $unit 1]
  incr run_flops [llength [lindex $unit 1]]
  set quota [expr {round(double($core_flops) * ([llength $runs] + 1) / $core_chains)}]
  if {$placed_flops + $run_flops >= $quota && [llength $runs] < $core_chains - 1} {
    lappend runs $run
    incr placed_flops $run_flops
    set run {}
    set run_flops 0
  }
}
lappend runs $run

# runs go to the chain ports from west to east by their mean x
proc run_center_x {run} {
  set sum 0.0
  set count 0
  foreach unit $run {
    set sum [expr {$sum + [[[lindex $unit 0] getBBox] xCenter]}]
    incr count
  }
  return [expr {$sum / max($count, 1)}]
}
set ranked {}
foreach run $runs {
  lappend ranked [list [run_center_x $run] $run]
}
set core_ports {}
for {set chain 1} {$chain < $scan_chain_count} {incr chain} {
  set pin_box [[$block findBTerm "scan_in\[$chain\]"] getBBox]
  lappend core_ports [list [$pin_box xCenter] $chain]
}
set chain_runs [dict create]
foreach run_entry [lsort -real -index 0 $ranked] port_entry [lsort -real -index 0 $core_ports] {
  dict set chain_runs [lindex $port_entry 1] [lindex $run_entry 1]
}
for {set chain 1} {$chain < $scan_chain_count} {incr chain} {
  lappend chains [dict get $chain_runs $chain]
}

# ---------------------------------------------------------------------------
# Stitching
# ---------------------------------------------------------------------------

# drops the tie cells and buffers left without a load
proc remove_dead_driver {net} {
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [$net getFirstOutput]
  odb::dbNet_destroy $net
  if {$driver eq "NULL"} return
  set inst [$driver getInst]
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} return
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
  foreach input $inputs {
    remove_dead_driver $input
  }
}

set report [open $flow_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first flop x, y (um)"]

for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set chain_units [lindex $chains $chain]
  if {[llength $chain_units] == 0} {
    error "scan chain $chain has no flops"
  }

  # start at the end nearer the chain's input pin
  set scan_in  [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set pin_box   [$scan_in getBBox]
  set head_box  [[lindex $chain_units 0 0] getBBox]
  set tail_box  [[lindex $chain_units end end] getBBox]
  set head_dist [expr {abs([$head_box xCenter] - [$pin_box xCenter]) + abs([$head_box yCenter] - [$pin_box yCenter])}]
  set tail_dist [expr {abs([$tail_box xCenter] - [$pin_box xCenter]) + abs([$tail_box yCenter] - [$pin_box yCenter])}]
  if {$tail_dist < $head_dist} {
    set chain_units [lreverse $chain_units]
  }

  # The last flop will drive scan_out, so a flop that already drives an
  # output port (an AHB read data bit, say) is not left at the end.
  for {set last [expr {[llength $chain_units] - 1}]} {$last > 0} {incr last -1} {
    set output [[[lindex $chain_units $last end] findITerm Q] getNet]
    if {$output eq "NULL" || [llength [$output getBTerms]] == 0} break
  }
  set chain_units [concat [lreplace $chain_units $last $last] [list [lindex $chain_units $last]]]
  set flops [concat {*}$chain_units]

  set previous [$scan_in getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block [$scan_in getName]]
    $scan_in connect $previous
  }
  foreach flop $flops {
    set data_in [$flop findITerm SCD]
    if {[$data_in getNet] ne "NULL"} {
      $data_in disconnect
    }
    $data_in connect $previous
    set previous [[$flop findITerm Q] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$flop getName]_scan_q"]
      [$flop findITerm Q] connect $previous
    }
  }

  # The RTL ties scan_out off. The last flop of the chain drives it now.
  set tie_net [$scan_out getNet]
  if {$tie_net ne "NULL"} {
    $scan_out disconnect
    remove_dead_driver $tie_net
  }
  $scan_out connect $previous

  set clock [expr {$chain == 0 ? $scan_fabric_clock : $scan_core_clock}]
  set first [[lindex $flops 0] getBBox]
  puts $report [format "%-6d %-9s %6d  %.1f, %.1f" $chain $clock [llength $flops] \
    [expr {double([$first xCenter]) / $dbu}] [expr {double([$first yCenter]) / $dbu}]]
  puts [format "scan_stitch: chain %2d  %-8s %6d flops" $chain $clock [llength $flops]]
}
close $report

write_db $flow_dir/scan_stitched.odb
