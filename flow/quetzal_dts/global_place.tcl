source [file dirname [info script]]/setup.tcl

load_stage floorplan 0

# first placement, for chain order
global_placement -density $place_density -skip_io

# scan chains by location, one clock each
set count [stitch_scan_chains $scan_chains 10.0 $build_dir/reports/scan_chains.txt]
puts "scan: $count chains"
read_sdc $sdc_scan

# placement for timing
estimate_parasitics -placement
global_placement -density $place_density -timing_driven -incremental

save_stage global_place
report_stage global_place
