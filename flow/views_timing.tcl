# ---------------------------------------------------------------------------
# views_timing.tcl  Boundary timing of a model or the flat block
# ---------------------------------------------------------------------------

source flow/settings.tcl

set views_dir  $::env(VIEWS_BUILD)
set work_dir   $views_dir/work
set mode       $::env(VIEW_MODE)
set corner     $::env(VIEW_CORNER)
set side       $::env(VIEW_SIDE)
set sdc_copy   $work_dir/${design}_${mode}_readback.sdc
set run_name   ${mode}_${corner}_$side
set figure_file $work_dir/timing_$run_name.txt

if {$mode ni {func shift}} {
  error "VIEW_MODE must be func or shift, not '$mode'"
}
if {$corner ni {slow fast}} {
  error "VIEW_CORNER must be slow or fast, not '$corner'"
}
if {$side ni {model flat}} {
  error "VIEW_SIDE must be model or flat, not '$side'"
}
file delete -force $figure_file

proc need_file {path} {
  if {![file isfile $path] || [file size $path] == 0} {
    error "missing or empty view $path"
  }
  return $path
}

# ---------------------------------------------------------------------------
# Port groups
# ---------------------------------------------------------------------------

# name, clock, ports
set input_groups {
  stream   clk_core {s_axis_tdata[*] s_axis_tvalid s_axis_tuser}
  timebase clk_core {gnss_timestamp[*] gnss_pps}
  ahb      hclk     {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}
  hresetn  hclk     {hresetn}
}
set output_groups {
  tready   clk_core {s_axis_tready}
  ahb_out  hclk     {ahb_hrdata[*] ahb_hreadyout ahb_hresp}
  irq      hclk     {irq_offset}
}

# Chain 0 runs on hclk and the other chains on clk_core.
if {$mode eq "shift"} {
  lappend input_groups \
    scan_in_fabric hclk     {scan_in[0]} \
    scan_in_core   clk_core {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}
  lappend output_groups \
    scan_out_fabric hclk     {scan_out[0]} \
    scan_out_core   clk_core {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}
}
set clock_ports {clk_core hclk}

# ---------------------------------------------------------------------------
# Libraries and design
# ---------------------------------------------------------------------------

read_liberty [need_file [set cell_lib_$corner]]

if {$side eq "flat"} {
  foreach master $sram_masters {
    read_liberty [need_file $kit_dir/sg13g2_sram/lib/${master}_[dict get $sram_lib_suffix $corner].lib]
  }
  read_verilog [need_file $views_dir/${design}.v]
  link_design $design
  read_spef [need_file $views_dir/${design}_$corner.spef]
}

# The func models keep the names of release 1.0.
if {$mode eq "func"} {
  set model_name ${design}_$corner
} else {
  set model_name ${design}_${mode}_$corner
}

# The model is linked under a wrapper with the block's own ports, taken
# from the header of the final netlist, so that the SDC reads unchanged.
if {$side eq "model"} {
  set model_lib [need_file $views_dir/$model_name.lib]
  read_liberty $model_lib
  set model_cell [get_lib_cells -quiet $model_name/$design]
  if {[llength $model_cell] != 1} {
    error "$model_lib holds no cell $design"
  }

  set channel [open [need_file $views_dir/${design}.v]]
  set declarations {}
  while {[gets $channel line] >= 0} {
    if {[regexp {^\s*wire\s} $line]} break
    if {[regexp {^\s*(input|output)\s+(\[\d+:\d+\]\s+)?(\S+);} $line -> direction range port]} {
      lappend declarations [list $direction [string trim $range] $port]
    }
  }
  close $channel
  if {![llength $declarations]} {
    error "no port declarations in $views_dir/${design}.v"
  }

  set model_pins [lmap pin [get_lib_pins -of_objects $model_cell] {get_name $pin}]
  set wrapper_file $work_dir/${design}_model_top_${mode}_$corner.v
  set channel [open $wrapper_file w]
  puts $channel "module ${design}_model_top ([join [lmap item $declarations {lindex $item 2}] {, }]);"
  set connections {}
  foreach item $declarations {
    lassign $item direction range port
    puts $channel "  $direction $range $port;"
    if {$port ni $model_pins} {
      close $channel
      error "model $model_lib has no pin $port"
    }
    lappend connections ".$port\($port\)"
  }
  puts $channel "  $design u_block ([join $connections {, }]);"
  puts $channel "endmodule"
  close $channel

  read_verilog $wrapper_file
  link_design ${design}_model_top
}

read_sdc [need_file $sdc_copy]

# ---------------------------------------------------------------------------
# Report parsing
# ---------------------------------------------------------------------------

# Reads one full path report. Every line between the headers and the
# slack must be a clock, delay, pin or total line, so that a changed
# report format stops the check instead of dropping a term.
proc read_path {text} {
  if {[string match "*No paths found*" $text]} {
    return {}
  }
  set path [dict create edges {} network {} input 0.0 uncertainty 0.0]
  set in_path 0
  foreach line [split $text "\n"] {
    set line [string trimright $line]
    if {[regexp {^\s*-+$} $line] || $line eq ""} continue
    if {[regexp {^(Startpoint|Endpoint|Path Group|Path Type|Corner|Scene|Mode):\s*(.*)$} $line -> key value]} {
      dict set path [string tolower $key] $value
      continue
    }
    if {[regexp {^\s+\(.*\)$} $line]} continue
    if {[regexp {^\s*Delay\s+Time\s+Description$} $line]} {
      set in_path 1
      continue
    }
    if {!$in_path} {
      error "unparsed report line before the path: '$line'"
    }
    if {[regexp {^\s*(-?\d+\.\d+)\s+slack \((MET|VIOLATED)\)$} $line -> value]} {
      dict set path slack $value
      continue
    }
    # The totals repeat above the slack, the arrival negated.
    if {[regexp {^\s*(-?\d+\.\d+)\s+data (arrival|required) time$} $line -> value kind]} {
      if {![dict exists $path $kind]} {
        dict set path $kind $value
      }
      continue
    }
    if {[regexp {^\s*(-?\d+\.\d+)\s+[\^v]\s+\S+ \(\S+\)$} $line]} continue
    if {![regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(?:[\^v]\s+)?(.*)$} $line -> delay time description]} {
      error "unparsed report line: '$line'"
    }
    switch -regexp -- $description {
      {^clock (\S+) \((rise|fall) edge\)$} {
        dict lappend path edges $time
      }
      {^clock network delay \((propagated|ideal)\)$} {
        dict lappend path network $delay
      }
      {^input external delay$} {
        dict set path input $delay
      }
      {^output external delay$} {}
      {^clock uncertainty$} {
        dict set path uncertainty $delay
      }
      {^clock reconvergence pessimism$} {}
      {^library (setup|hold|recovery|removal) time$} {}
      {^\S+ \(\S+\)$} {}
      default {
        error "unparsed report line: '$line'"
      }
    }
  }
  foreach key {arrival required slack} {
    if {![dict exists $path $key]} {
      error "path report without data $key time or slack"
    }
  }
  if {[llength [dict get $path edges]] != 2 || [llength [dict get $path network]] != 2} {
    error "path report without launch and capture clock lines"
  }
  return $path
}

# Each report goes to a file of its own, so that an error in the report
# command stops the script.
set report_count 0
proc worst_path {args} {
  global work_dir run_name report_count
  set report_file $work_dir/timing_${run_name}_[incr report_count].rpt
  report_checks {*}$args -format full -digits 4 > $report_file
  set channel [open $report_file]
  set text [read $channel]
  close $channel
  set path [read_path $text]
  if {![dict size $path]} {
    error "no path for report_checks $args"
  }
  return $path
}

# ---------------------------------------------------------------------------
# Figures
# ---------------------------------------------------------------------------

# An input figure also names its worst port, whose own net enters the
# tolerance.
set figures {}
proc figure {name value detail {port {}}} {
  global figures mode side corner
  lappend figures [list $name $value {*}$port]
  puts [format "timing: %-5s %-5s %-6s %-24s %8.4f ns  %s" $mode $corner $side $name $value $detail]
}

# Setup and hold at the inputs count from the edge at the clock port. The
# data delay runs from the port (the driver cell included) to the check,
# and the requirement leaves out the clock uncertainty, which the chip
# adds on its own side.
foreach {group clock ports} $input_groups {
  set from [get_ports $ports]
  if {![llength $from]} {
    error "no ports match $ports"
  }
  foreach {check delay_type} {setup max hold min} {
    set path [worst_path -from $from -to [get_clocks $clock] -path_delay $delay_type]
    lassign [dict get $path edges] launch_edge capture_edge
    set launch_network [lindex [dict get $path network] 0]
    set data [expr {[dict get $path arrival] - $launch_edge - $launch_network - [dict get $path input]}]
    set capture [expr {[dict get $path required] - $capture_edge - [dict get $path uncertainty]}]
    if {$check eq "setup"} {
      set value [expr {$data - $capture}]
    } else {
      set value [expr {$capture - $data}]
    }
    set port [lindex [dict get $path startpoint] 0]
    if {[llength [get_ports -quiet $port]] != 1} {
      error "startpoint $port of ${group}_$check is no port"
    }
    figure ${group}_$check $value "[dict get $path startpoint] to [dict get $path endpoint]" $port
  }
}

# Clock to output, from the edge at the clock port, latest and earliest
foreach {group clock ports} $output_groups {
  set to [get_ports $ports]
  if {![llength $to]} {
    error "no ports match $ports"
  }
  foreach {bound delay_type} {max max min min} {
    set path [worst_path -from [get_clocks $clock] -to $to -path_delay $delay_type]
    set launch_edge [lindex [dict get $path edges] 0]
    set value [expr {[dict get $path arrival] - $launch_edge}]
    figure ${group}_$bound $value "[dict get $path startpoint] to [dict get $path endpoint]"
  }
}

# ---------------------------------------------------------------------------
# Clock insertion
# ---------------------------------------------------------------------------

# The model gives its tree as internal latency behind the clock pin. Both
# sides count from the clock port, the port's driver included, and take
# the earliest and latest of the rising and falling edges.
if {$side eq "model"} {
  set latency_options -include_internal_latency
} else {
  set latency_options {}
}
foreach clock $clock_ports {
  set report_file $work_dir/timing_${run_name}_$clock.rpt
  report_clock_latency -clocks [get_clocks $clock] {*}$latency_options -digits 4 > $report_file
  set channel [open $report_file]
  set text [read $channel]
  close $channel

  set latency {}
  set internal {}
  foreach line [split $text "\n"] {
    set line [string trimright $line]
    if {$line eq "" || [regexp {^-+$} $line]} continue
    if {[regexp {^Clock (\S+)$} $line -> name] && $name eq $clock} continue
    if {[regexp {^(rise|fall) -> (rise|fall)$} $line]} continue
    if {[regexp {^\s+min\s+max$} $line]} continue
    if {[regexp {^\s*(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(source latency|internal clock latency|latency)$} $line -> early late kind]} {
      switch $kind {
        latency                  { lappend latency $early $late }
        {internal clock latency} { lappend internal $early $late }
      }
      continue
    }
    if {[regexp {^\s*(-?\d+\.\d+)?\s+(-?\d+\.\d+)?\s*network latency \S+$} $line]} continue
    if {[regexp {^\s+(-?\d+\.\d+)\s+skew$} $line]} continue
    error "unparsed clock latency line: '$line'"
  }
  if {[llength $latency] != 4} {
    error "no rising and falling latency of $clock in $report_file"
  }
  if {$side eq "model" && [llength $internal] != 4} {
    error "the model gives $clock no clock tree path"
  }
  if {$side eq "flat" && [llength $internal]} {
    error "the flat block gives $clock an internal latency"
  }

  set early [tcl::mathfunc::min [lindex $latency 0] [lindex $latency 2]]
  set late  [tcl::mathfunc::max [lindex $latency 1] [lindex $latency 3]]
  figure ${clock}_min $early "insertion at $clock"
  figure ${clock}_max $late  "insertion at $clock"

  # the tree alone and the pin load, for the tolerance of each figure
  if {$side eq "model"} {
    set pin [get_lib_pins $model_name/$design/$clock]
    lappend figures [list ${clock}_tree_min [tcl::mathfunc::min [lindex $internal 0] [lindex $internal 2]]]
    lappend figures [list ${clock}_tree_max [tcl::mathfunc::max [lindex $internal 1] [lindex $internal 3]]]
    lappend figures [list ${clock}_pin_capacitance [get_property $pin capacitance]]
  }
}

# ---------------------------------------------------------------------------
# Figures file
# ---------------------------------------------------------------------------

set channel [open $figure_file w]
foreach item $figures {
  puts $channel [join [list [lindex $item 0] [format %.6f [lindex $item 1]] {*}[lrange $item 2 end]]]
}
close $channel
