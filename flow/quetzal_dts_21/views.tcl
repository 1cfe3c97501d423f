source [file dirname [info script]]/setup.tcl

set view $::env(VIEW)
set views [expr {[info exists ::env(VIEW_OUT)] ? $::env(VIEW_OUT) : "$build_dir/views"}]
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]
set ::clock_tree_built 1

read_db $build_dir/final.odb

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # each mode's constraints, resolved at the corners that the flow repairs
  read_timing_libraries $corners
  read_spef $build_dir/final.spef
  read_sdc $::env(FUNC_SDC)
  write_sdc $views/$design.func.sdc
  set_mode shift
  read_sdc $sdc_shift
  write_sdc $views/$design.shift.sdc
} else {
  # one corner a session, timed without the ports' driving cells
  foreach lib [set ${view}_libs] {
    read_liberty $lib
  }
  read_liberty $macro_lib
  read_spef $build_dir/final.spef
  read_sdc $::env(MODEL_SDC)
  set_propagated_clock [all_clocks]
  set model_dir [expr {[info exists ::env(MODEL_OUT)] ? $::env(MODEL_OUT) : "$build_dir/timing_model"}]
  write_timing_model -library_name ${design}_$view $model_dir/${design}_$view.lib

  # The writer times AXI against core_clk and gives cfg_clk_out no arc. The
  # figures below time AXI from cfg_clk_out at its pin, as the budgets do, and
  # flow/axi_model.py puts them into the view. With the budgets and uncertainty
  # at zero, each check and late delay is the period less the slack.
  set axi_inputs [get_ports axi_* -filter "direction == input"]
  set axi_outputs [get_ports "axi_* irq" -filter "direction == output"]
  set_clock_uncertainty 0 [get_clocks {cfg_clk cfg_clk_out}]
  set_input_delay 0 -clock cfg_clk_out $axi_inputs
  set_output_delay 0 -clock cfg_clk_out $axi_outputs
  set cfg_period [get_property [get_clocks cfg_clk_out] period]
  set core_period [get_property [get_clocks core_clk] period]
  set loads {0 1.44 2.88 5.76 11.52 23.04 46.08 92.16}
  set figures [open $model_dir/${design}_$view.axi.txt w]
  puts $figures "corner $view"

  # input checks against cfg_clk_out at its pin
  foreach slew {0 10 20 40 80 160 320} {
    set_input_transition $slew $axi_inputs
    foreach port $axi_inputs {
      foreach rf {rise fall} {
        set setup [find_timing_paths -${rf}_from $port -path_delay max]
        set hold [find_timing_paths -${rf}_from $port -path_delay min]
        if {![llength $setup] || ![llength $hold]} continue
        puts $figures [format "check %s %g %s %.3f %.3f" [get_full_name $port] $slew $rf \
          [expr {$cfg_period - [get_property $setup slack]}] [expr {-[get_property $hold slack]}]]
      }
    }
  }
  set_input_transition 0 $axi_inputs

  # output delays from cfg_clk_out at its pin
  foreach load $loads {
    set_load $load $axi_outputs
    foreach port $axi_outputs {
      foreach rf {rise fall} {
        set late [find_timing_paths -${rf}_to $port -path_delay max]
        set early [find_timing_paths -${rf}_to $port -path_delay min]
        if {![llength $late] || ![llength $early]} continue
        puts $figures [format "output %s %g %s %.3f %.3f %.3f %.3f" [get_full_name $port] $load $rf \
          [expr {$cfg_period - [get_property $late slack]}] [get_property $port slew_max_$rf] \
          [get_property $early slack] [get_property $port slew_min_$rf]]
      }
    }
  }

  # cfg_clk_out from core_clk, last because it moves the load of cfg_clk_out
  # away from the constraints' 4 fF. Its fall follows the second core edge.
  foreach slew {0 20 40 80 160 320} {
    set_input_transition $slew [get_ports core_clk]
    foreach load $loads {
      set_load $load [get_ports cfg_clk_out]
      foreach rf {rise fall} offset [list 0 $core_period] {
        foreach edge {late early} minmax {max min} {
          puts $figures [format "clock_out %g %g %s %s %.3f %.3f" $slew $load $rf $edge \
            [expr {[get_property [get_ports cfg_clk_out] arrival_${minmax}_$rf] - $offset}] \
            [get_property [get_ports cfg_clk_out] slew_${minmax}_$rf]]
        }
      }
    }
  }
  close $figures
}
