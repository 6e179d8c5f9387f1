# After the detailed route: the clock trunk nets, held since their own
# route (route_trunks.tcl), take their wires back
source [file join [file dirname [file normalize [info script]]] trunk_hold.tcl]
release_trunks [ord::get_db_block]
