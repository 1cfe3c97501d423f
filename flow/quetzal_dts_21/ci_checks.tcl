source [file dirname [info script]]/setup.tcl

read_db $build_dir/global_place.odb
read_timing_libraries
set_wire_values
estimate_parasitics -placement

set mode $::env(MODE)
set failures [check_constraints [expr {$mode eq "shift" ? [list $sdc_shift] : [list $sdc_func $sdc_scan]}]]
if {$mode eq "func"} {
  lappend failures {*}[check_macros] {*}[check_supplies]
}
report_failures ci_$mode $failures
