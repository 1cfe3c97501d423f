source [file dirname [info script]]/setup.tcl

# speed grade 1200: the routed layout of 1.1 timed with the 1200 constraints
set sdc_func [file normalize $::env(G12_SDC)]
set out_dir [file normalize $::env(G12_OUT)]
file mkdir $out_dir/reports

set ::clock_tree_built 1
load_stage final 1 $corners
propagate_clocks
set block [ord::get_db_block]
set build_dir $out_dir

# worst setup and hold slack in ps, and failing endpoints, of each scene
proc report_scenes {name} {
  foreach scene [lmap item [sta::scenes] { $item name }] {
    set line [format "scene %s %-10s" $name $scene]
    foreach check {max min} {
      set ends [find_timing_paths -scenes $scene -path_delay $check -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
      set failing [find_timing_paths -scenes $scene -path_delay $check -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
      append line [format " %s %7.1f failing %d" [expr {$check eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [[lindex $ends 0] slack]] [llength $failing]]
    }
    puts $line
  }
}

# each endpoint under the margin in a scene, with its slack and start
proc report_ends {name scene check margin} {
  foreach path [find_timing_paths -scenes $scene -path_delay $check -group_path_count 1000000 \
      -endpoint_path_count 1 -slack_max $margin -sort_by_slack] {
    puts [format "end %s %s %s %7.1f %s from %s" $name $scene $check [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path endpoint]] [get_full_name [$path startpoint]]]
  }
}

# worst setup slack at the slow corner of each class of endpoint that the 1200
# period shortens
proc report_classes {name} {
  set classes [list \
    "SRAM write" [get_pins -quiet -of_objects [get_cells -filter "ref_name == $::macro_master" *] \
      -filter "direction == input && !is_clock"] \
    "phase loop" [get_pins -quiet interpolate.phase*/D] \
    "interpolator" [get_pins -quiet interpolate.output_sample*/D] \
    "spectrum outputs" [get_ports spec_*] \
    "sample outputs" [get_ports smp_*] \
    "AXI outputs" [get_ports "axi_* irq" -filter "direction == output"]]
  foreach {class pins} $classes {
    if {![llength $pins]} {
      error "grade1200: no endpoint of the class $class"
    }
    set path [lindex [find_timing_paths -scenes slow -path_delay max -to $pins -group_path_count 1] 0]
    puts [format "class %s %-16s setup %7.1f at %s" $name $class [sta::time_sta_ui [$path slack]] \
      [get_full_name [$path endpoint]]]
  }
}

# parasitics as sign-off extracted them from 1.1, for the function and shift scenes
foreach corner $corners {
  foreach scene [list $corner shift_$corner] {
    read_spef -corner $scene $::env(SPEF_[string toupper $corner])
  }
}
report_scenes before
report_classes before
report_ends before slow max 10
foreach scene {fast shift_fast} {
  report_ends before $scene min 5
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}

source $::env(G12_EDITS)

# The round may change masters alone, each to a flavour of the same cell whose pins
# lie where the old one's did.
proc pin_shapes {master} {
  lmap mterm [$master getMTerms] {
    list [$mterm getName] [lmap mpin [$mterm getMPins] { lmap box [$mpin getGeometry] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] } }]
  }
}
set swapped 0
set cells_after {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  dict set cells_after $name 1
  if {![dict exists $cells_before $name]} {
    error "grade1200: $name is new"
  }
  lassign [dict get $cells_before $name] master_before x y orient
  lassign [cell_state $inst] master_after x_after y_after orient_after
  if {[list $x $y $orient] ne [list $x_after $y_after $orient_after]} {
    error "grade1200: $name moved"
  }
  if {$master_before eq $master_after} continue
  regsub {_(R|L|SL)$} $master_before {} base_before
  regsub {_(R|L|SL)$} $master_after {} base_after
  if {$base_before ne $base_after ||
      [pin_shapes [[ord::get_db] findMaster $master_before]] ne [pin_shapes [$inst getMaster]]} {
    error "grade1200: $name changed from $master_before to $master_after, which is not a threshold swap"
  }
  incr swapped
}
if {[dict size $cells_after] != [dict size $cells_before]} {
  error "grade1200: [expr {[dict size $cells_before] - [dict size $cells_after]}] cells were removed"
}
puts "grade1200: $swapped threshold swaps, no cell added, removed or moved"

report_stage grade1200
report_scenes after
report_classes after
report_ends after slow max 10
foreach scene {fast shift_fast} {
  report_ends after $scene min 5
}

write_db $out_dir/grade1200.odb
write_def $out_dir/grade1200.def
write_verilog $out_dir/grade1200.v
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $out_dir/grade1200.spef
