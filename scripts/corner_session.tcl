set root [file normalize [file dirname [info script]]/..]
source $root/flow/lib/spares.tcl
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set database $::env(CHECK_DB)
set parasitics $::env(CHECK_SPEF)
set corner $::env(CHECK_CORNER)
set report_file $::env(CHECK_OUT)

# libraries of the corner
set corner_tags {slow SS typical TT fast FF}
if {![dict exists $corner_tags $corner]} {
  error "unknown corner $corner, expected one of [dict keys $corner_tags]"
}
set tag [dict get $corner_tags $corner]
foreach vt {RVT LVT SLVT} {
  read_liberty $lib_dir/asap7sc7p5t_AO_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_INVBUF_${vt}_${tag}_nldm_220122.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_OA_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${tag}_nldm_211120.lib.gz
  read_liberty $lib_dir/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_220123.lib
}

# The SRAM has one view, which serves every corner.
read_liberty $lib_dir/fakeram7_2048x39.lib

# layout
if {[file extension $database] eq ".odb"} {
  read_db $database
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {R L SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram7_2048x39.lef
  read_def $database
}

# Without extracted parasitics the wires are estimated from placement, which is
# good for developing a check and never for judging a layout.
if {$parasitics ne ""} {
  read_spef $parasitics
  set parasitics_note "extracted ([file tail $parasitics])"
} else {
  source $platform/setRC.tcl
  estimate_parasitics -placement
  set parasitics_note "estimated from placement"
}
# The constraints come after the parasitics, since their port budgets count
# from the clock arrivals at the moment that they are read.
# A constraint file that sign-off wrote back (effective.sdc) gives times in ns.
set sdc_file [expr {[info exists ::env(CHECK_SDC)] ? $::env(CHECK_SDC) : "$root/constraints/func.sdc"}]
if {[file tail $sdc_file] eq "effective.sdc"} {
  set_cmd_units -time ns
  read_sdc $sdc_file
  set_cmd_units -time ps
} else {
  read_sdc $sdc_file
}
set_propagated_clock [all_clocks]

# the layout program's timer settings that make it time as sign-off does
source $root/tools/timing.tcl

set report [open $report_file w]
puts $report "corner $corner"
puts $report "database $database"
puts $report "parasitics $parasitics_note"

proc note {text} {
  puts $::report $text
  puts $text
}

# Registers that make a generated clock (the cfg_clk divider) are part of its tree
# and are clocked early on purpose, so they belong to no domain.
set clock_generators {}
foreach clock [all_clocks] {
  if {![get_property $clock is_generated]} continue
  foreach source [get_property $clock sources] {
    foreach start [get_fanin -to $source -startpoints_only -flat] {
      if {[get_property $start is_register_clock]} {
        lappend clock_generators [get_full_name $start]
      }
    }
  }
}
set clock_generators [lsort -unique $clock_generators]

# Register clock pins, the SRAMs included and the clock gates left out, keyed by
# the clocks that reach each pin. all_registers -clock is not used for this,
# because it also follows arcs that case analysis has blocked.
# Free spare flops have their clock pins tied, so they belong to no domain and
# are listed in spare_clock_pins. A spare flop in use is a register like any other
# and is listed in used_spare_clock_pins as well. Any other register without a
# clock stays in the domain {}.
set clock_domains {}
set spare_clock_pins {}
set used_spare_clock_pins {}
set block [ord::get_db_block]
foreach pin [all_registers -clock_pins -edge_triggered] {
  if {[get_full_name $pin] in $clock_generators} continue
  set clocks [lsort [lmap clock [get_property $pin clocks] { get_name $clock }]]
  set cell_name [get_full_name [get_cells -of_objects $pin]]
  if {[string match spare_* $cell_name]} {
    set inst [$block findInst $cell_name]
    if {$inst ne "NULL" && [spare_free $inst]} {
      lappend spare_clock_pins $pin
      continue
    }
    lappend used_spare_clock_pins $pin
  }
  dict lappend clock_domains $clocks $pin
}

proc domain_clock_pins {clock} {
  if {[dict exists $::clock_domains $clock]} {
    return [dict get $::clock_domains $clock]
  }
  return {}
}

# earliest and latest rising clock arrival over pins in ps, with those pins
proc arrival_range {pins} {
  set early {}
  set late {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_min_rise]
    if {$early eq "" || $arrival < [lindex $early 0]} {
      set early [list $arrival [get_full_name $pin]]
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$late eq "" || $arrival > [lindex $late 0]} {
      set late [list $arrival [get_full_name $pin]]
    }
  }
  return [list {*}$early {*}$late]
}

# clock skew of one domain, in ps, once the derates are removed
proc domain_skew {clock} {
  lassign [arrival_range [domain_clock_pins $clock]] early early_pin late late_pin
  return [expr {$late - $early}]
}
