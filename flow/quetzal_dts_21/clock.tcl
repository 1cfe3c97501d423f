source [file dirname [info script]]/setup.tcl

load_stage placed 1 $corners
set block [ord::get_db_block]

# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the flops, so their clock pins are taken off and hung on the register
# tree afterwards.
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set iterm [$inst findITerm clk]
    lappend sram_clocks $iterm
    $iterm disconnect
  }
}

# trees
# The test inputs of the clock muxes hang on the core_clk tree, which balances the
# lane and cfg_clk branches for scan shift.
clock_tree_synthesis -root_buf $clock_root \
  -buf_list $clock_buffers \
  -max_skew $clock_skew_reserve \
  -apply_ndr half

# root
# The core_clk root is set beside its pin, on the pin's line in the channel
# between the macro rows, where the tree fans out north and south alike.
set root [lindex [lmap iterm [[$block findNet core_clk] getITerms] { $iterm getInst }] 0]
set pin_box [[$block findBTerm core_clk] getBBox]
set root_x [expr {[$pin_box xMin] - round($clock_root_offset * [$block getDbUnitsPerMicron]) - [[$root getMaster] getWidth]}]
set root_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2 - [[$root getMaster] getHeight] / 2}]
$root setLocation $root_x $root_y
puts "root [$root getName] at [expr {$root_x / double([$block getDbUnitsPerMicron])}] [expr {$root_y / double([$block getDbUnitsPerMicron])}]"

# SRAM clocks
# A pin hung on the tree takes the leaf of the nearest register that no clock
# gate stands before. The leaf of a gated register is its gate, or a buffer
# behind it, and a gated leaf would stop the SRAM with that gate's enable.
proc behind_gate {net} {
  while 1 {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return 1
    }
    if {![string match BUF* $master] && ![string match INV* $master]} {
      return 0
    }
    set net [input_net $driver]
  }
}

proc hang_on_open_leaf {iterm clock name master} {
  set block [ord::get_db_block]
  set box [$iterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set best ""
  foreach pin [all_registers -rise_clock [get_clocks $clock] -edge_triggered -clock_pins] {
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if {[[$inst getMaster] isBlock]} continue
    set clock_net [iterm_net $inst CLK]
    if {$clock_net eq "NULL"} continue
    set leaf [driver_of $clock_net]
    if {$leaf eq "" || ![string match BUF* [[$leaf getMaster] getName]]} continue
    lassign [$inst getLocation] register_x register_y
    set distance [expr {abs($register_x - $x) + abs($register_y - $y)}]
    if {($best eq "" || $distance < [lindex $best 0]) && ![behind_gate $clock_net]} {
      set best [list $distance $leaf]
    }
  }
  set leaf [lindex $best 1]
  set master [[ord::get_db] findMaster $master]
  set buffer [odb::dbInst_create $block $master $name]
  set net [odb::dbNet_create $block ${name}_output]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$leaf findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  $buffer setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $buffer setPlacementStatus PLACED
  puts "clock: [[$iterm getInst] getName] [[$iterm getMTerm] getName] beside leaf [$leaf getName]"
  return $buffer
}

set index 0
foreach iterm $sram_clocks {
  hang_on_open_leaf $iterm core_clk sram_clock_$index $sram_clock_buffer
  incr index
}

# divider
# In function cfg_clk starts at the divider register, whose clock-to-output,
# inverter and mux add about 150 ps to the branch that the tree builder balanced
# from the mux's test input. The divider is sized up and clocked from the point of
# the core_clk tree that brings the cfg_clk registers nearest the mean core_clk
# latency.
set mux [$block findInst [get_full_name [get_cells -of_objects [gate_before [get_nets cfg_clk_out]]]]]
set divider [register_before $mux A1]
$divider swapMaster [[ord::get_db] findMaster $divider_register]
set inverter [driver_of [[$mux findITerm A1] getNet]]
$inverter swapMaster [[ord::get_db] findMaster $divider_inverter]

set divider_clock [$divider findITerm CLK]
estimate_parasitics -placement
set core_mean [mean_latency core_clk slow]
set tap [[$mux findITerm B1] getNet]
set best ""
while {$tap ne "NULL"} {
  $divider_clock disconnect
  $divider_clock connect $tap
  estimate_parasitics -placement
  set offset [expr {[mean_latency cfg_clk slow] - $core_mean}]
  puts [format "divider tap %-28s cfg_clk - core_clk %7.1f ps" [$tap getName] $offset]
  if {$best eq "" || abs($offset) < abs([lindex $best 0])} {
    set best [list $offset $tap]
  }
  set parent [driver_of $tap]
  set tap [expr {$parent eq "" ? "NULL" : [input_net $parent]}]
}
$divider_clock disconnect
$divider_clock connect [lindex $best 1]

# The divider output also feeds the next flop of its scan chain, which the early
# divider clock would break for hold, so that input gets a buffer of its own for
# hold repair to work on.
set scan_loads {}
foreach iterm [[[$divider findITerm QN] getNet] getITerms] {
  if {[[$iterm getMTerm] getName] eq "SI"} {
    set name [string map {[ \\[ ] \\]} [[$iterm getInst] getName]]
    lappend scan_loads [get_pins $name/SI]
  }
}
insert_buffer -buffer_cell $hold_buffer -load_pins $scan_loads -buffer_name divider_scan -net_name divider_scan_input

# forwarded clock
# The port buffer of cfg_clk_out is fed beside a leaf of the cfg_clk tree, so the
# clock leaves the block with the latency of the cfg_clk registers, which the AXI
# port budgets count from. Two small buffers there put the port about 30 ps after
# the registers: in scan shift the port is timed as data against the mean core_clk
# arrival, and the AXI inputs gain hold in function.
set port_buffer [driver_of [$block findNet cfg_clk_out]]
$port_buffer swapMaster [[ord::get_db] findMaster $port_clock_buffer]
hang_on_open_leaf [$port_buffer findITerm A] cfg_clk cfg_clk_out_clock $port_clock_buffer

detailed_placement

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_mode_constraints $corners
propagate_clocks
estimate_parasitics -placement
report_tree cts_built

add_macro_hold_margin

repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage cts
report_tree cts
report_stage cts
