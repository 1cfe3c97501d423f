source [file dirname [info script]]/setup.tcl

load_stage clock
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

set_routing_layers -signal $signal_layers -clock $clock_layers
set_global_routing_layer_adjustment M2-M7 0.25
global_route -congestion_report_file $build_dir/reports/congestion.rpt

estimate_parasitics -global_routing
repair_timing -setup
repair_timing -hold -hold_margin 5
detailed_placement
global_route -start_incremental
global_route -end_incremental

detailed_route -output_drc $build_dir/reports/route_drc.rpt -bottom_routing_layer M2 -top_routing_layer M7

filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R}
global_connect
save_stage routed
