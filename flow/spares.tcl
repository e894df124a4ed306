# ---------------------------------------------------------------------------
# spares.tcl  Spare-cell clusters on a grid over the core
# ---------------------------------------------------------------------------

set spare_start_ms [clock milliseconds]
source flow/outline.tcl

# ---------------------------------------------------------------------------
# Settings
# ---------------------------------------------------------------------------

set spare_pitch_max      250.0
set spare_reach_max      300.0
set spare_tie_low        sg13g2_tielo
set spare_tie_high       sg13g2_tiehi
set spare_high_pins      {RESET_B}

# One tie drives at most 8 inputs, the fanout limit of the constraints
# and the cells' Liberty, so a cluster needs several.
set spare_tie_fanout     8

# kind, master and count of one cluster, widest first
set spare_mix {
  dff    sg13g2_sdfrbpq_1  2
  mux    sg13g2_mux2_1     1
  xnor   sg13g2_xnor2_1    1
  a22oi  sg13g2_a22oi_1    1
  a21oi  sg13g2_a21oi_1    1
  o21ai  sg13g2_o21ai_1    1
  nand   sg13g2_nand2_1    2
  nor    sg13g2_nor2_1     2
  inv    sg13g2_inv_2      1
}

# The caller sets spare_release_cells to 1 to have the cells that were
# movable on entry movable again at the end. Given spare_clock_net, the
# spare flip-flops take their clock from that net, before the clock tree
# is built, and stay free of dont_touch so that the tree builder can
# clock them; otherwise their clock pins are tied like the other inputs.
if {![info exists spare_release_cells]} {
  set spare_release_cells 0
}
if {![info exists spare_clock_net]} {
  set spare_clock_net ""
}

set spare_db [ord::get_db]
foreach master_name [concat [lmap {kind master count} $spare_mix {set master}] $spare_tie_low $spare_tie_high] {
  if {[$spare_db findMaster $master_name] eq "NULL" || [llength [get_lib_cells -quiet */$master_name]] == 0} {
    error "spares: the LEF or the Liberty has no cell $master_name"
  }
}

# ---------------------------------------------------------------------------
# Lock every cell already placed
# ---------------------------------------------------------------------------

# Cells that were still movable on entry are locked with the rest, so that
# only the spares move.
set spare_movable_cells {}
foreach inst [$block getInsts] {
  set status [$inst getPlacementStatus]
  if {$status eq "PLACED"} {
    lappend spare_movable_cells $inst
    $inst setPlacementStatus LOCKED
  } elseif {$status in {NONE UNPLACED}} {
    error "spares: [$inst getName] is not placed"
  }
}

# ---------------------------------------------------------------------------
# Rows and their free sites
# ---------------------------------------------------------------------------

set spare_rows {}
set spare_rows_at [dict create]
set spare_free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend spare_rows_at [$box yMin] [llength $spare_rows]
  lappend spare_rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient]]
  set spare_free_area [expr {$spare_free_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set spare_site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set spare_row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# occupied x ranges of each row
set spare_taken [dict create]
proc spare_take {x0 y0 x1 y1} {
  dict for {y indices} $::spare_rows_at {
    if {$y >= $y1 || $y + $::spare_row_height <= $y0} continue
    foreach index $indices {
      dict lappend ::spare_taken $index [list $x0 $x1]
    }
  }
}

foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock]} continue
  set spare_free_area [expr {$spare_free_area - double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
  set y [$box yMin]
  if {[dict exists $spare_rows_at $y] && [$box dy] == $spare_row_height} {
    foreach index [dict get $spare_rows_at $y] {
      dict lappend spare_taken $index [list [$box xMin] [$box xMax]]
    }
  } else {
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# SRAMs with their halos, the placement blockages (the notch and the gap
# between the back-to-back SRAMs) and the notch itself
set spare_halo [expr {round($macro_halo * $dbu)}]
set spare_keep_outs {}
dict for {wrapper sram} $sram_of {
  set box [$sram getBBox]
  lappend spare_keep_outs [list [expr {[$box xMin] - $spare_halo}] [expr {[$box yMin] - $spare_halo}] \
                                [expr {[$box xMax] + $spare_halo}] [expr {[$box yMax] + $spare_halo}]]
}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  lappend spare_keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

  # Fill leaves the rows under a blockage empty, so they are not counted
  # among the free sites.
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    set overlap [expr {min([$row_box xMax], [$box xMax]) - max([$row_box xMin], [$box xMin])}]
    if {$overlap > 0 && [$row_box yMin] < [$box yMax] && [$row_box yMax] > [$box yMin]} {
      set spare_free_area [expr {$spare_free_area - double($overlap) * [$row_box dy] / ($dbu * $dbu)}]
    }
  }
}
lappend spare_keep_outs [list [expr {round($core_notch_x * $dbu)}] [expr {round($core_notch_y * $dbu)}] \
                              [$die_box xMax] [$die_box yMax]]
foreach box $spare_keep_outs {
  spare_take {*}$box
}

# The capture bands of the read-data flops fill the channels between
# facing SRAMs, and the legalizer keeps every cell that is not a member
# out of them. Spares stay out too: the repairs after placement need the
# bands' free sites for the buffers on the capture flops' nets, and with
# spares in them the reset reached those flops through a chain of 40
# buffers. The reach is measured outside the bands as well.
foreach region [$block getRegions] {
  foreach box [$region getBoundaries] {
    spare_take [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    lappend spare_keep_outs [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# free gaps of each row on whole sites
set spare_gaps [dict create]
set index 0
foreach row $spare_rows {
  lassign $row y row_x0 row_x1
  set start $row_x0
  set row_gaps {}
  set ranges {}
  if {[dict exists $spare_taken $index]} {
    set ranges [lsort -integer -index 0 [dict get $spare_taken $index]]
  }
  foreach range [concat $ranges [list [list $row_x1 $row_x1]]] {
    lassign $range x0 x1
    set gap_end [expr {$row_x0 + (min($x0, $row_x1) - $row_x0) / $spare_site_width * $spare_site_width}]
    if {$gap_end - $start >= 2 * $spare_site_width} {
      lappend row_gaps [list $start $gap_end]
    }
    set next [expr {$row_x0 + int(ceil(double(max($x1, $row_x0) - $row_x0) / $spare_site_width)) * $spare_site_width}]
    set start [expr {max($start, $next)}]
  }
  dict set spare_gaps $index $row_gaps
  incr index
}

# ---------------------------------------------------------------------------
# Nearest free site
# ---------------------------------------------------------------------------

# Takes the free place of a cell nearest the target and returns its row
# and x. No gap of a single site is left beside it, because the
# legalizer may refuse one.
proc spare_site {width target_x target_y} {
  set order {}
  set index 0
  foreach row $::spare_rows {
    lappend order [list [expr {abs([lindex $row 0] + $::spare_row_height / 2 - $target_y)}] $index]
    incr index
  }
  set best ""
  set best_distance ""
  foreach entry [lsort -integer -index 0 $order] {
    lassign $entry row_distance index
    if {$best_distance ne "" && $row_distance >= $best_distance} break
    set gap_number 0
    foreach gap [dict get $::spare_gaps $index] {
      lassign $gap x0 x1
      set room [expr {$x1 - $x0 - $width}]
      if {$room < 0 || $room == $::spare_site_width} {
        incr gap_number
        continue
      }
      set row_x0 [lindex $::spare_rows $index 1]
      set x [expr {$row_x0 + round(double($target_x - $width / 2 - $row_x0) / $::spare_site_width) * $::spare_site_width}]
      set x [expr {min(max($x, $x0), $x1 - $width)}]
      if {$x - $x0 == $::spare_site_width} {
        set x $x0
      }
      if {$x1 - $x - $width == $::spare_site_width} {
        set x [expr {$x1 - $width}]
        if {$x - $x0 == $::spare_site_width} {
          incr gap_number
          continue
        }
      }
      set distance [expr {$row_distance + abs($x + $width / 2 - $target_x)}]
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set best [list $index $gap_number $x]
      }
      incr gap_number
    }
  }
  if {$best eq ""} {
    error [format "spares: no free place of %.2f um near %.1f, %.1f um" [expr {double($width) / $::dbu}] \
      [expr {double($target_x) / $::dbu}] [expr {double($target_y) / $::dbu}]]
  }
  lassign $best index gap_number x
  lassign [lindex [dict get $::spare_gaps $index] $gap_number] x0 x1
  set pieces {}
  if {$x > $x0} {
    lappend pieces [list $x0 $x]
  }
  if {$x + $width < $x1} {
    lappend pieces [list [expr {$x + $width}] $x1]
  }
  dict set ::spare_gaps $index [lreplace [dict get $::spare_gaps $index] $gap_number $gap_number {*}$pieces]
  return [list $index $x]
}

proc spare_place {prefix kind number master_name target_x target_y} {
  set name ${prefix}_$kind$number
  set master [$::spare_db findMaster $master_name]
  lassign [spare_site [$master getWidth] $target_x $target_y] index x
  lassign [lindex $::spare_rows $index] y row_x0 row_x1 orient
  set inst [odb::dbInst_create $::block $master $name]
  $inst setOrient $orient
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set box [$inst getBBox]
  set distance [expr {abs([$box xCenter] - $target_x) + abs([$box yCenter] - $target_y)}]
  set ::spare_spread [expr {max($::spare_spread, $distance)}]
  lappend ::spare_instances $inst
  dict incr ::spare_kinds $kind
  return $inst
}

# one tie cell for each group of inputs, at the middle of its group
proc spare_tie {prefix master_name pins} {
  set ties 0
  for {set first 0} {$first < [llength $pins]} {incr first $::spare_tie_fanout} {
    set group [lrange $pins $first [expr {$first + $::spare_tie_fanout - 1}]]
    set sum_x 0.0
    set sum_y 0.0
    foreach pin $group {
      set box [[$pin getInst] getBBox]
      set sum_x [expr {$sum_x + [$box xCenter]}]
      set sum_y [expr {$sum_y + [$box yCenter]}]
    }
    set count [llength $group]
    set level [expr {$master_name eq $::spare_tie_high ? "tiehi" : "tielo"}]
    set tie [spare_place $prefix $level $ties $master_name \
      [expr {round($sum_x / $count)}] [expr {round($sum_y / $count)}]]
    set net [odb::dbNet_create $::block ${prefix}_${level}_net$ties]
    lappend ::spare_tie_nets $net
    foreach output [$tie getITerms] {
      if {[$output getSigType] eq "SIGNAL" && [$output isOutputSignal]} {
        $output connect $net
      }
    }
    foreach pin $group {
      $pin connect $net
    }
    incr ties
  }
}

# ---------------------------------------------------------------------------
# Grid
# ---------------------------------------------------------------------------

set spare_core_width   [expr {$core_right - $core_left}]
set spare_core_height  [expr {$core_top - $core_bottom}]
set spare_grid_columns [expr {int(ceil($spare_core_width / $spare_pitch_max))}]
set spare_grid_rows    [expr {int(ceil($spare_core_height / $spare_pitch_max))}]
set spare_pitch_x      [expr {$spare_core_width / $spare_grid_columns}]
set spare_pitch_y      [expr {$spare_core_height / $spare_grid_rows}]

# Row length that one cluster takes, without its ties. A tile with less
# than twice that free inside it lies under an SRAM, a blockage or the
# notch, and gets no cluster.
set spare_cluster_width 0
foreach {kind master_name count} $spare_mix {
  incr spare_cluster_width [expr {$count * [[$spare_db findMaster $master_name] getWidth]}]
}

proc spare_tile_free {x0 y0 x1 y1} {
  set free 0
  dict for {y indices} $::spare_rows_at {
    if {$y < $y0 || $y + $::spare_row_height > $y1} continue
    foreach index $indices {
      foreach gap [dict get $::spare_gaps $index] {
        lassign $gap gap_x0 gap_x1
        if {$gap_x0 >= $x1} break
        incr free [expr {max(0, min($gap_x1, $x1) - max($gap_x0, $x0))}]
      }
    }
  }
  return $free
}

# ---------------------------------------------------------------------------
# Clusters
# ---------------------------------------------------------------------------

# One cluster on the free sites nearest the target: the logic cells, then
# the ties.
proc spare_cluster {prefix target_x target_y} {
  set members {}
  foreach {kind master_name count} $::spare_mix {
    for {set number 0} {$number < $count} {incr number} {
      lappend members [spare_place $prefix $kind $number $master_name $target_x $target_y]
    }
  }
  set low_pins {}
  set high_pins {}
  set by_x [lsort -integer -index 0 [lmap inst $members {list [[$inst getBBox] xMin] $inst}]]
  foreach entry $by_x {
    foreach pin [[lindex $entry 1] getITerms] {
      if {[$pin getSigType] ni {SIGNAL CLOCK} || ![$pin isInputSignal]} continue
      if {$::spare_clock_net ne "" && [[$pin getMTerm] getName] eq "CLK"} {
        $pin connect $::spare_clock_net
        continue
      }
      if {[[$pin getMTerm] getName] in $::spare_high_pins} {
        lappend high_pins $pin
      } else {
        lappend low_pins $pin
      }
    }
  }
  spare_tie $prefix $::spare_tie_low $low_pins
  spare_tie $prefix $::spare_tie_high $high_pins
}

set spare_instances {}
set spare_spread 0
set spare_kinds [dict create]
set spare_tie_nets {}
set spare_clusters {}
set spare_skipped_tiles 0

for {set row 0} {$row < $spare_grid_rows} {incr row} {
  for {set column 0} {$column < $spare_grid_columns} {incr column} {
    set x0 [expr {round(($core_left + $column * $spare_pitch_x) * $dbu)}]
    set y0 [expr {round(($core_bottom + $row * $spare_pitch_y) * $dbu)}]
    set x1 [expr {round(($core_left + ($column + 1) * $spare_pitch_x) * $dbu)}]
    set y1 [expr {round(($core_bottom + ($row + 1) * $spare_pitch_y) * $dbu)}]
    if {[spare_tile_free $x0 $y0 $x1 $y1] < 2 * $spare_cluster_width} {
      incr spare_skipped_tiles
      continue
    }
    set target_x [expr {($x0 + $x1) / 2}]
    set target_y [expr {($y0 + $y1) / 2}]
    spare_cluster spare_${column}_$row $target_x $target_y
    lappend spare_clusters [list $column $row $target_x $target_y]
  }
}

# Manhattan distance from points 30 um apart along every eighth row,
# outside the keep-outs, to the nearest spare flip-flop, the kind with the
# fewest cells in a cluster: the largest, with its point
proc spare_reach {} {
  set flop_points {}
  foreach inst $::spare_instances {
    if {[regexp {_dff[0-9]+$} [$inst getName]]} {
      set box [$inst getBBox]
      lappend flop_points [list [$box xCenter] [$box yCenter]]
    }
  }
  set farthest 0
  set farthest_point {0 0}
  set step [expr {round(30.0 * $::dbu)}]
  for {set index 0} {$index < [llength $::spare_rows]} {incr index 8} {
    lassign [lindex $::spare_rows $index] y row_x0 row_x1
    for {set x $row_x0} {$x < $row_x1} {incr x $step} {
      set kept_out 0
      foreach box $::spare_keep_outs {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1} {
          set kept_out 1
          break
        }
      }
      if {$kept_out} continue
      set nearest ""
      foreach point $flop_points {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$nearest eq "" || $distance < $nearest} {
          set nearest $distance
        }
      }
      if {$nearest > $farthest} {
        set farthest $nearest
        set farthest_point [list $x $y]
      }
    }
  }
  return [concat $farthest $farthest_point]
}

# A row point left beyond the reach, such as one in the narrow rows
# between two capture bands, gets a cluster of its own nearest to it,
# named after its tile with a letter.
set spare_added_clusters 0
foreach letter {b c d} {
  lassign [spare_reach] farthest x y
  if {$farthest <= round($spare_reach_max * $dbu)} break
  set column [expr {int((double($x) / $dbu - $core_left) / $spare_pitch_x)}]
  set row [expr {int((double($y) / $dbu - $core_bottom) / $spare_pitch_y)}]
  spare_cluster spare_${column}_$row$letter $x $y
  lappend spare_clusters [list $column $row $x $y]
  incr spare_added_clusters
}

# ---------------------------------------------------------------------------
# Legalization
# ---------------------------------------------------------------------------

set spare_start_places [dict create]
foreach inst $spare_instances {
  dict set spare_start_places $inst [$inst getLocation]
}
detailed_placement
set spare_moved 0
set spare_largest_move 0
foreach inst $spare_instances {
  lassign [dict get $spare_start_places $inst] x y
  lassign [$inst getLocation] new_x new_y
  set move [expr {abs($new_x - $x) + abs($new_y - $y)}]
  if {$move > 0} {
    incr spare_moved
    set spare_largest_move [expr {max($spare_largest_move, $move)}]
  }
}
check_placement -verbose

# ---------------------------------------------------------------------------
# Supplies, dont_touch and status
# ---------------------------------------------------------------------------

add_global_connection -net VDD -inst_pattern {^spare_} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {^spare_} -pin_pattern {^VSS$} -ground
global_connect

set spare_unpowered 0
foreach inst $spare_instances {
  foreach pin [$inst getITerms] {
    if {[$pin getSigType] in {POWER GROUND} && [$pin getNet] eq "NULL"} {
      incr spare_unpowered
    }
  }
}
if {$spare_unpowered > 0} {
  error "spares: $spare_unpowered supply pins of spare cells are left unconnected"
}

set spare_flops {}
set spare_held {}
foreach inst $spare_instances {
  if {[[$inst getMaster] findMTerm CLK] ne "NULL"} {
    lappend spare_flops $inst
  }
  if {$spare_clock_net eq "" || [[$inst getMaster] findMTerm CLK] eq "NULL"} {
    lappend spare_held $inst
  }
}
set_dont_touch [get_cells [lmap inst $spare_held {$inst getName}]]
set_dont_touch [get_nets [lmap net $spare_tie_nets {$net getName}]]
foreach inst $spare_instances {
  if {[lsearch -exact $spare_held $inst] >= 0 && ![$inst isDoNotTouch]} {
    error "spares: [$inst getName] is not dont_touch"
  }
  $inst setPlacementStatus LOCKED
}

if {$spare_release_cells} {
  foreach inst $spare_movable_cells {
    $inst setPlacementStatus PLACED
  }
}

# ---------------------------------------------------------------------------
# Reach and summary
# ---------------------------------------------------------------------------

lassign [spare_reach] spare_farthest spare_farthest_x spare_farthest_y
set spare_farthest_point [list $spare_farthest_x $spare_farthest_y]
if {$spare_farthest > round($spare_reach_max * $dbu)} {
  error [format "spares: a row point at %.0f, %.0f um lies %.0f um from the nearest spare flip-flop, over %.0f um" \
    [expr {double([lindex $spare_farthest_point 0]) / $dbu}] [expr {double([lindex $spare_farthest_point 1]) / $dbu}] \
    [expr {double($spare_farthest) / $dbu}] $spare_reach_max]
}

set spare_area 0.0
foreach inst $spare_instances {
  set box [$inst getBBox]
  set spare_area [expr {$spare_area + double([$box dx]) * [$box dy] / ($dbu * $dbu)}]
}
set spare_kind_list [join [lmap {kind count} $spare_kinds {list $kind $count}] ", "]
set spare_seconds [expr {([clock milliseconds] - $spare_start_ms) / 1000.0}]

puts [format "spares: %d clusters, %d cells (%s), %.1f um2, %.2f%% of %.0f um2 of free sites" \
  [llength $spare_clusters] [llength $spare_instances] $spare_kind_list $spare_area \
  [expr {100.0 * $spare_area / $spare_free_area}] $spare_free_area]
puts [format "spares: grid %d x %d at %.2f x %.2f um, %d tiles without room, %d clusters added for reach" \
  $spare_grid_columns $spare_grid_rows $spare_pitch_x $spare_pitch_y $spare_skipped_tiles $spare_added_clusters]
puts [format "spares: cells at most %.0f um from their tile's middle, legalization moved %d cells, at most %.2f um" \
  [expr {double($spare_spread) / $dbu}] $spare_moved [expr {double($spare_largest_move) / $dbu}]]
puts [format "spares: farthest row point from a spare flip-flop %.0f um, at %.0f, %.0f um" \
  [expr {double($spare_farthest) / $dbu}] \
  [expr {double([lindex $spare_farthest_point 0]) / $dbu}] [expr {double([lindex $spare_farthest_point 1]) / $dbu}]]
puts [format "spares: %d other cells %s, step took %.1f s" [llength $spare_movable_cells] \
  [expr {$spare_release_cells ? "movable again" : "left LOCKED"}] $spare_seconds]
