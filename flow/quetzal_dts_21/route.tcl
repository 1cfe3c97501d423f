source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage cts 1 $corners
propagate_clocks
add_macro_hold_margin

# global route
set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment $signal_layers $layer_adjustment
global_route -verbose -congestion_report_file $build_dir/reports/congestion.rpt

estimate_parasitics -global_routing
report_stage global_route_first

# repair on global routes
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent 40
detailed_placement
global_route -end_incremental
check_placement -verbose

estimate_parasitics -global_routing
save_stage global_route
report_stage global_route
report_tree global_route

# Detailed routing starts only when global routing left no overflow, which
# global_route above stops on, and setup is nearly met.
set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
if {$worst < -$route_setup_limit} {
  error "route: setup misses by [format %.1f [expr {-$worst}]] ps at global route, more than $route_setup_limit ps"
}

detailed_route -output_drc $build_dir/reports/route_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]
check_antennas -report_file $build_dir/reports/antenna.rpt

filler_placement $fill_cells
check_placement -verbose

# The database and DEF are written before extraction, which drops the router's patches.
save_stage routed

extract_parasitics -ext_model_file $platform/rcx_patterns.rules -for_timing
write_spef $build_dir/final.spef
report_stage routed
report_tree routed
