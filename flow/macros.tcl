# ---------------------------------------------------------------------------
# macros.tcl  SRAM places, orientations and keep-outs
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit.tcl

read_db $flow_dir/scan_replaced.odb
source flow/outline.tcl

proc macro_size {wrapper} {
  set master [[dict get $::sram_of $wrapper] getMaster]
  list [expr {double([$master getWidth]) / $::dbu}] [expr {double([$master getHeight]) / $::dbu}]
}

# lower-left corner onto the manufacturing grid
set grid [expr {double([[[ord::get_db] getTech] getManufacturingGrid]) / $dbu}]
proc place_sram {wrapper x y orientation} {
  set x [expr {round($x / $::grid) * $::grid}]
  set y [expr {round($y / $::grid) * $::grid}]
  set inst [dict get $::sram_of $wrapper]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
  $inst setPlacementStatus FIRM
  puts [format "macros: %-13s %-3s %9.2f %9.2f" $wrapper $orientation $x $y]
}

# ---------------------------------------------------------------------------
# History SRAMs on the north edge of the north arm
# ---------------------------------------------------------------------------

# R0 puts the pins on the south side, facing the logic. The row starts at
# the west end of the arm.
set north_row {u_hist_m1 u_hist_mh}
set row_width [expr {$macro_row_gap * ([llength $north_row] - 1)}]
foreach wrapper $north_row {
  set row_width [expr {$row_width + [lindex [macro_size $wrapper] 0]}]
}
set arm_width [expr {$core_notch_x - $core_left}]
if {$row_width + $macro_halo > $arm_width} {
  error [format "north SRAM row of %.1f um does not fit the %.1f um arm" $row_width $arm_width]
}

set x $core_left
foreach wrapper $north_row {
  lassign [macro_size $wrapper] width height
  place_sram $wrapper $x [expr {$core_top - $height}] R0
  set x [expr {$x + $width + $macro_row_gap}]
}

# ---------------------------------------------------------------------------
# East column under the notch
# ---------------------------------------------------------------------------

# From the southeast corner up: u_result and u_hist_p1 face each other
# across a pin channel, u_hist_p1 and u_hist_p0 stand back to back, and
# u_hist_p0 and u_hist_ph face each other across a second channel. All
# are flush with the core's east edge.
set east_column [list \
  u_result  MX 0.0 \
  u_hist_p1 R0 $macro_pin_channel \
  u_hist_p0 MX $macro_row_gap \
  u_hist_ph R0 $macro_pin_channel]
set y $core_bottom
foreach {wrapper orientation gap} $east_column {
  lassign [macro_size $wrapper] width height
  set y [expr {$y + $gap}]
  place_sram $wrapper [expr {$core_right - $width}] $y $orientation
  set y [expr {$y + $height}]
}
set result_x [expr {$core_right - [lindex [macro_size u_result] 0]}]

# The gap above u_hist_ph leaves room for the gnss_pps route.
set column_top [expr {double([[[dict get $sram_of u_hist_ph] getBBox] yMax]) / $dbu}]
if {$column_top > $core_notch_y - $notch_clearance} {
  error [format "east SRAM column reaches %.1f um, within %.1f um of the notch at %.1f um" \
    $column_top $notch_clearance $core_notch_y]
}

# Wires from the column's pins leave its channels westward only, so the
# gap between the back-to-back pair is kept free of cells for them.
set column_west [expr {$core_right - [lindex [macro_size u_hist_p1] 0] - $macro_halo}]
set gap_bottom  [expr {double([[[dict get $sram_of u_hist_p1] getBBox] yMax]) / $dbu}]
set gap_top     [expr {double([[[dict get $sram_of u_hist_p0] getBBox] yMin]) / $dbu}]
create_blockage -region [list $column_west $gap_bottom $core_right $gap_top]

# ---------------------------------------------------------------------------
# Configuration pair on the south edge
# ---------------------------------------------------------------------------

lassign [macro_size u_cfg_offset] width height
set pair_x [expr {$result_x - $south_pair_gap - $width}]
place_sram u_cfg_offset $pair_x $core_bottom MX
place_sram u_cfg_code $pair_x [expr {$core_bottom + $height + $macro_pin_channel}] R0

# ---------------------------------------------------------------------------
# Read data capture at the pins
# ---------------------------------------------------------------------------

# flops that take an SRAM's read data, with the gates in between (at most
# three deep)
proc capture_cells {sram} {
  set flops {}
  set gates {}
  set nets {}
  foreach iterm [$sram getITerms] {
    if {[string match A_DOUT* [[$iterm getMTerm] getName]] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  for {set level 0} {$level < 4 && [llength $nets] > 0} {incr level} {
    set next_nets {}
    foreach net $nets {
      foreach load [$net getITerms] {
        set inst [$load getInst]
        if {$inst eq $sram || ![$load isInputSignal]} continue
        if {[$inst findITerm CLK] ne "NULL"} {
          if {[[$load getMTerm] getName] eq "D"} {
            lappend flops $inst
          }
          continue
        }
        lappend gates $inst
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend next_nets [$output getNet]
          }
        }
      }
    }
    set nets [lsort -unique $next_nets]
  }
  return [list [lsort -unique $flops] [lsort -unique $gates]]
}

# Read data leaves an SRAM about 5.3 ns into the 6.45 ns cycle at the slow
# corner, so its capture flops are held in a band along the pin edge,
# just outside the halo.
dict for {wrapper sram} $sram_of {
  set box [$sram getBBox]
  set band [expr {round($capture_band * $dbu)}]
  set halo [expr {round($macro_halo * $dbu)}]
  if {[$sram getOrient] eq "R0"} {
    set low  [expr {[$box yMin] - $halo - $band}]
    set high [expr {[$box yMin] - $halo}]
  } else {
    set low  [expr {[$box yMax] + $halo}]
    set high [expr {[$box yMax] + $halo + $band}]
  }
  set region [odb::dbRegion_create $block capture_$wrapper]
  odb::dbBox_create $region [$box xMin] $low [$box xMax] $high
  lassign [capture_cells $sram] flops gates
  foreach inst [concat $flops $gates] {
    $region addInst $inst
  }
  puts [format "macros: %-13s %3d capture flops, %3d gates in y %.1f to %.1f um" \
    $wrapper [llength $flops] [llength $gates] \
    [expr {double($low) / $dbu}] [expr {double($high) / $dbu}]]
}

# ---------------------------------------------------------------------------
# Keep-outs
# ---------------------------------------------------------------------------

# No row is left in a halo, so no standard cell can land there. Row
# pieces narrower than the minimum, between the SRAMs and beside them,
# are dropped as well, because the TopMetal1 straps are too far apart to
# feed both supplies of such a short piece.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $min_row_width

# The router kept Metal1 wires 0.18 um from an SRAM's Metal1 cover, whose
# width calls for 0.22 um (rule M1.e), so Metal1 is obstructed in a ring
# round each SRAM.
set metal1_ring [expr {round($sram_metal1_ring * $dbu)}]
set metal1      [[ord::get_db_tech] findLayer Metal1]
dict for {wrapper sram} $sram_of {
  set box [$sram getBBox]
  odb::dbObstruction_create $block $metal1 \
    [expr {[$box xMin] - $metal1_ring}] [expr {[$box yMin] - $metal1_ring}] \
    [expr {[$box xMax] + $metal1_ring}] [expr {[$box yMax] + $metal1_ring}]
}

write_db $flow_dir/macros.odb
