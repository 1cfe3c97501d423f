source [file dirname [info script]]/corner_session.tcl

set insertion_limits {core_clk 350 cfg_clk 420 lane_clk0 350 lane_clk1 350 lane_clk2 350 lane_clk3 350}
set skew_limit 80
set sram_count 8

# A tree that was never built leaves hundreds of sinks on one net.
set max_leaf_sinks 200

# Insertion and skew describe the tree, so the OCV derates stay out.
unset_timing_derate

# True where a clock gate stands on the way from the pin back to its clock's
# source, through buffers and inverters.
set gate_of_net {}
proc behind_gate {pin} {
  global gate_of_net
  set net [get_nets -of_objects $pin]
  set path {}
  set found 0
  for {set level 0} {$level < 40} {incr level} {
    set name [get_full_name $net]
    if {[dict exists $gate_of_net $name]} {
      set found [dict get $gate_of_net $name]
      break
    }
    lappend path $name
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {![llength $drivers]} break
    set cell [get_cells -of_objects [lindex $drivers 0]]
    if {[string match ICG* [get_property $cell ref_name]]} {
      set found 1
      break
    }
    set inputs [get_pins -of_objects $cell -filter "direction == input"]
    if {[llength $inputs] != 1} break
    set net [get_nets -of_objects $inputs]
  }
  foreach name $path {
    dict set gate_of_net $name $found
  }
  return $found
}

set failures {}
set sram_pins [get_pins -of_objects [get_cells -hierarchical * -filter "ref_name == fakeram7_2048x39"] -filter "name == clk"]
if {[llength $sram_pins] != $sram_count} {
  lappend failures "[llength $sram_pins] SRAM clock pins found, expected $sram_count"
}

# registers that more than one clock reaches, or none
dict for {clocks pins} $clock_domains {
  if {[llength $clocks] > 1} {
    lappend failures "[llength $pins] registers are clocked by [join $clocks { and }], [get_full_name [lindex $pins 0]] among them"
  } elseif {![llength $clocks]} {
    lappend failures "[llength $pins] registers have no clock, [get_full_name [lindex $pins 0]] among them"
  }
}
foreach clock [dict keys $insertion_limits] {
  if {![llength [get_clocks -quiet $clock]]} {
    lappend failures "$clock is not defined"
  }
}

foreach pin $clock_generators {
  note "clock generator $pin (part of a tree, not judged)"
}

# free spare flops, left out of the domains, and spare flops in use, kept in them
if {[llength $spare_clock_pins]} {
  note "spare flops left out [llength $spare_clock_pins] (clock pins tied)"
}
if {[llength $used_spare_clock_pins]} {
  note "spare flops in use [llength $used_spare_clock_pins] (in their domains), [get_full_name [lindex $used_spare_clock_pins 0]] among them"
  foreach pin $used_spare_clock_pins {
    note "  in use [get_full_name $pin] [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]"
  }
}

# A spare flop that a clock reaches is in use, so leaving it out would hide a
# register from insertion and skew.
set clocked_spares [lmap pin $spare_clock_pins { if {[llength [get_property $pin clocks]]} { set pin } else continue }]
if {[llength $clocked_spares]} {
  lappend failures "[llength $clocked_spares] spare flops left out that a clock reaches, [get_full_name [lindex $clocked_spares 0]] among them"
}

# cfg_clk_out is a port clock and should reach no register.
set forwarded [domain_clock_pins cfg_clk_out]
note "domain cfg_clk_out registers [llength $forwarded] (a port clock, not judged)"
if {[llength $forwarded]} {
  lappend failures "cfg_clk_out reaches [llength $forwarded] registers"
}

# cfg_clk counts from the core_clk port, through the divider and its clock mux.
set worst_ratio 0.0
set worst_figure ""
foreach clock [dict keys $insertion_limits] {
  if {![llength [get_clocks -quiet $clock]]} continue
  set pins [domain_clock_pins $clock]
  if {![llength $pins]} {
    lappend failures "$clock reaches no register"
    continue
  }
  set srams 0
  set leaf_sinks 0
  foreach pin $pins {
    if {[get_property [get_cells -of_objects $pin] ref_name] eq "fakeram7_2048x39"} {
      incr srams
    }
    set on_net [llength [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"]]
    set leaf_sinks [expr {max($leaf_sinks, $on_net)}]
  }
  if {$clock eq "core_clk" && $srams != $sram_count} {
    lappend failures "core_clk reaches $srams of $sram_count SRAM clock pins"
  }
  if {$leaf_sinks > $max_leaf_sinks} {
    lappend failures "$clock has $leaf_sinks sinks on one net, so no tree was built"
  }

  lassign [arrival_range $pins] early early_pin late late_pin
  set skew [expr {$late - $early}]
  set insertion_limit [dict get $insertion_limits $clock]
  set verdict PASS
  if {$late > $insertion_limit} {
    set verdict FAIL
    lappend failures [format "%s insertion %.1f ps above %d" $clock $late $insertion_limit]
  }
  if {$skew > $skew_limit} {
    set verdict FAIL
    lappend failures [format "%s skew %.1f ps above %d" $clock $skew $skew_limit]
  }
  note [format "domain %s registers %d srams %d insertion_min %.1f insertion_max %.1f limit %d skew %.1f limit %d largest_leaf %d %s" \
    $clock [llength $pins] $srams $early $late $insertion_limit $skew $skew_limit $leaf_sinks $verdict]
  note "  earliest $early_pin"
  note "  latest $late_pin"

  # registers behind clock gates against the rest of the domain
  set gated {}
  set open {}
  foreach pin $pins {
    if {[behind_gate $pin]} {
      lappend gated $pin
    } else {
      lappend open $pin
    }
  }
  if {[llength $gated] && [llength $open]} {
    lassign [arrival_range $gated] gated_early - gated_late -
    lassign [arrival_range $open] open_early - open_late -
    set apart [expr {max($gated_late - $open_early, $open_late - $gated_early)}]
    note [format "  gated %d insertion %.1f to %.1f, ungated %d insertion %.1f to %.1f, skew between them %.1f limit %d" \
      [llength $gated] $gated_early $gated_late [llength $open] $open_early $open_late $apart $skew_limit]
  }

  foreach {figure value limit} [list insertion $late $insertion_limit skew $skew $skew_limit] {
    if {$value / $limit > $worst_ratio} {
      set worst_ratio [expr {$value / $limit}]
      set worst_figure [format "%s %s %.1f ps of %d" $clock $figure $value $limit]
    }
  }
}

note "not checked: shift mode, falling edges, clock slew and hold, which sign-off times, and the insertion of cfg_clk_out at its port"

foreach failure $failures {
  note "failure $failure"
}
note [format "verdict %s %.3f %s" [expr {[llength $failures] ? "FAIL" : "PASS"}] $worst_ratio $worst_figure]
close $report
