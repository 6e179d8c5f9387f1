# Slew plan for the top's second ECO round, at the slow corner
#
# Sign-off holds every data pin to max_slew_ns at each corner, and a pin
# slowed by its wire is slowest at SS. The ECO rounds run at FF (eco.tcl), so
# this session, with only the slow corner loaded (CORNERS), reads the database
# of the first round (ECO_IN_ODB) with the parasitics that round extracted
# from it (ECO_IN_SPEF), and writes the plan that the second round applies:
#   split NET LOAD X Y MASTER  a repeater at X Y that drives LOAD alone
#   resize INST MASTER         a stronger cell of the same function
# Every pin over ECO_SLEW_TARGET_PS is planned for or listed as left open.
# A load over the target that lies ECO_SLEW_SPLIT_UM or more (Manhattan) from
# its driver gets a repeater where the longer of its two new spans is
# shortest and a cell can stand, that is outside the partition copies: on a
# straight run its middle, and round a partition's corner a point in the
# channel. The repeater is the load's master where that is a buffer of drive
# 4 or more, else ECO_SLEW_BUFFER. Other nets, clock nets among them, get the
# smallest stronger driver of the same family and threshold voltage that
# brings every pin of the net under the target in this session, or the one
# that reads the lowest slew where none does. A clock net is changed only
# where a pin is over the limit itself (ECO_SLEW_LIMIT_PS): the round routes
# a resized driver's nets again, and its router does not hold the trunk
# layers (in top-eco-16 the register trunk's centre net came back with 10
# wires and 18 vias off M6-M7, where it had 1 and 2). Pins in the clock
# network are read against ECO_CLOCK_SLEW_TARGET_PS and
# ECO_CLOCK_SLEW_LIMIT_PS, the grade's clock limit: the timer holds a
# propagated clock pin to the data limit alone.
#
# With ECO_SLEW_MODE = left, the same reading of the second round's result
# against the limit itself (ECO_SLEW_LIMIT_PS) lists what is left, in
# eco_slew_left.txt; nothing applies that list.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(ECO_IN_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
read_sdc $::env(ACL_SDC_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$::env(ECO_IN_SPEF)
}

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set left_mode [env_var_equals ECO_SLEW_MODE left]
set target [expr { $left_mode ? $::env(ECO_SLEW_LIMIT_PS) : $::env(ECO_SLEW_TARGET_PS) }]
set clock_target [expr { $left_mode ? $::env(ECO_CLOCK_SLEW_LIMIT_PS) : $::env(ECO_CLOCK_SLEW_TARGET_PS) }]
set plan_name [expr { $left_mode ? "eco_slew_left.txt" : "eco_slew_plan.txt" }]
set split_dbu [expr { round($::env(ECO_SLEW_SPLIT_UM) * $dbu) }]

proc pin_slew { pin } {
  return [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
}

# Pins over the target, by net
set slow_nets [dict create]
set net_pin [dict create]
set slow_pins 0
foreach pin [get_pins -hierarchical *] {
  if { [get_property $pin is_hierarchical] } {
    continue
  }
  set slew [pin_slew $pin]
  if { $slew > $target || ($slew > $clock_target && [sta::is_clock $pin]) } {
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || $iterm eq "" } {
      utl::error FLW 9131 "No instance pin for [get_full_name $pin]"
    }
    set net [$iterm getNet]
    if { $net eq "NULL" } {
      continue
    }
    dict lappend slow_nets [$net getName] [list $iterm [get_full_name $pin] $slew]
    dict set net_pin [$net getName] $pin
    incr slow_pins
  }
}
utl::info FLW 9132 "[dict size $slow_nets] nets with $slow_pins pins over [format %.1f $target] ps,\
  or [format %.1f $clock_target] ps on clocks, at $::env(CORNERS)"

# The partition copies, where no repeater can stand
set ::eco_blocks {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    lappend ::eco_blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}
set ::eco_core [$block getCoreArea]
proc standable { x y } {
  set core $::eco_core
  if { $x <= [$core xMin] || $x >= [$core xMax] || $y <= [$core yMin] || $y >= [$core yMax] } {
    return 0
  }
  foreach box $::eco_blocks {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 0
    }
  }
  return 1
}

# The standable point, on a 1 um grid over the two pins' box and 12 um round
# it (the width of a channel), where the longer span is shortest; among
# equals, the one nearest the middle of the straight line.
proc split_point { from_x from_y to_x to_y dbu } {
  set step $dbu
  set margin [expr { 12 * $dbu }]
  set x0 [expr { min($from_x, $to_x) - $margin }]
  set x1 [expr { max($from_x, $to_x) + $margin }]
  set y0 [expr { min($from_y, $to_y) - $margin }]
  set y1 [expr { max($from_y, $to_y) + $margin }]
  set mid_x [expr { ($from_x + $to_x) / 2.0 }]
  set mid_y [expr { ($from_y + $to_y) / 2.0 }]
  set best {}
  for { set x $x0 } { $x <= $x1 } { incr x $step } {
    for { set y $y0 } { $y <= $y1 } { incr y $step } {
      if { ![standable $x $y] } {
        continue
      }
      set first [expr { abs($x - $from_x) + abs($y - $from_y) }]
      set second [expr { abs($to_x - $x) + abs($to_y - $y) }]
      set cost [list [expr { max($first, $second) }] [expr { abs($x - $mid_x) + abs($y - $mid_y) }]]
      if { ![llength $best] || [lindex $cost 0] < [lindex $best 0]
           || ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1]) } {
        set best [list {*}$cost $x $y $first $second]
      }
    }
  }
  return $best
}

# Stronger masters of the same family and threshold voltage, smallest first
proc stronger_masters { master } {
  set name [$master getName]
  if { ![regexp {^([A-Za-z0-9]+?)x([0-9p]+)(f?)_(ASAP7_75t_[A-Z]+)$} $name -> family drive fast flavour] } {
    return {}
  }
  set found {}
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set other_name [$other getName]
      if { $other_name eq $name || [$other getWidth] <= [$master getWidth] } {
        continue
      }
      if { ![regexp "^${family}x(\[0-9\]+)f?_${flavour}\$" $other_name] } {
        continue
      }
      if { [llength [get_lib_cells -quiet $other_name]] == 0 } {
        continue
      }
      if { [get_property [lindex [get_lib_cells $other_name] 0] dont_use] } {
        continue
      }
      lappend found [list [$other getWidth] $other_name]
    }
  }
  set names {}
  foreach entry [lsort -integer -index 0 $found] {
    lappend names [lindex $entry 1]
  }
  return $names
}

proc net_worst_slew { driver_pin } {
  set worst 0.0
  foreach pin [get_pins -of_objects [get_nets -of_objects $driver_pin]] {
    set worst [expr { max($worst, [pin_slew $pin]) }]
  }
  return $worst
}

set plan [open $::env(RESULTS_DIR)/$plan_name w]
puts $plan "# Slew plan of eco_slew.tcl at $::env(CORNERS) on $::env(ECO_IN_ODB), target $target ps"
set splits 0
set resizes 0
set open_nets 0
set kept_nets 0
dict for {net_name pins} $slow_nets {
  set net [$block findNet $net_name]
  set driver "NULL"
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
    }
  }
  set worst 0.0
  foreach entry $pins {
    set worst [expr { max($worst, [lindex $entry 2]) }]
  }
  set pin_text [join [lmap entry $pins { format "%s %.1f" [lindex $entry 1] [lindex $entry 2] }] ", "]
  if { $driver eq "NULL" || [llength [$net getBTerms]] } {
    puts $plan "# open $net_name: driven by a port or with a port on it ($pin_text)"
    incr open_nets
    continue
  }
  set driver_pin {}
  foreach pin [get_pins -of_objects [get_nets -of_objects [dict get $net_pin $net_name]]] {
    if { [get_property $pin direction] eq "output" } {
      set driver_pin $pin
    }
  }
  set is_clock [expr { [$net getSigType] eq "CLOCK" || [llength [get_property $driver_pin clocks]] }]
  if { $is_clock && $worst <= $::env(ECO_CLOCK_SLEW_LIMIT_PS) } {
    puts $plan "# kept $net_name: a clock net under the limit ($pin_text)"
    incr kept_nets
    continue
  }

  # Far loads over the target get a repeater each
  set far {}
  if { !$is_clock } {
    lassign [$driver getAvgXY] - from_x from_y
    foreach entry $pins {
      set iterm [lindex $entry 0]
      if { $iterm eq $driver || ![$iterm isInputSignal] } {
        continue
      }
      lassign [$iterm getAvgXY] - to_x to_y
      if { abs($to_x - $from_x) + abs($to_y - $from_y) >= $split_dbu } {
        lappend far [list $iterm $to_x $to_y [lindex $entry 1] [lindex $entry 2]]
      }
    }
  }
  if { [llength $far] } {
    foreach entry $far {
      lassign $entry load to_x to_y name slew
      set point [split_point $from_x $from_y $to_x $to_y $dbu]
      if { ![llength $point] } {
        puts $plan "# open $net_name: no place for a repeater to $name ($pin_text)"
        incr open_nets
        continue
      }
      lassign $point - - x y first second
      set load_master [[$load getInst] getMaster]
      set master $::env(ECO_SLEW_BUFFER)
      if { [regexp {^BUFx([0-9]+)} [$load_master getName] -> drive] && $drive >= 4 } {
        set master [$load_master getName]
      }
      puts $plan "split $net_name [[$load getInst] getName] [[$load getMTerm] getName] $x $y $master"
      puts $plan "# $pin_text; spans [format %.1f [expr { $first / double($dbu) }]] and [format %.1f [expr { $second / double($dbu) }]] um"
      incr splits
    }
    continue
  }

  # A stronger driver, tried in this session
  set inst [$driver getInst]
  set old [[$inst getMaster] getName]
  set driver_cell [get_cells -of_objects $driver_pin]
  set chosen {}
  set chosen_slew $worst
  foreach candidate [stronger_masters [$inst getMaster]] {
    replace_cell $driver_cell [get_lib_cells $candidate]
    set slew [net_worst_slew $driver_pin]
    if { $slew < $chosen_slew } {
      set chosen $candidate
      set chosen_slew $slew
    }
    if { $slew <= ($is_clock ? $clock_target : $target) } {
      break
    }
  }
  replace_cell $driver_cell [get_lib_cells $old]
  if { $chosen eq "" } {
    puts $plan "# open $net_name: no stronger driver than $old lowers its slew ($pin_text)"
    incr open_nets
    continue
  }
  puts $plan "resize [$inst getName] $chosen"
  puts $plan "# $pin_text; $old to $chosen reads [format %.1f $chosen_slew] ps here"
  incr resizes
}
close $plan
utl::info FLW 9133 "Slew plan ($plan_name): $splits repeaters, $resizes drivers resized, $open_nets nets left open, $kept_nets clock nets kept"
