# ---------------------------------------------------------------------------
# outline.tcl  Die, core and notch corners from the database
# ---------------------------------------------------------------------------

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# inner corner of an L-shaped outline, in microns
proc notch_corner {points box} {
  foreach point $points {
    lassign $point x y
    if {$x != [$box xMin] && $x != [$box xMax] && $y != [$box yMin] && $y != [$box yMax]} {
      return [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]]
    }
  }
  error "the outline has no notch"
}

set die_box      [$block getDieArea]
set die_width    [expr {double([$die_box xMax]) / $dbu}]
set die_height   [expr {double([$die_box yMax]) / $dbu}]
lassign [notch_corner [[$block getDieAreaPolygon] getPoints] $die_box] notch_x notch_y

set core_box     [$block getCoreArea]
set core_left    [expr {double([$core_box xMin]) / $dbu}]
set core_bottom  [expr {double([$core_box yMin]) / $dbu}]
set core_right   [expr {double([$core_box xMax]) / $dbu}]
set core_top     [expr {double([$core_box yMax]) / $dbu}]

# The database keeps only the core's bounding box, so the core's notch
# corner comes from the die's and the margins.
set core_notch_x [expr {$notch_x - $core_margin_x}]
set core_notch_y [expr {$notch_y - $core_margin_y}]

# SRAM macros by wrapper instance name
set sram_of [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set sram_of [regsub {[./]u_macro$} [$inst getName] ""] $inst
  }
}
