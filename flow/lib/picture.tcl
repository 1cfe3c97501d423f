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
# instances to mark, as a name pattern: each is drawn with a blockage 2 um
# beyond it, in this session only
if {[info exists ::env(MARK)]} {
  set block [ord::get_db_block]
  set grow [expr {2 * [$block getDbUnitsPerMicron]}]
  foreach inst [$block getInsts] {
    if {![string match $::env(MARK) [$inst getName]]} continue
    set box [$inst getBBox]
    odb::dbBlockage_create $block [expr {[$box xMin] - $grow}] [expr {[$box yMin] - $grow}] \
      [expr {[$box xMax] + $grow}] [expr {[$box yMax] + $grow}]
  }
}

set words {}
foreach option $options {
  lappend words -display_option $option
}
if {[info exists ::env(WIDTH)]} {
  save_image -width $::env(WIDTH) {*}$words $::env(IMAGE)
} else {
  save_image -resolution 0.25 {*}$words $::env(IMAGE)
}
