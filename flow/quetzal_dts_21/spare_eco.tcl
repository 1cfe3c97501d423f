source [file dirname [info script]]/setup.tcl

# A metal-only round: spare cells of the routed start database are rewired as the
# assignment lists, and only the nets whose pins changed are routed again. No
# cell is added, removed, moved or resized, fill included.
set out_dir [file normalize $::env(ECO_OUT)]
file mkdir $out_dir/reports
set ::clock_tree_built 1
read_db $::env(ECO_START)
read_timing_libraries $corners
set ::modes {func shift}
read_mode_constraints $corners
set_wire_values
propagate_clocks
add_macro_hold_margin
set block [ord::get_db_block]
set build_dir $out_dir

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]
}

proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] \
    [lmap bterm [$net getBTerms] { $bterm getName }]]
}

set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

# the assignment: instance, pin, net, use
set file [open $::env(ECO_ASSIGN)]
set lines [split [string trim [read $file]] \n]
close $file
if {[lindex $lines 0] ne "instance,pin,net,use"} {
  error "spare_eco: the assignment does not start with its header line"
}
set edits {}
foreach line [lrange $lines 1 end] {
  set fields [split $line ,]
  if {[llength $fields] < 4} {
    error "spare_eco: unreadable assignment line '$line'"
  }
  lappend edits [lrange $fields 0 2]
}

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -start_incremental

# New nets are named eco21_*. A net of any other name must exist, and a pin
# changes net only once.
set touched {}
set untouchable {}
set done {}
foreach edit $edits {
  lassign $edit inst_name pin_name net_name
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "spare_eco: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "spare_eco: $inst_name has no pin $pin_name"
  }
  if {[dict exists $done $inst_name/$pin_name]} {
    error "spare_eco: $inst_name/$pin_name is assigned twice"
  }
  dict set done $inst_name/$pin_name 1
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    if {![string match eco21_* $net_name]} {
      error "spare_eco: no net $net_name"
    }
    set net [odb::dbNet_create $block $net_name]
  }

  # spare cells and their tie nets are kept from the resizer by dont_touch, which
  # also bars a change of connection
  set old [$iterm getNet]
  foreach object [list $inst $net $old] {
    if {$object ne "NULL" && [$object isDoNotTouch]} {
      $object setDoNotTouch 0
      lappend untouchable $object
    }
  }
  if {$old ne "NULL"} {
    dict set touched [$old getName] 1
    $iterm disconnect
  }
  $iterm connect $net
  dict set touched $net_name 1
}
foreach object $untouchable {
  $object setDoNotTouch 1
}

# every touched net has one driver, and no new net is left without a load
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  set drivers 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      incr drivers
    } else {
      incr loads
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      incr drivers
    } else {
      incr loads
    }
  }
  if {$drivers != 1 || ($loads == 0 && ![string match spare_g*_tie* $name])} {
    error "spare_eco: net $name has $drivers drivers and $loads loads"
  }
}

# no cell changed
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    error "spare_eco: cell $name was added, moved or changed"
  }
}
if {[llength [$block getInsts]] != [dict size $cells_before]} {
  error "spare_eco: the number of cells changed"
}

# nets whose pins changed lose their wires and are routed anew
set rerouted {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $pins_before $name] && [dict get $pins_before $name] eq [net_pins $net]} continue
  lappend rerouted $name
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
set report [open $out_dir/reports/rerouted.txt w]
puts $report [join [lsort $rerouted] \n]
close $report
puts "spare_eco: [llength $edits] pins rewired, [llength $rerouted] nets rerouted"

global_route -end_incremental

# A pin without an access point (DRT-1231) stops the router, also on a net that
# the round did not touch. That net loses its wires too, and the router runs again.
set attempts 0
while {[catch {detailed_route -output_drc $out_dir/reports/eco_drc.rpt \
    -bottom_routing_layer [lindex [split $signal_layers -] 0] \
    -top_routing_layer [lindex [split $signal_layers -] 1]} message]} {
  if {![regexp {DRT-1231.*Pin (\S+) does not have access point} $message -> pin] || [incr attempts] > 3} {
    error $message
  }
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  set iterm [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm [string range $pin [expr {$slash + 1}] end]]}]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "spare_eco: the router names pin $pin, which has no net: $message"
  }
  puts "spare_eco: DRT-1231 on $pin, wires of [[$iterm getNet] getName] removed, routing again"
  if {[[$iterm getNet] getWire] ne "NULL"} {
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
}

set report [open $out_dir/reports/eco_drc.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $text]
if {!$violations && [string trim $text] ne ""} {
  error "spare_eco: no violation could be read from the router's report, which is not empty"
}

check_antennas -report_file $out_dir/reports/antenna.rpt
check_placement -verbose
global_connect

# the same cells after routing
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict get $cells_before $name] ne [cell_state $inst]} {
    error "spare_eco: cell $name changed during routing"
  }
}

write_db $out_dir/eco.odb
write_def $out_dir/eco.def
write_verilog $out_dir/eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $out_dir/eco.spef
report_stage eco
report_tree eco

puts "spare_eco: $violations router violations"
if {$violations} {
  error "spare_eco: the router left $violations violations, see $out_dir/reports/eco_drc.rpt"
}
