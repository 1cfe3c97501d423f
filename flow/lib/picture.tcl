set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeram7_2048x39.lef
read_def $::env(DEF)

# cells, macros, pins and the layers given, without the grid
set hidden {M5 M6 M7 M8 M9 V4 V5 V6 V7 V8}
if {[info exists ::env(HIDDEN)]} {
  set hidden $::env(HIDDEN)
}
set options {}
foreach layer $hidden {
  lappend options [list "Layers/$layer" false]
}
lappend options {Nets/Power false} {Nets/Ground false}
# standard cells and fill hidden, so that marks show in a window
if {[info exists ::env(NO_CELLS)]} {
  foreach kind {StdCells/Combinational StdCells/Sequential {StdCells/Clock tree/Clock gate}
      {StdCells/Clock tree/Buffer/Inverter} {StdCells/Buffers/Inverters/Timing opt.}
      StdCells/Buffers/Inverters/Netlist {StdCells/Level shifter} {Physical/Fill cell} Physical/Welltap
      Physical/Endcap Physical/Antenna {Physical/Tie high/low} Physical/Other} {
    lappend options [list Instances/$kind false]
  }
}
# instances to mark, as a list of name patterns: each is drawn with a blockage
# 2 um beyond it, in this session only
if {[info exists ::env(MARK)]} {
  set block [ord::get_db_block]
  set grow [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    set marked 0
    foreach pattern $::env(MARK) {
      if {[string match $pattern [$inst getName]]} {
        set marked 1
      }
    }
    if {!$marked} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
  }
}

# only the wires of the nets listed in a file, one name a line, in this session only
if {[info exists ::env(WIRES_OF)]} {
  set file [open $::env(WIRES_OF)]
  set kept [split [string trim [read $file]] \n]
  close $file
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getName] in $kept || [$net getWire] eq "NULL"} continue
    odb::dbWire_destroy [$net getWire]
  }
}

set words {}
foreach option $options {
  lappend words -display_option $option
}
# a window of the die in um, x and y of two corners
if {[info exists ::env(AREA)]} {
  lappend words -area $::env(AREA)
}
if {[info exists ::env(WIDTH)]} {
  save_image -width $::env(WIDTH) {*}$words $::env(IMAGE)
} else {
  save_image -resolution 0.25 {*}$words $::env(IMAGE)
}
