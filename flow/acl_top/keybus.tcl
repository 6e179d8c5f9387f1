# Key bus repeaters, before global routing
#
# The key bus runs from the request register in the west strip along the
# centre channel to every partition's lk_* pins, 560 um to the far column.
# Placement repair left it a chain of BUFx4f every 45 um, about 40 ps a stage
# at SS, and the bus reached column 3 with no margin at global route
# (top-route-13: 727 ps from the register to the pin, -46.3 ps at sign-off).
# Each bit is rebuilt here as a planned chain of BUFx12f from the bit's
# inverter, which moves beside its register: one at each column's pins,
# which drives the two partitions there and the next column, and more
# between where the step is longer than ACL_KEYBUS_STEP_UM. Other loads of
# the bit (the tag line's valid, scan inputs) hang on the nearest repeater.
# Repair after global routing may resize the repeaters and delay the west
# column, where the faster bus arrives early, but adds no buffer along the
# chain.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set repeater_master [[ord::get_db] findMaster $::env(ACL_KEYBUS_BUFFER)]
if { $repeater_master eq "NULL" } {
  utl::error FLW 9180 "No master $::env(ACL_KEYBUS_BUFFER) for the key bus repeaters"
}
set step [expr { $::env(ACL_KEYBUS_STEP_UM) * $dbu }]

proc keybus_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc keybus_is_buffer { inst } {
  return [string match BUFx* [[$inst getMaster] getName]]
}

proc keybus_is_inverter { inst } {
  return [string match INVx* [[$inst getMaster] getName]]
}

# Net above a chain of buffers, from a net below it
proc keybus_above_buffers { net } {
  for { set depth 0 } { $depth < 256 } { incr depth } {
    set driver [keybus_driver $net]
    if { $driver eq "NULL" || ![keybus_is_buffer [$driver getInst]] } {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  utl::error FLW 9181 "Buffer chain above [$net getName] is longer than 256 cells"
}

# Buffers below a net, and the loads that are not buffers. A buffer that
# drives a port or a held net (a scan output) stays as a load.
proc keybus_tree { net buffers_var loads_var } {
  upvar $buffers_var buffers
  upvar $loads_var loads
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set kept 1
    if { [keybus_is_buffer $inst] && [[$iterm getMTerm] getName] eq "A" } {
      set out [[$inst findITerm Y] getNet]
      set kept [expr { $out eq "NULL" || [$out isDoNotTouch] || [llength [$out getBTerms]] }]
    }
    if { !$kept } {
      lappend buffers $inst
      keybus_tree [[$inst findITerm Y] getNet] buffers loads
    } else {
      lappend loads $iterm
    }
  }
}

proc keybus_drop_empty { nets } {
  foreach net [lsort -unique $nets] {
    if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
      odb::dbNet_destroy $net
    }
  }
}

proc keybus_location { iterm } {
  lassign [$iterm getAvgXY] found x y
  if { !$found } {
    lassign [[$iterm getInst] getLocation] x y
  }
  return [list $x $y]
}

# Columns and channel
set partitions {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    lappend partitions $inst
  }
}
set lefts [lsort -integer -unique [lmap inst $partitions { [$inst getBBox] xMin }]]
set north_bottom ""
set south_top ""
set die [$block getDieArea]
foreach inst $partitions {
  set box [$inst getBBox]
  if { [$box yMin] + [$box yMax] > [$die yMin] + [$die yMax] } {
    if { $north_bottom eq "" || [$box yMin] < $north_bottom } {
      set north_bottom [$box yMin]
    }
  } elseif { $south_top eq "" || [$box yMax] > $south_top } {
    set south_top [$box yMax]
  }
}
set channel_y [expr { ($north_bottom + $south_top) / 2 }]

# Root of each bit: the net above the buffers in front of its partition pins
set roots [dict create]
foreach inst $partitions {
  foreach iterm [$inst getITerms] {
    if { ![regexp {^lk_(data|valid|write)} [[$iterm getMTerm] getName]] } {
      continue
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    set root [keybus_above_buffers $net]
    dict set roots [$root getName] $root
  }
}

set removed 0
set repeaters 0
set pulled 0
set count 0
dict for {root_name root} $roots {
  if { [llength [$root getBTerms]] || [$root isDoNotTouch] } {
    continue
  }
  set driver [keybus_driver $root]
  if { $driver eq "NULL" } {
    continue
  }

  # The bit's inverter moves beside the register that drives it, and the
  # buffers between them go. An INVx1 or INVx2 there, which drove the first
  # 80 um at 200 ps of slew in trial top-grt-14d, becomes an INVx4 of its own
  # threshold voltage.
  set driver_inst [$driver getInst]
  if { [keybus_is_inverter $driver_inst] } {
    set input_net [[$driver_inst findITerm A] getNet]
    set source_net [keybus_above_buffers $input_net]
    set source [keybus_driver $source_net]
    if { $source ne "NULL" } {
      if { $source_net ne $input_net } {
        set upstream {}
        set upstream_loads {}
        keybus_tree $source_net upstream upstream_loads
        set upstream_nets {}
        foreach buffer $upstream {
          lappend upstream_nets [[$buffer findITerm Y] getNet]
          foreach iterm [$buffer getITerms] {
            $iterm disconnect
          }
          odb::dbInst_destroy $buffer
          incr removed
        }
        foreach load $upstream_loads {
          $load disconnect
          $load connect $source_net
        }
        keybus_drop_empty $upstream_nets
      }
      lassign [[$source getInst] getLocation] x y
      $driver_inst setLocation $x $y
      incr pulled
    }
    set old [[$driver_inst getMaster] getName]
    if { [regexp {^INVx[12]_ASAP7_75t_([A-Z]+)$} $old -> vt] } {
      $driver_inst swapMaster [[ord::get_db] findMaster INVx4_ASAP7_75t_$vt]
    }
  }

  # Buffers below the root go, and their loads join the root
  set buffers {}
  set loads {}
  keybus_tree $root buffers loads
  set old_nets {}
  foreach buffer $buffers {
    lappend old_nets [[$buffer findITerm Y] getNet]
    foreach iterm [$buffer getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    incr removed
  }

  # Stops at the columns that the bit reaches, west to east
  set columns [dict create]
  foreach load $loads {
    set inst [$load getInst]
    if { ![[$inst getMaster] isBlock] } {
      continue
    }
    lassign [keybus_location $load] x y
    dict lappend columns [lsearch -exact $lefts [[$inst getBBox] xMin]] $x
  }
  set stops {}
  foreach column [lsort -integer [dict keys $columns]] {
    set xs [dict get $columns $column]
    lappend stops [list $column [expr { round(([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0) }]]
  }
  lassign [$driver_inst getLocation] from_x from_y

  # Repeater chain: one at each stop, and more between stops that lie
  # further apart than the step
  set net $root
  set taps [list [list $from_x $from_y $root]]
  set column_nets [dict create]
  set previous_x $from_x
  foreach stop $stops {
    lassign $stop column stop_x
    set parts [expr { max(1, int(ceil(abs($stop_x - $previous_x) / double($step)))) }]
    for { set part 1 } { $part <= $parts } { incr part } {
      set x [expr { round($previous_x + ($stop_x - $previous_x) * $part / double($parts)) }]
      incr count
      set buffer [odb::dbInst_create $block $repeater_master keybus_$count]
      set out [odb::dbNet_create $block keybus_net_$count]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $out
      $buffer setLocation $x [expr { $channel_y - [$repeater_master getHeight] / 2 }]
      $buffer setPlacementStatus PLACED
      incr repeaters
      set net $out
      lappend taps [list $x $channel_y $out]
    }
    dict set column_nets $column $net
    set previous_x $stop_x
  }

  # Partition pins to their column's repeater, other loads to the nearest tap
  foreach load $loads {
    set inst [$load getInst]
    $load disconnect
    if { [[$inst getMaster] isBlock] } {
      $load connect [dict get $column_nets [lsearch -exact $lefts [[$inst getBBox] xMin]]]
      continue
    }
    lassign [keybus_location $load] x y
    set best ""
    foreach tap $taps {
      lassign $tap tap_x tap_y tap_net
      set distance [expr { abs($tap_x - $x) + abs($tap_y - $y) }]
      if { $best eq "" || $distance < $best_distance } {
        set best $tap_net
        set best_distance $distance
      }
    }
    $load connect $best
  }

  keybus_drop_empty $old_nets

  # The chain is held from later repair, whose long-wire buffering put a
  # BUFx12f between every two of its repeaters in trial top-grt-14b. The
  # net into the west column stays free, so that hold repair can delay the
  # bit there.
  foreach tap $taps {
    set tap_net [lindex $tap 2]
    if { $tap_net eq $root } {
      continue
    }
    if { ![dict exists $column_nets 0] || $tap_net ne [dict get $column_nets 0] } {
      $tap_net setDoNotTouch 1
    }
  }
}
utl::info FLW 9182 "Key bus: [dict size $roots] bits, $removed buffers removed, $repeaters repeaters\
  ($::env(ACL_KEYBUS_BUFFER), step $::env(ACL_KEYBUS_STEP_UM) um), $pulled inverters moved to their registers"
