source [file dirname [info script]]/setup.tcl

# A threshold round on the routed database: cells are swapped to a higher
# threshold of the same size, which has the same outline and pins, so no cell
# moves and no wire changes. At TT an SLVT or LVT cell spends 10 to 35% more
# energy inside on each transition than its RVT twin, which the power in the
# window counts. A cell is swapped where every path through it keeps the setup
# floor at the slow corner in both modes and no hold slack at the fast corner
# drops under its floor; otherwise it is set back.
set out_dir [file normalize $::env(VT_OUT)]
file mkdir $out_dir/reports
set ::clock_tree_built 1
read_db $::env(VT_START)
read_timing_libraries $corners
set ::modes {func shift}
read_mode_constraints $corners
set_wire_values
propagate_clocks
add_macro_hold_margin
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
set block [ord::get_db_block]
set db [ord::get_db]

# floors in ps: setup at the slow corner, hold at the fast corner (or the
# layout's own worst, where that is lower), and setup at a clock gate's enable,
# which the router's timer reads more kindly than sign-off's
set setup_floor $::env(VT_SETUP_FLOOR)
set hold_floor $::env(VT_HOLD_FLOOR)
set gate_floor $::env(VT_GATE_FLOOR)
set tree_allowance $::env(VT_TREE_HOLD)
set classes [expr {[info exists ::env(VT_CLASSES)] ? $::env(VT_CLASSES) : "data"}]

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

set setup_scenes {slow shift_slow}
set hold_scenes {fast shift_fast}
proc set_floors {{allowance 0}} {
  set ::floors {}
  foreach scene $::setup_scenes {
    dict set ::floors $scene,max [expr {min([worst_slack -max -scene $scene], $::setup_floor)}]
  }
  foreach scene $::hold_scenes {
    dict set ::floors $scene,min [expr {min([worst_slack -min -scene $scene], $::hold_floor) - $allowance}]
  }
  puts "vt_swap: floors $::floors"
}

proc slacks {} {
  join [concat [lmap scene $::setup_scenes { format "%s setup %.1f" $scene [worst_slack -max -scene $scene] }] \
    [lmap scene $::hold_scenes { format "%s hold %.1f" $scene [worst_slack -min -scene $scene] }]] ", "
}

proc floors_kept {} {
  foreach scene $::setup_scenes {
    if {[worst_slack -max -scene $scene] < [dict get $::floors $scene,max]} {
      return 0
    }
  }
  foreach scene $::hold_scenes {
    if {[worst_slack -min -scene $scene] < [dict get $::floors $scene,min]} {
      return 0
    }
  }
  return 1
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      return [$iterm getNet]
    }
  }
  return NULL
}

# The clock network is every cell that drives a clock net. The cells that feed a
# clock mux's data input (the cfg_clk divider and its inverter) set a clock's
# latency and stay as they are too.
set clock_cells {}
set kept {}
foreach inst [$block getInsts] {
  set net [output_net $inst]
  if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
    dict set clock_cells [$inst getName] 1
  }
}
foreach name [dict keys $clock_cells] {
  set inst [$block findInst $name]
  set master [[$inst getMaster] getName]
  if {[string match BUF* $master] || [string match INV* $master] || [string match ICG* $master]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL" || [[$iterm getNet] getSigType] eq "CLOCK"} continue
    set driver [driver_of [$iterm getNet]]
    while {$driver ne ""} {
      dict set kept [$driver getName] 1
      set driver_master [[$driver getMaster] getName]
      if {![string match INV* $driver_master] && ![string match BUF* $driver_master]} break
      set driver [driver_of [input_net $driver]]
    }
  }
}
puts "vt_swap: [dict size $clock_cells] clock network cells, [dict size $kept] cells before clock muxes kept"

proc target_masters {master} {
  set base [regsub {_ASAP7_75t_(SL|L)$} $master ""]
  if {$base eq $master} {
    return {}
  }
  set targets [list ${base}_ASAP7_75t_R]
  if {[string match *_SL $master]} {
    lappend targets ${base}_ASAP7_75t_L
  }
  return [lmap name $targets { set found [$::db findMaster $name]; if {$found eq "NULL"} continue; set found }]
}

# The clock tree's buffers go from SLVT to LVT all at once, so that every branch
# slows alike and the skew scales with the insertion; RVT would take the
# core_clk insertion near its limit. The tree slows the capture of every branch
# alike, so hold may drop by up to VT_TREE_HOLD under the floors; the cells
# swapped after it are held to what the tree leaves.
set tree_swaps {}
set_floors $tree_allowance
if {"clock" in $classes} {
  foreach name [dict keys $clock_cells] {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)} $master] || ![string match *_SL $master]} continue
    set target [$db findMaster [regsub {_SL$} $master _L]]
    if {$target eq "NULL"} continue
    lappend tree_swaps [list $name $master [$target getName]]
    $inst swapMaster $target
  }
  if {[floors_kept]} {
    puts "vt_swap: [llength $tree_swaps] clock buffers swapped from SLVT to LVT ([slacks])"
  } else {
    set missed [slacks]
    foreach swap $tree_swaps {
      [$block findInst [lindex $swap 0]] swapMaster [$db findMaster [lindex $swap 1]]
    }
    puts "vt_swap: the clock buffers stay SLVT, since LVT broke a floor ($missed)"
    set tree_swaps {}
  }
}
set_floors

# candidates, most setup slack first; of the clock network only the clock gates
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [string match spare_* $name] || [dict exists $kept $name]} continue
  set is_clock [dict exists $clock_cells $name]
  if {$is_clock && ("clock" ni $classes || ![string match ICG* [$master getName]])} continue
  if {!$is_clock && "data" ni $classes} continue
  if {![llength [target_masters [$master getName]]]} continue
  set net [output_net $inst]
  if {$net eq "NULL"} continue
  set pins [get_pins -quiet -of_objects [get_cells -quiet $name] -filter "direction == output"]
  if {![llength $pins]} {
    error "vt_swap: no output pin found for $name"
  }
  set slack 1e9
  foreach pin $pins {
    set pin_slack [get_property $pin slack_max]
    if {[string is double -strict $pin_slack]} {
      set slack [expr {min($slack, $pin_slack)}]
    }
  }
  lappend candidates [list $slack $name]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "vt_swap: [llength $candidates] candidates"

proc gate_kept {name} {
  set pin [get_pins -of_objects [get_cells $name] -filter "lib_pin_name == ENA"]
  set slack [get_property $pin slack_max]
  expr {[string is double -strict $slack] && $slack >= $::gate_floor}
}

set swaps {}
set tried 0
foreach candidate $candidates {
  lassign $candidate slack name
  if {$slack < [dict get $floors slow,max] + 1.0} break
  set inst [$block findInst $name]
  set old [$inst getMaster]
  set done 0
  foreach target [target_masters [$old getName]] {
    incr tried
    $inst swapMaster $target
    if {[floors_kept] && (![string match ICG* [$old getName]] || [gate_kept $name])} {
      lappend swaps [list $name [$old getName] [$target getName]]
      set done 1
      break
    }
    $inst swapMaster $old
  }
}

set swaps [concat $tree_swaps $swaps]
set report [open $out_dir/reports/vt_swaps.csv w]
puts $report "instance,before,after"
foreach swap $swaps {
  puts $report [join $swap ,]
}
close $report
set kinds {}
foreach swap $swaps {
  dict incr kinds "[lindex [split [lindex $swap 1] _] end] to [lindex [split [lindex $swap 2] _] end]"
}
puts "vt_swap: [llength $swaps] cells swapped in $tried tries: $kinds"
foreach scene [concat $setup_scenes $hold_scenes] {
  puts [format "vt_swap: %-10s setup %8.1f hold %8.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}

write_db $out_dir/vt.odb
write_def $out_dir/vt.def
write_verilog $out_dir/vt.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $out_dir/vt.spef
