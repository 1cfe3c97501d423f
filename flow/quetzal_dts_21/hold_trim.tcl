source [file dirname [info script]]/setup.tcl

# Hold buffers that the threshold round left with slack to spare are taken out:
# the data cells that it slowed lengthened the short paths that the buffers were
# put in for. A buffer goes where every hold slack at the fast corner keeps the
# floor (or the layout's own worst, where that is lower) and setup keeps its
# floor at the slow corner, in both modes, with its loads moved to its input
# net; otherwise they are moved back. Only the nets that lost a buffer are
# routed again, and the fill is placed anew.
set out_dir [file normalize $::env(TRIM_OUT)]
file mkdir $out_dir/reports
set ::clock_tree_built 1
read_db $::env(TRIM_START)
read_timing_libraries $corners
set ::modes {func shift}
read_mode_constraints $corners
set_wire_values
propagate_clocks
add_macro_hold_margin
set block [ord::get_db_block]
set build_dir $out_dir

# The layout as extracted is the reference. The search times on wires estimated
# from placement, which follow each change of a net, and keeps a margin over
# the floors for the difference.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
foreach scene {slow shift_slow fast shift_fast} {
  puts [format "hold_trim: extracted %-10s setup %8.1f hold %8.1f" $scene [worst_slack -max -scene $scene] [worst_slack -min -scene $scene]]
}
estimate_parasitics -placement
set margin $::env(TRIM_MARGIN)
set port_margin $::env(TRIM_PORT_MARGIN)

set setup_floor $::env(TRIM_SETUP_FLOOR)
set hold_floor $::env(TRIM_HOLD_FLOOR)
set setup_scenes {slow shift_slow}
set hold_scenes {fast shift_fast}
set floors {}
foreach scene $setup_scenes {
  dict set floors $scene,max [expr {min([worst_slack -max -scene $scene], $setup_floor)}]
}
foreach scene $hold_scenes {
  dict set floors $scene,min [expr {min([worst_slack -min -scene $scene], $hold_floor)}]
}
puts "hold_trim: floors on estimated wires $floors, and $hold_floor + $margin at the pins that a buffer fed ($hold_floor + $port_margin on a chain from an input)"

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

proc slacks {} {
  join [concat [lmap scene $::setup_scenes { format "%s setup %.1f" $scene [worst_slack -max -scene $scene] }] \
    [lmap scene $::hold_scenes { format "%s hold %.1f" $scene [worst_slack -min -scene $scene] }]] ", "
}

# The ports' budgets count from clock arrivals that this session does not
# share with sign-off. A buffer on a chain of buffers and inverters to an output
# stays, and one on a chain from an input is held to a wider margin.
proc buffer_like {inst} {
  regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]
}

proc reaches_port {net forward} {
  set seen {}
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
      if {![buffer_like $inst]} continue
      foreach other [$inst getITerms] {
        if {($forward ? [$other isOutputSignal] : [$other isInputSignal]) && [$other getNet] ne "NULL"} {
          lappend nets [$other getNet]
        }
      }
    }
  }
  return 0
}

# the hold buffers: one input, one output, neither on a port nor a clock net
set candidates {}
set port_chains 0
set input_chains {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold[0-9]+$} $name] || [$inst isDoNotTouch]} continue
  set in_net NULL
  set out_net NULL
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set out_net [$iterm getNet]
    }
  }
  if {$in_net eq "NULL" || $out_net eq "NULL" || [llength [$out_net getBTerms]] || [llength [$in_net getBTerms]]
      || [$out_net getSigType] ne "SIGNAL" || [$in_net getSigType] ne "SIGNAL"} continue
  if {[reaches_port $out_net 1]} {
    incr port_chains
    continue
  }
  if {[reaches_port $in_net 0]} {
    dict set input_chains $name 1
  }
  set pin [get_pins -of_objects [get_cells $name] -filter "direction == output"]
  set slack [get_property $pin slack_min]
  if {![string is double -strict $slack]} continue
  lappend candidates [list $slack $name]
}
set candidates [lsort -real -decreasing -index 0 $candidates]
puts "hold_trim: [llength $candidates] hold buffers, [dict size $input_chains] of them on chains from an input, and $port_chains on chains to an output left as they are"

proc move_loads {from to inst} {
  set moved {}
  foreach iterm [$from getITerms] {
    if {[$iterm getInst] eq $inst} continue
    $iterm disconnect
    $iterm connect $to
    lappend moved $iterm
  }
  return $moved
}

proc loads_kept {iterms margin} {
  foreach iterm $iterms {
    set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "lib_pin_name == [[$iterm getMTerm] getName]"]
    set slack [get_property $pin slack_min]
    if {[string is double -strict $slack] && $slack < $::hold_floor + $margin} {
      return 0
    }
  }
  return 1
}

set removed {}
set changed_nets {}
foreach candidate $candidates {
  lassign $candidate slack name
  set own_margin [expr {[dict exists $input_chains $name] ? $port_margin : $margin}]
  if {$slack < $hold_floor + $own_margin} continue
  set inst [$block findInst $name]
  set in_net ""
  set out_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set in_net [$iterm getNet]
    } elseif {[$iterm isOutputSignal]} {
      set out_net [$iterm getNet]
    }
  }
  set moved [move_loads $out_net $in_net $inst]
  if {[floors_kept] && [loads_kept $moved $own_margin]} {
    lappend removed [list $name [$in_net getName] [$out_net getName] [llength $moved]]
    dict set changed_nets [$in_net getName] 1
  } else {
    foreach iterm $moved {
      $iterm disconnect
      $iterm connect $out_net
    }
  }
}
puts "hold_trim: [llength $removed] of [llength $candidates] hold buffers taken out ([slacks])"

set report [open $out_dir/reports/hold_trim.csv w]
puts $report "instance,input_net,output_net,loads"
foreach row $removed {
  puts $report [join $row ,]
}
close $report

# the buffers and their emptied nets go, and the nets that took their loads
# are routed again
remove_fillers
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental
foreach row $removed {
  lassign $row name in_name out_name
  set inst [$block findInst $name]
  set out_net [$block findNet $out_name]
  odb::dbInst_destroy $inst
  if {[llength [$out_net getITerms]] == 0 && [llength [$out_net getBTerms]] == 0} {
    odb::dbNet_destroy $out_net
  } else {
    error "hold_trim: net $out_name still has pins after $name was taken out"
  }
}
set unwired 0
foreach name [dict keys $changed_nets] {
  # a net that fed a chain of removed buffers is gone with them
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "hold_trim: wires of $unwired nets removed"
global_route -end_incremental

set attempts 0
while {[catch {detailed_route -output_drc $out_dir/reports/trim_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]} message]} {
  if {![regexp {DRT-1231.*Pin (\S+) does not have access point} $message -> pin] || [incr attempts] > 3} {
    error $message
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "hold_trim: the router names pin $pin, which has no net: $message"
  }
  puts "hold_trim: DRT-1231 on $pin, wires of [[$iterm getNet] getName] removed, routing again"
  if {[[$iterm getNet] getWire] ne "NULL"} {
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
}

set report [open $out_dir/reports/trim_drc.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $text]
if {!$violations && [string trim $text] ne ""} {
  error "hold_trim: no violation could be read from the router's report, which is not empty"
}

check_antennas -report_file $out_dir/reports/trim_antenna.rpt
filler_placement $fill_cells
check_placement -verbose
global_connect

write_db $out_dir/trim.odb
write_def $out_dir/trim.def
write_verilog $out_dir/trim.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $out_dir/trim.spef
puts "hold_trim: routed ([slacks])"
report_stage trim
report_tree trim

puts "hold_trim: $violations router violations"
if {$violations} {
  error "hold_trim: the router left $violations violations, see $out_dir/reports/trim_drc.rpt"
}
