# Delay line of the register trunk, after the tree is built
#
# The top's registers must arrive with the partitions' registers, which are
# clocked their insertion delay after the partition pins. The line at the
# head of the register trunk (clock_trunk.tcl) grows a buffer at a time until
# the latest group of the top's registers is no earlier than the latest
# partition at SS. The balancing that follows then levels the rest.

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]

set insertion [dict create]
foreach {master insertion_file} $::env(ACL_BLOCK_INSERTION) {
  set handle [open $insertion_file]
  regexp {mean_arrival_ps ([-0-9.]+)} [read $handle] -> value
  close $handle
  dict set insertion $master $value
}

# Latest top register and latest partition, in ps at SS
proc trunk_latencies { insertion } {
  estimate_parasitics -placement
  set top_latest ""
  set part_latest ""
  set pins [dict get [::clock_arrival::latencies] clk]
  dict for {pin corners} $pins {
    set latency [expr { [dict get $corners slow] * 1e12 }]
    set inst [[sta::sta_to_db_pin $pin] getInst]
    set master [[$inst getMaster] getName]
    if { [dict exists $insertion $master] } {
      set latency [expr { $latency + [dict get $insertion $master] }]
      if { $part_latest eq "" || $latency > $part_latest } {
        set part_latest $latency
      }
    } elseif { $top_latest eq "" || $latency > $top_latest } {
      set top_latest $latency
    }
  }
  return [list $top_latest $part_latest]
}

set last [$block findInst clktrunk_delay_1]
set out_net [[$last findITerm Y] getNet]
lassign [$last getLocation] x y
set count 1
for { set round 1 } { $round <= 40 } { incr round } {
  lassign [trunk_latencies $insertion] top_latest part_latest
  utl::info FLW 9175 "Delay line of $count: top registers up to [format %.1f $top_latest] ps,\
    partitions up to [format %.1f $part_latest] ps"
  if { $top_latest >= $part_latest } {
    break
  }
  # One buffer more, in front of the line's last net
  incr count
  set buffer [odb::dbInst_create $block $delay_master clktrunk_delay_$count]
  set net [odb::dbNet_create $block clktrunk_delay_net_$count]
  $net setSigType CLOCK
  [$last findITerm Y] disconnect
  [$last findITerm Y] connect $net
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $out_net
  set x [expr { $x + 1200 }]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  set last $buffer
}
if { $top_latest < $part_latest } {
  utl::error FLW 9176 "Delay line of $count buffers leaves the top's registers\
    [format %.1f [expr { $part_latest - $top_latest }]] ps early"
}

# Group delays in front of the group drivers
#
# A group of the top's registers that sits close to its tap arrives well
# before the latest group. The balancing that follows delays such a group
# behind each of its leaf buffers, and in top-route-13 it put 34 BUFx8 behind
# the 10 leaves of the south strip's column-3 group, all at the registers'
# centre (516 to 538 um), which made the top's worst VSS drop there (1.52%).
# The delay that every register of a group needs goes in front of its group
# driver instead, one BUFx4 a round, while the group's latest register stays
# at least one buffer's delay ahead of the top's latest.
proc group_driver_of { iterm } {
  set net [$iterm getNet]
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver "NULL"
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver eq "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    if { [string match clktrunk_group_* [$inst getName]] } {
      return $inst
    }
    set input [$inst findITerm A]
    if { $input eq "NULL" } {
      set input [$inst findITerm CLK]
    }
    if { $input eq "NULL" } {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

set group_step 30.0
set group_count 0
for { set round 1 } { $round <= 12 } { incr round } {
  estimate_parasitics -placement
  set latest [dict create]
  set top_latest ""
  dict for {pin corners} [dict get [::clock_arrival::latencies] clk] {
    set iterm [sta::sta_to_db_pin $pin]
    if { [[[$iterm getInst] getMaster] isBlock] } {
      continue
    }
    set latency [expr { [dict get $corners slow] * 1e12 }]
    if { $top_latest eq "" || $latency > $top_latest } {
      set top_latest $latency
    }
    set driver [group_driver_of $iterm]
    if { $driver eq "" } {
      continue
    }
    set name [$driver getName]
    if { ![dict exists $latest $name] || $latency > [dict get $latest $name] } {
      dict set latest $name $latency
    }
  }
  set early {}
  dict for {name latency} $latest {
    if { $top_latest - $latency > $group_step } {
      lappend early $name
    }
  }
  utl::info FLW 9177 "Group delay round $round: [llength $early] of [dict size $latest] groups\
    more than [format %.0f $group_step] ps ahead of the latest register ([format %.1f $top_latest] ps)"
  if { [llength $early] == 0 } {
    break
  }
  foreach name $early {
    set pin [[$block findInst $name] findITerm A]
    incr group_count
    set buffer [odb::dbInst_create $block $delay_master clkgroup_$group_count]
    set net [odb::dbNet_create $block clkgroup_net_$group_count]
    $net setSigType CLOCK
    set feed [$pin getNet]
    $pin disconnect
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    $pin connect $net
    lassign [$pin getAvgXY] ok x y
    $buffer setLocation [expr { int($x) }] [expr { int($y) }]
    $buffer setPlacementStatus PLACED
  }
}
utl::info FLW 9178 "$group_count buffers in front of group drivers"
