# one spare flop put to use on a scratch copy of a routed database, as a metal-only
# change would: clocked from the leaf net of SPARE_USE_REGISTER and fed from that
# register's D net, its output left open and its wires not routed
source [file normalize [file dirname [info script]]/../../flow/lib/spares.tcl]

read_db $::env(SPARE_USE_IN)
set block [ord::get_db_block]

set register [$block findInst $::env(SPARE_USE_REGISTER)]
if {$register eq "NULL"} {
  error "spare_use: no register $::env(SPARE_USE_REGISTER)"
}
foreach pin {CLK D} {
  set iterm [$register findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "spare_use: $::env(SPARE_USE_REGISTER) has no connected $pin pin"
  }
  set nets($pin) [$iterm getNet]
}

# the free spare flop nearest the register, or the one named
set flop ""
if {[info exists ::env(SPARE_USE_FLOP)] && $::env(SPARE_USE_FLOP) ne ""} {
  set flop [$block findInst $::env(SPARE_USE_FLOP)]
  if {$flop eq "NULL" || ![spare_free $flop]} {
    error "spare_use: $::env(SPARE_USE_FLOP) is no free spare"
  }
} else {
  lassign [$register getLocation] x y
  set best ""
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isSequential] || ![spare_free $inst]} continue
    lassign [$inst getLocation] spare_x spare_y
    set distance [expr {abs($spare_x - $x) + abs($spare_y - $y)}]
    if {$best eq "" || $distance < $best} {
      set best $distance
      set flop $inst
    }
  }
  if {$flop eq ""} {
    error "spare_use: no free spare flop"
  }
}

# The tie nets are dont_touch, which is cleared while a pin is moved off them.
foreach pin {CLK D} {
  set iterm [$flop findITerm $pin]
  set tie [$iterm getNet]
  set kept [$tie isDoNotTouch]
  $tie setDoNotTouch 0
  $iterm disconnect
  $tie setDoNotTouch $kept
  $iterm connect $nets($pin)
  puts "spare_use: [$flop getName]/$pin from [$tie getName] to [$nets($pin) getName]"
}
if {[spare_free $flop]} {
  error "spare_use: [$flop getName] still reads as free"
}
puts "spare_use: used flop [$flop getName]"

write_db $::env(SPARE_USE_OUT)
if {[info exists ::env(SPARE_USE_DEF)] && $::env(SPARE_USE_DEF) ne ""} {
  write_def $::env(SPARE_USE_DEF)
}
if {[info exists ::env(SPARE_USE_NETLIST)] && $::env(SPARE_USE_NETLIST) ne ""} {
  write_verilog $::env(SPARE_USE_NETLIST)
}
