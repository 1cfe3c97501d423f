set keep_units 1
source [file dirname [info script]]/synth.tcl
