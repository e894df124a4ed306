# ---------------------------------------------------------------------------
# reset_paths.tcl  Core reset assertion paths timed in the flow
# ---------------------------------------------------------------------------

# The core reset falls just after a clk_core edge, and the SRAM inputs and
# history clock gates that it reaches through the cleared registers must
# settle before the next edge (specification, section 2.2). The timer
# leaves the clear-to-output arcs out by default, so a stage that sources
# this file after its constraints times those paths too.
#
# Paths through a clear pin to any other endpoint, and paths from an input
# port through a clear pin, stay untimed, as they are with the arcs left
# out, so that the false paths below drop no path that was timed before.
# A port's path ends at the clear pin, where its own bound applies (the
# resets and test_mode), and the registers, outputs and other clock gates
# behind a clear pin are not bound by the specification while the reset
# is low.

set reset_synchronizer [get_cells u_core_reset.synced*]
if {[llength $reset_synchronizer] != 1} {
  error "reset_paths: [llength $reset_synchronizer] cells match the core reset synchronizer"
}

set reset_targets {}
foreach cell [get_cells * -filter "ref_name=~RM_IHPSG13_*"] {
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] ne "A_CLK"} {
      lappend reset_targets $pin
    }
  }
}
set reset_other_gates {}
foreach cell [get_cells * -filter "ref_name=~sg13g2_*lgcp*"] {
  if {[string match u_hist_*.g_gated.* [get_full_name $cell]]} {
    lappend reset_targets [get_pins -of_objects $cell -filter "lib_pin_name==GATE"]
  } else {
    lappend reset_other_gates [get_pins -of_objects $cell -filter "lib_pin_name==GATE"]
  }
}

set reset_register_inputs {}
foreach cell [all_registers -edge_triggered] {
  if {[string match RM_IHPSG13_* [get_property $cell ref_name]]} continue
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] in {D SCD SCE}} {
      lappend reset_register_inputs $pin
    }
  }
}

set reset_clear_pins [get_pins -hierarchical -filter "lib_pin_name==RESET_B||lib_pin_name==SET_B"]
set sta_preset_clear_arcs_enabled 1
set_false_path -through $reset_clear_pins -to [concat $reset_register_inputs [all_outputs] $reset_other_gates]
set_false_path -from [all_inputs] -through $reset_clear_pins

# worst setup slack from the synchronizer to the SRAM inputs
proc reset_slack {} {
  set path [lindex [find_timing_paths -from $::reset_synchronizer -to $::reset_targets -path_delay max] 0]
  if {$path eq ""} {
    error "reset_paths: no timed path from the core reset to the SRAMs"
  }
  return [get_property $path slack]
}
