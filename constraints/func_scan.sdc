# scan ports in function, for the layout flow after stitching
# The chains are stitched after placement in a fixed order: chains 0 to 3 hold the
# lanes, chain 4 the cfg_clk flops and chains 5 to 15 the core_clk flops. Each scan
# port is timed against the clock of its own chain.
set chain_clocks {lane_clk0 lane_clk1 lane_clk2 lane_clk3 cfg_clk}
foreach clock [concat $chain_clocks core_clk] {
  set scan_outside($clock) [at_mean_arrival $clock]
}
for {set chain 0} {$chain < 16} {incr chain} {
  set clock [expr {$chain < 5 ? [lindex $chain_clocks $chain] : "core_clk"}]
  set outside $scan_outside($clock)
  set_input_delay {*}$outside -max 0 [get_ports "scan_in\[$chain\]"]
  set_input_delay {*}$outside -min 0 [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$outside -max 0 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$outside -min 0 [get_ports "scan_out\[$chain\]"]
}
