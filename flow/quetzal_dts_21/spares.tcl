# spare groups
# Each group holds two plain flops of the design's common kind and a gate mix for
# metal-only fixes, with a tie-high and a tie-low cell of its own. Inputs hang on
# the ties, outputs stay open and the flops' clocks are tied low, so no spare
# loads a clock tree, a scan chain or a functional net.
set spare_mix {
  dff   DFFHQNx1_ASAP7_75t_R 2 lo
  tielo TIELOx1_ASAP7_75t_R  1 -
  tiehi TIEHIx1_ASAP7_75t_R  1 -
  inv   INVx2_ASAP7_75t_R    2 lo
  buf   BUFx2_ASAP7_75t_R    1 lo
  buf   BUFx4_ASAP7_75t_R    1 lo
  nand2 NAND2x1_ASAP7_75t_R  1 lo
  nor2  NOR2x1_ASAP7_75t_R   1 hi
  aoi22 AOI22x1_ASAP7_75t_R  1 lo
  oai22 OAI22x1_ASAP7_75t_R  1 hi
  xor2  XOR2x1_ASAP7_75t_R   1 lo
  xnor2 XNOR2x1_ASAP7_75t_R  1 hi
}
set spare_row_split 6

# group counts and spacing, in um, for every site within 30 um of a group (x plus y)
set spare_west_pitch 21.0
set spare_channel_groups 8
set spare_strip_groups 4
set spare_strip_inset 4.0
set spare_band_rows 2
set spare_band_columns 6

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

# regions
# The groups stand at the edges of the narrow channels and the north strip, which
# keeps the middle free for the bank pipelines and the crossbar. The west strip
# takes a column down its middle and the south band an inner grid, since a group
# at an edge can't reach the far side of either within the coverage radius.
set halo_dbu [expr {round($macro_halo * $dbu)}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set xs [lsort -integer -unique [lmap box $macro_boxes { lindex $box 0 }]]
set ys [lsort -integer -unique [lmap box $macro_boxes { lindex $box 1 }]]
set macro_w [expr {[lindex $macro_boxes 0 2] - [lindex $macro_boxes 0 0]}]
set macro_h [expr {[lindex $macro_boxes 0 3] - [lindex $macro_boxes 0 1]}]
set core [$block getCoreArea]

set west_right [expr {[lindex $xs 0] - $halo_dbu}]
set band_top [expr {[lindex $ys 0] - $halo_dbu}]
set array_top [expr {[lindex $ys end] + $macro_h + $halo_dbu}]
set crossbar_bottom [expr {[lindex $ys 0] + $macro_h + $halo_dbu}]
set crossbar_top [expr {[lindex $ys end] - $halo_dbu}]
set channels {}
foreach column {0 2} {
  lappend channels [list [expr {[lindex $xs $column] + $macro_w + $halo_dbu}] [expr {[lindex $xs [expr {$column + 1}]] - $halo_dbu}]]
}

proc um {value} {
  expr {round($value * $::dbu)}
}

# sites as {x y anchor edge}: anchor west or east packs the group against the
# channel edge at x = edge, south or north stands it on the lowest or highest
# rows of a strip
set spare_sites {}

# n points from lo to hi, the outer ones inset from the ends
proc spread {low high count inset} {
  set step [expr {($high - $low - 2 * $inset) / double($count - 1)}]
  lmap index [lsearch -all [lrepeat $count 0] 0] { expr {round($low + $inset + $index * $step)} }
}

# west strip: a middle column
set height [expr {[$core yMax] - $band_top}]
set count [expr {int(ceil(double($height) / [um $spare_west_pitch]))}]
set x [expr {([$core xMin] + $west_right) / 2}]
for {set index 0} {$index < $count} {incr index} {
  lappend spare_sites [list $x [expr {$band_top + round(($index + 0.5) * $height / $count)}] center 0]
}

# vertical channels: edges in turn
foreach channel $channels {
  lassign $channel left right
  set length [expr {$array_top - $band_top}]
  for {set index 0} {$index < $spare_channel_groups} {incr index} {
    set y [expr {$band_top + round(($index + 0.5) * $length / $spare_channel_groups)}]
    set side [expr {$index % 2 ? "east" : "west"}]
    lappend spare_sites [list [expr {($left + $right) / 2}] $y $side [expr {$index % 2 ? $right : $left}]]
  }
}

# crossbar channel and north strip: lower and upper edges in turn
foreach {bottom top} [list $crossbar_bottom $crossbar_top $array_top [$core yMax]] {
  set index 0
  foreach x [spread $west_right [$core xMax] $spare_strip_groups [um $spare_strip_inset]] {
    lappend spare_sites [list $x [expr {$index % 2 ? $top : $bottom}] [expr {$index % 2 ? "north" : "south"}] 0]
    incr index
  }
}

# south band: rows of groups, every other one on the midpoints of the row below
set inset [um $spare_strip_inset]
set band_x [spread [$core xMin] [$core xMax] $spare_band_columns $inset]
set middle_x [lmap left [lrange $band_x 0 end-1] right [lrange $band_x 1 end] { expr {($left + $right) / 2} }]
for {set row 0} {$row < $spare_band_rows} {incr row} {
  set y [expr {[$core yMin] + round(($row + 0.5) * ($band_top - [$core yMin]) / $spare_band_rows)}]
  foreach x [expr {$row % 2 ? $middle_x : $band_x}] {
    lappend spare_sites [list $x $y center 0]
  }
}

# rows and what already stands on them (taps and end caps)
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] $row]
}
set taken {}
foreach inst [$block getInsts] {
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
}

# the row segment under a point, or the nearest one in y that spans its x
proc row_near {x y {direction 0}} {
  set best ""
  foreach item $::rows {
    lassign $item xlo ylo xhi yhi row
    if {$x < $xlo || $x > $xhi} continue
    if {$direction > 0 && $ylo < $y} continue
    if {$direction < 0 && $yhi > $y} continue
    set distance [expr {$y < $ylo ? $ylo - $y : ($y >= $yhi ? $y - $yhi + 1 : 0)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $item]
    }
  }
  if {$best eq ""} {
    error "spares: no row near [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]"
  }
  lindex $best 1
}

proc row_above {item} {
  lassign $item xlo ylo xhi yhi
  foreach other $::rows {
    if {[lindex $other 1] == $yhi && [lindex $other 0] <= $xlo && [lindex $other 2] >= $xhi} {
      return $other
    }
  }
  foreach other $::rows {
    if {[lindex $other 1] == $yhi && [lindex $other 0] < $xhi && [lindex $other 2] > $xlo} {
      return $other
    }
  }
  error "spares: no row above [expr {$ylo / double($::dbu)}]"
}

proc is_free {y xlo xhi} {
  if {![dict exists $::taken $y]} {
    return 1
  }
  foreach span [dict get $::taken $y] {
    if {$xlo < [lindex $span 1] && $xhi > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# Cells go side by side from the start point, on the sites, over any tap in the way.
proc pack_row {item cells start direction} {
  lassign $item xlo ylo xhi yhi row
  set site [[$row getSite] getWidth]
  set orient [$row getOrient]
  set start [expr {min(max($start, $xlo), $xhi)}]
  set steps [expr {($start - $xlo) / double($site)}]
  set cursor [expr {$xlo + round($direction > 0 ? ceil($steps) : floor($steps)) * $site}]
  foreach inst $cells {
    set width [[$inst getMaster] getWidth]
    while 1 {
      set left [expr {$direction > 0 ? $cursor : $cursor - $width}]
      if {$left < $xlo || $left + $width > $xhi} {
        error "spares: [$inst getName] does not fit in the row at [expr {$ylo / double($::dbu)}]"
      }
      if {[is_free $ylo $left [expr {$left + $width}]]} break
      set cursor [expr {$cursor + $direction * $site}]
    }
    $inst setOrient $orient
    $inst setLocation $left $ylo
    $inst setPlacementStatus FIRM
    dict lappend ::taken $ylo [list $left [expr {$left + $width}]]
    set cursor [expr {$direction > 0 ? $left + $width : $left}]
  }
}

# groups
set group 0
foreach site_item $spare_sites {
  lassign $site_item x y anchor edge
  set prefix [format "spare_g%02d" $group]
  set ties {}
  foreach {role master_name count tie} $spare_mix {
    if {$tie eq "-"} {
      set net [odb::dbNet_create $block "${prefix}_${role}"]
      dict set ties [string range $role 3 end] $net
    }
  }
  set cells {}
  set index {}
  foreach {role master_name count tie} $spare_mix {
    set master [$db findMaster $master_name]
    for {set copy 0} {$copy < $count} {incr copy} {
      dict incr index $role
      set inst [odb::dbInst_create $block $master "${prefix}_${role}_[dict get $index $role]"]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
          $iterm connect [dict get $ties $tie]
        } elseif {[$iterm isOutputSignal] && $tie eq "-"} {
          $iterm connect [dict get $ties [string range $role 3 end]]
        }
      }
      if {![[$inst getMaster] isSequential]} {
        $inst setDoNotTouch 1
      }
      lappend cells $inst
    }
  }

  dict for {level net} $ties {
    $net setDoNotTouch 1
  }

  # two rows: flops, ties and inverters below, the rest above
  set lower [lrange $cells 0 [expr {$spare_row_split - 1}]]
  set upper [lrange $cells $spare_row_split end]
  switch $anchor {
    north {
      set first [row_near $x $y -1]
      set second [row_near $x [lindex $first 1] -1]
      lassign [list $second $first] first second
    }
    south {
      set first [row_near $x $y 1]
      set second [row_above $first]
    }
    default {
      set first [row_near $x $y]
      set second [row_above $first]
    }
  }
  foreach item [list $first $second] part [list $lower $upper] {
    set width 0
    foreach inst $part {
      incr width [[$inst getMaster] getWidth]
    }
    switch $anchor {
      west { pack_row $item $part $edge 1 }
      east { pack_row $item $part $edge -1 }
      default { pack_row $item $part [expr {$x - $width / 2}] 1 }
    }
  }
  incr group
}

set spare_count [llength [lmap inst [$block getInsts] { if {[string match spare_* [$inst getName]]} { set inst } else continue }]]
puts "spares: $group groups, $spare_count cells"
