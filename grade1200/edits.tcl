# Threshold swaps on the paths that miss the setup margin at the slow corner. The
# kit's R, L and SL flavours of a cell share one footprint and pin layout, so a
# swap moves nothing and keeps every wire.
set setup_margin 10.0
set hold_floor 10.0

# the same cell in each faster flavour, fastest last
proc faster_masters {master} {
  if {![regexp {^(.*_ASAP7_75t_)(R|L|SL)$} $master -> base flavour]} {
    return {}
  }
  set order {R L SL}
  set faster {}
  foreach next [lrange $order [expr {[lsearch $order $flavour] + 1}] end] {
    if {[[ord::get_db] findMaster $base$next] ne "NULL"} {
      lappend faster $base$next
    }
  }
  return $faster
}

# worst hold slack of any path through a cell, over both modes and corners
proc hold_through {inst_name} {
  set pins [get_pins -of_objects [get_cells $inst_name] -filter "direction == output"]
  set worst 1e9
  foreach scene [lmap item [sta::scenes] { $item name }] {
    set paths [find_timing_paths -scenes $scene -path_delay min -through $pins -group_path_count 1]
    if {[llength $paths]} {
      set worst [expr {min($worst, [sta::time_sta_ui [[lindex $paths 0] slack]])}]
    }
  }
  return $worst
}

proc setup_at {pin} {
  set path [lindex [find_timing_paths -scenes slow -path_delay max -to $pin -group_path_count 1] 0]
  return [sta::time_sta_ui [$path slack]]
}

# Each cell of a short path, from its start, takes the fastest flavour that gains
# setup and leaves hold through it at the floor or where it was, until the
# endpoint meets the margin. A cell is tried once.
set swaps 0
set tried {}
foreach round {1 2 3 4 5} {
  set ends [find_timing_paths -scenes slow -path_delay max -group_path_count 1000000 -endpoint_path_count 1 \
    -slack_max $setup_margin -sort_by_slack]
  puts "swap: round $round, [llength $ends] endpoints under $setup_margin ps"
  if {![llength $ends]} {
    break
  }
  foreach path $ends {
    set end_pin [get_full_name [$path endpoint]]
    set cells {}
    foreach point [$path points] {
      set pin [$point pin]
      if {[$pin is_top_level_port]} continue
      set inst_name [get_full_name [get_cells -of_objects [get_pins [get_full_name $pin]]]]
      if {$inst_name ni $cells} {
        lappend cells $inst_name
      }
    }
    foreach inst_name $cells {
      if {[setup_at $end_pin] >= $setup_margin} break
      if {[dict exists $tried $inst_name]} continue
      dict set tried $inst_name 1
      set original [[[$block findInst $inst_name] getMaster] getName]
      set hold_before [hold_through $inst_name]
      set setup_before [setup_at $end_pin]
      foreach master [lreverse [faster_masters $original]] {
        replace_cell $inst_name $master
        set hold [hold_through $inst_name]
        set setup [setup_at $end_pin]
        if {$setup > $setup_before && ($hold >= $hold_floor || $hold >= $hold_before)} {
          puts [format "swap: %s %s to %s, setup %.1f to %.1f, hold %.1f to %.1f" $inst_name $original $master \
            $setup_before $setup $hold_before $hold]
          incr swaps
          break
        }
        replace_cell $inst_name $original
      }
    }
  }
}
puts "swap: $swaps cells"
