# the scan flop for a plain flop master, or nothing
proc scan_twin {master_name} {
  if {[regexp {^DFFHQNx([123])_ASAP7_75t_(R|L|SL)$} $master_name -> size vt]} {
    return SDFHx${size}_ASAP7_75t_$vt
  }
  return ""
}

proc iterm_net {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    return NULL
  }
  return [$iterm getNet]
}

# Each plain flop is rebuilt as its scan twin under the same name. Both have D, CLK and
# QN alike, and the twin's SE goes to the scan enable. Free spare flops, whose D and
# CLK are tied, stay plain.
proc replace_scan_flops {scan_enable} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set enable_net [$block findNet [get_name $scan_enable]]
  set count 0
  set spares 0
  foreach inst [$block getInsts] {
    set twin [scan_twin [[$inst getMaster] getName]]
    if {$twin eq ""} continue
    if {[spare_free $inst]} {
      incr spares
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [iterm_net $inst $pin]
    }
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block [$db findMaster $twin] $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $enable_net
    incr count
  }
  if {$spares} {
    puts "scan: $spares spare flops left plain"
  }
  return $count
}

# the clock that reaches a flop, which must be exactly one
proc flop_clock {inst} {
  set pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == CLK"]
  set clocks [lmap clock [get_property $pin clocks] { get_property $clock full_name }]
  if {[llength $clocks] != 1} {
    error "scan: [$inst getName] is clocked by {$clocks}"
  }
  return [lindex $clocks 0]
}

# True where the flop takes its D from another clock or from an unclocked port:
# the first stage of a synchronizer.
proc first_stage {inst clock} {
  set net [iterm_net $inst D]
  while 1 {
    foreach bterm [$net getBTerms] {
      set port [get_ports [$bterm getName]]
      return [expr {[llength [get_property $port clocks]] == 0}]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return 0
    }
    set master [$driver getMaster]
    if {[$master isSequential]} {
      set source [get_pins -of_objects [get_cells [$driver getName]] -filter "is_clock"]
      if {![llength $source]} {
        return 0
      }
      set clocks [lmap item [get_property $source clocks] { get_property $item full_name }]
      return [expr {$clock ni $clocks}]
    }
    set inputs [lmap iterm [$driver getITerms] { if {[$iterm isInputSignal]} { set iterm } else continue }]
    if {[llength $inputs] != 1} {
      return 0
    }
    set net [[lindex $inputs 0] getNet]
  }
}

# Flops of each clock are ordered along horizontal bands, alternating in direction,
# and cut into the given number of chains. A chain may not end on the first stage
# of a synchronizer, because that stage would then drive a port in function.
# Free spare cells are passed over, whatever their master.
proc stitch_scan_chains {chains band report} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set flops {}
  set spares 0
  foreach inst [$block getInsts] {
    if {[spare_free $inst]} {
      if {[[$inst getMaster] isSequential]} {
        incr spares
      }
      continue
    }
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    dict lappend flops [flop_clock $inst] $inst
  }
  if {$spares} {
    puts "scan: $spares spare flops on no chain"
  }

  set port 0
  file mkdir [file dirname $report]
  set out [open $report w]
  foreach {clock count} $chains {
    if {![dict exists $flops $clock]} {
      error "scan: no flops on $clock"
    }
    set keyed {}
    foreach inst [dict get $flops $clock] {
      lassign [$inst getLocation] x y
      set row [expr {int($y / ($band * $dbu))}]
      set along [expr {$row % 2 ? -$x : $x}]
      lappend keyed [list $row $along $inst]
    }
    set sorted [lmap item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] { lindex $item 2 }]
    set total [llength $sorted]
    for {set chain 0} {$chain < $count} {incr chain} {
      set first [expr {$chain * $total / $count}]
      set last [expr {($chain + 1) * $total / $count - 1}]
      set members [lrange $sorted $first $last]
      while {[first_stage [lindex $members end] $clock]} {
        set members [linsert [lrange $members 0 end-1] 0 [lindex $members end]]
      }
      connect_chain $members $port
      puts $out [format "chain %2d %-10s %5d flops first %s last %s" $port $clock \
        [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]]
      incr port
    }
  }
  close $out
  return $port
}

proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

# scan_in[port] -> SI ... QN -> gate -> scan_out[port]
proc connect_chain {members port} {
  set block [ord::get_db_block]
  set previous [port_net "scan_in\[$port\]"]
  foreach inst $members {
    [$inst findITerm SI] connect $previous
    set previous [iterm_net $inst QN]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan_qn"]
      [$inst findITerm QN] connect $previous
    }
  }

  # the RTL ties scan_out low: drop the tie and drive the port from the chain
  set out_net [port_net "scan_out\[$port\]"]
  foreach iterm [$out_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
      $iterm disconnect
      set used 0
      foreach other [$driver getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} { set used 1 }
      }
      if {!$used} {
        odb::dbInst_destroy $driver
      }
    }
  }
  # The output is gated by scan_en, so it stays low in function as the RTL has it.
  set gate [odb::dbInst_create $block [[ord::get_db] findMaster $::scan_out_gate] "scan_out_gate_$port"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect [$block findNet scan_en]
  [$gate findITerm Y] connect $out_net
  lassign [[lindex $members end] getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
}
