source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage routed 1 $corners
propagate_clocks
add_macro_hold_margin
set block [ord::get_db_block]

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] \
    [lmap bterm [$net getBTerms] { $bterm getName }]]
}

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage resize_before

# cells and nets before sizing
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

global_route -start_incremental

# power recovery
# Cells on paths with slack beyond the margin are made smaller at both corners and
# in both modes, on the extracted wires. Thresholds stay, since leakage is small
# at the typical corner, and the clock tree is left alone. Buffers stay too: the
# recovery would take out hold buffers that the repair below then puts back.
repair_timing -recover_power 100 -setup_margin 12 -skip_vt_swap -skip_buffer_removal

# Hold is mended where sizing took it under the margin that the routed layout is
# held to. The flow's margin before routing covers wires still to come, so the
# extracted layout is held to less.
repair_timing -hold -hold_margin 4 -max_buffer_percent 1

# Cells that sizing left alone are locked while resized and new ones are
# legalized, so that no neighbour moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets at resized, moved or new cells lose their wires and are routed anew
set changed {}
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set changed $name 1
    if {[dict exists $cells_before $name]} {
      incr resized
    }
  }
}
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set moved 1
    }
  }
  if {$moved && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "resize: $resized cells resized or moved, [expr {[dict size $changed] - $resized}] new, wires of $unwired nets removed"

global_route -end_incremental
detailed_route -output_drc $build_dir/reports/resize_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas -report_file $build_dir/reports/resize_antenna.rpt

filler_placement $fill_cells
check_placement -verbose
save_stage resized

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $build_dir/resized.spef
report_stage resized
report_tree resized
