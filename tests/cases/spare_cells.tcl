# spare groups on a scratch copy of a routed database, placed at a corner of the
# core and not legal, which the timing checks don't need
source [file normalize [file dirname [info script]]/../../flow/lib/spares.tcl]

set groups [expr {[info exists ::env(SPARE_GROUPS)] ? $::env(SPARE_GROUPS) : 2}]
set cut [expr {[info exists ::env(SPARE_CUT)] ? $::env(SPARE_CUT) : ""}]

read_db $::env(SPARE_IN)
set db [ord::get_db]
set block [ord::get_db_block]

set first 0
foreach inst [$block getInsts] {
  if {[regexp {^spare_g0*([0-9]+)_} [$inst getName]  -> group]} {
    set first [expr {max($first, $group + 1)}]
  }
}
if {[info exists ::env(SPARE_FIRST)]} {
  set first $::env(SPARE_FIRST)
}

# role index master tie: the cells of one group, each input tied to the named tie
set roles {
  dff    1 DFFHQNx1_ASAP7_75t_R lo
  dff    2 DFFHQNx1_ASAP7_75t_R lo
  inv    1 INVx2_ASAP7_75t_R    lo
  inv    2 INVx2_ASAP7_75t_R    lo
  buf    1 BUFx2_ASAP7_75t_R    lo
  buf    2 BUFx4_ASAP7_75t_R    lo
  nand2  1 NAND2x1_ASAP7_75t_R  lo
  nor2   1 NOR2x1_ASAP7_75t_R   hi
  aoi22  1 AOI22x1_ASAP7_75t_R  lo
  oai22  1 OAI22x1_ASAP7_75t_R  hi
  xor2   1 XOR2x1_ASAP7_75t_R   lo
  xnor2  1 XNOR2x1_ASAP7_75t_R  hi
}

proc master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "spare_cells: no master $name"
  }
  return $master
}

proc make_inst {master name x y} {
  set block [ord::get_db_block]
  if {[$block findInst $name] ne "NULL"} {
    error "spare_cells: $name exists already"
  }
  set inst [odb::dbInst_create $block [master $master] $name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  # supplies on the block's own nets, as the flow's cells have them
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type eq "POWER" || $type eq "GROUND"} {
      set net [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
      if {$net ne "NULL"} {
        $iterm connect $net
      }
    }
  }
  return $inst
}

set core [$block getCoreArea]
set x [$core xMin]
set y [$core yMin]
set cells 0
set flops 0
for {set group $first} {$group < $first + $groups} {incr group} {
  set prefix [format "spare_g%02d" $group]
  set ties {}
  foreach {tie master pin} {lo TIELOx1_ASAP7_75t_R L hi TIEHIx1_ASAP7_75t_R H} {
    set inst [make_inst $master ${prefix}_tie${tie}_1 $x $y]
    set net [odb::dbNet_create $block ${prefix}_tie${tie}]
    [$inst findITerm $pin] connect $net
    dict set ties $tie $net
    incr cells
  }
  foreach {role index master tie} $roles {
    set inst [make_inst $master ${prefix}_${role}_$index $x $y]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect [dict get $ties $tie]
      }
    }
    incr cells
    if {[[$inst getMaster] isSequential]} {
      incr flops
    }
  }
}
puts "spare_cells: $groups groups, $cells cells, $flops flops added"
set all 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential] && [spare_free $inst]} {
    incr all
  }
}
puts "spare_cells: spare flops in the database $all"

if {$cut ne ""} {
  set inst [$block findInst $cut]
  if {$inst eq "NULL"} {
    error "spare_cells: no instance $cut to cut"
  }
  set iterm [$inst findITerm CLK]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "spare_cells: $cut has no connected CLK pin"
  }
  puts "spare_cells: cut $cut/CLK from [[$iterm getNet] getName]"
  $iterm disconnect
}

write_db $::env(SPARE_OUT)
if {[info exists ::env(SPARE_NETLIST)] && $::env(SPARE_NETLIST) ne ""} {
  write_verilog $::env(SPARE_NETLIST)
}
