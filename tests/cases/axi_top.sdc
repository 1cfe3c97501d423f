# core_clk
create_clock -name core_clk -period $::env(AXI_PERIOD) [get_ports core_clk]
set_clock_uncertainty -setup $::env(AXI_CORE_UNCERTAINTY) [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# function
set_case_analysis 0 [get_ports test_mode]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_in*]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
