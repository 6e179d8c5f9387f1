# Partition, before global routing
source [file join [file dirname [file dirname [file normalize [info script]]]] common grt_pre.tcl]

# Repair after global routing keeps 30% of slew in hand
# With the placement's 20%, three pins of part-route-12 came to 100.4 ps
# once routed, against the limit of 100.
set ::env(SLEW_MARGIN) 30

# M5 kept off the SRAMs
# The SRAM pins are 24 nm squares on M4 at the macro's edge, and the macro
# obstructs M1 to M4 everywhere else, so a pin can be reached only by an M4
# wire leaving it outward. M5 over a macro reaches nothing, but the router
# ran vertical wires there beside the pin edge and dropped V4 onto the pin
# or onto the obstruction behind it, whose M4 pad shorted to the macro at
# bank 2 in every route since part-route-7. Blocking M5 over each macro and
# 0.1 um beyond its pin edge leaves the planar M4 access. The M2 blockage
# 60 nm wide along the pin edge keeps wire ends off the macro's M2
# obstruction, which an ECO route broke beside wd_in[127] (part-eco-10).
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set m2 [$tech findLayer M2]
set m5 [$tech findLayer M5]
set reach [ord::microns_to_dbu 0.1]
set clear [ord::microns_to_dbu 0.06]
set macros 0
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set box [$inst getBBox]
  set sum 0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if { $ok } {
      incr sum $x
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 972 "No signal pin found on [$inst getName]"
  }
  set x0 [$box xMin]
  set x1 [$box xMax]
  if { $sum / $count - $x0 < $x1 - $sum / $count } {
    odb::dbObstruction_create $block $m5 [expr { $x0 - $reach }] [$box yMin] $x1 [$box yMax]
    odb::dbObstruction_create $block $m2 [expr { $x0 - $clear }] [$box yMin] $x0 [$box yMax]
  } else {
    odb::dbObstruction_create $block $m5 $x0 [$box yMin] [expr { $x1 + $reach }] [$box yMax]
    odb::dbObstruction_create $block $m2 $x1 [$box yMin] [expr { $x1 + $clear }] [$box yMax]
  }
  incr macros
}
utl::info FLW 973 "M5 blocked over $macros macros and M2 along their pin edges"
