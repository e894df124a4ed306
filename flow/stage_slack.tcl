# ---------------------------------------------------------------------------
# stage_slack.tcl  Worst setup slack of each delay-lock stage
# ---------------------------------------------------------------------------

source flow/settings.tcl
source flow/kit.tcl

read_db $flow_dir/final.odb
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) func
read_sdc $sdc_file
set_propagated_clock [all_clocks]
source $platform_dir/setRC.tcl
read_spef $flow_dir/final.spef

# Edges counted from the lane's dump register (edge t). The pipe owns
# t+1 to t+13, the lane t+14 to t+16; each stage is named by the registers
# that its paths end on.
set stages {
  1  {u_dll.u_pipe*.input_*}
  2  {u_dll.u_pipe*.power_*}
  3  {u_dll.u_pipe*.ratio_*}
  4  {u_dll.u_pipe*.u_divider.g_step[1].*}
  5  {u_dll.u_pipe*.u_divider.g_step[2].*}
  6  {u_dll.u_pipe*.u_divider.g_step[3].*}
  7  {u_dll.u_pipe*.u_divider.g_step[4].*}
  8  {u_dll.u_pipe*.u_divider.g_step[5].*}
  9  {u_dll.u_pipe*.u_divider.g_step[6].*}
  10 {u_dll.u_pipe*.product_*}
  11 {u_dll.u_pipe*.integrator_*}
  12 {u_dll.u_pipe*.delta_*}
  13 {u_dll.u_pipe*.ret_* u_dll.u_pipe*.return_* u_dll.u_pipe*.g_site*.site_*}
  14 {gen_lane*.u_lane.return_*}
  15 {gen_lane*.u_lane.u_weights.*}
  16 {gen_lane*.u_lane.g_site*.site_fine* gen_lane*.u_lane.g_site*.site_*_square* gen_lane*.u_lane.g_site*.site_*_cube*}
}

foreach {stage patterns} $stages {
  set cells {}
  foreach pattern $patterns {
    foreach cell [get_cells -quiet $pattern] {
      if {[get_property $cell is_sequential]} {
        lappend cells $cell
      }
    }
  }
  if {[llength $cells] == 0} {
    puts "stage_slack: stage $stage no registers"
    continue
  }
  set path [lindex [find_timing_paths -to $cells -path_group clk_core -path_delay max -group_path_count 1] 0]
  if {$path eq ""} {
    puts "stage_slack: stage $stage no path"
    continue
  }
  puts [format "stage_slack: stage %2d registers %5d slack %7.3f ns ends %s" $stage [llength $cells] \
    [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}
