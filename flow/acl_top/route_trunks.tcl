# Clock trunks first: a detailed route of the trunk nets alone
#
# In one route with the whole design, the router moves trunk wire off the
# trunk layers wherever the channel's M6 is crowded beside the power straps.
# Here the trunk nets are routed on their global-route guides with no other
# signal net present. The flow's own detailed route reads the database
# written here and holds them while it routes everything else
# (route_hold.tcl before it, route_release.tcl after).
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source [file join [file dirname [file normalize [info script]]] trunk_hold.tcl]

set block [ord::get_db_block]
set trunks [trunk_nets $block]
set trunk_names [dict create]
foreach net $trunks {
  dict set trunk_names [$net getName] 1
}

# Every other signal net sits this route out without its guides, which are
# kept aside and given back after the route: the router leaves a net without
# guides unrouted. Made special instead, such nets stopped the router on
# their guides (DRT-0218), and without guides it crashed writing the pins'
# access points.
set benched {}
set guides [dict create]
foreach net [$block getNets] {
  if { [$net isSpecial] || [dict exists $trunk_names [$net getName]] } {
    continue
  }
  set kept {}
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    lappend kept [list [$guide getLayer] [$guide getViaLayer] \
      [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] [$guide isCongested] \
      [$guide isConnectedToTerm] [$guide isJumper]]
  }
  dict set guides [$net getName] $kept
  $net clearGuides
  lappend benched $net
}
utl::info FLW 9194 "[llength $trunks] clock trunk nets routed first, [llength $benched] nets left for later"

set_propagated_clock [all_clocks]
detailed_route -output_drc $::env(REPORTS_DIR)/5_2_route_trunks_drc.rpt -verbose 1
foreach net $trunks {
  if { [$net getWire] eq "NULL" } {
    utl::error FLW 9195 "Clock trunk net [$net getName] has no wire after its route"
  }
}
foreach net $benched {
  if { [$net getWire] ne "NULL" } {
    utl::error FLW 9197 "Net [$net getName] was routed with the clock trunks"
  }
}

utl::info FLW 9196 "Clock trunk nets routed; guides given back to the other nets"
foreach net $benched {
  foreach kept [dict get $guides [$net getName]] {
    lassign $kept layer via_layer box congested to_term jumper
    set guide [odb::dbGuide_create $net $layer $via_layer [odb::new_Rect {*}$box] $congested]
    $guide setIsConnectedToTerm $to_term
    $guide setIsJumper $jumper
  }
}

file mkdir $::env(ACL_TRUNK_DIR)
write_db $::env(ACL_TRUNK_DIR)/5_1_grt.odb
file copy -force $::env(RESULTS_DIR)/5_1_grt.sdc $::env(ACL_TRUNK_DIR)/5_1_grt.sdc
