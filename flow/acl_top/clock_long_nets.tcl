# Long clock nets, after the tree is built
#
# The trunk is built to length (clock_trunk.tcl), but the tree builder's own
# root nets are not: in trial top-cts-18b the cfg_clk port drove 196 um to
# the tree's first buffer in the west strip (166 ps at SS on placement
# estimates, against the 60 ps clock limit). Every buffer or clock gate on a
# clock net that stands more than ACL_CLOCK_RUN_UM (Manhattan) from the
# net's driver gets a run of buffers of its own: the first beside the
# driver, then one every ACL_CLOCK_RUN_UM at most along an L-shaped path. Of
# the two L-shaped paths the one whose buffers all stand outside the
# partitions is taken. The nets that cross a partition row keep their single
# wide wire.

namespace eval ::long_nets {}

proc ::long_nets::standable { x y } {
  set core $::long_nets::core
  if { $x <= [$core xMin] || $x >= [$core xMax] || $y <= [$core yMin] || $y >= [$core yMax] } {
    return 0
  }
  foreach box $::long_nets::blocks {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1 } {
      return 0
    }
  }
  return 1
}

# A buffer that would stand under an M6 power strap moves below it, since
# its pins reach no M6 track straight up there
proc ::long_nets::clear_of_straps { x y height } {
  set margin [expr { 0.3 * $::long_nets::dbu }]
  foreach box $::long_nets::straps {
    lassign $box x0 y0 x1 y1
    if { $x >= $x0 && $x <= $x1 && $y + $height >= $y0 - $margin && $y <= $y1 + $margin } {
      set y [expr { $y0 - $margin - $height }]
    }
  }
  return $y
}

# Points at a fraction of the way along the path through a corner
proc ::long_nets::point { from corner to distance } {
  lassign $from x0 y0
  lassign $corner x1 y1
  lassign $to x2 y2
  set first [expr { abs($x1 - $x0) + abs($y1 - $y0) }]
  if { $distance <= $first } {
    set fraction [expr { $first == 0 ? 0.0 : $distance / double($first) }]
    return [list [expr { $x0 + ($x1 - $x0) * $fraction }] [expr { $y0 + ($y1 - $y0) * $fraction }]]
  }
  set second [expr { abs($x2 - $x1) + abs($y2 - $y1) }]
  set fraction [expr { $second == 0 ? 0.0 : ($distance - $first) / double($second) }]
  return [list [expr { $x1 + ($x2 - $x1) * $fraction }] [expr { $y1 + ($y2 - $y1) * $fraction }]]
}

proc acl_clock_long_nets { run_um } {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
  set step [expr { $run_um * $dbu }]
  set beside [expr { 1.5 * $dbu }]
  set ::long_nets::core [$block getCoreArea]
  set ::long_nets::dbu $dbu
  set ::long_nets::straps {}
  foreach supply [$block getNets] {
    if { [$supply getSigType] ni {POWER GROUND} } {
      continue
    }
    foreach swire [$supply getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getName] eq "M6" } {
          lappend ::long_nets::straps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  set ::long_nets::blocks {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend ::long_nets::blocks [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }

  # Far loads, net by net
  set far {}
  foreach net [$block getNets] {
    if { [$net getSigType] ne "CLOCK" || [$net isSpecial] } {
      continue
    }
    set rule [$net getNonDefaultRule]
    if { $rule ne "NULL" && [$rule getName] eq "acl_clock_cross" } {
      continue
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        lassign [$iterm getAvgXY] ok x y
        set driver [list $x $y]
      }
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] eq "INPUT" } {
        set box [$bterm getBBox]
        set core $::long_nets::core
        set x [expr { min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin] + $beside), [$core xMax] - $beside) }]
        set y [expr { min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin] + $beside), [$core yMax] - $beside) }]
        set driver [list $x $y]
      }
    }
    if { $driver eq "" } {
      continue
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] || [[[$iterm getInst] getMaster] isBlock] } {
        continue
      }
      # Registers far from their leaf buffer are clock_outliers.tcl's
      if { ![regexp {^(BUF|INV|HB|ICG)} [[[$iterm getInst] getMaster] getName]] } {
        continue
      }
      lassign [$iterm getAvgXY] ok x y
      lassign $driver dx dy
      if { abs($x - $dx) + abs($y - $dy) > $step } {
        lappend far [list $net $iterm $driver [list $x $y]]
      }
    }
  }

  set runs 0
  set buffers 0
  foreach entry $far {
    lassign $entry net load from to
    lassign $from fx fy
    lassign $to tx ty
    set length [expr { abs($tx - $fx) + abs($ty - $fy) }]
    set count [expr { int(ceil($length / double($step))) }]
    set chosen {}
    foreach corner [list [list $tx $fy] [list $fx $ty]] {
      set points {}
      for { set index 0 } { $index < $count } { incr index } {
        set distance [expr { $index == 0 ? $beside : $length * $index / double($count) }]
        lappend points [::long_nets::point $from $corner $to $distance]
      }
      set clear 1
      foreach point $points {
        if { ![::long_nets::standable {*}$point] } {
          set clear 0
        }
      }
      if { $clear } {
        set chosen $points
        break
      }
    }
    set name "[[$load getInst] getName]/[[$load getMTerm] getName]"
    if { ![llength $chosen] } {
      utl::warn FLW 948 "No run outside the partitions for $name, [format %.1f [expr { $length / double($dbu) }]] um from the driver of [$net getName]"
      continue
    }
    regsub -all {[^A-Za-z0-9_]+} "clkrun_[incr runs]" _ prefix
    $load disconnect
    set feed $net
    set index 0
    foreach point $chosen {
      incr index
      set buffer [odb::dbInst_create $block $master ${prefix}_$index]
      set out [odb::dbNet_create $block ${prefix}_net_$index]
      $out setSigType CLOCK
      [$buffer findITerm A] connect $feed
      [$buffer findITerm Y] connect $out
      lassign $point x y
      set y [::long_nets::clear_of_straps $x $y [$master getHeight]]
      $buffer setLocation [expr { int($x) }] [expr { int($y) }]
      $buffer setPlacementStatus PLACED
      set feed $out
      incr buffers
    }
    $load connect $feed
    puts "  clock run $prefix: $name, [format %.1f [expr { $length / double($dbu) }]] um from the driver of [$net getName], $index buffers"
  }
  if { $buffers } {
    global_connect
  }
  utl::info FLW 947 "[llength $far] clock loads over $run_um um from their driver: $runs runs of $buffers buffers"
}

if { [env_var_exists_and_non_empty ACL_CLOCK_RUN_UM] } {
  acl_clock_long_nets $::env(ACL_CLOCK_RUN_UM)
}
