source [file dirname [info script]]/setup.tcl

read_db $build_dir/global_place.odb

# The scan outputs have no counterpart in the RTL, so the copy for the
# equivalence check leaves them out.
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog $::env(EQUIV_NETLIST)
