# Before the detailed route: the clock trunk nets, routed in a session of
# their own (route_trunks.tcl), are held while the rest is routed. Their
# guides go with the hold, so the global router's routes are read first,
# for the flow's check that global routing has run.
source [file join [file dirname [file normalize [info script]]] trunk_hold.tcl]
grt::have_routes
hold_trunks [trunk_nets [ord::get_db_block]]
