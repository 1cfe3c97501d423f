source [file dirname [info script]]/setup.tcl

load_stage placed

# The tree builder would give the SRAMs a macro tree of their own, clocked well
# ahead of the flops, so their clock pins are taken off and hung on the register
# tree afterwards.
set block [ord::get_db_block]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set iterm [$inst findITerm clk]
  lappend sram_clocks $iterm
  $iterm disconnect
}

clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R \
  -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R BUFx12_ASAP7_75t_R} \
  -sink_clustering_enable

# each SRAM takes the leaf net of the nearest flop
foreach iterm $sram_clocks {
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    lassign [$inst getLocation] fx fy
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance [iterm_net $inst CLK]]
    }
  }
  $iterm connect [lindex $best 1]
}

# Port budgets follow the built tree, so the constraints are read again.
set ::clock_tree_built 1
read_flow_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing -setup
repair_timing -hold -hold_margin 10
detailed_placement
check_placement -verbose

save_stage clock
report_stage clock
