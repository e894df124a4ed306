# ---------------------------------------------------------------------------
# pdn.tcl  Core grid and one Metal5 grid for each SRAM
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit.tcl

read_db $flow_dir/pins.odb
source flow/outline.tcl

# ---------------------------------------------------------------------------
# Supply connections
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Core grid
# ---------------------------------------------------------------------------

# The database holds the core as a box, so the notch is closed to the
# grid and the router by obstructions. The grid layers are also kept out
# of the margin around the notch, where the timestamp and 1PPS pins sit on
# Metal3 and Metal2. On the pin layers the obstruction stands back from the
# notch's edges, because the router counts a pin that abuts one as a
# short. The floorplan's own obstructions over the notch are taken off
# the pin layers for that reason.
set tech [[ord::get_db] getTech]
set die_right  [$die_box xMax]
set die_top    [$die_box yMax]
set pin_layers [list $pin_layer_horizontal $pin_layer_vertical]
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] in $pin_layers} {
    odb::dbObstruction_destroy $obstruction
  }
}
foreach layer_name {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1 TopMetal2} {
  set inset 0.0
  if {$layer_name in $pin_layers} {
    set inset $notch_pin_clearance
  }
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [expr {round(($notch_x + $inset) * $dbu)}] [expr {round(($notch_y + $inset) * $dbu)}] $die_right $die_top
}
foreach layer_name {Metal5 TopMetal1 TopMetal2} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] \
    [expr {round($core_notch_x * $dbu)}] [expr {round($core_notch_y * $dbu)}] $die_right $die_top
}

# Metal5 straps run along the rails, so each is centred between two rails
# to leave room for the via stacks from the rails to TopMetal1. A strap
# offset is that of its centre line.
set row_height [expr {double([[[lindex [$block getRows] 0] getSite] getHeight]) / $dbu}]
set metal5_strap_offset  [expr {($metal5_strap_rows + 0.5) * $row_height}]
set metal5_strap_spacing [expr {$metal5_strap_pitch / 2 - $metal5_strap_width}]

define_pdn_grid -name core_grid -voltage_domains CORE -pins TopMetal1
add_pdn_stripe -grid core_grid -layer Metal1 -width $rail_width -followpins
add_pdn_stripe -grid core_grid -layer Metal5 -width $metal5_strap_width \
  -pitch $metal5_strap_pitch -offset $metal5_strap_offset -spacing $metal5_strap_spacing
add_pdn_stripe -grid core_grid -layer TopMetal1 -width $top_strap_width \
  -pitch $top_strap_pitch -offset $top_strap_offset
add_pdn_connect -grid core_grid -layers {Metal1 TopMetal1}
add_pdn_connect -grid core_grid -layers {Metal5 TopMetal1}

# ---------------------------------------------------------------------------
# SRAM grids
# ---------------------------------------------------------------------------

# Each supply pin of an SRAM is a column of Metal4 bands, and a VDD column
# is split into VDD! below and VDDARRAY! above (in R0). A Metal5 strap of
# a net must lie inside a band of that net to reach all its columns, so
# the bands are read from the LEF and turned with the instance.
proc supply_bands {inst} {
  set master [$inst getMaster]
  set height [$master getHeight]
  set bands {}
  foreach {pin net} {VDD! VDD VDDARRAY! VDD VSS! VSS} {
    set low 0
    set high $height
    foreach mpin [[$master findMTerm $pin] getMPins] {
      foreach shape [$mpin getGeometry] {
        set low  [expr {max($low, [$shape yMin])}]
        set high [expr {min($high, [$shape yMax])}]
      }
    }
    if {[$inst getOrient] eq "MX"} {
      lassign [list [expr {$height - $high}] [expr {$height - $low}]] low high
    }
    lappend bands [list $net [expr {double($low) / $::dbu}] [expr {double($high) / $::dbu}] $pin]
  }
  return $bands
}

# Straps go on fixed slots up the macro. A slot takes the other net than
# the slot below where both fit, else the one net that fits there.
proc add_sram_grid {wrapper inst} {
  set grid_name sram_$wrapper
  set pattern "^[string map {. \\. \[ \\\[ \] \\\] \$ \\\$} [$inst getName]]\$"
  define_pdn_grid -macro -name $grid_name -instances $pattern -grid_over_boundary

  set height [expr {double([[$inst getMaster] getHeight]) / $::dbu}]
  set bands  [supply_bands $inst]
  set reached {}
  set straps {VDD 0 VSS 0}
  set last_net ""
  for {set low $::sram_strap_margin} {$low + $::sram_strap_width + $::sram_strap_margin <= $height} \
      {set low [expr {$low + $::sram_strap_slot}]} {
    set high [expr {$low + $::sram_strap_width}]
    set fits {}
    foreach band $bands {
      lassign $band net band_low band_high pin
      if {$low >= $band_low + $::sram_strap_margin && $high <= $band_high - $::sram_strap_margin} {
        dict lappend fits $net $pin
      }
    }
    set nets [dict keys $fits]
    if {[llength $nets] == 0} continue
    set net [lindex $nets 0]
    if {[llength $nets] > 1 && $net eq $last_net} {
      set net [lindex $nets 1]
    }
    foreach pin [dict get $fits $net] {
      dict set reached $pin 1
    }
    add_pdn_stripe -grid $grid_name -layer Metal5 -width $::sram_strap_width \
      -pitch $height -offset [expr {$low + $::sram_strap_width / 2}] -number_of_straps 1 -nets $net
    set last_net $net
    dict incr straps $net
  }
  foreach band $bands {
    if {![dict exists $reached [lindex $band 3]]} {
      error "no Metal5 strap fits the [lindex $band 3] band of $wrapper"
    }
  }

  puts [format "pdn: %-13s %-3s Metal5 straps VDD %2d VSS %2d" $wrapper [$inst getOrient] \
    [dict get $straps VDD] [dict get $straps VSS]]

  add_pdn_connect -grid $grid_name -layers {Metal4 Metal5}
  add_pdn_connect -grid $grid_name -layers {Metal5 TopMetal1}
}

dict for {wrapper inst} $sram_of {
  add_sram_grid $wrapper $inst
}

pdngen

# ---------------------------------------------------------------------------
# Every supply pin on the grid
# ---------------------------------------------------------------------------

check_power_grid -net VDD -floorplanning
check_power_grid -net VSS -floorplanning

write_db $flow_dir/pdn.odb
write_def $flow_dir/pdn.def
