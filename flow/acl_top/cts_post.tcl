# After the top's clock tree
#
# The top's trunks run on M6 and M7. Estimated on M5, as in the partition,
# its registers' latencies came out 51 ps over the routed ones on average,
# and 23 ps on M6 (top-route-1), and the partitions are hung on the tree by
# those latencies.
set_wire_rc -clock -layer M6

# Setup alone is repaired here, and hold after global route (grt_post.tcl).
# Repaired on these estimates, hold took 6,000 to 7,400 buffers, five on
# each pass-through input where sign-off then found 76 ps to spare, and
# they crowded the north strip until global route overflowed there.
rename repair_timing_helper orfs_repair_timing_helper
proc repair_timing_helper { args } {
  orfs_repair_timing_helper -setup -max_buffer_percent 60 {*}$args
}

# Output port buffers to their pins
# A buffer left beside its register drives a long net to the pin, and the
# common script holds that net from repair, so the buffer goes to its pin
# first (pass-through outputs, results, config and scan outputs).
set block [ord::get_db_block]
set core [$block getCoreArea]
set moved_buffers 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if { $net eq "NULL" || [$bterm getIoType] ne "OUTPUT" || [$net getSigType] in {POWER GROUND CLOCK} } {
    continue
  }
  set iterms [$net getITerms]
  if { [llength $iterms] != 1 } {
    continue
  }
  set buffer [[lindex $iterms 0] getInst]
  if { ![string match BUF* [[$buffer getMaster] getName]] } {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr { min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [[$buffer getMaster] getWidth]) }]
  set y [expr { min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [[$buffer getMaster] getHeight]) }]
  lassign [$buffer getLocation] buffer_x buffer_y
  if { abs($buffer_x - $x) + abs($buffer_y - $y) > 20 * [[ord::get_db_tech] getDbUnitsPerMicron] } {
    $buffer setLocation $x $y
    incr moved_buffers
  }
}
utl::info FLW 944 "$moved_buffers output port buffers moved to their pins"

source [file join [file dirname [file normalize [info script]]] clock_delay.tcl]
source [file join [file dirname [file normalize [info script]]] clock_long_nets.tcl]

# Crossing clock nets out of repair
# A net that crosses a partition row (clock_trunk.tcl) has no room for a
# buffer on its way, and repair would put one over the partition.
set held 0
foreach net [[ord::get_db_block] getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && [$rule getName] eq "acl_clock_cross" } {
    $net setDoNotTouch 1
    incr held
  }
}
utl::info FLW 946 "$held crossing clock nets held from repair"

# The common script's long-wire repair of clock nets stopped on a held
# crossing net (RSZ-3006) at its own limit of 151 um. A crossing net is
# about 145 um, and every other trunk net is built to 60 um at most, so the
# top's limit is 200 um.
rename repair_clock_nets orfs_repair_clock_nets
proc repair_clock_nets { args } {
  orfs_repair_clock_nets -max_wire_length 200 {*}$args
}
source [file join [file dirname [file dirname [file normalize [info script]]]] common cts_post.tcl]

# Short clock nets without the tree's non-default rule
# A tree builder's root net of 1 um between a trunk group driver and the
# buffer below it kept 184 overflow in one gcell through every round of
# global routing (top-route-3h), with its double width and spacing on the
# clock layers. Nets this short gain nothing from the rule.
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set released 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net getNonDefaultRule] eq "NULL" } {
    continue
  }
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if { [llength $xs] < 2 } {
    continue
  }
  set span [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] \
    + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { $span < 10 * $dbu } {
    $net setNonDefaultRule NULL
    incr released
  }
}
utl::info FLW 945 "$released short clock nets without the non-default rule"

# Registers and clock gates far from their clock driver, after balancing
# and repair, then legalized with the rest
source [file join [file dirname [file normalize [info script]]] clock_outliers.tcl]
detailed_placement
check_placement -verbose
