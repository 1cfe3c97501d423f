set ::clock_tree_built 1
source [file dirname [info script]]/corner_session.tcl

# worst hold and setup path to each AXI output and irq, against cfg_clk_out at its pin
set outputs [get_ports "axi_* irq" -filter "direction == output"]
if {![llength $outputs]} {
  error "no AXI outputs in $database"
}
foreach port [lsort -dictionary [lmap port $outputs { get_full_name $port }]] {
  set fields [list output $port]
  foreach delay {min max} {
    set paths [find_timing_paths -to [get_ports $port] -path_delay $delay]
    if {![llength $paths]} {
      lappend fields none none
      continue
    }
    set path [lindex $paths 0]
    lappend fields [format %.3f [get_property $path slack]] [get_full_name [get_property $path startpoint]]
  }
  puts $report [join $fields " "]
}
puts $report "end of outputs"
close $report
