set ::clock_tree_built 1
source [file dirname [info script]]/corner_session.tcl

# worst path of each clock and each port group, setup at the slow corner and
# hold at the fast one as the caller picks them. A negative slack on any of
# these paths fails the session's verdict; a group with no path does not.
set side $::env(CHECK_SIDE)
set timed 0
set negative {}
set path_delay [expr {$side eq "setup" ? "max" : "min"}]
set detail [open $::env(CHECK_PATHS) w]

proc worst {label args} {
  set paths [find_timing_paths -path_delay $::path_delay -group_path_count 1 -sort_by_slack {*}$args]
  set best ""
  foreach path $paths {
    if {$best eq "" || [$path slack] < [$best slack]} {
      set best $path
    }
  }
  if {$best eq ""} {
    note "margin $label $::side none"
    return
  }
  set start [get_full_name [$best startpoint]]
  set end [get_full_name [$best endpoint]]
  set line [format "margin %s %s slack %.1f from %s to %s" $label $::side \
    [sta::time_sta_ui [$best slack]] $start $end]
  note $line
  incr ::timed
  if {[$best slack] < 0} {
    lappend ::negative [string range $line [string length "margin "] end]
  }
  puts $::detail "== $label"
  close $::detail
  report_checks -path_delay $::path_delay -from [$best startpoint] -to [$best endpoint] \
    -format full_clock_expanded -digits 4 >> $::env(CHECK_PATHS)
  set ::detail [open $::env(CHECK_PATHS) a]
}

# from the registers of each clock, as the clocks reach them under case
# analysis, to any endpoint that the same clock captures
foreach clock [lsort [lmap clock [all_clocks] { get_name $clock }]] {
  set pins [domain_clock_pins $clock]
  if {![llength $pins]} continue
  worst "clock $clock" -from $pins -to [get_clocks $clock]
}

# port groups
set port_groups {
  "lane inputs" input {lane*_data* lane*_valid lane*_marker}
  "lane_up inputs" input {lane*_up}
  "bin inputs" input {bin_*}
  "axi inputs" input {axi_*}
  "sample outputs" output {smp_*}
  "spectrum outputs" output {spec_*}
  "axi outputs" output {axi_* irq}
  "cfg_clk_out" output {cfg_clk_out}
  "scan outputs" output {scan_out*}
}
foreach {label direction patterns} $port_groups {
  set ports [get_ports -quiet $patterns -filter "direction == $direction"]
  if {![llength $ports]} {
    note "margin $label $side no ports"
    continue
  }
  if {$direction eq "input"} {
    worst $label -from $ports
  } else {
    worst $label -to $ports
  }
}
close $detail
foreach line $negative {
  note "negative $line"
}
note [format "verdict %s timed %d negative %d" [expr {[llength $negative] ? "FAIL" : "PASS"}] $timed [llength $negative]]
note "end of margins"
close $report
