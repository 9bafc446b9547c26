# The grade keeps the compact sequencer's outline, pins and repair.
source [file join [file dirname [info script]] .. compact rdl_sequencer.tcl]
