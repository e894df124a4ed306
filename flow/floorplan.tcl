# ---------------------------------------------------------------------------
# floorplan.tcl  Notched outline, core, rows and tracks
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit.tcl

read_lef $tech_lef
read_lef $cell_lef
foreach master $sram_masters {
  read_lef $kit_dir/sg13g2_sram/lef/$master.lef
}

read_verilog $netlist
link_design $design

set db    [ord::get_db]
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ---------------------------------------------------------------------------
# Cell and macro area
# ---------------------------------------------------------------------------

# Flip-flops are counted at the area of their scan twins, which replace
# them right after this stage.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[dict exists $scan_twins [$master getName]]} {
    set master [$db findMaster [dict get $scan_twins [$master getName]]]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# ---------------------------------------------------------------------------
# Outline
# ---------------------------------------------------------------------------

foreach lib [$db getLibs] {
  set site [$lib findSite $site_name]
  if {$site ne "NULL"} break
}
set site_width   [expr {double([$site getWidth]) / $dbu}]
set row_height   [expr {double([$site getHeight]) / $dbu}]
set notch_share  [expr {$notch_width_share * $notch_height_share}]

# The L-shaped core is (W - 2 mx)(H - 2 my) less the notch, with W = r H.
# Solve that for the height at the target utilization, unless the outline
# is frozen.
if {$frozen_die_width eq ""} {
  set core_needed [expr {($cell_area + $macro_area) / $target_utilization}]
  set a [expr {$aspect_ratio * (1.0 - $notch_share)}]
  set b [expr {-2.0 * ($aspect_ratio * $core_margin_y + $core_margin_x)}]
  set c [expr {4.0 * $core_margin_x * $core_margin_y - $core_needed}]
  set height_estimate [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
  set width_estimate  [expr {$aspect_ratio * $height_estimate}]
} else {
  set height_estimate $frozen_die_height
  set width_estimate  $frozen_die_width
}

# core on whole sites and rows
set core_sites [expr {round(($width_estimate - 2.0 * $core_margin_x) / $site_width)}]
set core_rows  [expr {round(($height_estimate - 2.0 * $core_margin_y) / $row_height)}]
set die_width  [expr {$core_sites * $site_width + 2.0 * $core_margin_x}]
set die_height [expr {$core_rows * $row_height + 2.0 * $core_margin_y}]

# notch on the site and row grid, so its core edges fall on both
set notch_width  [expr {round($die_width * $notch_width_share / $site_width) * $site_width}]
set notch_height [expr {round($die_height * $notch_height_share / $row_height) * $row_height}]
set notch_x      [expr {$die_width - $notch_width}]
set notch_y      [expr {$die_height - $notch_height}]

set die_polygon [list \
  0 0  $die_width 0  $die_width $notch_y  $notch_x $notch_y  $notch_x $die_height  0 $die_height]

set core_left   $core_margin_x
set core_bottom $core_margin_y
set core_right  [expr {$die_width - $core_margin_x}]
set core_top    [expr {$die_height - $core_margin_y}]
set core_notch_x [expr {$notch_x - $core_margin_x}]
set core_notch_y [expr {$notch_y - $core_margin_y}]

set core_polygon [list \
  $core_left $core_bottom  $core_right $core_bottom  $core_right $core_notch_y \
  $core_notch_x $core_notch_y  $core_notch_x $core_top  $core_left $core_top]

set core_l_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) \
                       - ($core_right - $core_notch_x) * ($core_top - $core_notch_y)}]
set utilization [expr {($cell_area + $macro_area) / $core_l_area}]

puts [format "floorplan: cell area       %12.1f um2" $cell_area]
puts [format "floorplan: macro area      %12.1f um2" $macro_area]
puts [format "floorplan: die             %9.2f x %.2f um" $die_width $die_height]
puts [format "floorplan: notch           %9.2f x %.2f um" $notch_width $notch_height]
puts [format "floorplan: L-shaped core   %12.1f um2" $core_l_area]
puts [format "floorplan: utilization     %12.4f" $utilization]

initialize_floorplan \
  -die_area  $die_polygon \
  -core_area $core_polygon \
  -site      $site_name

# ---------------------------------------------------------------------------
# Notch keep-out
# ---------------------------------------------------------------------------

# No row is made in the notch. The blockage also covers the margin strips
# that border it, so no cell is ever legalized there.
create_blockage -region [list $core_notch_x $core_notch_y $die_width $notch_y]
create_blockage -region [list $core_notch_x $notch_y $notch_x $die_height]

# ---------------------------------------------------------------------------
# Tracks
# ---------------------------------------------------------------------------

foreach layer $signal_layers {
  make_tracks $layer -x_offset 0 -x_pitch $track_pitch_x -y_offset 0 -y_pitch $track_pitch_y
}
make_tracks TopMetal1

write_db $flow_dir/floorplan.odb
