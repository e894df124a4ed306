# ---------------------------------------------------------------------------
# cts.tcl  Clock trees, timing repair and legalization
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit.tcl
source flow/report.tcl

read_db $flow_dir/placed.odb
source flow/outline.tcl
read_sdc $sdc_file
source $platform_dir/setRC.tcl

set_dont_use $dont_use_cells
set_routing_layers -signal $signal_layer_range

# ---------------------------------------------------------------------------
# Clock trees
# ---------------------------------------------------------------------------

# One call builds the trees of clk_core and hclk through the clock gates.
# The SRAM clock pins are leaves of the register tree, like the flops.
# Limits on skew and sink slew, which the tree builder takes in options of
# its own, come from the tool layer in CTS_ARGS.
set cts_args [expr {[info exists ::env(CTS_ARGS)] ? $::env(CTS_ARGS) : ""}]
clock_tree_synthesis -sink_clustering_size $cts_cluster_size {*}$cts_args

# ---------------------------------------------------------------------------
# Early SRAM clocks
# ---------------------------------------------------------------------------

# net that feeds the clock buffer driving a net, or "" at the root
proc tree_parent_net {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      if {![string match sg13g2_buf_* [[$driver getMaster] getName]]} {
        return ""
      }
      return [[$driver findITerm A] getNet]
    }
  }
  return ""
}

proc load_count {net} {
  set count [llength [$net getBTerms]]
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

# Read data leaves an SRAM 5.3 ns after its clock at the slow corner, and
# the SRAM holds its inputs 0.9 ns after it, so each SRAM clock pin (or
# the clock gate in front of it) is moved up the register tree by a few
# levels. A net that is full takes the pin one level further up. A leaf
# buffer left without loads is removed.
set sram_clock_buffer sg13g2_buf_8

dict for {wrapper sram} $sram_of {
  set sink [$sram findITerm A_CLK]
  foreach iterm [[$sink getNet] getITerms] {
    if {[$iterm isOutputSignal] && [[$iterm getInst] findITerm GCLK] ne "NULL"} {
      set sink [[$iterm getInst] findITerm CLK]
    }
  }
  set old_net [$sink getNet]
  set target $old_net
  set levels 0
  while {$levels < $sram_clock_advance_levels || [load_count $target] >= $cts_cluster_size} {
    set parent [tree_parent_net $target]
    if {$parent eq ""} break
    set target $parent
    incr levels
  }
  if {$target eq $old_net} continue
  $sink disconnect
  $sink connect $target

  # The pin gets a buffer of its own, placed at the pin of the new net
  # that lies nearest the SRAM. Hung on the net at the SRAM itself, the
  # long wire slowed the shared tree buffer, and every register behind it
  # arrived up to 0.09 ns late.
  set pin_box [$sink getBBox]
  set sink_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set sink_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set tap ""
  foreach iterm [$target getITerms] {
    if {$iterm eq $sink} continue
    set box [$iterm getBBox]
    set distance [expr {abs(([$box xMin] + [$box xMax]) / 2 - $sink_x) + abs(([$box yMin] + [$box yMax]) / 2 - $sink_y)}]
    if {$tap eq "" || $distance < $tap_distance} {
      set tap $iterm
      set tap_distance $distance
    }
  }
  set tap_box [$tap getBBox]
  set location [list [expr {([$tap_box xMin] + [$tap_box xMax]) / 2.0 / $dbu}] \
                     [expr {([$tap_box yMin] + [$tap_box yMax]) / 2.0 / $dbu}]]
  insert_buffer -buffer_cell $sram_clock_buffer -location $location \
    -load_pins [get_pins "[[$sink getInst] getName]/[[$sink getMTerm] getName]"] \
    -buffer_name sram_clock -net_name sram_clock

  # The new net leads into the SRAM channels, where the doubled width and
  # spacing of the tree's rule crowded the channel mouths.
  [$sink getNet] setNonDefaultRule NULL
  puts [format "cts: %-13s clock pin %s moved up %d levels to %s, %.0f um away" \
    $wrapper [[$sink getInst] getName] $levels [$target getName] [expr {$tap_distance / double($dbu)}]]

  if {[load_count $old_net] == 0} {
    foreach iterm [$old_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set leaf [$iterm getInst]
      }
    }
    odb::dbInst_destroy $leaf
    odb::dbNet_destroy $old_net
  }
}

# A history SRAM is clocked through its clock gate, the weakest gate cell,
# which placement can leave at the channel mouth: from 313 um away it
# drove u_hist_ph's clock pin at 0.61 ns, over the macro's 0.595 ns. Such
# a pin gets a buffer of its own beside it.
set gate_reach [expr {round(100.0 * $dbu)}]
dict for {wrapper sram} $sram_of {
  set pin [$sram findITerm A_CLK]
  set driver [[[$pin getNet] getFirstOutput] getInst]
  if {[$driver findITerm GCLK] eq "NULL"} continue
  set pin_box [$pin getBBox]
  lassign [$driver getLocation] gate_x gate_y
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  if {abs($pin_x - $gate_x) + abs($pin_y - $gate_y) < $gate_reach} continue
  insert_buffer -buffer_cell $sram_clock_buffer \
    -location [list [expr {$pin_x / double($dbu)}] [expr {$pin_y / double($dbu)}]] \
    -load_pins [get_pins "[$sram getName]/A_CLK"] -buffer_name sram_pin_clock -net_name sram_pin_clock
  [$pin getNet] setNonDefaultRule NULL
  puts [format "cts: %-13s clock pin buffered, %.0f um from its gate" $wrapper \
    [expr {(abs($pin_x - $gate_x) + abs($pin_y - $gate_y)) / double($dbu)}]]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Tree buffers in the SRAM channels
# ---------------------------------------------------------------------------

# The channels between two SRAMs are full of capture flops and input
# buffers, so the tree buffers there are legalized away from their loads
# and their routed wires run far longer than the tree builder's estimate.
# Their branches came up to 0.23 ns after the median, so each smaller
# tree buffer in a channel at most 100 um high is sized up to
# sg13g2_buf_8. The open pin edges of the north SRAMs are not channels:
# sized up there, their branches came first.
set channel_width  [expr {round(100.0 * $dbu)}]
set channel_buffer sg13g2_buf_8
set channel_count  0

proc in_sram_channel {inst} {
  lassign [$inst getLocation] x y
  set above ""
  set below ""
  dict for {wrapper sram} $::sram_of {
    set box [$sram getBBox]
    if {$x < [$box xMin] || $x > [$box xMax]} continue
    if {[$box yMin] >= $y && ($above eq "" || [$box yMin] < $above)} {
      set above [$box yMin]
    }
    if {[$box yMax] <= $y && ($below eq "" || [$box yMax] > $below)} {
      set below [$box yMax]
    }
  }
  return [expr {$above ne "" && $below ne "" && $above - $below <= $::channel_width}]
}

foreach inst [$block getInsts] {
  if {![string match clkbuf_* [$inst getName]] && ![string match sram_clock* [$inst getName]]} continue
  if {[[$inst getMaster] getName] ni {sg13g2_buf_1 sg13g2_buf_2 sg13g2_buf_4}} continue
  if {[in_sram_channel $inst]} {
    replace_cell [get_cells [$inst getName]] $channel_buffer
    incr channel_count
  }
}
puts "cts: tree buffers in SRAM channels sized up $channel_count"
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Tree after the SRAM moves
# ---------------------------------------------------------------------------

report_slack cts_tree

# ---------------------------------------------------------------------------
# Port budgets from the tree
# ---------------------------------------------------------------------------

# The constraints measure the port budgets from the mean clock arrival at
# the registers once the tree is built, so they are read again.
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/reset_paths.tcl
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------------------
# Timing repair
# ---------------------------------------------------------------------------

# Hold repair may spend setup slack. Without that it left the hold misses
# at the SRAM inputs standing, because the rows by their pins are full.
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -allow_setup_violations

detailed_placement
check_placement -verbose

# The tree now clocks the spare flip-flops, which are held from here on
# like the other spares.
set_dont_touch [get_cells spare_*_dff*]

# ---------------------------------------------------------------------------
# Reports
# ---------------------------------------------------------------------------

estimate_parasitics -placement
report_slack cts

report_clock_tree cts
report_clock_skew -setup
report_clock_skew -hold

report_area cts

report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/cts_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $flow_dir/cts_paths.rpt
report_checks -path_delay max -path_group clk_core -digits 3 >> $flow_dir/cts_paths.rpt

write_db  $flow_dir/cts.odb
write_def $flow_dir/cts.def
