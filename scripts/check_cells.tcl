source [file normalize [file dirname [info script]]/../flow/lib/spares.tcl]
set platform $::env(FLOW_HOME)/platforms/asap7
set database $::env(CHECK_DB)
set slvt_limit 28.0

if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_2048x39.lef
  read_def $database
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / double($dbu) * [$core dy] / double($dbu)}]

# Fill and decap cells (LEF class CORE SPACER) and well taps (CORE WELLTAP) are
# left out of the threshold count. Taps still count as area, fill does not.
set counts {}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] / double($dbu) * [$master getHeight] / double($dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    dict incr counts macro
    continue
  }
  set type [$master getType]
  if {$type eq "CORE_SPACER"} {
    dict incr counts fill
    continue
  }
  set cell_area [expr {$cell_area + $area}]
  if {$type eq "CORE_WELLTAP"} {
    dict incr counts tap
    continue
  }
  # spare cells count in the threshold share, as the limit asks, and those in use
  # are functional cells
  if {[spare_free $inst]} {
    dict incr counts spare
  } elseif {[string match spare_* [$inst getName]]} {
    dict incr counts spare_used
  }
  if {![regexp {_ASAP7_75t_(R|L|SL)$} [$master getName] -> flavour]} {
    error "[$inst getName]: [$master getName] has no threshold suffix"
  }
  dict incr counts $flavour
}
foreach key {R L SL tap fill macro spare spare_used} {
  if {![dict exists $counts $key]} {
    dict set counts $key 0
  }
}

set logic [expr {[dict get $counts R] + [dict get $counts L] + [dict get $counts SL]}]
if {!$logic} {
  error "no standard cells in $database"
}
set slvt [expr {100.0 * [dict get $counts SL] / $logic}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set verdict [expr {$slvt <= $slvt_limit ? "PASS" : "FAIL"}]

set report [open $::env(CHECK_OUT) w]
puts $report "database $database"
puts $report [format "cells %d rvt %d lvt %d slvt %d" $logic [dict get $counts R] [dict get $counts L] [dict get $counts SL]]
puts $report [format "excluded taps %d fill_and_decap %d macros %d" [dict get $counts tap] [dict get $counts fill] [dict get $counts macro]]
if {[dict get $counts spare]} {
  puts $report "spare cells counted [dict get $counts spare]"
}
if {[dict get $counts spare_used]} {
  puts $report "spare cells in use [dict get $counts spare_used] (counted as functional cells)"
}
puts $report [format "area cells_and_taps %.1f macros %.1f core %.1f um2" $cell_area $macro_area $core_area]
puts $report [format "slvt %.2f%% limit %.0f%% %s" $slvt $slvt_limit $verdict]
puts $report [format "utilization %.2f%% (reported, no limit)" $utilization]
puts $report "not checked: the share of SLVT area or leakage, and macros, fill and taps"
close $report

set spare_note [expr {[dict get $counts spare] ? "; [dict get $counts spare] spare cells counted" : ""}]
if {[dict get $counts spare_used]} {
  append spare_note "; [dict get $counts spare_used] spare cells in use"
}
puts [format "check-cells: %s (SLVT %.2f%% of %d cells, limit %.0f%%; utilization %.1f%%%s)" \
  $verdict $slvt $logic $slvt_limit $utilization $spare_note]
if {$verdict ne "PASS"} {
  exit 1
}
