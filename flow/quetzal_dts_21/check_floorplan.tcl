set ::env(BUILD_DIR) [file dirname $::env(DEF)]
source [file dirname [info script]]/setup.tcl

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_timing_libraries
read_def $::env(DEF)
read_sdc $sdc_func

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set failures {}
proc fail {text} {
  lappend ::failures $text
}
proc um {value} {
  expr {$value / double($::dbu)}
}

# outline
# The die and core are written out here rather than taken from the floorplan
# script, so that a change there cannot move them unseen. The die must be three
# times as tall as wide to within one row and within the die goal.
set frozen [dict create die {0 0 137.376 412.02} core {2.16 2.16 135.216 409.86}]
dict for {name wanted} $frozen {
  set rect [expr {$name eq "die" ? [$block getDieArea] : $core}]
  set placed [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
  if {$placed ne [lmap value $wanted { expr {round($value * $dbu)} }]} {
    set placed [lmap value $placed { format %.3f [um $value] }]
    set wanted [lmap value $wanted { format %.3f $value }]
    fail "outline: $name is ([join $placed {, }]) um, frozen at ([join $wanted {, }])"
  }
}
set die_goal 56934.0
set row_height [um [[[lindex [$block getRows] 0] getSite] getHeight]]
set die_area [expr {[um [[$block getDieArea] dx]] * [um [[$block getDieArea] dy]]}]
if {$die_area > $die_goal} {
  fail [format "outline: die %.1f um2, over the goal of %.0f" $die_area $die_goal]
}
set ratio_error [expr {[um [[$block getDieArea] dy]] - 3 * [um [[$block getDieArea] dx]]}]
if {abs($ratio_error) > $row_height} {
  fail [format "outline: die height %.3f um from three times its width, more than a row" $ratio_error]
}
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# utilization
# Starting utilization is measured as at 1.0, from the figures that the floorplan
# reports: the cells after scan replacement and the macros, over the core. The
# bound is the 65% that defines the die goal in the same terms.
set start [open [file dirname $::env(DEF)]/logs/floorplan.log]
set utilization ""
foreach line [split [read $start] \n] {
  if {[regexp {^floorplan: cells ([0-9.]+) um2, scan growth ([0-9.]+) um2, macros ([0-9.]+) um2, .* starting utilization ([0-9.]+)$} \
      $line -> cell_area scan_growth macro_area utilization]} break
}
close $start
if {$utilization eq ""} {
  fail "utilization: no starting utilization in the floorplan log"
} else {
  set utilization [expr {($cell_area + $scan_growth + $macro_area) / ($core_width * $core_height)}]
  set utilization_limit 0.65
  if {$utilization > $utilization_limit} {
    fail [format "utilization: %.1f%% at the start, over %.0f%%" [expr {100 * $utilization}] [expr {100 * $utilization_limit}]]
  }
}
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}

# macros: count, rows, columns, edges
if {[llength $macros] != $macro_rows * $macro_columns} {
  fail "macros: [llength $macros] placed, [expr {$macro_rows * $macro_columns}] planned"
}
set xs {}
set ys {}
foreach inst $macros {
  lappend xs [um [[$inst getBBox] xMin]]
  lappend ys [um [[$inst getBBox] yMin]]
}
set columns [lsort -real -unique $xs]
set rows [lsort -real -unique $ys]
if {[llength $columns] != $macro_columns || [llength $rows] != $macro_rows} {
  fail "macros: [llength $rows] rows and [llength $columns] columns"
}
set row_gap [expr {[lindex $rows 1] - [lindex $rows 0] - [um [[[lindex $macros 0] getMaster] getHeight]]}]
if {abs($row_gap - $macro_row_channel) > 1.5} {
  fail "macros: the rows are $row_gap um apart, planned $macro_row_channel"
}
set east_gap [expr {[um [$core xMax]] - [tcl::mathfunc::max {*}[lmap inst $macros { um [[$inst getBBox] xMax] }]]}]
if {$east_gap > 0.5} {
  fail "macros: $east_gap um from the east edge"
}
set north_gap [expr {[um [$core yMax]] - [tcl::mathfunc::max {*}[lmap inst $macros { um [[$inst getBBox] yMax] }]]}]
if {abs($north_gap - $macro_north_gap) > 1.5} {
  fail "macros: $north_gap um below the north edge"
}

# Each macro's pins face a channel of about the planned width, and its back abuts
# the neighbouring pair or the east edge.
foreach inst $macros {
  set box [$inst getBBox]
  set pin_x {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin_box [$iterm getBBox]
    lappend pin_x [um [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  }
  set mean [expr {[tcl::mathop::+ {*}$pin_x] / [llength $pin_x]}]
  set side [expr {$mean < [um [$box xMin]] + [um [$box getDX]] / 2 ? "west" : "east"}]
  set facing ""
  foreach other $macros {
    if {$other eq $inst || [[$other getBBox] yMin] != [$box yMin]} continue
    set other_box [$other getBBox]
    if {$side eq "west" && [$other_box xMax] <= [$box xMin]} {
      set gap [um [expr {[$box xMin] - [$other_box xMax]}]]
    } elseif {$side eq "east" && [$other_box xMin] >= [$box xMax]} {
      set gap [um [expr {[$other_box xMin] - [$box xMax]}]]
    } else continue
    if {$facing eq "" || $gap < $facing} {
      set facing $gap
    }
  }
  if {$facing eq "" || abs($facing - $macro_channel) > 1.0} {
    fail "orientation: [$inst getName] ([$inst getOrient]) has its pins $side, facing [expr {$facing eq "" ? "no macro" : "a gap of $facing um"}]"
  }
}

# keep-outs: no cell within the halo of a macro
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced]} continue
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    set halo [expr {round($macro_halo * $dbu) - 1}]
    if {[$box xMin] < [$keep xMax] + $halo && [$keep xMin] - $halo < [$box xMax] &&
        [$box yMin] < [$keep yMax] + $halo && [$keep yMin] - $halo < [$box yMax]} {
      fail "keep-out: [$inst getName] lies within the halo of [$macro getName]"
    }
  }
}

# pin sides and layers
proc pin_side {bterm} {
  set die [[ord::get_db_block] getDieArea]
  set box [$bterm getBBox]
  set distances [dict create \
    west [expr {[$box xMin] - [$die xMin]}] east [expr {[$die xMax] - [$box xMax]}] \
    south [expr {[$box yMin] - [$die yMin]}] north [expr {[$die yMax] - [$box yMax]}]]
  return [lindex [lsort -stride 2 -index 1 -integer $distances] 0]
}
set lane_y {0 {} 1 {} 2 {} 3 {}}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        if {[[$box getTechLayer] getName] ne "M9"} {
          fail "pins: supply $name has a shape on [[$box getTechLayer] getName]"
        }
      }
    }
    continue
  }
  switch -glob $name {
    lane_clk* - lane?_* { set wanted west }
    smp_* - bin_* - core_clk { set wanted east }
    spec_* { set wanted north }
    default { set wanted south }
  }
  set side [pin_side $bterm]
  if {$side ne $wanted} {
    fail "pins: $name is on the $side edge, planned $wanted"
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > 7} {
        fail "pins: $name is on $layer, above M7"
      }
    }
  }
  if {[regexp {^lane_clk(\d)$|^lane(\d)_} $name -> first second]} {
    set lane [expr {$first ne "" ? $first : $second}]
    dict lappend lane_y $lane [um [[$bterm getBBox] yMin]]
  }
}
for {set lane 1} {$lane < 4} {incr lane} {
  set below [tcl::mathfunc::max {*}[dict get $lane_y [expr {$lane - 1}]]]
  set above [tcl::mathfunc::min {*}[dict get $lane_y $lane]]
  if {$above <= $below} {
    fail "pins: lane $lane does not lie above lane [expr {$lane - 1}]"
  }
}
set channel_top [lindex $rows 1]
set channel_bottom [expr {[lindex $rows 0] + [um [[[lindex $macros 0] getMaster] getHeight]]}]
foreach name [concat core_clk [lmap port [get_ports bin_*] { get_name $port }]] {
  set y [um [[[$block findBTerm $name] getBBox] yMin]]
  if {$y < $channel_bottom || $y > $channel_top} {
    fail "pins: $name at y $y is outside the channel between the macro rows"
  }
}

# routing layers of the flow
foreach {name setting} [list signal $signal_layers clock $clock_layers] {
  set top [lindex [split $setting -] end]
  if {[[[ord::get_db_tech] findLayer $top] getRoutingLevel] > 7} {
    fail "layers: $name nets may use $top, above M7"
  }
}

# scan chains: follow each from its scan input, through repair buffers
proc scan_successor {net} {
  set nets [list $net]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $inst
      }
      set inputs [lmap term [$inst getITerms] { if {[$term isInputSignal]} { set term } else continue }]
      if {[llength $inputs] == 1 && ![[$inst getMaster] isSequential]} {
        foreach term [$inst getITerms] {
          if {[$term isOutputSignal] && [$term getNet] ne "NULL"} {
            lappend nets [$term getNet]
          }
        }
      }
    }
  }
  return ""
}

set chain_count 0
set chained 0
for {set port 0} {$port < 16} {incr port} {
  set bterm [$block findBTerm "scan_in\[$port\]"]
  set net [$bterm getNet]
  set clocks {}
  set last ""
  while {$net ne "NULL"} {
    set found [scan_successor $net]
    if {$found eq ""} break
    lappend clocks [flop_clock $found]
    set last $found
    incr chained
    set net [iterm_net $found QN]
  }
  if {$last eq ""} {
    fail "scan: scan_in\[$port\] starts no chain"
    continue
  }
  incr chain_count
  set domains [lsort -unique $clocks]
  if {[llength $domains] != 1} {
    fail "scan: chain $port mixes $domains"
  }
  if {[first_stage $last [lindex $domains 0]]} {
    fail "scan: chain $port ends on the synchronizer stage [$last getName]"
  }
  dict incr chain_domains [lindex $domains 0]
}
set planned [dict create {*}$scan_chains]
foreach clock [dict keys $planned] {
  set count [expr {[dict exists $chain_domains $clock] ? [dict get $chain_domains $clock] : 0}]
  if {$count != [dict get $planned $clock]} {
    fail "scan: $count chains on $clock, planned [dict get $planned $clock]"
  }
}
set scan_flops [llength [lmap inst [$block getInsts] { if {[string match SDFH* [[$inst getMaster] getName]]} { set inst } else continue }]]
if {$chained != $scan_flops} {
  fail "scan: $chained of $scan_flops scan flops are on a chain"
}

set summary [format "die %.3f x %.3f um, core %.3f x %.3f um, starting utilization %.1f%%, %d macros, %d chains, %d scan flops" \
  [um [[$block getDieArea] dx]] [um [[$block getDieArea] dy]] $core_width $core_height [expr {100 * $utilization}] \
  [llength $macros] $chain_count $chained]
foreach failure $failures {
  puts "check failed: $failure"
}
if {[llength $failures]} {
  puts "check-floorplan: FAIL ([llength $failures] failures; $summary)"
  exit 1
}
puts "check-floorplan: PASS ($summary)"
