# Clock balancing and macro clock pins, after the tree is built
#
# The tree builder leaves the registers behind each clock gate, the
# registers on each ungated leaf and each hardened partition at their own
# latency, 100 to 200 ps apart at SS. Each such group is delayed by buffers
# in front of its gate or partition clock pin, or behind its leaf buffer, one
# round at a time, until it is within a few picoseconds of the latest group. A
# partition counts with its own insertion delay, read from its timing view.
# Macros taken off the tree before it was built then get a buffer each, fed
# from a tree net early enough for the macro's own delay.

source /opt/signoff/sdc.tcl
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set balance_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set balance_loads_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set ::acl_balance_count 0
set balance_tolerance 11.0

# Insertion delay of each hardened partition master: the mean arrival at its
# registers at SS with the grade's derates, measured when its views were written
set ::acl_block_insertion [dict create]
foreach {master insertion_file} [env_var_or_empty ACL_BLOCK_INSERTION] {
  set handle [open $insertion_file]
  set text [read $handle]
  close $handle
  if { ![regexp {mean_arrival_ps ([-0-9.]+)} $text -> value] } {
    utl::error FLW 938 "No mean_arrival_ps in $insertion_file"
  }
  dict set ::acl_block_insertion $master $value
  utl::info FLW 939 "$master counts [format %.1f $value] ps of insertion delay"
}

# Where a clock sink is delayed: in front of the clock gate above it, else
# behind the leaf buffer that drives it (its own register loads only), else in
# front of the sink itself when it is a partition.
proc delay_point { iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    return [list [$inst getName] [[$iterm getMTerm] getName] input]
  }
  set net [$iterm getNet]
  set leaf ""
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver "NULL"
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver eq "NULL" } {
      return $leaf
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return [list [$inst getName] CLK input]
    }
    if { $leaf eq "" } {
      set leaf [list [$inst getName] Y loads]
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 933 "Clock path of [$iterm getName] is deeper than 64 cells"
}

# Whether a clock net is downstream of a clock gate
proc behind_gate { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    set driver "NULL"
    foreach other [$net getITerms] {
      if { [$other isOutputSignal] } {
        set driver $other
      }
    }
    if { $driver eq "NULL" } {
      return 0
    }
    set inst [$driver getInst]
    if { [string match ICG* [[$inst getMaster] getName]] } {
      return 1
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 941 "Clock path of [$net getName] is deeper than 64 cells"
}

# Mid-range SS latency in ps of each group, keyed by clock and delay point;
# ::acl_group_sinks keeps each group's sinks
proc group_latencies { block } {
  set values [dict create]
  set ::acl_group_sinks [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      if { ![dict exists $corners slow] } {
        utl::error FLW 934 "No slow-corner latency at [get_full_name $pin]"
      }
      set iterm [sta::sta_to_db_pin $pin]
      set point [delay_point $iterm]
      if { $point eq "" } {
        continue
      }
      set latency [expr { [dict get $corners slow] * 1e12 }]
      set master [[[$iterm getInst] getMaster] getName]
      if { [dict exists $::acl_block_insertion $master] } {
        set latency [expr { $latency + [dict get $::acl_block_insertion $master] }]
      }
      dict lappend values [list $clock $point] $latency
      dict lappend ::acl_group_sinks $point $iterm
    }
  }
  set means [dict create]
  dict for {key list} $values {
    dict set means $key [expr { ([tcl::mathfunc::max {*}$list] + [tcl::mathfunc::min {*}$list]) / 2.0 }]
  }
  return $means
}

proc clock_range { means clock } {
  set values {}
  dict for {key mean} $means {
    if { [lindex $key 0] eq $clock } {
      lappend values $mean
    }
  }
  return [format "%s %.1f to %.1f ps" $clock [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}

# Balancing, clock by clock
# A buffer in front of a gate or partition pin is a BUFx4 at the pin, and one
# behind a leaf buffer, which drives the leaf's registers, a BUFx8 at their
# centre. The target stays the latest group of the first round, so no round can
# overshoot it by more than one buffer's delay less the tolerance. The
# buffers are made by hand, because insert_buffer crashed on this
# hierarchical netlist.
for { set round 1 } { $round <= 12 } { incr round } {
  estimate_parasitics -placement
  set means [group_latencies $block]
  if { $round == 1 } {
    set targets [dict create]
    dict for {key mean} $means {
      set clock [lindex $key 0]
      if { ![dict exists $targets $clock] || $mean > [dict get $targets $clock] } {
        dict set targets $clock $mean
      }
    }
  }
  set early {}
  dict for {key mean} $means {
    lassign $key clock point
    if { [dict get $targets $clock] - $mean > $balance_tolerance } {
      lappend early $point
    }
  }
  set ranges [lmap clock [dict keys $targets] { clock_range $means $clock }]
  utl::info FLW 935 "Balance round $round: [join $ranges {, }], [llength $early] groups early"
  if { [llength $early] == 0 } {
    break
  }
  foreach point [lsort -unique $early] {
    lassign $point inst_name pin_name kind
    set pin [[$block findInst $inst_name] findITerm $pin_name]
    incr ::acl_balance_count
    set master [expr { $kind eq "input" ? $balance_master : $balance_loads_master }]
    set buffer [odb::dbInst_create $block $master clkbal_$::acl_balance_count]
    set net [odb::dbNet_create $block clkbal_net_$::acl_balance_count]
    $net setSigType CLOCK
    if { $kind eq "input" } {
      lassign [$pin getAvgXY] ok x y
      set feed [$pin getNet]
      $pin disconnect
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $net
      $pin connect $net
    } else {
      # A leaf buffer can stand 100 um from its registers, and a BUFx4 there
      # gave 64 to 100 ps of clock slew, so the buffer goes to their centre.
      set sinks [dict get $::acl_group_sinks $point]
      set x 0
      set y 0
      foreach sink $sinks {
        lassign [$sink getAvgXY] ok sink_x sink_y
        set x [expr { $x + $sink_x / double([llength $sinks]) }]
        set y [expr { $y + $sink_y / double([llength $sinks]) }]
      }
      [$buffer findITerm A] connect [$pin getNet]
      [$buffer findITerm Y] connect $net
      foreach sink $sinks {
        $sink disconnect
        $sink connect $net
      }
    }
    $buffer setLocation [expr { int($x) }] [expr { int($y) }]
    $buffer setPlacementStatus PLACED
  }
}
utl::info FLW 940 "$::acl_balance_count balancing buffers"

# Macro clock pins onto the tree
# Each macro gets a clock feed of its own, because an SRAM's clock pin load
# slowed a shared net by 160 ps. The feed starts from an ungated tree net in
# a window before the latest register group.
# An SRAM is clocked a little earlier than the registers (60 to 130 ps ahead
# at the net): that helps its read path, while more than its fast
# clock-to-output would break hold at the registers it feeds. A partition's
# window is set back by its own insertion delay, less 30 to 70 ps for the
# buffer and its wire, so its registers meet the top's.
#
# The last buffer stands at the macro's pin. A tree net more than
# macro_step um away gets a first buffer beside its driver, so the tree net
# gains no wire, and the feed runs to the pin with a buffer every macro_step
# um at most. Nets in the window lie 34 to 70 um from the banks, and a BUFx8
# at the pin fed over that wire on a shared net read up to 90.6 ps of clock
# transition at SS against 60 (part-route-14). Each extra buffer moves the
# window earlier by macro_buffer_delay, and the net that needs the fewest
# buffers, then the nearest, is taken. The buffer at the pin is a BUFx16f:
# the SRAM's clock pin is 25 fF, and a BUFx8 below the M6 band read 57 ps
# there on placement estimates.
if { [llength $::acl_macro_clock_pins] == 0 } {
  return
}
set macro_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set macro_pin_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set macro_step 30.0
set macro_buffer_delay 30.0
set dbu_per_um [[ord::get_db_tech] getDbUnitsPerMicron]
set target [dict get $targets clk]
estimate_parasitics -placement
sta::worst_slack_cmd max
set tree_nets {}
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" } {
    continue
  }
  set driver "NULL"
  foreach other [$net getITerms] {
    if { [$other isOutputSignal] } {
      set driver $other
    }
  }
  if { $driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  if { [behind_gate $net] } {
    continue
  }
  set vertex [lindex [[lindex [get_pins [$driver getName]] 0] vertices] 0]
  set arrival [::clock_arrival::at_vertex $vertex rise]
  if { ![dict exists $arrival clk slow] } {
    continue
  }
  lappend tree_nets [list $net $driver [expr { [dict get $arrival clk slow] * 1e12 }]]
}

set macro_count 0
foreach entry $::acl_macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set inst [$block findInst $inst_name]
  set master [[$inst getMaster] getName]
  if { [dict exists $::acl_block_insertion $master] } {
    set insertion [dict get $::acl_block_insertion $master]
    set lead_min [expr { $insertion + 30.0 }]
    set lead_max [expr { $insertion + 70.0 }]
  } else {
    set lead_min 60.0
    set lead_max 130.0
  }
  set iterm [$inst findITerm $pin_name]
  lassign [$iterm getAvgXY] ok pin_x pin_y
  set best "NULL"
  foreach candidate $tree_nets {
    lassign $candidate net driver latency
    lassign [[$driver getInst] getLocation] x y
    set distance [expr { (abs($x - $pin_x) + abs($y - $pin_y)) / double($dbu_per_um) }]
    set buffers [expr { $distance <= $macro_step ? 1 : int(ceil($distance / $macro_step)) + 1 }]
    set shift [expr { ($buffers - 1) * $macro_buffer_delay }]
    if { $latency > $target - $lead_min - $shift || $latency < $target - $lead_max - $shift } {
      continue
    }
    if { $best eq "NULL" || $buffers < $best_buffers
         || ($buffers == $best_buffers && $distance < $best_distance) } {
      set best $net
      set best_driver $driver
      set best_buffers $buffers
      set best_distance $distance
      set best_latency $latency
    }
  }
  if { $best eq "NULL" } {
    utl::error FLW 931 "No tree net for $inst_name/$pin_name between\
      [format %.1f [expr { $target - $lead_max }]] and [format %.1f [expr { $target - $lead_min }]] ps"
  }
  incr macro_count
  lassign [[$best_driver getInst] getLocation] from_x from_y
  set feed $best
  for { set stage 1 } { $stage <= $best_buffers } { incr stage } {
    if { $stage == $best_buffers } {
      set name clkmacro_$macro_count
    } else {
      set name clkmacro_${macro_count}_$stage
    }
    set buffer [odb::dbInst_create $block [expr { $stage == $best_buffers ? $macro_pin_master : $macro_master }] $name]
    set net [odb::dbNet_create $block ${name}_net]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $feed
    [$buffer findITerm Y] connect $net
    set fraction [expr { $best_buffers == 1 ? 1.0 : ($stage - 1) / double($best_buffers - 1) }]
    $buffer setLocation [expr { int($from_x + ($pin_x - $from_x) * $fraction) }] \
      [expr { int($from_y + ($pin_y - $from_y) * $fraction) }]
    $buffer setPlacementStatus PLACED
    set feed $net
  }
  $iterm connect $feed
  utl::info FLW 932 "$inst_name/$pin_name fed from [$best getName] ([format %.1f $best_latency] ps),\
    [format %.1f $best_distance] um away, through $best_buffers buffers"
}

# Macro pin arrivals after the buffers
estimate_parasitics -placement
sta::worst_slack_cmd max
foreach entry $::acl_macro_clock_pins {
  lassign $entry inst_name pin_name root_name
  set iterm [[$block findInst $inst_name] findITerm $pin_name]
  set vertex [lindex [[lindex [get_pins [$iterm getName]] 0] vertices] 0]
  set arrival [dict get [::clock_arrival::at_vertex $vertex rise] clk slow]
  utl::info FLW 937 "$inst_name/$pin_name arrives at [format %.1f [expr { $arrival * 1e12 }]] ps"
}
