# Written by eco/faults/mutants.py: the mutants of the 1.1 register logic.
# Known misses, left out because no run can catch them (tb/README.rst):
#   eco/faults/count_no_reset.patch  counts keep their value through a core reset
#   eco/faults/count_reset_ones.patch  counts reset to 3

[[fault]]
patch = "eco/faults/id_version_1.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/window_short.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/window_long.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/index_bit0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/read_bit0_stuck0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/read_bit1_stuck0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/read_bit2_stuck1.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/persist_no_reset.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/persist_reset_ones.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/write_bit0_stuck0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/write_bit1_stuck0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/write_bit0_stuck1.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/write_bit1_stuck1.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/start_index_inverted.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/start_any_access.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/start_never.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/start_bits_inverted.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/set_or.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/reached_inverted.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/set_unconditional.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/compare_greater.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/compare_less.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/compare_equal.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/within_flag_inverted.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/within_any_cycle.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/within_site_mismatch.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/within_site_bit0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/flag_bit.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/site_bit0_stuck0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/clear_and.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/clear_no_start.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/clear_no_within.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/increment_or.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/saturation_inverted.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/saturation_at_2.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/increment_any.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/step_zero.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/step_three.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/count_bit0_stuck0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/count_bit1_stuck0.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/count_bit0_stuck1.patch"
fails = "bench"

[[fault]]
patch = "eco/faults/count_bit1_stuck1.patch"
fails = "bench"
