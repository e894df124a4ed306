# ---------------------------------------------------------------------------
# stage_delays.tcl  Stage delay of each spare that the 1.2 fix uses
# ---------------------------------------------------------------------------

# The specification, section 8.7, gives every spare stage a budget of
# 0.6 ns for its slowest arc at the slow corner, at the input transition
# that the stage receives. This script reads the routed 1.2 layout with its
# extracted parasitics and reports, for each spare listed in spares_used.txt,
# every arc from an input to an output at the slow corner with the load and
# input transition of the layout. It writes the table to STAGE_REPORT and
# stops with an error when a spare has no arc, a line of the delay report
# can't be read, or a stage exceeds STAGE_BUDGET (ns).

source flow/settings.tcl
source flow/kit.tcl

set eco_dir   $::env(ECO2_FLOW)
set budget    $::env(STAGE_BUDGET)
set report    $::env(STAGE_REPORT)

read_db $eco_dir/final.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
read_spef $eco_dir/final.spef

# The spare list: name, kind, cluster, loads and wire length.
set spares {}
set channel [open $eco_dir/spares_used.txt]
gets $channel
while {[gets $channel line] >= 0} {
  if {[string trim $line] eq ""} {
    continue
  }
  if {[llength $line] != 5} {
    error "stage_delays: unread line in spares_used.txt: $line"
  }
  lappend spares $line
}
close $channel
if {[llength $spares] == 0} {
  error "stage_delays: spares_used.txt lists no spare"
}

set out [open $report w]
puts $out [format "%-18s %-18s %-8s %9s  %-14s %9s %9s %9s" \
  spare kind cluster "wire (um)" "worst arc" "in (ns)" "out (ns)" "delay (ns)"]
set over {}
foreach entry $spares {
  lassign $entry name kind cluster loads wire
  set cell [get_cells -quiet $name]
  if {$cell eq ""} {
    error "stage_delays: no cell $name in the layout"
  }
  set inputs  [get_pins -of_objects $cell -filter "direction==input"]
  set outputs [get_pins -of_objects $cell -filter "direction==output"]
  set worst_delay -1.0
  set worst_arc ""
  set worst_in 0.0
  set worst_out 0.0
  foreach output $outputs {
    foreach input $inputs {
      with_output_to_variable text {
        report_dcalc -from $input -to $output -corner slow -max -digits 3
      }
      # A report holds one block for each arc: its name, then the input
      # transition, the delay and the output transition.
      set arc ""
      set in_slew ""
      foreach line [split $text "\n"] {
        if {[regexp {^(\S+) ([\^v]) -> (\S+) ([\^v])$} $line -> from from_edge to to_edge]} {
          set arc "$from$from_edge $to$to_edge"
          set in_slew ""
          set delay ""
        } elseif {[regexp {input_net_transition = ([-0-9.]+)} $line -> value]} {
          set in_slew $value
        } elseif {[regexp {^Delay = ([-0-9.]+)$} $line -> value]} {
          if {$arc eq "" || $in_slew eq ""} {
            error "stage_delays: delay of $name without an arc or input transition"
          }
          set delay $value
        } elseif {[regexp {^Slew = ([-0-9.]+)$} $line -> value]} {
          if {$delay eq ""} {
            error "stage_delays: output transition of $name without a delay"
          }
          if {$delay > $worst_delay} {
            set worst_delay $delay
            set worst_arc $arc
            set worst_in $in_slew
            set worst_out $value
          }
        } elseif {[regexp {Delay =|Slew =} $line]} {
          error "stage_delays: unread line of $name: $line"
        }
      }
    }
  }
  if {$worst_arc eq ""} {
    error "stage_delays: no arc of $name was read"
  }
  puts $out [format "%-18s %-18s %-8s %9.1f  %-14s %9.3f %9.3f %9.3f" \
    $name $kind $cluster $wire $worst_arc $worst_in $worst_out $worst_delay]
  if {$worst_delay > $budget} {
    lappend over "$name [format %.3f $worst_delay]"
  }
}
close $out

puts "stage_delays: [expr {[llength $spares] - [llength $over]}] of [llength $spares] used spares within $budget ns"
if {[llength $over] > 0} {
  puts "stage_delays: over the budget: [join $over {, }]"
  error "stage_delays: [llength $over] stages over $budget ns"
}
