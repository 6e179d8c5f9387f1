# Partition grid, after pdngen

source $::env(OBJECTS_DIR)/floorplan/band.tcl
source [file join [file dirname [info script]] grid_pin_edges.tcl]
