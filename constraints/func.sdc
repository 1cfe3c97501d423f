set core_period 888.9
set lane_period 3555.6

# the output pin of the first gate that drives a net through buffers and inverters
proc gate_before {net} {
  while 1 {
    set pin [get_pins -of_objects $net -filter "direction == output"]
    set cell [get_cells -of_objects $pin]
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] > 1} {
      return $pin
    }
    set net [get_nets -of_objects $inputs]
  }
}

# data inputs of the first synchronizer stages of one clock, by name
proc synchronizer_inputs {clock pattern} {
  set found {}
  foreach cell [get_cells -quiet $pattern] {
    set clock_pin [get_pins -of_objects $cell -filter "name == CLK"]
    if {![llength $clock_pin]} continue
    set clocks [lmap item [get_property $clock_pin clocks] { get_property $item full_name }]
    if {$clock in $clocks} {
      lappend found [get_pins -of_objects $cell -filter "name == D"]
    }
  }
  if {![llength $found]} {
    error "synchronizer_inputs: no $pattern on $clock"
  }
  return $found
}

# function: test_mode leaves every clock mux on its functional clock
set_case_analysis 0 [get_ports test_mode]
# function: scan_en is low, so every flop takes its functional data
set_case_analysis 0 [get_ports scan_en]
# function: the scan inputs reach only scan data pins, and are held low
set_case_analysis 0 [get_ports scan_in*]

# core_clk
create_clock -name core_clk -period $core_period [get_ports core_clk]
set_clock_uncertainty -setup 26.7 [get_clocks core_clk]
set_clock_uncertainty -hold 8 [get_clocks core_clk]

# cfg_clk
# The divided clock is defined on the clock mux behind the divider register, because
# the tree builder fails on a clock defined at a register output.
create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 \
  [gate_before [get_nets cfg_clk_out]]
set_clock_uncertainty -setup 53.4 [get_clocks cfg_clk]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk]

create_generated_clock -name cfg_clk_out -source [gate_before [get_nets cfg_clk_out]] \
  -divide_by 1 [get_ports cfg_clk_out]
set_clock_uncertainty -setup 53.4 [get_clocks cfg_clk_out]
set_clock_uncertainty -hold 8 [get_clocks cfg_clk_out]

# lane_clk0 to lane_clk3
foreach lane {0 1 2 3} {
  create_clock -name lane_clk$lane -period $lane_period [get_ports lane_clk$lane]
  set_clock_uncertainty -setup 106.7 [get_clocks lane_clk$lane]
  set_clock_uncertainty -hold 8 [get_clocks lane_clk$lane]
}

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

# west lanes, timed from the lane clock at its pin
foreach lane {0 1 2 3} {
  set ports [get_ports "lane${lane}_data* lane${lane}_valid lane${lane}_marker"]
  set_input_delay -clock lane_clk$lane -max 1400 $ports
  set_input_delay -clock lane_clk$lane -min 200 $ports
}

# east samples and bins
set core_mean [at_mean_arrival core_clk]
set_input_delay {*}$core_mean -max 320 [get_ports bin_*]
set_input_delay {*}$core_mean -min 0 [get_ports bin_*]
set_output_delay {*}$core_mean -max 320 [get_ports smp_*]
set_output_delay {*}$core_mean -min 0 [get_ports smp_*]

# north spectrum
set_output_delay {*}$core_mean -max 440 [get_ports spec_*]
set_output_delay {*}$core_mean -min 0 [get_ports spec_*]

# south AXI, timed from cfg_clk_out at its pin
set axi_inputs [get_ports axi_* -filter "direction == input"]
set axi_outputs [get_ports "axi_* irq" -filter "direction == output"]
set_input_delay -clock cfg_clk_out -max 980 $axi_inputs
set_input_delay -clock cfg_clk_out -min 0 $axi_inputs
set_output_delay -clock cfg_clk_out -max 980 $axi_outputs
set_output_delay -clock cfg_clk_out -min 0 $axi_outputs

# lane crossings
foreach lane {0 1 2 3} {
  # The deskew start rule needs a lane's write-pointer and read-pointer crossings
  # plus the clock skew inside each domain to stay under one core period
  # (2 x 350 + 2 x 80 < 888.9), so each Gray pointer bus is held to 350 ps from
  # its launch flop, inside the pointer bus bound of 400 ps.
  set_max_delay 350 -ignore_clock_latency -from [get_clocks lane_clk$lane] \
    -to [synchronizer_inputs core_clk "lanes?$lane?.reader.write_sync.meta*"]
  set_max_delay 350 -ignore_clock_latency -from [get_clocks core_clk] \
    -to [synchronizer_inputs lane_clk$lane "lanes?$lane?.writer.read_sync.meta*"]

  # The overflow flag and the reset acknowledge go through two-flop synchronizers
  # and keep the 400 ps bound from their launch flop.
  set_max_delay 400 -ignore_clock_latency -from [get_clocks lane_clk$lane] \
    -to [synchronizer_inputs core_clk "lanes?$lane?.reader.overflow_sync.meta* resets.acknowledge_sync.meta?$lane?*"]

  # Buffer words are read only after their pointer has passed the synchronizer, so
  # every other crossing must settle within one core period.
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks lane_clk$lane] \
    -to [get_clocks core_clk]
  set_max_delay $core_period -ignore_clock_latency -from [get_clocks core_clk] \
    -to [get_clocks lane_clk$lane]

  # The lane clocks have no fixed phase to core_clk, so no hold relation exists.
  set_false_path -hold -from [get_clocks lane_clk$lane] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks core_clk] -to [get_clocks lane_clk$lane]
}

# asynchronous inputs
# rst_n and the lane lock inputs have no clock. They are held to one core period, so
# that the reset reaches every domain, and a lock change its synchronizer, in one cycle.
set async_inputs [get_ports "rst_n lane*_up"]
set_max_delay $core_period -ignore_clock_latency -from $async_inputs
set_false_path -hold -from $async_inputs

