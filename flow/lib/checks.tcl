# Queries that match nothing are recorded while constraints are read, since the
# timer only warns about them.
proc read_watched_constraints {sdcs} {
  set ::empty_queries {}
  set commands {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $commands {
    rename ::$command ::unwatched_$command
    proc ::$command args [string map [list COMMAND $command] {
      set result [::unwatched_COMMAND {*}$args]
      if {![llength $result] && "-quiet" ni $args} {
        lappend ::empty_queries "COMMAND $args"
      }
      return $result
    }]
  }
  set status [catch {foreach sdc $sdcs { read_sdc $sdc }} message]
  foreach command $commands {
    rename ::$command {}
    rename ::unwatched_$command ::$command
  }
  if {$status} {
    lappend ::empty_queries "read_sdc: $message"
  }
  return $::empty_queries
}

proc check_constraints {sdcs} {
  set failures {}
  foreach query [read_watched_constraints $sdcs] {
    lappend failures "constraint matches nothing: $query"
  }
  with_output_to_variable text {
    check_setup -verbose -unconstrained_endpoints -no_clock -multiple_clock -generated_clocks -loops
  }
  # a port that carries a forwarded clock is no data endpoint
  set forwarded {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend forwarded [get_full_name $source]
    }
  }
  # Free spare cells have every input tied, so their flops are unclocked and their
  # pins unconstrained: a line that names only pins of free spares is left out and
  # counted.
  set spare_lines 0
  foreach line [split $text "\n"] {
    set line [string trim $line]
    if {$line eq "" || $line in $forwarded || [string match "Warning: There*" $line]} continue
    if {[spare_pins_only $line]} {
      incr spare_lines
      continue
    }
    lappend failures "unconstrained: $line"
  }
  if {$spare_lines} {
    puts "constraints: spare cell pins left out $spare_lines (unclocked or unconstrained, inputs tied)"
  }
  return $failures
}

# True where every word of a line of check_setup is a pin of a free spare
proc spare_pins_only {line} {
  set block [ord::get_db_block]
  set words [split [regsub -all {\s+} $line " "] " "]
  if {![llength $words]} {
    return 0
  }
  foreach word $words {
    if {![string match {spare_*/*} $word] || [string first / $word] != [string last / $word]} {
      return 0
    }
    set inst [$block findInst [lindex [split $word /] 0]]
    if {$inst eq "NULL" || ![spare_free $inst]} {
      return 0
    }
  }
  return 1
}

proc check_macros {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set failures {}
  set boxes {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend failures "macro $name is not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend failures "macro $name lies outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
      lappend failures "macro $name is off the manufacturing grid"
    }
    foreach {other other_box} $boxes {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend failures "macro $name overlaps $other"
      }
    }
    lappend boxes $name $box
  }
  if {![llength $boxes]} {
    lappend failures "no macro found"
  }
  return $failures
}

proc check_supplies {} {
  set block [ord::get_db_block]
  set failures {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      set wanted [expr {$type eq "POWER" ? "VDD" : "VSS"}]
      if {$net eq "NULL" || [$net getName] ne $wanted} {
        lappend failures "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on $wanted"
      }
    }
  }
  return $failures
}

proc report_failures {name failures} {
  set reports $::build_dir/reports
  file mkdir $reports
  set out [open $reports/$name.txt w]
  foreach failure $failures {
    puts $out $failure
  }
  close $out
  puts "$name: [llength $failures] failures"
  foreach failure [lrange $failures 0 19] {
    puts "  $failure"
  }
  if {[llength $failures]} {
    error "$name failed"
  }
}

# The grid is checked while only taps and macros are placed; cells that global
# placement has not yet put on rows would show as cut off.
proc check_grid {} {
  set failures {}
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      lappend failures "grid $net: $message"
    }
  }
  return $failures
}
