set root [file normalize [file dirname [info script]]/..]
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set corner $::env(AXI_CORNER)
set view $::env(AXI_VIEW)
set report_file $::env(AXI_OUT)

# libraries of the corner
set tag [dict get {slow SS typical TT fast FF} $corner]
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# the block as its timing model, or flat as its netlist and parasitics
if {$view eq "model"} {
  read_liberty $::env(AXI_MODEL)
  read_verilog $::env(AXI_TOP)
  link_design axi_top
} elseif {$view eq "flat"} {
  read_liberty $lib_dir/fakeram7_2048x39.lib
  read_verilog $::env(AXI_NETLIST)
  read_verilog $::env(AXI_TOP)
  link_design axi_top
  read_spef -path block $::env(AXI_SPEF)
} else {
  error "unknown view $view, expected model or flat"
}

# clock figures in ps, which the constraints read too
foreach name {AXI_PERIOD AXI_CORE_UNCERTAINTY AXI_CFG_UNCERTAINTY} {
  set value [expr {[info exists ::env($name)] ? $::env($name) : ""}]
  if {![string is double -strict $value] || $value < 0} {
    error "$name \"$value\" is not a time in ps"
  }
}
read_sdc $root/tests/cases/axi_top.sdc

# The model holds the block's own derates, so the top's are taken off it, and
# the master's clock is divided from core_clk on the block's pin. Flat, cfg_clk
# and the master's clock are defined as the block's function constraints define
# them. Divided from core_clk instead, the master's clock got no reconvergence
# credit against cfg_clk from the router.
if {$view eq "model"} {
  set_timing_derate -early 1.0 -cell_delay [get_lib_cells */quetzal_dts]
  set_timing_derate -late 1.0 -cell_delay [get_lib_cells */quetzal_dts]
  create_generated_clock -name master_clock -source [get_ports core_clk] -divide_by 2 [get_pins block/cfg_clk_out]
} else {
  set mux_output [get_pins {block/cfg_clock.select/Y}]
  create_generated_clock -name cfg_clk -source [get_ports core_clk] -divide_by 2 $mux_output
  set_clock_uncertainty -setup $::env(AXI_CFG_UNCERTAINTY) [get_clocks cfg_clk]
  set_clock_uncertainty -hold 8 [get_clocks cfg_clk]
  create_generated_clock -name master_clock -source $mux_output -divide_by 1 [get_pins block/cfg_clk_out]
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram7_2048x39]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram7_2048x39]
}
set_clock_uncertainty -setup $::env(AXI_CFG_UNCERTAINTY) [get_clocks master_clock]
set_clock_uncertainty -hold 8 [get_clocks master_clock]
set_propagated_clock [all_clocks]

# The model's AXI figures hold for the constraints' 4 fF on cfg_clk_out. A load
# given here tops the root's pin up to it, so that both views see that load.
if {$::env(AXI_CLOCK_LOAD) ne ""} {
  set root_pin [get_lib_pins */[get_property [get_cells master_root] ref_name]/A]
  set_load [expr {$::env(AXI_CLOCK_LOAD) - [get_property $root_pin capacitance]}] [get_nets cfg_clk_out]
}

# worst setup and hold slack of each master register, with the far end of each path
set lines {}
foreach cell [get_cells {launch_* capture_*}] {
  set name [get_full_name $cell]
  if {[string match launch_* $name]} {
    set options [list -from $cell]
    set far endpoint
  } else {
    set options [list -to [get_pins -of_objects $cell -filter "direction == input && name == D"]]
    set far startpoint
  }
  set slacks {}
  set ends {}
  foreach delay {max min} {
    set paths [find_timing_paths {*}$options -path_delay $delay]
    if {[llength $paths]} {
      set path [lindex $paths 0]
      lappend slacks [format %.3f [get_property $path slack]]
      lappend ends [get_full_name [get_property $path $far]]
    } else {
      lappend slacks none
      lappend ends none
    }
  }
  lappend lines "$name [join $slacks { }] [join $ends { }]"
}

# The master's clock insertion after cfg_clk_out is taken late, as its hold
# checks see it, with the largest hold time of its capture registers. Pin
# arrivals are read after the searches above, because OpenSTA 3.1.0 crashes
# on them before the timing is up to date.
set root_input [get_pins master_root/A]
set insertion 0
foreach pin [get_pins {launch_*/CLK capture_*/CLK}] {
  set delay [expr {[get_property $pin arrival_max_rise] - [get_property $root_input arrival_max_rise]}]
  set insertion [expr {max($insertion, $delay)}]
}
set hold_time 0
foreach pin [get_pins capture_*/D] {
  foreach path [find_timing_paths -to $pin -path_delay min] {
    set hold_time [expr {max($hold_time, [sta::time_sta_ui [$path margin]])}]
  }
}

set report [open $report_file w]
puts $report "corner $corner"
puts $report "view $view"
puts $report [format "clock %.3f %.3f" $insertion $hold_time]
puts $report [join $lines "\n"]
close $report
