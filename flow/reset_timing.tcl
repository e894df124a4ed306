# ---------------------------------------------------------------------------
# reset_timing.tcl  Core reset assertion into the SRAMs, one corner
# ---------------------------------------------------------------------------

# The core reset falls just after a clk_core edge N at the output flop of
# its synchronizer. From there it clears the core registers through their
# clear pins, and the cleared registers change the SRAM requests. Every
# SRAM input and every history SRAM clock-gate enable that the fall can
# reach must keep its old value past the hold window of edge N and settle
# before the setup window of edge N + 1 (specification, section 2.2).
#
# The timer leaves the clear-to-output arcs of the flip-flops out unless
# sta_preset_clear_arcs_enabled is set, so this session sets it and times
# the paths from the synchronizer's output flop to those pins in the func
# mode, with the libraries, parasitics and derates of the sign-off corner.
# Which pins the fall can reach is found by structure, without the timer's
# arcs, so that a pin without a timed path fails. The script stops with an
# error on a negative slack, on a pin without a path, and on any missing
# input.

source flow/settings.tcl

set layout      $::env(RESET_LAYOUT)
set corner      $::env(RESET_CORNER)
set spef        $::env(RESET_SPEF)
set report_file $::env(RESET_REPORT)
set clear_arcs  [expr {[info exists ::env(RESET_CLEAR_ARCS)] ? $::env(RESET_CLEAR_ARCS) : 1}]

set synchronizer {u_core_reset.synced*}
set gate_pattern {u_hist_*.g_gated.u_clock_gate.u_cell}

file delete -force $report_file

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "reset_timing: missing or empty file $path"
  }
  return $path
}

# ---------------------------------------------------------------------------
# Libraries, layout and constraints
# ---------------------------------------------------------------------------

# Sign-off reads the platform's Liberty files, one corner to a session.
set corner_suffix  [dict create slow slow_1p08V_125C fast fast_1p32V_m40C]
set sram_suffix    [dict create slow slow_1p08V_125C fast fast_1p32V_m55C]
if {![dict exists $corner_suffix $corner]} {
  error "reset_timing: RESET_CORNER must be slow or fast, not '$corner'"
}

set_thread_count $flow_threads
read_liberty [need_file $platform_dir/lib/sg13g2_stdcell_[dict get $corner_suffix $corner].lib]
foreach master $sram_masters {
  read_liberty [need_file $platform_dir/lib/${master}_[dict get $sram_suffix $corner].lib]
}
read_db [need_file $layout]

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $sdc_file
set_propagated_clock [all_clocks]

# the sign-off's extraction for this corner
set divider [lindex [exec grep -m1 {^\*DIVIDER} [need_file $spef]] 1]
if {$divider ne "/"} {
  error "reset_timing: $spef has the path divider '$divider', not '/'"
}
read_spef $spef

# ---------------------------------------------------------------------------
# Pins that the reset can reach
# ---------------------------------------------------------------------------

set source_cell [get_cells -quiet $synchronizer]
if {[llength $source_cell] != 1} {
  error "reset_timing: [llength $source_cell] cells match the synchronizer output flop $synchronizer"
}
set source_pin [get_pins -of_objects $source_cell -filter "direction==output"]
if {[llength $source_pin] != 1} {
  error "reset_timing: the synchronizer output flop has [llength $source_pin] outputs"
}

# every SRAM input but the clock, and every history SRAM clock-gate enable
set targets {}
set sram_count 0
foreach cell [get_cells * -filter "ref_name=~RM_IHPSG13_*"] {
  incr sram_count
  foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
    if {[get_property $pin lib_pin_name] ne "A_CLK"} {
      lappend targets $pin
    }
  }
}
set gates [get_cells -quiet $gate_pattern]
foreach cell $gates {
  lappend targets [get_pins -of_objects $cell -filter "lib_pin_name==GATE"]
}
if {$sram_count != 8 || [llength $gates] != 5} {
  error "reset_timing: found $sram_count SRAMs and [llength $gates] history clock gates, not 8 and 5"
}

# The structural walk takes every delay arc but set and clear: forward from
# the synchronizer to the clear and set pins and to any pin it reaches
# directly, then forward from the outputs of the registers that it clears.
set reached [dict create]
set cleared {}
foreach pin [get_fanout -from $source_pin -flat -trace_arcs all] {
  set name [get_full_name $pin]
  dict set reached $name 1
  if {[regexp {/(RESET_B|SET_B)$} $name]} {
    lappend cleared [get_cells -of_objects $pin]
  }
}
if {[llength $cleared] == 0} {
  error "reset_timing: the synchronizer reaches no clear or set pin"
}
set cleared_outputs [get_pins -of_objects [lsort -unique $cleared] -filter "direction==output"]
foreach pin [get_fanout -from $cleared_outputs -flat -trace_arcs all] {
  dict set reached [get_full_name $pin] 1
}

set required {}
set outside {}
foreach pin $targets {
  if {[dict exists $reached [get_full_name $pin]]} {
    lappend required $pin
  } else {
    lappend outside $pin
  }
}
if {[llength $required] == 0} {
  error "reset_timing: no SRAM input lies in the reset's fan-out"
}

# ---------------------------------------------------------------------------
# Timing through the clear arcs
# ---------------------------------------------------------------------------

set sta_preset_clear_arcs_enabled $clear_arcs

set results [dict create]
foreach {check delay} {setup max hold min} {
  set paths [find_timing_paths -from $source_cell -to $required -path_delay $delay \
    -group_path_count [expr {10 * [llength $required]}] -endpoint_path_count 1]
  foreach path $paths {
    dict set results $check [get_full_name [get_property $path endpoint]] \
      [list [get_property $path slack] $path]
  }
}

# ---------------------------------------------------------------------------
# Report
# ---------------------------------------------------------------------------

set out [open $report_file w]
puts $out "corner $corner, mode func, parasitics $spef"
puts $out "source [get_full_name $source_pin], clear arcs $clear_arcs"
puts $out "[llength $targets] SRAM inputs and clock-gate enables, [llength $required] in the reset's fan-out, [llength $outside] outside it"
puts $out ""
puts $out [format "%-44s %10s %10s" endpoint "setup (ns)" "hold (ns)"]

set missing {}
set failing {}
set rows {}
foreach pin $required {
  set name [get_full_name $pin]
  set row [list $name]
  foreach check {setup hold} {
    if {[dict exists $results $check $name]} {
      set slack [lindex [dict get $results $check $name] 0]
      lappend row [format %.3f $slack]
      if {$slack < 0.0} {
        lappend failing "$check $name"
      }
    } else {
      lappend row "no path"
      lappend missing "$check $name"
    }
  }
  lappend rows $row
}

# pins without a path first, then by setup slack
proc row_order {left right} {
  set a [lindex $left 1]
  set b [lindex $right 1]
  if {![string is double $a]} { return -1 }
  if {![string is double $b]} { return 1 }
  return [expr {$a < $b ? -1 : ($a > $b ? 1 : 0)}]
}
foreach row [lsort -command row_order $rows] {
  puts $out [format "%-44s %10s %10s" {*}$row]
}

set worst [dict create]
foreach check {setup hold} {
  set best ""
  if {[dict exists $results $check]} {
    dict for {name entry} [dict get $results $check] {
      if {$best eq "" || [lindex $entry 0] < [lindex $best 0]} {
        set best $entry
      }
    }
  }
  dict set worst $check $best
}

puts $out ""
puts $out "outside the reset's fan-out:"
foreach pin $outside {
  puts $out "  [get_full_name $pin]"
}
close $out

foreach check {setup hold} {
  set best [dict get $worst $check]
  if {$best ne ""} {
    set delay [expr {$check eq "setup" ? "max" : "min"}]
    set path [lindex $best 1]
    with_output_to_variable text {
      report_checks -from $source_cell -to [get_property $path endpoint] -path_delay $delay \
        -format full_clock_expanded -fields {cap slew fanout} -digits 3
    }
    set out [open $report_file a]
    puts $out "\nworst $check path\n$text"
    close $out
    puts [format "reset_timing: %s worst %s slack %.3f ns at %s" $corner $check [lindex $best 0] \
      [get_full_name [get_property $path endpoint]]]
  }
}
puts "reset_timing: $corner [llength $required] pins in the reset's fan-out, [llength $missing] setup or hold checks without a path, [llength $failing] with negative slack"

if {[llength $missing] > 0} {
  error "reset_timing: no timed path for [llength $missing] setup or hold checks, first [lindex $missing 0]"
}
if {[llength $failing] > 0} {
  error "reset_timing: negative slack in [llength $failing] setup or hold checks, first [lindex $failing 0]"
}
puts "reset_timing: $corner PASS"
