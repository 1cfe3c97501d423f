# the cfg_clk divider register, which is no sink of the tree
proc divider_name {} {
  set block [ord::get_db_block]
  set mux [$block findInst [get_full_name [get_cells -of_objects [gate_before [get_nets cfg_clk_out]]]]]
  [register_before $mux A1] getName
}

# latency of each register clock pin of one clock at one corner, midway between
# early and late, as {pin latency}
proc sink_latencies {clock corner} {
  set head "($clock ^) r "
  set found {}
  set divider [divider_name]
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    if {[get_full_name [get_cells -of_objects $pin]] eq $divider} continue
    with_output_to_variable text [list report_arrival -scene $corner -digits 3 $pin]
    set at [string first $head $text]
    if {$at >= 0 && [scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late] == 2} {
      lappend found [get_full_name $pin] [expr {($early + $late) / 2}]
    }
  }
  return $found
}

proc port_latency {port clock corner} {
  with_output_to_variable text [list report_arrival -scene $corner -digits 3 [get_ports $port]]
  set head "($clock ^) r "
  set at [string first $head $text]
  scan [string range $text [expr {$at + [string length $head]}] end] %f:%f early late
  expr {($early + $late) / 2}
}

proc mean_latency {clock corner} {
  set values [dict values [sink_latencies $clock $corner]]
  expr {[tcl::mathop::+ {*}$values] / [llength $values]}
}

# insertion, mean and skew of every clock at every corner, in ps
proc report_tree {name} {
  set out [open $::build_dir/reports/$name.tree.rpt w]
  foreach corner [mode_scenes func] {
    foreach clock [lsort [lmap item [all_clocks] { get_name $item }]] {
      if {$clock eq "cfg_clk_out"} {
        set line [format "tree %s %-6s %-12s port %8.1f" $name $corner $clock [port_latency cfg_clk_out cfg_clk_out $corner]]
      } else {
        set values [dict values [sink_latencies $clock $corner]]
        set low [tcl::mathfunc::min {*}$values]
        set high [tcl::mathfunc::max {*}$values]
        set line [format "tree %s %-6s %-12s insertion %6.1f mean %6.1f least %6.1f skew %5.1f sinks %d" \
          $name $corner $clock $high [expr {[tcl::mathop::+ {*}$values] / [llength $values]}] $low \
          [expr {$high - $low}] [llength $values]]
      }
      puts $line
      puts $out $line
    }
  }
  close $out
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc input_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      return [$iterm getNet]
    }
  }
  return ""
}

# Drives a pin from a copy of the leaf buffer that clocks the nearest register of
# the clock, fed from the same net as that leaf, so the pin sees about the
# latency of the registers around it.
proc hang_on_leaf {iterm clock name {master ""}} {
  set block [ord::get_db_block]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    lassign [$inst getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $inst]
    }
  }
  set leaf [driver_of [iterm_net [lindex $best 1] CLK]]
  if {$master eq ""} {
    set master [$leaf getMaster]
  } else {
    set master [[ord::get_db] findMaster $master]
  }
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_output]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [input_net $leaf]
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  return $buffer
}

# the register that a clock mux passes in function, behind its inverters
proc register_before {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  while 1 {
    set driver [driver_of $net]
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set net [input_net $driver]
  }
}
