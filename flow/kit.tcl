# ---------------------------------------------------------------------------
# kit.tcl  Liberty views at both corners and threads for every stage
# ---------------------------------------------------------------------------

set_thread_count $flow_threads

# Setup binds at the slow corner and hold at the fast one, so every stage
# times both.
define_corners slow fast
dict for {corner cell_lib} [list slow $cell_lib_slow fast $cell_lib_fast] {
  read_liberty -corner $corner $cell_lib
  foreach master $sram_masters {
    read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${master}_[dict get $sram_lib_suffix $corner].lib
  }
}
