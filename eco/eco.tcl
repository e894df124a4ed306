# ---------------------------------------------------------------------------
# eco.tcl  Revision 1.1 patched into the routed 1.0 layout
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit.tcl
source flow/report.tcl

set eco_dir   $::env(ECO_FLOW)
set eco_patch $::env(ECO_PATCH)

read_db $flow_dir/final.odb
source flow/outline.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
set_dont_use $dont_use_cells
set_routing_layers -signal $route_layer_range

set db    [ord::get_db]
set tech  [ord::get_db_tech]

read_spef $flow_dir/final.spef
report_slack eco_start

# ---------------------------------------------------------------------------
# Frozen cells
# ---------------------------------------------------------------------------

remove_fillers

# Every cell of 1.0 is locked, so that legalization moves only new cells.
set frozen_cells [dict create]
foreach inst [$block getInsts] {
  dict set frozen_cells [$inst getName] [$inst getPlacementStatus]
  if {[$inst getPlacementStatus] ne "FIRM"} {
    $inst setPlacementStatus LOCKED
  }
}
puts "eco: frozen cells [dict size $frozen_cells]"

global_route -start_incremental

# ---------------------------------------------------------------------------
# Netlist patch
# ---------------------------------------------------------------------------

namespace eval eco {
  variable block   [ord::get_db_block]
  variable db      [ord::get_db]
  variable added   {}
  variable touched [dict create]
  variable dropped {}
  variable registers {}

  proc find_inst {name} {
    variable block
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "eco: no instance $name"
    }
    return $inst
  }

  proc find_net {name} {
    variable block
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "eco: no net $name"
    }
    return $net
  }

  proc new_inst {name master_name} {
    variable block
    variable db
    variable added
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "eco: no master $master_name"
    }
    set inst [odb::dbInst_create $block $master $name]
    lappend added $inst
    return $inst
  }

  proc new_net {name} {
    variable block
    variable touched
    set net [odb::dbNet_create $block $name]
    dict set touched $name 1
    return $net
  }

  proc attach {iterm net} {
    variable touched
    set old [$iterm getNet]
    if {$old ne "NULL"} {
      $iterm disconnect
      dict set touched [$old getName] 1
    }
    $iterm connect $net
    dict set touched [$net getName] 1
    return $old
  }

  proc cell {name master pin net} {
    set inst [new_inst $name $master]
    attach [$inst findITerm $pin] [new_net $net]
  }

  # An input offered several equal nets takes the first now and the
  # nearest once the new cells are placed.
  variable choices [dict create]

  # nets that the frozen layout keeps from any change are left out
  proc open_nets {net_names} {
    set nets {}
    foreach name $net_names {
      set net [find_net $name]
      if {![$net isDoNotTouch]} {
        lappend nets $net
      }
    }
    if {[llength $nets] == 0} {
      error "eco: every net of {$net_names} is kept from change"
    }
    return $nets
  }

  proc pin {inst_name pin net_names} {
    variable choices
    set iterm [[find_inst $inst_name] findITerm $pin]
    set nets [open_nets $net_names]
    attach $iterm [lindex $nets 0]
    if {[llength $nets] > 1} {
      dict set choices $iterm $nets
    }
  }

  proc tie_net {value name} {
    set master [expr {$value ? "sg13g2_tiehi" : "sg13g2_tielo"}]
    set inst [new_inst $name $master]
    set net [new_net $name]
    attach [$inst findITerm [expr {$value ? "L_HI" : "L_LO"}]] $net
    return $net
  }

  proc pin_tie {inst_name pin value name} {
    attach [[find_inst $inst_name] findITerm $pin] [tie_net $value $name]
  }

  # a frozen register's input moves to its new cone, and the old cone
  # is swept once nothing reads it
  proc sink {inst_name pin net_names} {
    variable dropped
    variable choices
    set iterm [[find_inst $inst_name] findITerm $pin]
    set nets [open_nets $net_names]
    set old [attach $iterm [lindex $nets 0]]
    lappend dropped $old
    if {[llength $nets] > 1} {
      dict set choices $iterm $nets
    }
  }

  proc sink_tie {inst_name pin value name} {
    variable dropped
    set old [attach [[find_inst $inst_name] findITerm $pin] [tie_net $value $name]]
    lappend dropped $old
  }

  proc register {name master peers} {
    variable registers
    set twin [dict get $::scan_twins $master]
    set inst [new_inst $name $twin]
    lappend registers [list $inst $peers]
  }

  proc register_output {inst_name pin net_name} {
    attach [[find_inst $inst_name] findITerm $pin] [new_net $net_name]
  }
}

source $eco_patch
puts "eco: new cells [llength $eco::added], new registers [llength $eco::registers]"

# ---------------------------------------------------------------------------
# Dead logic
# ---------------------------------------------------------------------------

# A gate or buffer whose output nothing reads any more is removed, and its
# inputs are followed. Registers, macros and clock cells stay.
set swept {}
proc sweep {net} {
  global swept
  if {$net eq "NULL"} return
  if {[llength [$net getBTerms]] > 0} return
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} return
  }
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    return
  }
  set inst [$driver getInst]
  set master [$inst getMaster]
  if {[$master findMTerm CLK] ne "NULL" || [$master getType] ne "CORE"} return
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} return
  }
  set inputs {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend swept [list [$inst getName] [$master getName]]
  dict unset ::eco::touched [$net getName]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  foreach input $inputs {
    dict set ::eco::touched [$input getName] 1
    sweep $input
  }
}
foreach net $eco::dropped {
  sweep $net
}
set swept_report [open $eco_dir/swept_cells.txt w]
foreach entry $swept {
  puts $swept_report [join $entry " "]
}
close $swept_report
puts "eco: swept cells [llength $swept]"

# ---------------------------------------------------------------------------
# Places of the new cells
# ---------------------------------------------------------------------------

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each new cell goes to the mean place of the placed cells on its nets,
# in rounds, so that cells among new cells follow their neighbours.
proc place_new_cells {cells} {
  set placed [dict create]
  for {set round 0} {$round < 6} {incr round} {
    foreach inst $cells {
      set sum_x 0.0
      set sum_y 0.0
      set count 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
        if {[llength [$net getITerms]] > 64} continue
        foreach other [$net getITerms] {
          set other_inst [$other getInst]
          if {$other_inst eq $inst} continue
          if {![$other_inst isPlaced] && ![dict exists $placed $other_inst]} continue
          lassign [center $other_inst] x y
          set sum_x [expr {$sum_x + $x}]
          set sum_y [expr {$sum_y + $y}]
          incr count
        }
        foreach bterm [$net getBTerms] {
          set box [$bterm getBBox]
          set sum_x [expr {$sum_x + [$box xCenter]}]
          set sum_y [expr {$sum_y + [$box yCenter]}]
          incr count
        }
      }
      if {$count == 0} continue
      $inst setLocation [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]
      $inst setPlacementStatus PLACED
      dict set placed $inst 1
    }
  }
  foreach inst $cells {
    if {![dict exists $placed $inst]} {
      error "eco: no placed neighbour for [$inst getName]"
    }
  }
}

place_new_cells $eco::added

# each input with a choice moves to the equal net driven nearest to it
proc driver_distance {net inst} {
  lassign [center $inst] x y
  set driver [$net getFirstOutput]
  if {$driver ne "NULL"} {
    lassign [center [$driver getInst]] driver_x driver_y
  } else {
    set box [[lindex [$net getBTerms] 0] getBBox]
    set driver_x [$box xCenter]
    set driver_y [$box yCenter]
  }
  return [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
}
proc choose_nearest_nets {} {
  set moved 0
  dict for {iterm nets} $eco::choices {
    set inst [$iterm getInst]
    set best [$iterm getNet]
    set best_distance [driver_distance $best $inst]
    foreach net $nets {
      set distance [driver_distance $net $inst]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
    if {$best ne [$iterm getNet]} {
      eco::attach $iterm $best
      incr moved
    }
  }
  return $moved
}
puts "eco: inputs moved to a nearer equal net [choose_nearest_nets]"
place_new_cells $eco::added
puts "eco: inputs moved to a nearer equal net [choose_nearest_nets]"

# ---------------------------------------------------------------------------
# Clock, reset and scan enable of the new registers
# ---------------------------------------------------------------------------

# A new register takes its reset and scan enable nets from the nearest
# register of its unit on the same clock and reset. The unit's clock leaves
# already drive up to the Liberty fanout limit with buffers sized for their
# load, so the new registers get leaves of their own: groups of at most
# six, each behind a new leaf buffer hung on the branch net that drives the
# nearest peer's leaf, where that branch stays within the fanout limit.
set fanout_limit  8
set leaf_size     6
set leaf_buffer   sg13g2_buf_8

proc sink_count {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc nearest_peer {inst peers {accept ""}} {
  lassign [center $inst] x y
  set best ""
  set best_distance 0
  foreach peer_name $peers {
    set peer [$::block findInst $peer_name]
    if {$peer eq "NULL"} {
      error "eco: no register $peer_name"
    }
    if {$accept ne "" && ![{*}$accept $peer]} continue
    lassign [center $peer] peer_x peer_y
    set distance [expr {abs($peer_x - $x) + abs($peer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $peer
      set best_distance $distance
    }
  }
  return $best
}

proc branch_of {peer} {
  set leaf [[$peer findITerm CLK] getNet]
  set driver [[$leaf getFirstOutput] getInst]
  return [[$driver findITerm A] getNet]
}

# Each new leaf buffer hangs on the clock tree net near its group whose
# arrival, with the wire to the group and the leaf's own delay, comes
# closest to the middle of the 1.0 leaves' insertion range. At most one new
# leaf goes on a net, and only on nets at least two loads below the fanout
# limit.
set used_branches     [dict create]
set branch_wire_delay 0.5
set leaf_delay        0.15
set branch_reach      300.0

# The wire to a new leaf also loads the branch and delays its other leaves,
# so a far branch counts against its score.
set branch_load_cost  0.3

# A predicted arrival further than this from the target would cost skew.
set branch_tolerance  0.10

proc clock_insertion_middle {} {
  set low ""
  set high ""
  foreach cell [all_registers -clock $::scan_core_clock -edge_triggered -cells] {
    if {![string match sg13g2_*df* [get_property [get_property $cell liberty_cell] name]]} continue
    set arrival [get_property [get_pins -of_objects $cell -filter is_register_clock] arrival_max_rise]
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
  }
  set ::insertion_low $low
  set ::insertion_high $high
  return [expr {($low + $high) / 2.0}]
}
set insertion_target [clock_insertion_middle]
puts [format "eco: new leaves aim at a clock insertion of %.3f ns" $insertion_target]

set tree_buffers {}
foreach inst [$block getInsts] {
  if {[string match clkbuf_* [$inst getName]]} {
    lappend tree_buffers $inst
  }
}

proc best_branch {buffer} {
  lassign [center $buffer] x y
  set best ""
  set best_score 0
  foreach driver $::tree_buffers {
    lassign [center $driver] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($::dbu)}]
    if {$distance > $::branch_reach} continue
    set output [$driver findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set net [$output getNet]
    if {[dict exists $::used_branches $net] || [sink_count $net] >= $::fanout_limit - 1} continue
    set arrival [get_property [get_pins "[$driver getName]/X"] arrival_max_rise]
    set predicted [expr {$arrival + $::branch_wire_delay * $distance / 1000.0 + $::leaf_delay}]
    if {abs($predicted - $::insertion_target) > $::branch_tolerance} continue
    set score [expr {abs($predicted - $::insertion_target) + $::branch_load_cost * $distance / 1000.0}]
    if {$best eq "" || $score < $best_score} {
      set best $net
      set best_score $score
    }
  }
  return $best
}

foreach entry $eco::registers {
  lassign $entry inst peers
  set peer [nearest_peer $inst $peers]
  foreach pin {RESET_B SCE} {
    eco::attach [$inst findITerm $pin] [[$peer findITerm $pin] getNet]
  }
}

# groups along the row order of the new registers' places
set ordered [lsort -command {apply {{a b} {
  lassign [center [lindex $a 0]] ax ay
  lassign [center [lindex $b 0]] bx by
  set row_a [expr {$ay / 50000}]
  set row_b [expr {$by / 50000}]
  if {$row_a != $row_b} {
    return [expr {$row_a < $row_b ? -1 : 1}]
  }
  return [expr {$ax < $bx ? -1 : ($ax > $bx ? 1 : 0)}]
}}} $eco::registers]
set group_count [expr {([llength $ordered] + $leaf_size - 1) / $leaf_size}]
set leaf_nets {}
for {set group 0} {$group < $group_count} {incr group} {
  set members [lrange $ordered [expr {$group * [llength $ordered] / $group_count}] \
    [expr {($group + 1) * [llength $ordered] / $group_count - 1}]]
  set sum_x 0
  set sum_y 0
  foreach entry $members {
    lassign [center [lindex $entry 0]] x y
    incr sum_x $x
    incr sum_y $y
  }
  set buffer [eco::new_inst "eco_clkbuf_leaf_$group" $leaf_buffer]
  $buffer setLocation [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]
  $buffer setPlacementStatus PLACED
  set branch [best_branch $buffer]
  if {$branch eq ""} {
    error "eco: no branch with room near group $group"
  }
  dict set used_branches $branch 1
  eco::attach [$buffer findITerm A] $branch
  set leaf [eco::new_net "eco_clknet_leaf_$group"]
  eco::attach [$buffer findITerm X] $leaf
  $leaf setSigType CLOCK
  foreach entry $members {
    eco::attach [[lindex $entry 0] findITerm CLK] $leaf
  }
  puts [format "eco: leaf %s on branch %s (%d loads) clocks %d new registers" \
    [$leaf getName] [$branch getName] [sink_count $branch] [llength $members]]
}

# ---------------------------------------------------------------------------
# Scan chains
# ---------------------------------------------------------------------------

# Chains are traced from each scan_in port to the next SCD pin through
# buffers, hold delay cells and the inverter pairs of timing repair.
proc next_link {net {inverted 0} {depth 0}} {
  if {$depth > 12} {
    return ""
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD" && !$inverted} {
      return [list flop $inst]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate|inv)} $master]} {
      set flip [expr {[string match sg13g2_inv* $master] ? !$inverted : $inverted}]
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          set found [next_link [$output getNet] $flip [expr {$depth + 1}]]
          if {$found ne ""} {
            return $found
          }
        }
      }
    }
  }
  return ""
}

set chains [dict create]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set flops {}
  while {1} {
    set link [next_link $net]
    if {$link eq ""} break
    set flop [lindex $link 1]
    lappend flops $flop
    set net [[$flop findITerm Q] getNet]
    if {[llength $flops] > 100000} {
      error "eco: scan chain $chain does not end"
    }
  }
  dict set chains $chain $flops
}

# The new flops go to the core chains so that every core chain ends with
# the same length or one more, as in 1.0, each to the chain whose nearest
# flop is closest among those with room.
set core_chains {}
set total [llength $eco::registers]
for {set chain 1} {$chain < $scan_chain_count} {incr chain} {
  lappend core_chains $chain
  incr total [llength [dict get $chains $chain]]
}
set target [expr {$total / [llength $core_chains]}]
set longer [expr {$total - $target * [llength $core_chains]}]
set by_length [lsort -integer -decreasing -index 1 [lmap chain $core_chains {list $chain [llength [dict get $chains $chain]]}]]
set room [dict create]
foreach entry $by_length {
  lassign $entry chain length
  set final [expr {$longer > 0 ? $target + 1 : $target}]
  incr longer -1
  if {$length > $final} {
    error "eco: chain $chain is longer ($length) than the balanced length $final"
  }
  dict set room $chain [expr {$final - $length}]
}

set pairs {}
foreach entry $eco::registers {
  set inst [lindex $entry 0]
  lassign [center $inst] x y
  foreach chain $core_chains {
    set best ""
    set best_distance 0
    foreach flop [dict get $chains $chain] {
      lassign [center $flop] flop_x flop_y
      set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $flop
        set best_distance $distance
      }
    }
    lappend pairs [list $best_distance $inst $chain $best]
  }
}

set stitched [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance inst chain flop
  if {[dict exists $stitched $inst] || [dict get $room $chain] == 0} continue
  # the new flop goes just ahead of the nearest flop of the chain
  set data_in [$flop findITerm SCD]
  set previous [$data_in getNet]
  eco::attach [$inst findITerm SCD] $previous
  eco::attach $data_in [[$inst findITerm Q] getNet]
  dict set room $chain [expr {[dict get $room $chain] - 1}]
  dict set stitched $inst [list $chain [expr {$distance / double($dbu)}]]
  set flops [dict get $chains $chain]
  set position [lsearch -exact $flops $flop]
  dict set chains $chain [linsert $flops $position $inst]
}
if {[dict size $stitched] != [llength $eco::registers]} {
  error "eco: [expr {[llength $eco::registers] - [dict size $stitched]}] new flops found no chain"
}
dict for {inst entry} $stitched {
  puts [format "eco: %s stitched into chain %d, %.1f um from its neighbour" [$inst getName] {*}$entry]
}

set report [open $eco_dir/scan_chains.rpt w]
puts $report [format "%-6s %-9s %6s  %s" chain clock flops "first flop x, y (um)"]
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  set flops [dict get $chains $chain]
  lassign [center [lindex $flops 0]] x y
  set clock [expr {$chain == 0 ? $scan_fabric_clock : $scan_core_clock}]
  puts $report [format "%-6d %-9s %6d  %.1f, %.1f" $chain $clock [llength $flops] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
close $report

# ---------------------------------------------------------------------------
# Legalization and spares
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect

detailed_placement
check_placement

set spare_release_eco_cells 1
source eco/spares.tcl
# Spare flops are clocked, so that a later metal-only fix that uses one
# needs no clock wire of its own and every register of the layout has a
# clock in sign-off. Each takes the nearest leaf of the clock tree that has
# room for it, at most two spare flops a leaf, and a cluster without such a
# leaf within reach gets a leaf buffer of its own on a nearby branch.
set spare_leaf_reach 300.0
set spare_leaf_room  [expr {$fanout_limit - 1}]
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[string match *clkbuf_leaf_* [$inst getName]]} {
    set output [$inst findITerm X]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    # Only leaves whose flops lie inside the insertion range of 1.0 serve,
    # which leaves out the early SRAM leaves and the clock gates' leaves.
    set sink_arrival ""
    foreach iterm [[$output getNet] getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && [string match sg13g2_*df* [[[$iterm getInst] getMaster] getName]]} {
        set sink_arrival [get_property [get_pins "[[$iterm getInst] getName]/CLK"] arrival_max_rise]
        break
      }
    }
    if {$sink_arrival eq "" || $sink_arrival < $insertion_low + 0.03 || $sink_arrival > $insertion_high - 0.03} continue
    lappend leaf_nets [list [$output getNet] $inst]
  }
}
set spare_leaf_loads [dict create]
set spare_flops {}
foreach inst $spare_instances {
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
    lappend spare_flops $inst
  }
}
set spare_own_leaves 0
set spare_shared 0
foreach flop $spare_flops {
  lassign [center $flop] x y
  set best ""
  set best_distance 0
  foreach entry $leaf_nets {
    lassign $entry net driver
    if {[sink_count $net] >= $spare_leaf_room} continue
    if {[dict exists $spare_leaf_loads $net] && [dict get $spare_leaf_loads $net] >= 2} continue
    lassign [center $driver] driver_x driver_y
    set distance [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / double($dbu)}]
    if {$distance > $spare_leaf_reach} continue
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    set buffer [eco::new_inst "eco_clkbuf_spare_$spare_own_leaves" $leaf_buffer]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set branch [best_branch $buffer]
    if {$branch eq ""} {
      error "eco: no clock branch with room near spare [$flop getName]"
    }
    dict set used_branches $branch 1
    eco::attach [$buffer findITerm A] $branch
    set best [eco::new_net "eco_clknet_spare_$spare_own_leaves"]
    $best setSigType CLOCK
    eco::attach [$buffer findITerm X] $best
    lappend leaf_nets [list $best $buffer]
    incr spare_own_leaves
  } else {
    incr spare_shared
  }
  # spares and their tie nets are dont_touch, so the mark is lifted for
  # the move of the clock pin alone
  set clock_pin [$flop findITerm CLK]
  set tie [$clock_pin getNet]
  $flop setDoNotTouch 0
  $tie setDoNotTouch 0
  eco::attach $clock_pin $best
  $tie setDoNotTouch 1
  $flop setDoNotTouch 1
  dict incr spare_leaf_loads $best
}
puts "eco: spare flops clocked from tree leaves $spare_shared, from $spare_own_leaves new leaves"
if {$spare_own_leaves > 0} {
  detailed_placement
}

foreach inst $spare_instances {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set eco::touched [$net getName] 1
    }
  }
}

# ---------------------------------------------------------------------------
# Routing of the touched nets
# ---------------------------------------------------------------------------

# Every net whose pins changed loses its wires and is routed again.
proc destroy_wires {names} {
  set count 0
  foreach name $names {
    set net [$::block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

foreach inst $eco::added {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      dict set eco::touched [$net getName] 1
    }
  }
}
set rerouted [dict keys $eco::touched]
puts "eco: wires removed from [destroy_wires $rerouted] of [llength $rerouted] touched nets"
global_route -end_incremental
estimate_parasitics -global_routing
report_slack eco_global_route

# ---------------------------------------------------------------------------
# Repair
# ---------------------------------------------------------------------------

# Only the new cells and the touched nets may change, so every frozen
# cell and every other net is kept as it is.
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
set kept_nets {}
foreach net [$block getNets] {
  if {![dict exists $eco::touched [$net getName]] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}

# Sign-off's slow corner reads new paths up to 0.16 ns worse than the
# flow's nominal extraction (a path into u_regs.persist_count gave +0.130
# here and -0.030 ns there; 1.0's worst gave +0.277 and +0.158), so the
# ECO repairs setup to a wider margin than the 1.0 flow.
set eco_setup_margin 0.25

global_route -start_incremental
repair_design -slew_margin $routed_drv_margin -cap_margin $routed_drv_margin
repair_timing -setup -setup_margin $eco_setup_margin
repair_timing -hold -hold_margin $hold_margin
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
report_slack eco_repaired

# ---------------------------------------------------------------------------
# Detailed route, fill and checks
# ---------------------------------------------------------------------------

# entries of a DRC report, one "violation type" line each
proc report_count {path} {
  if {![file exists $path]} {
    return 0
  }
  set handle [open $path]
  set count [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
  return $count
}

set eco_repair_rounds 3

set bottom_layer [lindex [split $route_layer_range -] 0]
set top_layer    [lindex [split $route_layer_range -] 1]
file delete -force $eco_dir/route_drc.rpt
detailed_route \
  -output_drc           $eco_dir/route_drc.rpt \
  -bottom_routing_layer $bottom_layer \
  -top_routing_layer    $top_layer
puts "eco: router DRC violations [report_count $eco_dir/route_drc.rpt]"

# Extracted wires read slower than global routes, so the touched nets are
# repaired on extracted parasitics and routed again, for a few rounds.
for {set round 1} {$round <= $eco_repair_rounds} {incr round} {
  extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
  write_spef $eco_dir/round.spef
  read_spef  $eco_dir/round.spef
  report_slack eco_extracted_$round
  if {[sta::worst_slack -max] >= $eco_setup_margin && [sta::worst_slack -min] >= 0.0} break
  global_route -start_incremental
  repair_design -slew_margin $routed_drv_margin -cap_margin $routed_drv_margin
  repair_timing -setup -setup_margin $eco_setup_margin
  repair_timing -hold -hold_margin $hold_margin
  detailed_placement
  global_route -end_incremental
  detailed_route \
    -output_drc           $eco_dir/route_drc.rpt \
    -bottom_routing_layer $bottom_layer \
    -top_routing_layer    $top_layer
  puts "eco: round $round router DRC violations [report_count $eco_dir/route_drc.rpt]"
}

filler_placement $fill_cells
check_placement
global_connect

set antenna_count [check_antennas -report_file $eco_dir/antenna.rpt]
puts "eco: antenna violations $antenna_count"

foreach net $kept_nets {
  $net setDoNotTouch 0
}
foreach inst [$block getInsts] {
  if {[dict exists $frozen_cells [$inst getName]]} {
    $inst setDoNotTouch 0
  }
  if {[dict exists $frozen_cells [$inst getName]]} {
    $inst setPlacementStatus [dict get $frozen_cells [$inst getName]]
  }
}

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $eco_dir/final.spef
read_spef  $eco_dir/final.spef
report_slack final
report_area final
report_clock_tree final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $eco_dir/final_limits.rpt

# ---------------------------------------------------------------------------
# Outputs
# ---------------------------------------------------------------------------

# added cells with their masters, and the ECO's own cells apart from the
# spares for the picture
set added_report [open $eco_dir/added_cells.txt w]
set eco_report [open $eco_dir/eco_cells.txt w]
foreach inst [$block getInsts] {
  if {![dict exists $frozen_cells [$inst getName]] && [[$inst getMaster] getName] ni $fill_cells} {
    puts $added_report "[$inst getName] [[$inst getMaster] getName]"
    if {![string match spare_* [$inst getName]]} {
      puts $eco_report [$inst getName]
    }
  }
}
close $added_report
close $eco_report

write_db      $eco_dir/final.odb
write_def     $eco_dir/final.def
write_verilog -remove_cells $fill_cells $eco_dir/final.v
