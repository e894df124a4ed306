# ---------------------------------------------------------------------------
# pins.tcl  Port pins by edge, on the notch's inner edges too
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit.tcl

read_db $flow_dir/macros.odb
source flow/outline.tcl

# port names matching each pattern in turn, bus bits in ascending order
proc ports_of {patterns} {
  set names {}
  foreach pattern $patterns {
    set matched {}
    foreach bterm [$::block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        set index 0
        regexp {\[([0-9]+)\]$} $name -> index
        lappend matched [list [regsub {\[[0-9]+\]$} $name ""] $index $name]
      }
    }
    if {[llength $matched] == 0} {
      error "no port matches $pattern"
    }
    foreach entry [lsort -index 0 [lsort -integer -index 1 $matched]] {
      lappend names [lindex $entry 2]
    }
  }
  return $names
}

# Places a run of pins along one edge, centred on a point of that edge.
# Each pin sits on a track of its layer and inside the die, touching the
# edge, which for the notch is an inner edge of the outline. Inward is +1
# where the die lies above or right of the edge, and -1 where below or left.
proc place_pin_run {names layer axis center edge inward pitch} {
  set grid [expr {$axis eq "x" ? $::track_pitch_x : $::track_pitch_y}]
  set across [expr {$edge + $inward * $::pin_length / 2.0}]
  set start [expr {$center - $pitch * ([llength $names] - 1) / 2.0}]
  set index 0
  foreach name $names {
    set along [expr {round(($start + $index * $pitch) / $grid) * $grid}]
    if {$axis eq "x"} {
      place_pin -pin_name $name -layer $layer -location [list $along $across] \
        -pin_size [list $::pin_width $::pin_length]
    } else {
      place_pin -pin_name $name -layer $layer -location [list $across $along] \
        -pin_size [list $::pin_length $::pin_width]
    }
    incr index
  }
  puts [format "pins: %3d on %-8s %s %9.2f to %9.2f at %s %.2f" [llength $names] $layer $axis \
    $start [expr {$start + $pitch * ([llength $names] - 1)}] [expr {$axis eq "x" ? "y" : "x"}] $edge]
}

set west_pitch [expr {$pin_pitch_tracks * $track_pitch_y}]

# ---------------------------------------------------------------------------
# Sample stream on the west edge
# ---------------------------------------------------------------------------

place_pin_run [ports_of {s_axis_tdata* s_axis_tvalid s_axis_tuser s_axis_tready}] \
  $pin_layer_horizontal y [expr {$die_height / 2}] 0 1 $west_pitch

# ---------------------------------------------------------------------------
# Timestamp and 1PPS on the notch's inner edges
# ---------------------------------------------------------------------------

# The timestamp run is centred between the notch's south edge and the
# keep-out line of the north SRAM row.
set north_sram [dict get $sram_of u_hist_mh]
set north_sram_bottom [expr {double([[$north_sram getBBox] yMin]) / $dbu - $macro_halo}]
place_pin_run [ports_of {gnss_timestamp*}] $pin_layer_horizontal y \
  [expr {($notch_y + $north_sram_bottom) / 2}] $notch_x -1 $west_pitch

place_pin_run [ports_of {gnss_pps}] $pin_layer_vertical x \
  [expr {($notch_x + $die_width) / 2}] $notch_y -1 $west_pitch

# ---------------------------------------------------------------------------
# AHB, interrupt, scan, clocks and resets on the south edge
# ---------------------------------------------------------------------------

# Chain ports go in pairs, then the test controls, clocks and resets,
# then the bus. All stay west of the configuration SRAM pair.
set chain_ports {}
for {set chain 0} {$chain < $scan_chain_count} {incr chain} {
  lappend chain_ports "scan_in\[$chain\]" "scan_out\[$chain\]"
}
set south_ports [concat $chain_ports [ports_of {
  scan_en test_mode rst_core_n clk_core hresetn hclk
  ahb_hsel ahb_haddr* ahb_htrans* ahb_hwrite ahb_hsize* ahb_hburst* ahb_hprot* ahb_hwdata* ahb_hready
  ahb_hrdata* ahb_hreadyout ahb_hresp irq_offset
}]]

set cfg_sram [dict get $sram_of u_cfg_offset]
set south_end   [expr {double([[$cfg_sram getBBox] xMin]) / $dbu - $macro_halo}]
set south_start $core_left
set south_pitch [expr {min($south_pin_pitch_max, ($south_end - $south_start) / [llength $south_ports])}]
set south_pitch [expr {floor($south_pitch / $track_pitch_x) * $track_pitch_x}]
place_pin_run $south_ports $pin_layer_vertical x \
  [expr {($south_start + $south_end) / 2}] 0 1 $south_pitch

# ---------------------------------------------------------------------------
# Every port placed
# ---------------------------------------------------------------------------

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "port [$bterm getName] has no pin"
  }
}

write_db $flow_dir/pins.odb
