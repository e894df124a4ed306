# ---------------------------------------------------------------------------
# place.tcl  Timing-driven placement, design repair and legalization
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit.tcl
source flow/report.tcl

read_db $flow_dir/scan_stitched.odb
source flow/outline.tcl
read_sdc $sdc_file
source flow/reset_paths.tcl
source $platform_dir/setRC.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_range

# ---------------------------------------------------------------------------
# SRAM input buffers
# ---------------------------------------------------------------------------

# Each driven SRAM input gets a buffer of its own in the first free rows
# in front of the pin, fixed before global placement, and the short net
# from it is kept from later repairs. Without them, hold buffers that the
# legalizer put in full rows up to 570 um away drove SRAM data pins past
# the macro's 0.595 ns slew limit. Each constant input gets its own tie
# cell there in the same way: left to the repair, the ties of a full
# channel went across the SRAM, and their nets round it broke the limit.
set sram_input_buffer sg13g2_buf_2
set sram_input_reach  6.0

proc driver_master {net} {
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set master [[$iterm getInst] getMaster]
    if {[regexp {^sg13g2_(buf|inv)_} [$master getName]]} {
      foreach input [[$iterm getInst] getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
          return [driver_master [$input getNet]]
        }
      }
    }
    return [$master getName]
  }
  return ""
}

# row segments by their bottom edge
set row_segments [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend row_segments [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set buffer_width [[[ord::get_db] findMaster $sram_input_buffer] getWidth]
set halo [expr {round($macro_halo * $dbu)}]
set core_y0 [[$block getCoreArea] yMin]

set next_free [dict create]
set buffered_inputs 0
set tied_inputs 0

dict for {wrapper inst} $sram_of {
  set box [$inst getBBox]
  set middle_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # driven signal inputs by x, constants and the clock left out
  set inputs {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    if {[string match *_CLK [[$iterm getMTerm] getName]]} {
      continue
    }
    if {[driver_master $net] eq ""} {
      continue
    }
    set pin_box [$iterm getBBox]
    lappend inputs [list [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}] $iterm]
  }

  # rows outward from the pin edge, beyond the halo
  set pin_box [[lindex [lindex $inputs 0] 1] getBBox]
  if {([$pin_box yMin] + [$pin_box yMax]) / 2 > $middle_y} {
    set first_row [expr {$core_y0 + int(ceil(double([$box yMax] + $halo - $core_y0) / $row_height)) * $row_height}]
    set step $row_height
  } else {
    set first_row [expr {$core_y0 + int(floor(double([$box yMin] - $halo - $core_y0) / $row_height) - 1) * $row_height}]
    set step [expr {-$row_height}]
  }

  foreach entry [lsort -integer -index 0 $inputs] {
    lassign $entry pin_x iterm
    set tie_master [driver_master [$iterm getNet]]
    if {$tie_master in {sg13g2_tiehi sg13g2_tielo}} {
      set cell_width [[[ord::get_db] findMaster $tie_master] getWidth]
    } else {
      set tie_master ""
      set cell_width $buffer_width
    }
    set want [expr {(($pin_x - $cell_width / 2) / $site_width) * $site_width}]
    set placed 0
    for {set row 0} {$row < 8 && !$placed} {incr row} {
      set y [expr {$first_row + $row * $step}]
      if {![dict exists $row_segments $y]} {
        continue
      }
      foreach segment [dict get $row_segments $y] {
        lassign $segment x0 x1 orient
        set x [expr {max($want, $x0)}]
        if {[dict exists $next_free $y]} {
          set x [expr {max($x, [dict get $next_free $y])}]
        }
        if {$x + $cell_width <= $x1 && abs($x - $want) <= $sram_input_reach * $dbu} {
          set placed 1
          break
        }
      }
    }
    if {!$placed} {
      error "no free site in front of [$inst getName]/[[$iterm getMTerm] getName]"
    }
    dict set next_free $y [expr {$x + $cell_width}]

    if {$tie_master ne ""} {
      set tie_inst [odb::dbInst_create $block [[ord::get_db] findMaster $tie_master] sram_tie_$tied_inputs]
      set tie_net  [odb::dbNet_create $block sram_tie_net_$tied_inputs]
      $iterm disconnect
      $iterm connect $tie_net
      foreach tie_pin [$tie_inst getITerms] {
        if {[$tie_pin getSigType] eq "SIGNAL" && [$tie_pin isOutputSignal]} {
          $tie_pin connect $tie_net
        }
      }
      $tie_inst setOrient $orient
      $tie_inst setLocation $x $y
      $tie_inst setPlacementStatus FIRM
      incr tied_inputs
      continue
    }
    set pin_name "[$inst getName]/[[$iterm getMTerm] getName]"
    set buffer [insert_buffer -buffer_cell $sram_input_buffer -load_pins [get_pins $pin_name] \
      -buffer_name sram_input -net_name sram_input]
    set buffer_inst [$block findInst [get_full_name $buffer]]
    $buffer_inst setOrient $orient
    $buffer_inst setLocation $x $y
    $buffer_inst setPlacementStatus FIRM
    set_dont_touch [get_cells [get_full_name $buffer]]
    set_dont_touch [get_nets [[$iterm getNet] getName]]
    incr buffered_inputs
  }
}
puts "place: SRAM input buffers $buffered_inputs, ties $tied_inputs"

# ---------------------------------------------------------------------------
# Global placement
# ---------------------------------------------------------------------------

# starts from the places of the stitching run, with the chains in place
global_placement -timing_driven -skip_initial_place -density $place_density

# ---------------------------------------------------------------------------
# Repair and legalization
# ---------------------------------------------------------------------------

# Every port gets a buffer of its own, which the later repairs leave in
# place, so the port's load and drive are known to the integration.
estimate_parasitics -placement
buffer_ports
repair_design

# Setup is repaired here on ideal clocks so that the clock tree starts
# from real logic, though the tree's useful skew at the SRAM clock pins
# settles their read paths only later.
repair_timing -setup -setup_margin 0.0

detailed_placement
check_placement -verbose

# ---------------------------------------------------------------------------
# Spare cells
# ---------------------------------------------------------------------------

# The spare flip-flops hang on clk_core before the tree is built, so that
# the tree builder clocks them with the other flip-flops.
set spare_release_cells 1
set spare_clock_net [[$block findBTerm clk_core] getNet]
source flow/spares.tcl

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement

report_slack place
report_area place

report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/placed_paths.rpt
report_checks -path_delay max -path_group clk_core -digits 3 >> $flow_dir/placed_paths.rpt

write_db  $flow_dir/placed.odb
write_def $flow_dir/placed.def
