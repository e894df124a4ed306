# ---------------------------------------------------------------------------
# views.tcl  Hand-off views of the routed block
# ---------------------------------------------------------------------------

source flow/settings.tcl

set views_dir $::env(VIEWS_BUILD)
set view_step $::env(VIEW_STEP)

if {$view_step ni {extract constraints model abstract check_lef check_lib}} {
  error "VIEW_STEP must be extract, constraints, model, abstract, check_lef or check_lib, not '$view_step'"
}

# The func models keep the file and library names of release 1.0.
set model_modes {func shift}
proc model_name {mode corner} {
  global design
  if {$mode eq "func"} {
    return ${design}_$corner
  }
  return ${design}_${mode}_$corner
}

# ---------------------------------------------------------------------------
# Parasitics from one of the kit's rule sets
# ---------------------------------------------------------------------------

# The maximum, nominal and minimum sets are read from the kit in place.
# Their spread sets the capacitance scale of the slow and fast parasitics.
if {$view_step eq "extract"} {
  set rule_set $::env(VIEW_RULES)
  if {$rule_set ni {max nom min}} {
    error "VIEW_RULES must be max, nom or min, not '$rule_set'"
  }
  set rcx_rules $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/librelane/openrcx/ihp-sg13g2.$rule_set.magic.rules
  if {![file isfile $rcx_rules]} {
    error "no extraction rules $rcx_rules"
  }

  set_thread_count $flow_threads
  read_db $flow_dir/final.odb
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $views_dir/work/rc_$rule_set.spef
  puts "views: $rule_set parasitics from [file tail $rcx_rules]"
}

# ---------------------------------------------------------------------------
# Constraints of one mode
# ---------------------------------------------------------------------------

# Both corners are loaded, so that each port budget counts from the
# register nearest the mean clock arrival at either corner. The written
# file holds the resolved commands, with the reference pins by name.
if {$view_step eq "constraints"} {
  set view_mode $::env(VIEW_MODE)
  source flow/kit.tcl
  read_db $flow_dir/final.odb
  foreach corner {slow fast} {
    read_spef -corner $corner $views_dir/${design}_$corner.spef
  }

  set ::clock_tree_built 1
  set ::env(SIGNOFF_MODE) $view_mode
  read_sdc $sdc_file
  set_propagated_clock [all_clocks]

  write_sdc -digits 4 $views_dir/${design}_$view_mode.sdc
}

# ---------------------------------------------------------------------------
# Timing model of one mode and corner
# ---------------------------------------------------------------------------

# Only this corner's Liberty is read. With both corners loaded, the fast
# model took the slow corner's minimum period (6.43 ns against 2.67 ns).
if {$view_step eq "model"} {
  set corner $::env(VIEW_CORNER)
  set view_mode $::env(VIEW_MODE)
  if {$corner ni {slow fast}} {
    error "VIEW_CORNER must be slow or fast, not '$corner'"
  }
  if {$view_mode ni $model_modes} {
    error "VIEW_MODE must be one of $model_modes, not '$view_mode'"
  }
  set_thread_count $flow_threads
  define_corners $corner
  read_liberty -corner $corner [set cell_lib_$corner]
  foreach master $sram_masters {
    read_liberty -corner $corner $kit_dir/sg13g2_sram/lib/${master}_[dict get $sram_lib_suffix $corner].lib
  }
  read_db $flow_dir/final.odb
  read_spef $views_dir/${design}_$corner.spef

  # The model constraints are those of the mode without the input
  # drivers, because write_timing_model can count the clock port's driver
  # into every arc.
  read_sdc $::env(MODEL_SDC)

  set model [model_name $view_mode $corner]
  write_timing_model -corner $corner -library_name $model -cell_name $design \
    $views_dir/$model.lib
}

# ---------------------------------------------------------------------------
# Abstract
# ---------------------------------------------------------------------------

if {$view_step eq "abstract"} {
  set_thread_count $flow_threads
  read_db $flow_dir/final.odb
  source flow/outline.tcl

  set abstract_file $views_dir/work/${design}_abstract.lef
  write_abstract_lef -bloat_occupied_layers $abstract_file

  # The writer blocks every layer over the bounding box, TopMetal2 and the
  # notch included. Both belong to the chip, and the timestamp and 1PPS
  # pins are reached from inside the notch, so the obstructions are
  # replaced by the L-shaped outline on the block's own layers.
  set south_part [format "%.3f %.3f %.3f %.3f" 0 0 $die_width $notch_y]
  set north_part [format "%.3f %.3f %.3f %.3f" 0 $notch_y $notch_x $die_height]
  set obstructions "  OBS\n"
  foreach layer [concat OVERLAP $signal_layers TopMetal1] {
    append obstructions "    LAYER $layer ;\n"
    append obstructions "      RECT $south_part ;\n"
    append obstructions "      RECT $north_part ;\n"
  }
  append obstructions "  END\n"

  set channel [open $abstract_file]
  set text [read $channel]
  close $channel
  set first [string first "\n  OBS\n" $text]
  set last  [string first "\nEND $design\n" $text]
  if {$first < 0 || $last < $first} {
    error "no obstruction section in $abstract_file"
  }
  set text [string replace $text [expr {$first + 1}] $last $obstructions]

  set channel [open $views_dir/${design}.lef w]
  puts -nonewline $channel $text
  close $channel
}

# ---------------------------------------------------------------------------
# Abstract against the layout
# ---------------------------------------------------------------------------

if {$view_step eq "check_lef"} {
  set_thread_count $flow_threads
  read_db $flow_dir/final.odb
  source flow/outline.tcl
  read_lef $views_dir/${design}.lef
  set master [[ord::get_db] findMaster $design]
  if {$master eq "NULL"} {
    error "the abstract holds no macro $design"
  }

  set width  [expr {double([$master getWidth]) / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  if {abs($width - $die_width) > 0.001 || abs($height - $die_height) > 0.001} {
    error [format "abstract is %.2f x %.2f um, the layout %.2f x %.2f um" \
      $width $height $die_width $die_height]
  }

  # The outline is the OVERLAP shape. No obstruction may enter the notch
  # or lie on TopMetal2.
  set outline_area 0.0
  foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    set x0 [expr {double([$box xMin]) / $dbu}]
    set y0 [expr {double([$box yMin]) / $dbu}]
    set x1 [expr {double([$box xMax]) / $dbu}]
    set y1 [expr {double([$box yMax]) / $dbu}]
    if {$layer ni [concat OVERLAP $signal_layers TopMetal1]} {
      error "abstract obstruction on $layer"
    }
    if {$x1 > $notch_x + 0.001 && $y1 > $notch_y + 0.001} {
      error [format "abstract obstruction on %s enters the notch at %.2f %.2f" $layer $x1 $y1]
    }
    if {$layer eq "OVERLAP"} {
      set outline_area [expr {$outline_area + ($x1 - $x0) * ($y1 - $y0)}]
    }
  }
  set notch_width  [expr {$die_width - $notch_x}]
  set notch_height [expr {$die_height - $notch_y}]
  set die_area [expr {$die_width * $die_height - $notch_width * $notch_height}]
  if {abs($outline_area - $die_area) > 0.01} {
    error [format "abstract outline covers %.2f um2, the L-shaped die %.2f um2" $outline_area $die_area]
  }

  # every port of the layout, on its own layers
  set signal_count 0
  foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
      error "abstract has no pin $name"
    }
    set layers {}
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend layers [[$box getTechLayer] getName]
      }
    }
    foreach pin [$mterm getMPins] {
      foreach box [$pin getGeometry] {
        set layer [[$box getTechLayer] getName]
        if {$layer ni $layers} {
          error "abstract pin $name on $layer, the layout's on [lsort -unique $layers]"
        }
      }
    }
    if {[$bterm getSigType] eq "SIGNAL"} {
      incr signal_count
    }
  }
  if {[llength [$master getMTerms]] != [llength [$block getBTerms]]} {
    error "abstract has [llength [$master getMTerms]] pins, the layout [llength [$block getBTerms]]"
  }

  puts [format "views: LEF %.2f x %.2f um, notch %.2f x %.2f um, %d signal pins" \
    $width $height $notch_width $notch_height $signal_count]
}

# ---------------------------------------------------------------------------
# Timing models read back
# ---------------------------------------------------------------------------

# Timing engine commands only, so that a plain OpenSTA reads the models
# and not the program that wrote them.
if {$view_step eq "check_lib"} {
  read_liberty $cell_lib_slow
  foreach master $sram_masters {
    read_liberty $kit_dir/sg13g2_sram/lib/${master}_[dict get $sram_lib_suffix slow].lib
  }
  read_verilog $views_dir/${design}.v
  link_design $design
  set ports [lsort [lmap port [get_ports *] {get_full_name $port}]]

  foreach mode $model_modes {
    foreach corner {slow fast} {
      set model [model_name $mode $corner]
      read_liberty $views_dir/$model.lib
      set cell [get_lib_cells -quiet $model/$design]
      if {[llength $cell] != 1} {
        error "$model.lib holds no cell $design"
      }
      set pins [lsort [lmap pin [get_lib_pins -of_objects $cell] {
        if {[$pin has_members]} continue
        get_name $pin
      }]]
      set missing [lmap port $ports {if {$port in $pins} continue; set port}]
      set extra   [lmap pin $pins {if {$pin in $ports} continue; set pin}]
      if {[llength $missing] || [llength $extra]} {
        error "$mode $corner model: ports missing [lrange $missing 0 4], ports extra [lrange $extra 0 4]"
      }
      puts "views: $mode $corner model reads back with all [llength $ports] ports"
    }
  }
}
