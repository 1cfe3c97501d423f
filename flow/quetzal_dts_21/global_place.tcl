source [file dirname [info script]]/setup.tcl

load_stage floorplan 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# regions
# The units that the plan gives the west strip and the south band are held to
# their regions through global placement, from a table of cells by unit of the
# floorplan netlist. The regions are dropped before repair, so buffers and
# detailed placement are free.
set region_table [file dirname [info script]]/regions.txt
set members $build_dir/reports/region_members.txt
set lefs {}
foreach lef [concat $cell_lefs [list $macro_lef]] {
  lappend lefs --lef $lef
}
exec python3 $root/scripts/unit_area.py --def $build_dir/floorplan.def {*}$lefs \
  --regions $region_table --members $members

set regions {}
set table [open $region_table]
foreach line [split [read $table] \n] {
  if {$line eq "" || [string index $line 0] eq "#"} continue
  lassign [split $line |] name units boxes
  set region [odb::dbRegion_create $block $name]
  foreach box [split $boxes ";"] {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    odb::dbBox_create $region $x1 $y1 $x2 $y2
  }
  dict set regions $name $region
}
close $table

set list [open $members]
set assigned 0
foreach line [split [read $list] \n] {
  if {$line eq ""} continue
  lassign $line name region_name
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "global_place: no instance $name in the floorplan"
  }
  [dict get $regions $region_name] addInst $inst
  incr assigned
}
close $list
puts "regions: $assigned cells in [dict size $regions] regions"

# first placement, for chain order
global_placement -density $place_density -skip_io

# scan chains by location, one clock each
set count [stitch_scan_chains $scan_chains 10.0 $build_dir/reports/scan_chains.txt]
puts "scan: $count chains"
read_sdc $sdc_scan

# placement for timing
estimate_parasitics -placement
global_placement -density $place_density -timing_driven -incremental

dict for {name region} $regions {
  foreach inst [$region getRegionInsts] {
    $region removeInst $inst
  }
  odb::dbRegion_destroy $region
}

save_stage global_place
report_stage global_place
