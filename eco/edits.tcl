# release 1.1 on the routed layout of 1.0: the fan-in cones of the changed and new
# registers, copied from the synthesis of the patched RTL, and hold cells on the
# AXI outputs
set block [ord::get_db_block]
set eco_new_cells {}
set eco_old_nets {}
set eco_register_nets {}

# names as the database keeps them
proc eco_name {name} {
  string map {[ \\[ ] \\]} $name
}

proc eco_find_inst {name} {
  set inst [$::block findInst [eco_name $name]]
  if {$inst eq "NULL"} {
    set inst [$::block findInst $name]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the routed layout"
  }
  return $inst
}

proc eco_net {name} {
  set net [$::block findNet [eco_name $name]]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block [eco_name $name]]
  }
  return $net
}

proc eco_bterm {port} {
  foreach name [list $port [eco_name $port]] {
    set bterm [$::block findBTerm $name]
    if {$bterm ne "NULL"} {
      return $bterm
    }
  }
  error "eco: no port $port"
}

proc eco_port_net {port} {
  return [[eco_bterm $port] getNet]
}

proc eco_pin_net {name pin} {
  set iterm [[eco_find_inst $name] findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "eco: pin $pin of $name has no net"
  }
  if {[$iterm getIoType] eq "OUTPUT"} {
    dict set ::eco_register_nets [[$iterm getNet] getName] 1
  }
  return [$iterm getNet]
}

proc eco_cell {master_name name} {
  set master [[ord::get_db] findMaster $master_name]
  if {$master eq "NULL"} {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $::block $master [eco_name $name]]
  if {$inst eq "NULL"} {
    error "eco: instance $name exists already"
  }
  lappend ::eco_new_cells $inst
}

proc eco_connect {name pin net} {
  set iterm [[eco_find_inst $name] findITerm $pin]
  $iterm connect $net
}

proc eco_reconnect {name pin net} {
  set iterm [[eco_find_inst $name] findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend ::eco_old_nets [$iterm getNet]
    $iterm disconnect
  }
  $iterm connect $net
}

proc signal_iterms {net direction} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq $direction} {
      lappend found $iterm
    }
  }
  return $found
}

proc is_register {inst} {
  foreach mterm [[$inst getMaster] getMTerms] {
    if {[$mterm getName] in {CLK clk}} {
      return 1
    }
  }
  return 0
}

# cones
source $::env(ECO_CONES)

proc signal_iterms_of {inst direction} {
  set found {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq $direction && [$iterm getNet] ne "NULL"} {
      lappend found $iterm
    }
  }
  return $found
}

proc output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    if {[$iterm getIoType] eq "OUTPUT"} {
      return $iterm
    }
  }
  return NULL
}

# Each tie cell of the cones drives one pin, as the flow leaves them, so further
# loads get a copy each.
foreach inst $eco_new_cells {
  if {![string match TIE* [[$inst getMaster] getName]]} continue
  set tie_net [[output_iterm $inst] getNet]
  set loads [signal_iterms $tie_net INPUT]
  set index 0
  foreach iterm [lrange $loads 1 end] {
    set copy [odb::dbInst_create $block [$inst getMaster] "[$inst getName]_[incr index]"]
    lappend eco_new_cells $copy
    set copy_net [odb::dbNet_create $block "[$tie_net getName]_$index"]
    $iterm disconnect
    $iterm connect $copy_net
    [output_iterm $copy] connect $copy_net
  }
}

# The old cones lose the pins that were moved to the new ones. Gates whose
# outputs drive nothing are removed, back through their inputs.
set removed {}
set work $eco_old_nets
while {[llength $work]} {
  set net [lindex $work 0]
  set work [lrange $work 1 end]
  if {[llength [signal_iterms $net INPUT]] || [llength [$net getBTerms]]} continue
  foreach driver [signal_iterms $net OUTPUT] {
    set inst [$driver getInst]
    if {[is_register $inst] || [[$inst getMaster] isBlock]} continue
    set live 0
    foreach iterm [$inst getITerms] {
      if {[$iterm getIoType] eq "OUTPUT" && [$iterm getNet] ne "NULL" && [$iterm getNet] ne $net} {
        set live 1
      }
    }
    if {$live} continue
    foreach iterm [signal_iterms_of $inst INPUT] {
      lappend work [$iterm getNet]
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
  }
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $eco_new_cells] cells added, [llength $removed] removed: [join $removed { }]"

# new cells start at the mean place of the cells that they connect to, old ones
# first, over nets of at most 50 pins
proc seed_places {} {
  set placed {}
  foreach pass {1 2 3} {
    foreach inst $::eco_new_cells {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net isSpecial] || [llength [$net getITerms]] > 50} continue
        foreach other [$net getITerms] {
          set neighbour [$other getInst]
          if {$neighbour eq $inst} continue
          if {[lsearch -exact $::eco_new_cells $neighbour] >= 0 && ![dict exists $placed [$neighbour getName]]} continue
          lassign [$neighbour getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {![llength $xs]} continue
      set x [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
      set y [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      dict set placed [$inst getName] 1
    }
  }
  foreach inst $::eco_new_cells {
    if {![dict exists $placed [$inst getName]]} {
      error "eco: [$inst getName] connects to nothing placed"
    }
  }
}
seed_places

# The cones hang on outputs of 1.0 registers, some of which drive buffer trees.
# Each such input moves to the net of that tree with the same polarity whose
# driver lies nearest, so that the register's own net, often a tree's root,
# takes no extra load.
proc same_polarity_nets {net} {
  set found [list $net]
  set work [list [list $net 0]]
  while {[llength $work]} {
    lassign [lindex $work 0] current parity
    set work [lrange $work 1 end]
    foreach iterm [signal_iterms $current INPUT] {
      set inst [$iterm getInst]
      if {[lsearch -exact $::eco_new_cells $inst] >= 0} continue
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        set flip 0
      } elseif {[string match INV* $master]} {
        set flip 1
      } else {
        continue
      }
      set output [output_iterm $inst]
      if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
      set next_parity [expr {$parity ^ $flip}]
      lappend work [list [$output getNet] $next_parity]
      if {!$next_parity} {
        lappend found [$output getNet]
      }
    }
  }
  return $found
}

proc driver_location {net} {
  set driver [lindex [signal_iterms $net OUTPUT] 0]
  return [[$driver getInst] getLocation]
}

proc hang_on_trees {} {
  set moved 0
  foreach inst $::eco_new_cells {
    lassign [$inst getLocation] x y
    foreach iterm [signal_iterms_of $inst INPUT] {
      set net [$iterm getNet]
      set root [dict exists $::eco_register_nets [$net getName]]
      if {!$root && ![dict exists $::eco_tree_nets [$net getName]]} continue
      if {$root} {
        set candidates [same_polarity_nets $net]
        foreach candidate $candidates {
          dict set ::eco_tree_nets [$candidate getName] $candidates
        }
      } else {
        set candidates [dict get $::eco_tree_nets [$net getName]]
      }
      set best $net
      set best_distance ""
      foreach candidate $candidates {
        lassign [driver_location $candidate] cx cy
        set distance [expr {abs($cx - $x) + abs($cy - $y)}]
        if {$best_distance eq "" || $distance < $best_distance} {
          set best $candidate
          set best_distance $distance
        }
      }
      if {$best ne $net} {
        $iterm disconnect
        $iterm connect $best
        incr moved
      }
    }
  }
  return $moved
}

# inputs move, the cells are placed again with their new nets, and inputs move
# once more
set eco_tree_nets {}
set moved_inputs [hang_on_trees]
seed_places
incr moved_inputs [hang_on_trees]
puts "eco: $moved_inputs inputs of the cones moved onto the buffer trees of their registers"
global_connect

# hold cells on the AXI outputs, which the 1.1 constraints hold 60 ps past
# cfg_clk_out at its pin
# Each output that is short gets buffers in front of its port, one at a time,
# until it holds at both function corners with the margin, which covers the new
# wires that the round times by estimate. Nothing else is sized or moved.
set hold_cell BUFx2_ASAP7_75t_R
set hold_margin_eco 5
set hold_limit 8

proc port_hold {port} {
  set worst ""
  foreach scene [mode_scenes func] {
    set path [lindex [find_timing_paths -scenes $scene -to $port -path_delay min -group_path_count 1] 0]
    if {$path eq ""} continue
    set slack [sta::time_sta_ui [$path slack]]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  if {$worst eq ""} {
    error "eco: no hold path to [get_full_name $port]"
  }
  return $worst
}

set hold_cells 0
foreach port [lsort [lmap port [get_ports {axi_* irq} -filter "direction == output"] { get_full_name $port }]] {
  set before [port_hold [get_ports $port]]
  set count 0
  while {[port_hold [get_ports $port]] < $hold_margin_eco} {
    if {[incr count] > $hold_limit} {
      error "eco: $port still misses hold after $hold_limit cells"
    }
    # the port keeps its net, and the cell goes between that net and its driver,
    # which keeps the other loads
    set net [[eco_bterm $port] getNet]
    set driver [lindex [signal_iterms $net OUTPUT] 0]
    set name "eco_hold_[string map {[ _ ] {}} $port]_$count"
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $hold_cell] $name]
    set driven [odb::dbNet_create $block ${name}_in]
    foreach iterm [concat [list $driver] [signal_iterms $net INPUT]] {
      $iterm disconnect
      $iterm connect $driven
    }
    [$buffer findITerm A] connect $driven
    [$buffer findITerm Y] connect $net
    lassign [[$driver getInst] getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend eco_new_cells $buffer
    incr hold_cells
  }
  if {$count} {
    puts [format "eco: %s hold %.1f ps, %d cells, then %.1f ps" $port $before $count [port_hold [get_ports $port]]]
  }
}
puts "eco: $hold_cells hold cells on the AXI outputs"
global_connect
