source [file dirname [info script]]/setup.tcl

set ::clock_tree_built 1
load_stage routed 1 $corners
propagate_clocks
add_macro_hold_margin

# parasitics as sign-off extracted them, one file for each corner
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

remove_fillers
global_route -start_incremental

# the edits of this round
source $::env(ECO_EDITS)

detailed_placement
global_route -end_incremental
detailed_route -output_drc $build_dir/reports/eco_drc.rpt \
  -bottom_routing_layer [lindex [split $signal_layers -] 0] \
  -top_routing_layer [lindex [split $signal_layers -] 1]

filler_placement $fill_cells
check_placement -verbose
save_stage eco
