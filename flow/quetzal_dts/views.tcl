source [file dirname [info script]]/setup.tcl

set view $::env(VIEW)
set views $build_dir/views
set typical_libs [lmap lib $slow_libs { string map {_SS_ _TT_} $lib }]
set ::clock_tree_built 1

read_db $build_dir/final.odb

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef

  # each mode's constraints, resolved at the corners that the flow repairs
  read_timing_libraries $corners
  read_spef $build_dir/final.spef
  read_sdc $sdc_func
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
  write_timing_model -library_name ${design}_$view $views/${design}_$view.lib
}
