# Top clock trunk, before the tree builder
#
# The clk pin is on the north edge, every partition's clock pin sits on the
# centre channel at its column's middle, and the top's registers stand in the
# channel and in the four edge strips. Two trunks leave a root buffer beside
# the pin. The partition trunk runs down on M7 to the channel and along it on
# M6 to a tap at each column, which feeds the two partitions there. The
# register trunk follows the same path and feeds one driver for each group of
# the top's registers: the channel beside each column, the north and south
# strips above and below it, and the west and east strips. The tree builder
# then builds only the trees below those drivers and below the clock gates.
#
# A partition's registers are clocked its own insertion delay after its pin,
# so the register trunk starts with a delay line that keeps the top's
# registers level with them. cts_post.tcl sizes it once the tree is built.
#
# Every trunk net is held under the 60 ps clock limit by length. Along the
# channel a run starts with a buffer beside its driver and has a buffer at
# least every spine_step um. A net that has to cross a partition row (the
# two runs down from the north strip, and the feeds of the north and south
# strips' groups) has no room for a buffer over the partition, so it has one
# BUFx16f driver and one load, and a 0.16 um M7 wire, a fifth of the
# resistance of the thin one. In top-eco-17 a BUFx12f in the channel drove
# 202 um of M6 to the first buffers of the four runs (95.1 ps at SS), and
# the strips' feeds crossed on thin M7 from taps that drove the channel's
# groups as well.

namespace eval ::trunk {}
set ::trunk::block [ord::get_db_block]
set ::trunk::dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set block $::trunk::block
set dbu $::trunk::dbu
set root_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::trunk::spine_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set spine_master $::trunk::spine_master
set group_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set feed_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
set ::trunk::cross_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]

# Longest M6 run between spine buffers, in um
set ::trunk::spine_step 60.0

# Wide M7 for the nets that cross a partition row
# 0.16 um is the next width that the layer's width table allows, and it
# needs 0.072 um of spacing; three times the minimum spacing is kept, as on
# the data nets that cross.
set tech [ord::get_db_tech]
set m7 [$tech findLayer M7]
if { [$block findNonDefaultRule acl_clock_cross] eq "NULL" } {
  create_ndr -name acl_clock_cross -width {M7 0.16} \
    -spacing [list M7 [expr { 3.0 * [$m7 getSpacing] / $dbu }]]
}
set ::trunk::cross_rule [$block findNonDefaultRule acl_clock_cross]

proc um { value } {
  return [expr { int(round($value * $::trunk::dbu)) }]
}

proc new_buffer { name master x y } {
  set inst [odb::dbInst_create $::trunk::block $master $name]
  $inst setLocation [um $x] [um $y]
  $inst setPlacementStatus PLACED
  return $inst
}

proc new_net { name } {
  set net [odb::dbNet_create $::trunk::block $name]
  $net setSigType CLOCK
  return $net
}

# Geometry from the placed design
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set pin_x [expr { ([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu }]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_top [expr { [$die yMax] / double($dbu) }]

set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions $inst
  }
}
if { [llength $partitions] == 0 } {
  utl::error FLW 9170 "No partition on the die"
}

# Channel between the partition rows, and the columns
set north_bottom ""
set south_top ""
set columns {}
foreach inst $partitions {
  set box [$inst getBBox]
  set centre_y [expr { ([$box yMin] + [$box yMax]) / 2.0 / $dbu }]
  if { $centre_y > [expr { ([$die yMax] + [$die yMin]) / 2.0 / $dbu }] } {
    set bottom [expr { [$box yMin] / double($dbu) }]
    if { $north_bottom eq "" || $bottom < $north_bottom } {
      set north_bottom $bottom
    }
  } else {
    set top [expr { [$box yMax] / double($dbu) }]
    if { $south_top eq "" || $top > $south_top } {
      set south_top $top
    }
  }
  lappend columns [expr { ([$box xMin] + [$box xMax]) / 2.0 / $dbu }]
}
set columns [lsort -real -unique $columns]
set ::trunk::columns $columns
set channel_y [expr { ($north_bottom + $south_top) / 2.0 }]
set ::trunk::channel_y $channel_y

# The trunks' buffers stand in two rows, the partition trunk's below the
# channel's middle and the register trunk's above it, clear of the M6 power
# pair that runs along the middle. Under the pair a buffer's pins reach no
# M6 track straight up, and the router ran whole trunk nets between such
# buffers on M2 and M4 instead, even with no other net routed.
set ::trunk::row_offset 1.62
set ::trunk::rows [dict create part [expr { $channel_y - $::trunk::row_offset }] \
  reg [expr { $channel_y + $::trunk::row_offset }]]
set north_strip_y [expr { ($die_top + [$core yMax] / double($dbu)) / 2.0 - 3.0 }]
utl::info FLW 9171 "Trunk: pin at x [format %.1f $pin_x], channel at y [format %.2f $channel_y],\
  [llength $columns] columns"

# Nearest column to a point
proc column_of { x } {
  set best 0
  for { set index 1 } { $index < [llength $::trunk::columns] } { incr index } {
    if { abs($x - [lindex $::trunk::columns $index]) < abs($x - [lindex $::trunk::columns $best]) } {
      set best $index
    }
  }
  return $best
}

# A chain of buffers along a row of the channel from one x to another: the
# first beside the driver, so the net it leaves has no long branch, then one
# every spine_step at most, the last at to_x and of last_master. Returns the
# net at the far end.
proc spine_run { prefix from_net from_x to_x row_y { last_master "" } } {
  set length [expr { abs($to_x - $from_x) }]
  set steps [expr { int(ceil($length / $::trunk::spine_step)) }]
  set direction [expr { $to_x >= $from_x ? 1.0 : -1.0 }]
  set net $from_net
  for { set step 0 } { $step <= $steps } { incr step } {
    if { $step == 0 } {
      set x [expr { $from_x + $direction * min(1.5, $length) }]
    } else {
      set x [expr { $from_x + ($to_x - $from_x) * $step / double($steps) }]
    }
    set master $::trunk::spine_master
    if { $step == $steps && $last_master ne "" } {
      set master $last_master
    }
    set buffer [new_buffer ${prefix}_[expr { $step + 1 }] $master $x $row_y]
    set out [new_net ${prefix}_net_[expr { $step + 1 }]]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $out
    set net $out
  }
  return $net
}

# Root buffers beside the pin, on the clock port's own net
set sinks {}
foreach iterm [$clock_net getITerms] {
  lappend sinks $iterm
}
set partition_root [new_buffer clktrunk_part_root $root_master [expr { $pin_x - 2.0 }] $north_strip_y]
set register_root [new_buffer clktrunk_reg_root $root_master [expr { $pin_x + 2.0 }] $north_strip_y]
[$partition_root findITerm A] connect $clock_net
[$register_root findITerm A] connect $clock_net
set partition_down [new_net clktrunk_part_down]
set register_head [new_net clktrunk_reg_head]
[$partition_root findITerm Y] connect $partition_down
[$register_root findITerm Y] connect $register_head

# The register trunk's delay line starts empty: one buffer, which the sizing
# after the tree extends, in front of the BUFx16f that drives the run down
set delay_first [new_buffer clktrunk_delay_1 $spine_master [expr { $pin_x + 6.0 }] $north_strip_y]
set register_line [new_net clktrunk_reg_line]
[$delay_first findITerm A] connect $register_head
[$delay_first findITerm Y] connect $register_line
set register_cross [new_buffer clktrunk_reg_cross $::trunk::cross_master [expr { $pin_x + 2.0 }] \
  [expr { $north_strip_y - 1.5 }]]
set register_down [new_net clktrunk_reg_down]
[$register_cross findITerm A] connect $register_line
[$register_cross findITerm Y] connect $register_down
$partition_down setNonDefaultRule $::trunk::cross_rule
$register_down setNonDefaultRule $::trunk::cross_rule

# Down to the channel on M7, then west and east along it on M6
set centre_column [column_of $pin_x]
foreach {trunk down_net offset} [list part $partition_down -2.0 reg $register_down 2.0] {
  set row_y [dict get $::trunk::rows $trunk]
  set centre [new_buffer clktrunk_${trunk}_centre $spine_master [expr { $pin_x + $offset }] $row_y]
  set centre_net [new_net clktrunk_${trunk}_centre_net]
  [$centre findITerm A] connect $down_net
  [$centre findITerm Y] connect $centre_net
  set taps [dict create]
  for { set column 0 } { $column < [llength $columns] } { incr column } {
    set column_x [expr { [lindex $columns $column] + $offset }]
    dict set taps $column [spine_run clktrunk_${trunk}_c$column $centre_net [expr { $pin_x + $offset }] \
      $column_x $row_y]
  }
  set ${trunk}_taps $taps
}

# Partitions: a feed buffer at each clock pin, from its column's tap
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] ne $clock_net } {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    set x [expr { $x / double($dbu) }]
    set y [expr { $y / double($dbu) }]
    set column [column_of $x]
    set feed [new_buffer clktrunk_feed_[$inst getName] $feed_master $x [expr { ($y + $channel_y) / 2.0 }]]
    set feed_net [new_net clktrunk_feed_net_[$inst getName]]
    $iterm disconnect
    [$feed findITerm A] connect [dict get $part_taps $column]
    [$feed findITerm Y] connect $feed_net
    $iterm connect $feed_net
  }
}

# Register groups: by column, and by channel or strip
set partitions_left [tcl::mathfunc::min {*}[lmap inst $partitions { expr { [[$inst getBBox] xMin] / double($dbu) } }]]
set partitions_right [tcl::mathfunc::max {*}[lmap inst $partitions { expr { [[$inst getBBox] xMax] / double($dbu) } }]]
set groups [dict create]
foreach iterm $sinks {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    continue
  }
  lassign [$iterm getAvgXY] ok x y
  set x [expr { $x / double($dbu) }]
  set y [expr { $y / double($dbu) }]
  # The side strips come first: a clock gate of the request register in the
  # west strip just above the channel joined the north strip's group, whose
  # driver stands 140 um away, and its registers were clocked 140 ps late
  # (top-route-4).
  if { $x < $partitions_left } {
    set region west
  } elseif { $x > $partitions_right } {
    set region east
  } elseif { $y > $north_bottom } {
    set region north
  } elseif { $y < $south_top } {
    set region south
  } else {
    set region channel
  }
  dict lappend groups [list $region [column_of $x]] [list $iterm $x $y]
}

# Each group driver is fed from its column's tap. A group in the north or
# south strip gets a run along the channel to its own x that ends in a
# BUFx16f, which drives the crossing alone; a group in the channel or the
# side strips gets a run where it stands more than spine_step from the tap.
set group_nets {}
dict for {key members} $groups {
  lassign $key region column
  set x 0.0
  set y 0.0
  foreach member $members {
    set x [expr { $x + [lindex $member 1] / [llength $members] }]
    set y [expr { $y + [lindex $member 2] / [llength $members] }]
  }
  set name clktrunk_group_${region}_$column
  set tap_x [expr { [lindex $columns $column] + 2.0 }]
  set feed [dict get $reg_taps $column]
  if { $region in {north south} } {
    set feed [spine_run clktrunk_cross_${region}_$column $feed $tap_x $x [dict get $::trunk::rows reg] \
      $::trunk::cross_master]
    $feed setNonDefaultRule $::trunk::cross_rule
  } elseif { abs($x - $tap_x) + abs($y - $channel_y) > $::trunk::spine_step } {
    set feed [spine_run clktrunk_run_${region}_$column $feed $tap_x $x [dict get $::trunk::rows reg]]
  }
  set driver [new_buffer $name $group_master $x $y]
  set net [new_net ${name}_net]
  [$driver findITerm A] connect $feed
  [$driver findITerm Y] connect $net
  foreach member $members {
    set iterm [lindex $member 0]
    $iterm disconnect
    $iterm connect $net
  }
  lappend group_nets [$net getName]
  utl::info FLW 9172 "$name: [llength $members] clock pins at ([format %.1f $x], [format %.1f $y])"
}

# The tree builder builds below the group drivers and the clock gates, and
# the whole cfg_clk tree
set tree_nets $group_nets
foreach inst [$block getInsts] {
  if { ![string match ICG* [[$inst getMaster] getName]] } {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  if { $gated ne "NULL" } {
    lappend tree_nets [$gated getName]
  }
}
set config_net [[$block findBTerm cfg_clk] getNet]
lappend tree_nets [$config_net getName]
# The tree builder splits -clk_nets at spaces, so escaped names must not be
# braced as list elements. It does not repair the trunk's nets, which are
# built to length above: its repair put 17 buffers on five trunk nets in
# trial top-cts-18a, some of them over the partitions. cts_post.tcl holds
# the crossing nets from later repair for the same reason.
set ::env(CTS_ARGS) [list -sink_clustering_enable \
  -buf_list $::env(CTS_BUF_LIST) -clk_nets [join $tree_nets " "]]
utl::info FLW 9173 "Tree builder runs on [llength $tree_nets] nets"
