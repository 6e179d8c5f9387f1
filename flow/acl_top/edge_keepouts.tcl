# M7 off the edges that face a side strip
# An M7 wire just inside such an edge can reach the strip only by dropping
# to M6, and its V6 then lands on the copy's M6 blockage: top-route-11 ended
# with twelve such shorts at column 3's east edge. M7 keeps 1 um (about two
# gcells) off these edges, so the global router turns into the strip first.
# The ECO sources this too, on databases routed before it existed, so a
# keep-out that is already there is not made twice.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set part_name acl_part
set edge_keepout [ord::microns_to_dbu 1.0]
set copies {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $part_name } {
    lappend copies [$inst getBBox]
  }
}
set west_edge [tcl::mathfunc::min {*}[lmap box $copies { $box xMin }]]
set east_edge [tcl::mathfunc::max {*}[lmap box $copies { $box xMax }]]
set m7 [$tech findLayer M7]
set existing {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] eq $m7 } {
    lappend existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set wanted {}
foreach box $copies {
  if { [$box xMin] == $west_edge } {
    lappend wanted [list [$box xMin] [$box yMin] [expr { [$box xMin] + $edge_keepout }] [$box yMax]]
  }
  if { [$box xMax] == $east_edge } {
    lappend wanted [list [expr { [$box xMax] - $edge_keepout }] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set keepouts 0
foreach rect $wanted {
  if { $rect ni $existing } {
    odb::dbObstruction_create $block $m7 {*}$rect
    incr keepouts
  }
}
utl::info FLW 9104 "$keepouts M7 keep-outs made along the copies' strip edges, [expr { [llength $wanted] - $keepouts }] there already"
