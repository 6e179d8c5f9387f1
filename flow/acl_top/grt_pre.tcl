# Before the top's global routing
source [file join [file dirname [file dirname [file normalize [info script]]]] common grt_pre.tcl]

source [file join [file dirname [file normalize [info script]]] keybus.tcl]
source [file join [file dirname [file normalize [info script]]] long_hops.tcl]

# Nets over a partition
# The partitions abut in two rows, so a net from the north or south strip to
# the centre channel crosses a partition's 135 um on M7 with no place for a
# repeater. In top-route-7, 46 such nets broke the 100 ps slew limit at SS
# (218.7 ps worst at the far end, 132.6 ps at its BUFx4f driver). That net
# has 37.7 fF, 32.7 fF of it coupling to the crossing nets on the next M7
# tracks, and 1.91 kohm, so the wire alone gives about 174 ps. Every net
# whose pins lie on both sides of a partition, inside its width, gets three
# times the M7 spacing, which cuts that coupling to about a third, and where
# a buffer drives it, the platform's BUFx16f of the same threshold voltage.
# Double spacing would leave about 100 ps, and a wider M7 wire (0.16 um, the
# next width the layer allows) would bring wide-metal rules to the router.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$tech getDbUnitsPerMicron]
set ndr_name acl_cross
if { [$block findNonDefaultRule $ndr_name] eq "NULL" } {
  set m7 [$tech findLayer M7]
  create_ndr -name $ndr_name -spacing [list M7 [expr { 3.0 * [$m7 getSpacing] / $dbu }]] \
    -width [list M7 [expr { double([$m7 getWidth]) / $dbu }]]
}
set ndr [$block findNonDefaultRule $ndr_name]

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions [$inst getBBox]
  }
}
set margin [expr { 2 * $dbu }]
set crossing 0
set resized 0
set other_drivers 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set points {}
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [[$inst getMaster] isBlock] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if { $found } {
      lappend points [list $x $y]
    }
    if { [$iterm isOutputSignal] } {
      set driver $inst
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
  }
  set crosses 0
  foreach box $partitions {
    set above 0
    set below 0
    foreach point $points {
      lassign $point x y
      if { $x < [$box xMin] - $margin || $x > [$box xMax] + $margin } {
        continue
      }
      if { $y >= [$box yMax] } {
        set above 1
      }
      if { $y <= [$box yMin] } {
        set below 1
      }
    }
    if { $above && $below } {
      set crosses 1
      break
    }
  }
  if { !$crosses } {
    continue
  }
  incr crossing
  $net setNonDefaultRule $ndr
  if { $driver eq "" || ![string match BUF* [[$driver getMaster] getName]] } {
    incr other_drivers
    continue
  }
  # BUFx16f of the driver's own threshold voltage (suffix _L, _R or _SL)
  set old [[$driver getMaster] getName]
  if { ![regexp {_ASAP7_75t_([A-Z]+)$} $old -> vt] } {
    continue
  }
  set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_$vt]
  if { $master ne "NULL" && $old ne [$master getName] } {
    $driver swapMaster $master
    incr resized
  }
}
utl::info FLW 960 "$crossing nets cross a partition: triple M7 spacing; $resized drivers resized to BUFx16f, $other_drivers driven by other cells"
set_placement_padding -global \
  -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
detailed_placement
check_placement
