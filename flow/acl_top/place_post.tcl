# After global placement: scan chains, then the test controls' trees
source [file join [file dirname [file normalize [info script]]] scan_stitch.tcl]
source [file join [file dirname [file normalize [info script]]] test_trees.tcl]
