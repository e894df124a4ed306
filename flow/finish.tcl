# ---------------------------------------------------------------------------
# finish.tcl  Extraction, final checks and hand-off views
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit.tcl
source flow/report.tcl

read_db $flow_dir/routed.odb
source flow/outline.tcl
set ::clock_tree_built 1
read_sdc $sdc_file
source flow/reset_paths.tcl
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl

# ---------------------------------------------------------------------------
# Placement and wiring
# ---------------------------------------------------------------------------

check_placement -verbose
set antenna_count [check_antennas -report_file $flow_dir/final_antenna.rpt]
puts "final: antenna violations $antenna_count"

# ---------------------------------------------------------------------------
# Extracted timing
# ---------------------------------------------------------------------------

extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $flow_dir/final.spef
read_spef  $flow_dir/final.spef

report_slack final
report_area final
report_clock_tree final
report_check_types -max_slew -max_capacitance -max_fanout -violators > $flow_dir/final_limits.rpt
report_checks -path_delay max -group_path_count 5 -format end > $flow_dir/final_paths.rpt
report_checks -path_delay min -group_path_count 5 -format end >> $flow_dir/final_paths.rpt
report_checks -path_delay max -path_group clk_core -digits 3 >> $flow_dir/final_paths.rpt

# ---------------------------------------------------------------------------
# Views
# ---------------------------------------------------------------------------

write_db      $flow_dir/final.odb
write_def     $flow_dir/final.def
write_verilog -remove_cells $fill_cells $flow_dir/final.v
