# ---------------------------------------------------------------------------
# kit.tcl  Liberty views and threads for every stage
# ---------------------------------------------------------------------------

set_thread_count $flow_threads

read_liberty $cell_lib_slow
foreach master $sram_masters {
  read_liberty $kit_dir/sg13g2_sram/lib/${master}_slow_1p08V_125C.lib
}
