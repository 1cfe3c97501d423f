source [file dirname [info script]]/setup.tcl

load_stage routed
set ::clock_tree_built 1
set_propagated_clock [all_clocks]

# parasitics as sign-off extracted them, one corner
read_spef $::env(SPEF)

remove_fillers
global_route -start_incremental

# the edits of this round
source $::env(ECO_EDITS)

detailed_placement
global_route -end_incremental
detailed_route -bottom_routing_layer M2 -top_routing_layer M7

filler_placement {FILLERxp5_ASAP7_75t_R FILLER_ASAP7_75t_R DECAPx1_ASAP7_75t_R DECAPx2_ASAP7_75t_R}
global_connect
save_stage eco
