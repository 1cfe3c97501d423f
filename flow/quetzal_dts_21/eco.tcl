source [file dirname [info script]]/setup.tcl

# A round may time the function mode with constraints of its own, and writes its
# result to a folder of its own.
if {[info exists ::env(ECO_SDC)]} {
  set sdc_func [file normalize $::env(ECO_SDC)]
}
set out_dir [expr {[info exists ::env(ECO_OUT)] ? [file normalize $::env(ECO_OUT)] : $build_dir}]
file mkdir $out_dir/reports

# The round repairs against sign-off's own constraints, without the flow's
# extra hold margin on the SRAM inputs.
set ::clock_tree_built 1
load_stage routed 1 $corners
propagate_clocks
set block [ord::get_db_block]
set build_dir $out_dir

# worst setup and hold slack in ps, and failing endpoints, of each scene
proc report_scenes {name} {
  foreach scene [lmap item [sta::scenes] { $item name }] {
    set line [format "scene %s %-10s" $name $scene]
    foreach check {max min} {
      set ends [find_timing_paths -scenes $scene -path_delay $check -group_path_count 1 -endpoint_path_count 1 \
        -sort_by_slack]
      set failing [find_timing_paths -scenes $scene -path_delay $check -group_path_count 1000000 \
        -endpoint_path_count 1 -slack_max 0]
      append line [format " %s %7.1f failing %d" [expr {$check eq "max" ? "setup" : "hold"}] \
        [sta::time_sta_ui [[lindex $ends 0] slack]] [llength $failing]]
    }
    puts $line
  }
}

proc cell_state {inst} {
  list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]
}

proc net_pins {net} {
  lsort [concat [lmap iterm [$net getITerms] { list [[$iterm getInst] getName] [[$iterm getMTerm] getName] }] \
    [lmap bterm [$net getBTerms] { $bterm getName }]]
}

# routed timing on the flow's extraction, for comparison with the result
extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
report_stage eco_routed
report_scenes eco_routed

# parasitics as sign-off extracted them, one file for each corner
# The shift scenes are corners of their own, so each file is read for both scenes
# of its corner. Read for the function scenes alone, it left shift timed without
# wires and 26 ps short of hold.
foreach corner $corners {
  foreach scene [list $corner shift_$corner] {
    read_spef -corner $scene $::env(SPEF_[string toupper $corner])
  }
}
report_stage eco_signoff
report_scenes eco_signoff

# cells and nets before the edits
remove_fillers
set cells_before {}
foreach inst [$block getInsts] {
  dict set cells_before [$inst getName] [cell_state $inst]
}
set pins_before {}
foreach net [$block getNets] {
  dict set pins_before [$net getName] [net_pins $net]
}

global_route -start_incremental

# the edits of this round
source $::env(ECO_EDITS)

# Cells that the edits left alone are locked while new and resized ones are
# legalized, so that no neighbour moves.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells_before $name] && [dict get $cells_before $name] eq [cell_state $inst] &&
      [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# nets whose pins changed or moved lose their wires and are routed anew
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne [cell_state $inst]} {
    dict set changed $name 1
  }
}
set unwired 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  set moved [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      set moved 1
    }
  }
  if {$moved && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr unwired
  }
}
puts "eco: [dict size $changed] cells new, resized or moved, wires of $unwired nets removed"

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
    error "eco: the router names pin $pin, which has no net: $message"
  }
  puts "eco: DRT-1231 on $pin, wires of [[$iterm getNet] getName] removed, routing again"
  if {[[$iterm getNet] getWire] ne "NULL"} {
    odb::dbWire_destroy [[$iterm getNet] getWire]
  }
}

# violations left by the router, one entry each in its report
set report [open $out_dir/reports/eco_drc.rpt]
set text [read $report]
close $report
set violations [regexp -all -line {^\s*violation type} $text]
if {!$violations && [string trim $text] ne ""} {
  error "eco: no violation could be read from the router's report, which is not empty"
}

filler_placement $fill_cells
check_placement -verbose
global_connect
write_db $out_dir/eco.odb
write_def $out_dir/eco.def
write_verilog $out_dir/eco.v

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $out_dir/eco.spef
report_stage eco
report_scenes eco

puts "eco: $violations router violations, placement legal"
if {$violations} {
  error "eco: the router left $violations violations, see $out_dir/reports/eco_drc.rpt"
}
