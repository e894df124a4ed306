# ---------------------------------------------------------------------------
# pilchuck_sfn.sdc  Timing constraints for the func and shift modes
# ---------------------------------------------------------------------------

# The mode comes from the sign-off run (SIGNOFF_MODE) or from the flow
# (sdc_mode). The flow leaves scan_en and test_mode free, so that one
# layout is repaired for both modes.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set sdc_mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set sdc_mode $::sdc_mode
} else {
  set sdc_mode flow
}

source /opt/signoff/sdc.tcl

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

if {$sdc_mode eq "shift"} {
  set core_period   40.0
  set fabric_period 40.0
} else {
  set core_period   6.45
  set fabric_period 10.0
}

create_clock -name clk_core -period $core_period   [get_ports clk_core]
create_clock -name hclk     -period $fabric_period [get_ports hclk]

set_clock_uncertainty -setup 0.20 [all_clocks]
set_clock_uncertainty -hold  0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ---------------------------------------------------------------------------
# Mode
# ---------------------------------------------------------------------------

# Function holds scan off and the reset synchronizers in use.
if {$sdc_mode eq "func"} {
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
}

# Shift holds the scan enable on and bypasses the reset synchronizers.
if {$sdc_mode eq "shift"} {
  set_case_analysis 1 [get_ports scan_en]
  set_case_analysis 1 [get_ports test_mode]
}

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
set_load 0.010 [all_outputs]

set_max_fanout 8 [current_design]

# ---------------------------------------------------------------------------
# Sample stream and timebase (clk_core)
# ---------------------------------------------------------------------------

set core_outside [at_mean_arrival clk_core]

set stream_inputs [get_ports {s_axis_tdata[*] s_axis_tvalid s_axis_tuser}]
set_input_delay {*}$core_outside -max 2.6 $stream_inputs
set_input_delay {*}$core_outside -min 0.0 $stream_inputs

set_output_delay {*}$core_outside -max 2.6 [get_ports s_axis_tready]
set_output_delay {*}$core_outside -min 0.0 [get_ports s_axis_tready]

set timebase_inputs [get_ports {gnss_timestamp[*] gnss_pps}]
set_input_delay {*}$core_outside -max 2.9 $timebase_inputs
set_input_delay {*}$core_outside -min 0.0 $timebase_inputs

# ---------------------------------------------------------------------------
# AHB and interrupt (hclk)
# ---------------------------------------------------------------------------

set fabric_outside [at_mean_arrival hclk]

set ahb_inputs [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hburst[*] ahb_hprot[*] ahb_hwdata[*] ahb_hready}]
set_input_delay {*}$fabric_outside -max 5.0 $ahb_inputs
set_input_delay {*}$fabric_outside -min 0.0 $ahb_inputs

set ahb_outputs [get_ports {ahb_hrdata[*] ahb_hreadyout ahb_hresp}]
set_output_delay {*}$fabric_outside -max 5.0 $ahb_outputs
set_output_delay {*}$fabric_outside -min 0.0 $ahb_outputs

set_output_delay {*}$fabric_outside -max 4.0 [get_ports irq_offset]
set_output_delay {*}$fabric_outside -min 0.0 [get_ports irq_offset]

# ---------------------------------------------------------------------------
# Scan
# ---------------------------------------------------------------------------

# Chain 0 holds the hclk flops and its ports time against hclk. The other
# chains and scan_en time against clk_core. Chain ports get a quarter of
# the period. scan_en also reaches the hclk flops through the crossing
# bound below, so its budget stays small.
set fabric_scan_budget [expr {0.25 * $fabric_period}]
set core_scan_budget   [expr {0.25 * $core_period}]

set_input_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_in[0]}]
set_input_delay {*}$fabric_outside -min 0.0  [get_ports {scan_in[0]}]
set_output_delay {*}$fabric_outside -max $fabric_scan_budget [get_ports {scan_out[0]}]
set_output_delay {*}$fabric_outside -min 0.0  [get_ports {scan_out[0]}]

set core_scan_inputs [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7] scan_in[8] scan_in[9] scan_in[10] scan_in[11] scan_in[12] scan_in[13] scan_in[14] scan_in[15]}]
set_input_delay {*}$core_outside -max $core_scan_budget $core_scan_inputs
set_input_delay {*}$core_outside -min 0.0  $core_scan_inputs

set core_scan_outputs [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7] scan_out[8] scan_out[9] scan_out[10] scan_out[11] scan_out[12] scan_out[13] scan_out[14] scan_out[15]}]
set_output_delay {*}$core_outside -max $core_scan_budget $core_scan_outputs
set_output_delay {*}$core_outside -min 0.0  $core_scan_outputs

set_input_delay {*}$core_outside -max 2.0 [get_ports scan_en]
set_input_delay {*}$core_outside -min 0.0 [get_ports scan_en]

# test_mode only bypasses the reset synchronizers and changes with the
# mode, never during a test, so the flow bounds it like a reset. Both
# sign-off modes hold it constant.
if {$sdc_mode eq "flow"} {
  set_max_delay 6.0 -ignore_clock_latency -from [get_ports test_mode]

  # no hold check on the static test mode
  set_false_path -hold -from [get_ports test_mode]
}

# ---------------------------------------------------------------------------
# Resets
# ---------------------------------------------------------------------------

# rst_core_n enters a two-flop synchronizer and the fabric's capture
# flip-flop, so it is an asynchronous input. The bound keeps its wires
# short. With test_mode at 1 it reaches every core flop through the
# synchronizer's bypass, so a bound of half the shift period holds there.
if {$sdc_mode eq "func"} {
  set core_reset_bound 6.0
} else {
  set core_reset_bound 20.0
}
set_max_delay $core_reset_bound -ignore_clock_latency -from [get_ports rst_core_n]

# no hold check on the asynchronous core reset
set_false_path -hold -from [get_ports rst_core_n]

# hresetn is released on an hclk edge, as AHB requires, and the AHB slave
# uses it directly, so it is timed like the other AHB inputs.
set_input_delay {*}$fabric_outside -max 5.0 [get_ports hresetn]
set_input_delay {*}$fabric_outside -min 0.0 [get_ports hresetn]

# ---------------------------------------------------------------------------
# Crossings between clk_core and hclk
# ---------------------------------------------------------------------------

# Only synchronizer inputs and the bridge's held payload cross. The payload
# is stable for at least two cycles of the receiving clock before the
# synchronized request or acknowledge is seen there, so a bound below one
# core period keeps it settled in time.
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks hclk]
set_max_delay 6.0 -ignore_clock_latency -from [get_clocks hclk] -to [get_clocks clk_core]

# no hold check between the asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks hclk]

# the same in the other direction
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk_core]
