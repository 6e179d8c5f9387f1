# After the detailed route: the held clock trunk nets (route_hold.tcl) take
# their wires back
source [file join [file dirname [file normalize [info script]]] trunk_hold.tcl]
release_trunks [ord::get_db_block]
