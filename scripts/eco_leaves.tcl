set ::clock_tree_built 1
source [file dirname [info script]]/corner_session.tcl

# The paths of a metal-only round: every path launched or captured by a register
# on a clock leaf that the round touched, every path through a net that it added,
# and the clock arrival at every sink of those leaves. Setup at the slow corner
# and hold at the fast one, as the caller picks them.
set side $::env(CHECK_SIDE)
set path_delay [expr {$side eq "setup" ? "max" : "min"}]
set leaves $::env(ECO_LEAVES)
note "side $side"

proc worst_slack {args} {
  set paths [find_timing_paths -path_delay $::path_delay -group_path_count 1 -sort_by_slack {*}$args]
  set best ""
  foreach path $paths {
    if {$best eq "" || [$path slack] < [$best slack]} {
      set best $path
    }
  }
  if {$best eq ""} {
    return "none"
  }
  return [format "%.1f %s %s" [sta::time_sta_ui [$best slack]] [get_full_name [$best startpoint]] \
    [get_full_name [$best endpoint]]]
}

# A leaf's sinks are named by cell, so that the two databases, one with more sinks
# than the other, are compared over the same registers.
foreach leaf $leaves {
  set net [get_nets -quiet $leaf]
  if {![llength $net]} {
    error "eco_leaves: no net $leaf"
  }
  set clock_pins [get_pins -quiet -of_objects $net -filter "direction == input"]
  if {![llength $clock_pins]} {
    error "eco_leaves: $leaf has no sinks"
  }
  foreach pin $clock_pins {
    set cell [get_full_name [get_cells -of_objects $pin]]
    note [format "arrival %s %s early %.1f late %.1f" $leaf $cell \
      [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise]]
    set cells [get_cells -of_objects $pin]
    note "launch $leaf $cell [worst_slack -from $pin]"
    set data_pins [get_pins -quiet -of_objects $cells -filter "direction == input && is_clock == 0"]
    if {[llength $data_pins]} {
      note "capture $leaf $cell [worst_slack -to $data_pins]"
    }
  }
}

# the worst path into each spare register on a leaf, in full
if {[info exists ::env(CHECK_PATHS)]} {
  set paths [open $::env(CHECK_PATHS) w]
  close $paths
  foreach leaf $leaves {
    foreach pin [get_pins -quiet -of_objects [get_nets $leaf] -filter "direction == input"] {
      set cell [get_cells -of_objects $pin]
      if {![string match spare_* [get_full_name $cell]]} continue
      report_checks -path_delay $path_delay -to [get_pins -of_objects $cell -filter "direction == input && is_clock == 0"] \
        -format full_clock_expanded -fields {slew cap} -digits 1 >> $::env(CHECK_PATHS)
    }
  }
}

# nets that the round added
foreach net [get_nets -quiet eco14_*] {
  note "through [get_full_name $net] [worst_slack -through $net]"
}
note "end of eco leaves"
close $report
