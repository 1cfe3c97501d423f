# The slow corner alone up to placement, and the slow and fast corners together
# from the clock tree on.
proc read_timing_libraries {{corners slow}} {
  if {[llength $corners] > 1} {
    define_corners {*}$corners
  }
  foreach corner $corners {
    set options [expr {[llength $corners] > 1 ? [list -corner $corner] : {}}]
    foreach lib [set ::${corner}_libs] {
      read_liberty {*}$options $lib
    }
    read_liberty {*}$options $::macro_lib
  }
}

proc set_wire_values {} {
  source $::platform/setRC.tcl

  # The platform leaves M8 and M9 without resistance, which stops the grid analysis.
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3

  # clock nets are routed on M5, at 19 ohm/um rather than the platform's 51
  set_wire_rc -clock -layer M5
}

# Function constraints with the scan inputs left free, so that shift paths are
# timed and repaired at the functional clocks.
proc read_flow_constraints {{stitched 1}} {
  read_sdc $::sdc_func
  if {$stitched} {
    read_sdc $::sdc_scan
  }
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_in*]
}

# From the clock tree on, function and scan shift are timed together at both
# corners, so that repairs keep both modes. The function scenes take the
# corners' names, and those of shift have the prefix shift_.
proc read_mode_constraints {corners} {
  read_sdc -mode func $::sdc_func
  read_sdc -mode func $::sdc_scan
  set_mode func
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_in*]
  read_sdc -mode shift $::sdc_shift
  set scenes [lmap scene [sta::scenes] { $scene name }]
  foreach corner $corners {
    if {"shift_$corner" ni $scenes} {
      define_scene shift_$corner -mode shift -liberty [concat [set ::${corner}_libs] [list $::macro_lib]]
    }
  }
  set_mode func
}

proc mode_scenes {mode} {
  set names [lmap scene [sta::scenes] { $scene name }]
  if {$mode eq ""} {
    return {}
  }
  if {$mode eq "shift"} {
    return [lsearch -all -inline $names shift_*]
  }
  return [lsearch -all -inline -not $names shift_*]
}

proc propagate_clocks {} {
  foreach mode $::modes {
    if {$mode ne ""} {
      set_mode $mode
    }
    set_propagated_clock [all_clocks]
  }
  if {[lindex $::modes 0] ne ""} {
    set_mode [lindex $::modes 0]
  }
}

# The SRAM view is typical only, so its inputs are repaired to a hold margin beyond
# the rest, as clock uncertainty on its clock pins (on top of the constraints' 8 ps)
# in the flow alone.
proc add_macro_hold_margin {} {
  set pins [get_pins -of_objects [get_cells -filter "ref_name == $::macro_master" *] -filter "is_clock"]
  foreach mode $::modes {
    set_mode $mode
    set_clock_uncertainty -hold [expr {8 + $::sram_hold_margin}] $pins
  }
  set_mode [lindex $::modes 0]
}

proc load_stage {name {stitched 1} {corners slow}} {
  read_db $::build_dir/$name.odb
  read_timing_libraries $corners
  if {[llength $corners] > 1} {
    set ::modes {func shift}
    read_mode_constraints $corners
  } else {
    set ::modes {""}
    read_flow_constraints $stitched
  }
  set_wire_values
  set_dont_use $::dont_use
}

proc save_stage {name} {
  global_connect
  write_db $::build_dir/$name.odb
  write_def $::build_dir/$name.def
  write_verilog $::build_dir/$name.v
}

proc report_stage {name} {
  set reports $::build_dir/reports
  file mkdir $reports
  report_tns > $reports/$name.tns.rpt
  report_wns > $reports/$name.wns.rpt
  foreach mode $::modes {
    set scenes [mode_scenes $mode]
    if {$mode ne ""} {
      set_mode $mode
    }
    foreach clock [get_clocks *] {
      set clock_name [get_property $clock full_name]
      foreach check {max min} {
        lassign [clock_slack $clock_name $check $scenes] worst total count
        puts [format "slack %s %-5s %-12s %s worst %8.1f total %10.1f failing %d" $name $mode $clock_name \
          [expr {$check eq "max" ? "setup" : "hold "}] $worst $total $count]
      }
    }
  }
  if {[lindex $::modes 0] ne ""} {
    set_mode [lindex $::modes 0]
  }
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {fanout capacitance slew input_pins} -digits 1 > $reports/$name.setup.rpt
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -format full_clock_expanded \
    -fields {fanout capacitance slew input_pins} -digits 1 > $reports/$name.hold.rpt
  report_design_area
}

proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    lappend names {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
  }
  return $names
}

# the edge of a macro master that holds its signal pins
proc master_pin_side {master} {
  set xs {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set box [$mterm getBBox]
    lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
  }
  set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
  return [expr {$mean < [$master getWidth] / 2 ? "west" : "east"}]
}

# ports in a row along one edge, centred on a coordinate, at a pitch in um
proc place_pin_row {ports side layer centre pitch} {
  set die [[ord::get_db_block] getDieArea]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set start [expr {$centre - ([llength $ports] - 1) * $pitch / 2}]
  set start [expr {0.012 + 0.048 * round(($start - 0.012) / 0.048)}]
  set index 0
  foreach port $ports {
    set along [expr {$start + $index * $pitch}]
    switch $side {
      west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
      east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
      south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
      north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
    }
    place_pin -pin_name $port -layer $layer -location $location -force_to_die_boundary
    incr index
  }
}

# Paths of one clock worse than a limit in ps, with their units, for pipelining in RTL.
proc report_failing_units {name limit {clock core_clk}} {
  set out [open $::build_dir/reports/$name.failing.rpt w]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  puts $out "worst setup slack [format %.1f $worst] ps, limit $limit ps"
  if {$worst >= $limit} {
    close $out
    return
  }
  set ends [find_timing_paths -path_delay max -group_path_count 500 -endpoint_path_count 1 \
    -slack_max [sta::time_ui_sta $limit] -sort_by_slack]
  set units {}
  foreach end $ends {
    if {[get_property [$end target_clk] full_name] ne $clock} continue
    set pins [lreverse [[$end path] pins]]
    set start [lindex $pins 0]
    foreach pin $pins {
      if {[get_property $pin is_register_clock]} {
        set start $pin
        break
      }
    }
    set start_cell [get_full_name [get_cells -of_objects $start]]
    set finish [get_full_name [get_cells -of_objects [lindex $pins end]]]
    set stages [expr {([llength $pins] - [lsearch $pins $start]) / 2}]
    set unit [join [lrange [split $finish .] 0 end-1] .]
    if {$unit eq ""} {
      set unit (top)
    }
    dict incr units $unit
    puts $out [format "%8.1f %3d stages  %s -> %s" [sta::time_sta_ui [$end slack]] $stages $start_cell $finish]
  }
  puts $out "failing endpoints by unit:"
  dict for {unit count} $units {
    puts $out [format "  %-24s %d" $unit $count]
  }
  close $out
}

# worst slack, total negative slack and failing endpoints of one clock, in ps
proc clock_slack {clock check {scenes {}}} {
  set options [expr {[llength $scenes] ? [list -scenes $scenes] : {}}]
  set ends [find_timing_paths {*}$options -path_group $clock -path_delay $check -group_path_count 1 -endpoint_path_count 1]
  if {![llength $ends]} {
    return {0 0 0}
  }
  set worst [sta::time_sta_ui [[lindex $ends 0] slack]]
  set failing [find_timing_paths {*}$options -path_group $clock -path_delay $check -group_path_count 1000000 \
    -endpoint_path_count 1 -slack_max 0]
  set total 0.0
  foreach end $failing {
    set total [expr {$total + [sta::time_sta_ui [$end slack]]}]
  }
  return [list $worst $total [llength $failing]]
}
