# ---------------------------------------------------------------------------
# eco.tcl  Revision 1.2 in spare cells of the routed 1.1 layout
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit.tcl
source flow/report.tcl

set start_dir $::env(ECO_START)
set eco_dir   $::env(ECO2_FLOW)
set eco_patch $::env(ECO2_PATCH)

read_db $start_dir/final.odb
source flow/outline.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_routing_layers -signal $route_layer_range

read_spef $start_dir/final.spef
report_slack eco2_start
set start_setup [sta::worst_slack -max]
set start_hold  [sta::worst_slack -min]

# ---------------------------------------------------------------------------
# Frozen cells
# ---------------------------------------------------------------------------

# No cell is added, removed, moved or resized, fill included, so every
# place and master is recorded and compared at the end.
set frozen_cells [dict create]
foreach inst [$block getInsts] {
  lassign [$inst getLocation] x y
  dict set frozen_cells [$inst getName] [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
}
puts "eco2: frozen cells [dict size $frozen_cells]"

# ---------------------------------------------------------------------------
# Netlist patch
# ---------------------------------------------------------------------------

namespace eval eco2 {
  variable block   [ord::get_db_block]
  variable touched [dict create]
  variable used    [dict create]
  variable register_flop ""

  proc find_inst {name} {
    variable block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco2: no instance $name"
    }
    return $inst
  }

  proc find_net {name} {
    variable block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco2: no net $name"
    }
    return $net
  }

  proc net {name} {
    variable block
    variable touched
    if {[$block findNet $name] ne "NULL"} {
      error "eco2: net $name exists already"
    }
    odb::dbNet_create $block $name
    dict set touched $name 1
  }

  # Spares and their tie nets are dont_touch; the mark is lifted from a
  # spare that the patch uses and from the nets whose pins change.
  variable lost [dict create]
  proc attach {iterm net} {
    variable touched
    variable lost
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $old setDoNotTouch 0
      $iterm disconnect
      dict set touched [$old getName] 1
      dict set lost [$old getName] 1
    }
    $net setDoNotTouch 0
    $iterm connect $net
    dict set touched [$net getName] 1
    return $old
  }

  proc spare {name} {
    variable used
    if {![string match spare_* $name]} {
      error "eco2: $name is not a spare cell"
    }
    set inst [find_inst $name]
    $inst setDoNotTouch 0
    dict set used $name 1
    return $inst
  }

  proc pin {inst_name pin net_name} {
    set iterm [[spare $inst_name] findITerm $pin]
    if {$iterm eq "NULL"} {
      error "eco2: $inst_name has no pin $pin"
    }
    attach $iterm [find_net $net_name]
  }

  # the cluster's own tie net of that level
  proc tie {inst_name pin level} {
    variable block
    regexp {^(spare_[0-9]+_[0-9]+)_} $inst_name -> prefix
    set kind [expr {$level ? "tiehi" : "tielo"}]
    set best ""
    foreach net [$block getNets] {
      if {![string match ${prefix}_${kind}_net* [$net getName]]} continue
      if {$best eq "" || [llength [$net getITerms]] < [llength [$best getITerms]]} {
        set best $net
      }
    }
    if {$best eq ""} {
      error "eco2: cluster $prefix has no $kind net"
    }
    attach [[spare $inst_name] findITerm $pin] $best
  }

  # a register input moves from its old cone to the patch
  variable sink_nets {}
  proc sink {inst_name pin net_name} {
    variable sink_nets
    attach [[find_inst $inst_name] findITerm $pin] [find_net $net_name]
    lappend sink_nets $net_name
  }

  proc register {inst_name register_name net_name} {
    variable register_flop
    set register_flop [spare $inst_name]
    attach [$register_flop findITerm Q] [find_net $net_name]
    puts "eco2: register $register_name is $inst_name"
  }

  proc control {inst_name reset_net scan_enable_net} {
    set flop [spare $inst_name]
    attach [$flop findITerm RESET_B] [find_net $reset_net]
    attach [$flop findITerm SCE] [find_net $scan_enable_net]
  }

  # the new flop goes just ahead of a register of its unit in its chain
  proc scan {inst_name next_name export_net} {
    set flop [spare $inst_name]
    set next_in [[find_inst $next_name] findITerm SCD]
    set previous [$next_in getNet]
    attach [$flop findITerm SCD] $previous
    attach $next_in [find_net $export_net]
    puts "eco2: $inst_name stitched ahead of $next_name"
  }
}

# slack through the 1.1 nets that the patch joins, before it
proc net_slack {name side} {
  set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
  if {[llength $pins] == 0} {
    return ""
  }
  if {[catch {set path [lindex [find_timing_paths -through $pins -path_delay $side] 0]}] || $path eq ""} {
    return ""
  }
  return [get_property $path slack]
}
set joined_before [dict create]
set patch_handle [open $eco_patch]
foreach line [split [read $patch_handle] "\n"] {
  if {![regexp {^eco2::pin \S+ \S+ \{(.+)\}$} $line -> name]} continue
  if {[$block findNet $name] eq "NULL" || [dict exists $joined_before $name]} continue
  dict set joined_before $name [list [net_slack $name max] [net_slack $name min]]
}
close $patch_handle

source $eco_patch
puts "eco2: spares used [dict size $eco2::used], nets touched [dict size $eco2::touched]"

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Chains are traced from each scan_in port to the next SCD pin through
# buffers, hold delay cells and inverting spares used as pairs.
proc next_link {net {inverted 0} {depth 0}} {
  if {$depth > 12} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
      return [list flop [$iterm getInst]]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set through [regexp {^sg13g2_(buf|dlygate|inv)} $master]
    if {!$through && [string match spare_* [$inst getName]] && [regexp {^sg13g2_(nand2|nor2|mux2)_} $master]} {
      set through [spare_repeats $inst $net]
    }
    if {!$through} continue
    set flip [expr {[regexp {^sg13g2_(inv|nand2|nor2)_} $master] ? !$inverted : $inverted}]
    foreach output [$inst getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        set found [next_link [$output getNet] $flip [expr {$depth + 1}]]
        if {$found ne ""} {
          return $found
        }
      }
    }
  }
  return ""
}

# A spare gate repeats a net when every data input is on that net, or is
# held by a tie that leaves the gate an inverter.
proc spare_repeats {inst net} {
  set master [[$inst getMaster] getName]
  set level [expr {[string match sg13g2_nand2_* $master] ? "hi" : "lo"}]
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal]} continue
    set other [$iterm getNet]
    if {$other eq $net || [[$iterm getMTerm] getName] eq "S"} continue
    if {$other ne "NULL" && [regexp "_tie${level}_net\[0-9\]+\$" [$other getName]]} continue
    return 0
  }
  return 1
}

set chain_report [open $eco_dir/scan_chains.rpt w]
puts $chain_report [format "%-6s %-9s %6s  %s" chain clock flops "first flop x, y (um)"]
set chained 0
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set link [next_link $net]
    if {$link eq ""} break
    set flop [lindex $link 1]
    lappend flops $flop
    if {$flop eq $eco2::register_flop} {
      puts "eco2: new register is flop [llength $flops] of chain $chain"
      set chained 1
    }
    set net [[$flop findITerm Q] getNet]
    if {[llength $flops] > 100000} {
      error "eco2: scan chain $chain does not end"
    }
  }
  set box [[lindex $flops 0] getBBox]
  set clock [expr {$chain == 0 ? $scan_fabric_clock : $scan_core_clock}]
  puts $chain_report [format "%-6d %-9s %6d  %.1f, %.1f" $chain $clock [llength $flops] \
    [expr {[$box xCenter] / double($dbu)}] [expr {[$box yCenter] / double($dbu)}]]
}
close $chain_report
if {$eco2::register_flop ne "" && !$chained} {
  error "eco2: the new register is in no scan chain"
}

# ---------------------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed again. All
# other nets are dont_touch while the router runs, so that it routes around
# their wires and leaves them as they are; their wires are compared after.
proc wire_key {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return ""
  }
  set box [$wire getBBox]
  if {$box eq "NULL"} {
    return [$wire getLength]
  }
  return [list [$wire getLength] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

set released_nets {}
set kept_wires [dict create]
set kept_types [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $eco2::touched [$net getName]]} continue
  dict set kept_wires [$net getName] [wire_key $net]
  if {![$net isDoNotTouch]} {
    $net setDoNotTouch 1
    lappend released_nets $net
  }
  if {[$net getWire] ne "NULL"} {
    dict set kept_types [$net getName] [$net getWireType]
    $net setWireType FIXED
  }
}

# A net that lost a pin loses its wire, whose end at that pin would short.
# A net that only gained loads keeps its wire, and the router adds the
# branches to the new pins.
global_route -start_incremental
set rerouted {}
set extended 0
foreach name [dict keys $eco2::touched] {
  set net [$block findNet $name]
  if {$net eq "NULL" || [$net isSpecial]} continue
  lappend rerouted $name
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  if {[dict exists $eco2::lost $name]} {
    odb::dbWire_destroy $wire
  } else {
    incr extended
  }
}
puts "eco2: nets rerouted [llength $rerouted], $extended of them keep their wires and gain branches"
global_route -end_incremental
estimate_parasitics -global_routing
report_slack eco2_global_route

proc report_count {path} {
  if {![file exists $path]} {
    return 0
  }
  set handle [open $path]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

set bottom_layer [lindex [split $route_layer_range -] 0]
set top_layer    [lindex [split $route_layer_range -] 1]
file delete -force $eco_dir/route_drc.rpt
# The wires back to the changed registers are the longest of the patch,
# and the one into the SRAM channel needs upper layers to keep its antenna
# ratio, so they are routed first.
detailed_route \
  -output_drc           $eco_dir/route_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer \
  -first_nets           $eco2::sink_nets
puts "eco2: router DRC violations [report_count $eco_dir/route_drc.rpt]"

set antenna_count [check_antennas -report_file $eco_dir/antenna.rpt]
puts "eco2: antenna violations $antenna_count"

foreach net $released_nets {
  $net setDoNotTouch 0
}
dict for {name type} $kept_types {
  [$block findNet $name] setWireType $type
}
set moved_wires {}
dict for {name key} $kept_wires {
  if {[wire_key [$block findNet $name]] ne $key} {
    lappend moved_wires $name
  }
}
puts "eco2: untouched nets whose wires changed [llength $moved_wires]"
foreach name [lrange $moved_wires 0 19] {
  puts "eco2: wire changed on untouched net $name"
}

# ---------------------------------------------------------------------------
# Frozen check
# ---------------------------------------------------------------------------

set changed_cells 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  set now [list [[$inst getMaster] getName] $x $y [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $frozen_cells $name] || [dict get $frozen_cells $name] ne $now} {
    puts "eco2: cell $name changed"
    incr changed_cells
  }
}
if {$changed_cells > 0 || [llength [$block getInsts]] != [dict size $frozen_cells]} {
  error "eco2: $changed_cells cells were added, moved or changed"
}
puts "eco2: cells unchanged [dict size $frozen_cells]"

# ---------------------------------------------------------------------------
# Timing
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef  $eco_dir/final.spef
report_slack final
report_area final
report_clock_tree final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/final_limits.rpt
report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 3 > $eco_dir/worst_setup.rpt

# Sign-off's slow corner read a new path of 1.1 about 0.16 ns worse than
# this extraction, so every path through a touched net must keep that
# margin here.
set eco_setup_margin 0.16
set worst_touched ""
set untimed_touched {}
set worst_touched_hold ""
set touched_report [open $eco_dir/touched_slack.txt w]
foreach name $rerouted {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} continue
  set pins [get_pins -quiet -of_objects [get_nets -quiet $name]]
  if {[llength $pins] == 0} continue
  if {[catch {
    set setup [get_property [lindex [find_timing_paths -through $pins -path_delay max] 0] slack]
    set hold  [get_property [lindex [find_timing_paths -through $pins -path_delay min] 0] slack]
  }]} {
    lappend untimed_touched $name
    continue
  }
  if {$setup eq ""} {
    lappend untimed_touched $name
    continue
  }
  if {$hold ne "" && ($worst_touched_hold eq "" || $hold < $worst_touched_hold)} {
    set worst_touched_hold $hold
  }
  puts $touched_report [format "%-40s setup %7.3f hold %7.3f" $name $setup $hold]
  if {$worst_touched eq "" || $setup < [lindex $worst_touched 1]} {
    set worst_touched [list $name $setup]
  }
}
close $touched_report

# cost of the new loads to the 1.1 paths that they join
set joined_report [open $eco_dir/joined_slack.txt w]
puts $joined_report [format "%-40s %10s %10s %10s %10s" net "setup 1.1" "setup 1.2" "hold 1.1" "hold 1.2"]
dict for {name before} $joined_before {
  lassign $before setup_before hold_before
  set line [format "%-40s %10s %10s %10s %10s" $name $setup_before [net_slack $name max] $hold_before [net_slack $name min]]
  puts $joined_report $line
  puts "eco2: joined $line"
}
close $joined_report

puts [format "eco2: worst setup slack through a touched net %.3f ns (%s), %d touched nets without a timed path" \
  [lindex $worst_touched 1] [lindex $worst_touched 0] [llength $untimed_touched]]
# only the spares' tie nets may be left without a timed path
set untimed_signals {}
foreach name $untimed_touched {
  if {![regexp {^spare_[0-9]+_[0-9]+_tie(lo|hi)_net[0-9]+$} $name]} {
    lappend untimed_signals $name
    puts "eco2: touched net without a timed path $name"
  }
}

# ---------------------------------------------------------------------------
# Spares used
# ---------------------------------------------------------------------------

proc wire_length {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0.0
  }
  return [expr {[$wire getLength] / double($::dbu)}]
}

set spare_report [open $eco_dir/spares_used.txt w]
puts $spare_report [format "%-22s %-18s %-8s %5s %9s" spare kind cluster loads "wire (um)"]
foreach name [lsort [dict keys $eco2::used]] {
  set inst [$block findInst $name]
  regexp {^spare_([0-9]+_[0-9]+)_} $name -> cluster
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    set loads [expr {[llength [$net getITerms]] - 1 + [llength [$net getBTerms]]}]
    set line [format "%-22s %-18s %-8s %5d %9.1f" $name [[$inst getMaster] getName] $cluster $loads [wire_length $net]]
    puts $spare_report $line
    puts "eco2: uses $line"
  }
}
close $spare_report

# ---------------------------------------------------------------------------
# Acceptance
# ---------------------------------------------------------------------------

# A run that breaks any of these writes no layout.
set failures {}
if {$worst_touched eq "" || [lindex $worst_touched 1] < $eco_setup_margin} {
  lappend failures "setup slack through a touched net below $eco_setup_margin ns"
}
if {$worst_touched_hold ne "" && $worst_touched_hold < 0.0} {
  lappend failures "hold slack through a touched net below 0"
}
if {[sta::worst_slack -max] < min($start_setup, $eco_setup_margin) || [sta::worst_slack -min] < min($start_hold, 0.0)} {
  lappend failures "final slack below the start's"
}
set limits_handle [open $eco_dir/final_limits.rpt]
set limits_text [read $limits_handle]
close $limits_handle
if {[regexp -line {VIOLATED|violat} $limits_text]} {
  lappend failures "slew, capacitance or fanout limit violated (final_limits.rpt)"
}
if {[report_count $eco_dir/route_drc.rpt] > 0 || $antenna_count > 0} {
  lappend failures "router DRC or antenna violations"
}
if {[llength $untimed_signals] > 0} {
  lappend failures "[llength $untimed_signals] touched signal nets have no timed path"
}
if {[llength $moved_wires] > 0} {
  lappend failures "[llength $moved_wires] untouched nets were rerouted"
}
foreach failure $failures {
  puts "eco2: FAIL: $failure"
}
if {[llength $failures] > 0} {
  error "eco2: [llength $failures] acceptance checks failed"
}

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog -remove_cells $fill_cells $eco_dir/final.v
