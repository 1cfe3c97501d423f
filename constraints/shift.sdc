set shift_period 5000

# scan shift: test_mode selects core_clk in every clock mux
set_case_analysis 1 [get_ports test_mode]
# scan shift: scan_en selects the scan input of every flop and opens every clock gate
set_case_analysis 1 [get_ports scan_en]
# scan shift: the lane clocks are held still, since core_clk takes their place
set_case_analysis 0 [get_ports lane_clk*]

# core_clk, reaching every domain
create_clock -name core_clk -period $shift_period [get_ports core_clk]
set_clock_uncertainty -setup 150 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# derates
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAM has a typical view only, so it gets 10% instead of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]

# drive and load
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]

source /opt/signoff/sdc.tcl

# tester window on every port
set inputs [get_ports "rst_n lane*_data* lane*_valid lane*_marker lane*_up bin_* axi_* scan_in*" -filter "direction == input"]
set core_mean [at_mean_arrival core_clk]
set_input_delay {*}$core_mean -max 1000 $inputs
set_input_delay {*}$core_mean -min 0 $inputs
set_output_delay {*}$core_mean -max 1000 [all_outputs]
set_output_delay {*}$core_mean -min 0 [all_outputs]
