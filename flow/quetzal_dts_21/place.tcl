source [file dirname [info script]]/setup.tcl

load_stage global_place

# port buffers and electrical repair, scan_en tree included
# test_mode stays under case analysis here, so its net is buffered on request:
# it reaches the five clock muxes from the south edge.
buffer_ports -inputs -outputs
estimate_parasitics -placement
repair_design -case_ports

# The worst paths before this step started at x1 flops and inverters on 10 to 20 fF,
# so drivers are sized for setup here rather than judged unsized.
repair_timing -setup

detailed_placement
check_placement -verbose

estimate_parasitics -placement
save_stage placed
report_stage placed
report_failing_units placed -44
