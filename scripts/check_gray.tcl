source [file dirname [info script]]/corner_session.tcl

set delay_limit 400.0
set spread_limit 150.0
set core_period [expr {[info exists ::env(GRAY_PERIOD)] ? $::env(GRAY_PERIOD) : ""}]
if {![string is double -strict $core_period] || $core_period <= 0} {
  error "GRAY_PERIOD \"$core_period\" is not a core period in ps"
}
set lanes {0 1 2 3}

# A register that two clocks reach is recorded once and then taken as the first.
proc clock_of {pin} {
  set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
  if {[llength $clocks] != 1 && ![dict exists $::shared_clocks $clocks]} {
    dict set ::shared_clocks $clocks [get_full_name $pin]
  }
  return [lindex $clocks 0]
}
set shared_clocks {}

# first synchronizer flops, grouped by synchronizer
set synchronizers {}
foreach cell [get_cells -quiet *.meta*] {
  set name [get_full_name $cell]
  if {![regexp {^(.*)\.meta(\[[0-9]+\])?[^.]*$} $name -> owner]} continue
  dict lappend synchronizers $owner $cell
}
note "synchronizers [dict size $synchronizers]"
if {[llength $spare_clock_pins]} {
  note "spare flops left out [llength $spare_clock_pins] (clock pins tied, no crossing)"
}

# Each bit of a pointer bus must come straight from one register of the other clock.
set failures {}
set buses {}
set flags {}
dict for {owner cells} $synchronizers {
  set bits {}
  foreach cell $cells {
    set data_pin [get_pins -of_objects $cell -filter "name == D"]
    set capture_pin [get_pins -of_objects $cell -filter "name == CLK"]
    if {![llength $data_pin] || ![llength $capture_pin]} continue
    set capture_clock [clock_of $capture_pin]
    set launches {}
    foreach start [get_fanin -to $data_pin -startpoints_only -flat] {
      if {![get_property $start is_register_clock]} continue
      if {[clock_of $start] ne $capture_clock} {
        lappend launches $start
      }
    }
    lappend bits [list $cell $data_pin $capture_pin $capture_clock $launches]
  }
  set sources [lsort -unique [lmap bit $bits { lmap launch [lindex $bit 4] { clock_of $launch } }]]
  if {[llength $bits] < 2 || [llength $sources] > 1 || ![llength [lindex $sources 0]]} {
    # single-bit flags from a lane clock are judged on their own below
    set flag_bits 0
    foreach bit $bits {
      lassign $bit cell data_pin capture_pin capture_clock launches
      if {[llength $launches] == 1 && [regexp {^lane_clk[0-3]$} [clock_of [lindex $launches 0]]] && $capture_clock eq "core_clk"} {
        lappend flags [list $owner $cell $data_pin [lindex $launches 0]]
        incr flag_bits
      }
    }
    note "synchronizer $owner bits [llength $bits] from [expr {[llength $sources] ? $sources : {no register}}] (not a pointer bus, flags judged: $flag_bits)"
    continue
  }
  dict set buses $owner $bits
}

# the two buses of each lane
set lane_buses {}
dict for {owner bits} $buses {
  set capture_clock [lindex $bits 0 3]
  set launch_clocks {}
  foreach bit $bits {
    lassign $bit cell data_pin capture_pin clock launches
    if {[llength $launches] != 1} {
      lappend failures "[get_full_name $data_pin] has [llength $launches] launch registers in another clock"
      continue
    }
    lappend launch_clocks [clock_of [lindex $launches 0]]
  }
  set launch_clocks [lsort -unique $launch_clocks]
  if {[llength $launch_clocks] != 1} {
    lappend failures "$owner is launched from [llength $launch_clocks] clocks"
    continue
  }
  set launch_clock [lindex $launch_clocks 0]
  if {$capture_clock eq "core_clk" && [regexp {^lane_clk([0-3])$} $launch_clock -> lane]} {
    set direction write
  } elseif {$launch_clock eq "core_clk" && [regexp {^lane_clk([0-3])$} $capture_clock -> lane]} {
    set direction read
  } else {
    lappend failures "$owner crosses from $launch_clock to $capture_clock, which no pointer does"
    continue
  }
  if {[dict exists $lane_buses $lane $direction]} {
    lappend failures "lane $lane has two $direction pointer buses: [dict get $lane_buses $lane $direction] and $owner"
    continue
  }
  dict set lane_buses $lane $direction $owner
}

# A delay runs from the launch clock pin to the D pin, as set_max_delay
# -ignore_clock_latency sees it, with the derates of the constraints. The spread
# adds each bit's launch and capture clock arrival, as the synchronizer sees it.
set worst_ratio 0.0
set worst_figure ""
proc judge {value limit figure} {
  if {$value / $limit > $::worst_ratio} {
    set ::worst_ratio [expr {$value / $limit}]
    set ::worst_figure [format "%s %.1f ps of %.1f" $figure $value $limit]
  }
  if {$value > $limit} {
    lappend ::failures [format "%s %.1f ps above %.1f" $figure $value $limit]
    return FAIL
  }
  return PASS
}

set bus_delay {}
foreach lane $lanes {
  foreach direction {write read} {
    if {![dict exists $lane_buses $lane $direction]} {
      lappend failures "lane $lane has no $direction pointer bus"
      continue
    }
    set owner [dict get $lane_buses $lane $direction]
    set delays {}
    set arrivals {}
    foreach bit [dict get $buses $owner] {
      lassign $bit cell data_pin capture_pin capture_clock launches
      set launch_pin [lindex $launches 0]
      set path [lindex [find_timing_paths -from $launch_pin -to $data_pin -path_delay max] 0]
      if {$path eq ""} {
        lappend failures "no timed path from [get_full_name $launch_pin] to [get_full_name $data_pin]"
        continue
      }
      set delay [sta::time_sta_ui [expr {[$path data_arrival_time] - [$path source_clk_latency]}]]
      set launch_arrival [get_property $launch_pin arrival_max_rise]
      set capture_arrival [get_property $capture_pin arrival_max_rise]
      lappend delays $delay
      lappend arrivals [expr {$launch_arrival + $delay - $capture_arrival}]
    }
    if {![llength $delays]} continue
    set delay [tcl::mathfunc::max {*}$delays]
    set spread [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
    dict set bus_delay $lane $direction $delay
    set delay_verdict [judge $delay $delay_limit "lane $lane $direction pointer delay"]
    set spread_verdict [judge $spread $spread_limit "lane $lane $direction pointer spread"]
    note [format "bus lane %d %s %s bits %d delay %.1f limit %.0f %s spread %.1f limit %.0f %s" \
      $lane $direction $owner [llength $delays] $delay $delay_limit $delay_verdict $spread $spread_limit $spread_verdict]
  }
}

# flags: the same delay as a pointer bit, against the same limit
set flag_count 0
foreach flag $flags {
  lassign $flag owner cell data_pin launch_pin
  set lane [string index [clock_of $launch_pin] end]
  set path [lindex [find_timing_paths -from $launch_pin -to $data_pin -path_delay max] 0]
  if {$path eq ""} {
    lappend failures "no timed path from [get_full_name $launch_pin] to [get_full_name $data_pin]"
    continue
  }
  set delay [sta::time_sta_ui [expr {[$path data_arrival_time] - [$path source_clk_latency]}]]
  set verdict [judge $delay $delay_limit "lane $lane flag [get_full_name $cell] delay"]
  note [format "flag lane %s %s from %s delay %.1f limit %.0f %s" \
    $lane [get_full_name $cell] [get_full_name [get_cells -of_objects $launch_pin]] $delay $delay_limit $verdict]
  incr flag_count
}
if {$flag_count != 8} {
  lappend failures "$flag_count flag crossings from the lane clocks, expected 8 (an overflow flag and a reset acknowledge a lane)"
}

# both crossings of a lane with the skew of both trees, without derates
unset_timing_derate
set core_skew [domain_skew core_clk]
foreach lane $lanes {
  if {![dict exists $bus_delay $lane write] || ![dict exists $bus_delay $lane read]} continue
  set lane_skew [domain_skew lane_clk$lane]
  set sum [expr {[dict get $bus_delay $lane write] + [dict get $bus_delay $lane read] + $lane_skew + $core_skew}]
  set verdict [judge $sum $core_period "lane $lane crossing sum"]
  note [format "lane %d write %.1f read %.1f lane_skew %.1f core_skew %.1f sum %.1f limit %.1f %s" \
    $lane [dict get $bus_delay $lane write] [dict get $bus_delay $lane read] $lane_skew $core_skew $sum $core_period $verdict]
}

note "not checked: the lane_up and reset synchronizers, which have no launch register, buffer words (held by their own max delay), and whether the Gray code changes one bit a step, which simulation covers"

dict for {clocks pin} $shared_clocks {
  lappend failures "registers are clocked by [join $clocks { and }], $pin among them"
}

foreach failure $failures {
  note "failure $failure"
}
note [format "verdict %s %.3f %s" [expr {[llength $failures] ? "FAIL" : "PASS"}] $worst_ratio $worst_figure]
close $report
