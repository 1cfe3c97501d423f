source [file dirname [info script]]/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_timing_libraries
read_verilog $::env(NETLIST)
link_design $design
read_flow_constraints 0
set_wire_values
set_dont_use $dont_use

# outline
# The die is the 3:1 outline with the 1.0 margin whose core the 1.0 freeze's cells
# and macros fill to 65%: 308 sites by 1510 rows, 137.376 x 412.02 um (56,601 um2).
set core_width 133.056
set core_height 407.7
set die_width [expr {$core_width + 2 * $core_margin}]
set die_height [expr {$core_height + 2 * $core_margin}]
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
set scan_growth 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set twin_master [[ord::get_db] findMaster $twin]
    set scan_growth [expr {$scan_growth + ([$twin_master getWidth] - [$master getWidth]) * [$master getHeight] / double($dbu * $dbu)}]
  }
}
set utilization [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]
puts [format "floorplan: cells %.1f um2, scan growth %.1f um2, macros %.1f um2, core %.3f x %.3f um, starting utilization %.3f" \
  $cell_area $scan_growth $macro_area $core_width $core_height $utilization]

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin $core_right $core_top]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# macros
# Two rows of four columns against the east edge, banks 0 to 3 in the upper row.
# The columns face each other in pairs across the vertical channels, and the pin
# side is read from the master.
set by_name {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    dict set by_name [$inst getName] $inst
  }
}
set macros [lmap name [lsort -dictionary [dict keys $by_name]] { dict get $by_name $name }]
set master [[lindex $macros 0] getMaster]
set macro_width [expr {[$master getWidth] / double($dbu)}]
set macro_height [expr {[$master getHeight] / double($dbu)}]
set pin_side [master_pin_side $master]
set facing_east [expr {$pin_side eq "west" ? "MY" : "R0"}]
set facing_west [expr {$pin_side eq "west" ? "R0" : "MY"}]

set site_width [expr {[[[lindex [$block getRows] 0] getSite] getWidth] / double($dbu)}]
set column_x {}
set x [expr {$core_right - $macro_width}]
foreach column {3 2 1 0} {
  dict set column_x $column [expr {$core_margin + floor(($x - $core_margin) / $site_width) * $site_width}]
  if {$column % 2} {
    set x [expr {$x - $macro_channel - $macro_width}]
  } else {
    set x [expr {$x - 2 * $macro_halo - $macro_width}]
  }
}
set row_y {}
set y [expr {$core_top - $macro_north_gap - $macro_height}]
foreach row {0 1} {
  set y [expr {$snap_xy * round($y / $snap_xy)}]
  dict set row_y $row $y
  set y [expr {$y - $macro_row_channel - $macro_height}]
}

set index 0
foreach inst $macros {
  set row [expr {$index / $macro_columns}]
  set column [expr {$index % $macro_columns}]
  set orientation [expr {$column % 2 ? $facing_west : $facing_east}]
  place_macro -macro_name [$inst getName] -orientation $orientation \
    -location [list [dict get $column_x $column] [dict get $row_y $row]]
  $inst setPlacementStatus FIRM
  incr index
}

# pins
# Each interface sits on the edge that its data flow uses: lanes west with lane 0
# lowest, samples and bins east, spectrum north above the array, control south.
# The lane groups stand above the resampler's input side at the south end of the
# west strip, 72 um apart.
foreach lane {0 1 2 3} {
  set ports [concat [port_names "lane${lane}_data*"] [port_names "lane_clk$lane lane${lane}_valid lane${lane}_marker lane${lane}_up"]]
  place_pin_row $ports west M4 [expr {165.0 + $lane * 72.0}] 0.384
}

set channel_y [expr {([dict get $row_y 0] + [dict get $row_y 1] + $macro_height) / 2}]
set ports [port_names "bin_data*"]
set ports [concat [lrange $ports 0 31] [port_names "core_clk bin_valid bin_first"] [lrange $ports 32 end]]
# three M4 tracks a pin, since 67 pins at four would overrun the 12 um channel
place_pin_row $ports east M4 $channel_y 0.144

set south_band [expr {([dict get $row_y 1] + $core_margin) / 2}]
place_pin_row [port_names "smp_*"] east M4 $south_band 0.384

set array_x [expr {([dict get $column_x 0] + $core_right) / 2}]
place_pin_row [port_names "spec_*"] north M5 $array_x 0.432

set ports [port_names "rst_n test_mode scan_en scan_in* scan_out* cfg_clk_out irq axi_*"]
place_pin_row $ports south M5 [expr {$core_margin + $core_width / 2}] 0.768

# taps, with the rows cut back around the macros as their keep-out
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

source [file dirname [info script]]/pdn.tcl
report_failures grid [check_grid]

# scan flops replace plain flops
# Reset synchronizers keep their asynchronous flops, which have no scan twin.
set swapped [replace_scan_flops [get_ports scan_en]]
puts "scan: $swapped flops replaced"

# clock gates open in shift
# Synthesis ties the test enable of the gates that it inserts low, so each gate
# takes scan_en here, as the RTL's own gates do, and a tie cell left with no
# load goes.
set scan_enable [[$block findBTerm scan_en] getNet]
set opened 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_enable} continue
  if {$net ne "NULL"} {
    dict set ties [$net getName] $net
  }
  $test_enable disconnect
  $test_enable connect $scan_enable
  incr opened
}
set removed 0
dict for {name net} $ties {
  set loads [lsearch -all -inline -not [lmap iterm [$net getITerms] { $iterm isOutputSignal }] 1]
  if {[llength $loads]} continue
  foreach iterm [$net getITerms] {
    odb::dbInst_destroy [$iterm getInst]
    incr removed
  }
  odb::dbNet_destroy $net
}
puts "scan: $opened clock gates opened by scan_en, $removed tie cells removed"

# spare cells, fixed ahead of global placement
if {[info exists ::env(FLOW_SPARES)] && $::env(FLOW_SPARES) ne ""} {
  source $::env(FLOW_SPARES)
}

save_stage floorplan
