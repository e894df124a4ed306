# ---------------------------------------------------------------------------
# synth.tcl  Synthesis of pilchuck_sfn with gatesyn
# ---------------------------------------------------------------------------

# inputs from tools.mk
set top       $::env(TOP)
set lanes     $::env(LANES)
set out_dir   $::env(SYNTH_DIR)
set rtl_files $::env(RTL_FILES)
set sdc_file  $::env(SDC_FILE)
set threads   $::env(THREADS)

set kit       $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set cell_lib  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
set sram_libs [glob $kit/sg13g2_sram/lib/RM_IHPSG13_1P_{256x48,256x64,64x64}_c2_bm_bist_slow_1p08V_125C.lib]

set_thread_count $threads

# libraries, macros last
read_liberty $cell_lib
foreach lib [lsort $sram_libs] {
  read_liberty $lib
}
read_lef -tech $kit/sg13g2_stdcell/lef/sg13g2_tech.lef
read_lef -library $kit/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# cells kept out of mapping
# Scan flops are swapped in after the floorplan, the clock gates are only
# instantiated, and the rest follow the kit's platform list.
set_dont_use {sg13g2_sdf* sg13g2_lgcp_1 sg13g2_slgcp_1 sg13g2_sighold sg13g2_dfrbp_2}

# registers
# Every register is kept under its own name: the duplicated broadcast
# registers and the fanout rule depend on it, and the sign-off RTL check
# pairs registers by name.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $top -parameter LANES=$lanes {*}$rtl_files
link_design $top
read_sdc -read_dir /opt/signoff $sdc_file

synthesize -effort medium -stages $out_dir/stages
report_results
report_design_area
write_netlist $out_dir/$top.v
