# Long hops on near-critical paths, before global routing
#
# Past the key bus, the tightest paths of the top are long hops through a
# chain of BUFx4f every 45 um, which placement repair builds for every long
# net. The final merge runs from column 0's pair registers (x = 317 um) to
# the result register at the east pins in one cycle, and in trial
# top-grt-14d its chains of 2 and 5 BUFx4f took 290 ps of its 830 ps. Each
# such chain on a path with less than ACL_HOP_SLACK_PS of setup slack at SS
# is rebuilt as BUFx12f repeaters every ACL_KEYBUS_STEP_UM or less, the first
# beside the chain's driver. The nets between the new repeaters are held
# from later repair. The driver's net and the last repeater's net stay free,
# for hold buffers and for the other loads there.

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set hop_master [[ord::get_db] findMaster $::env(ACL_KEYBUS_BUFFER)]
set hop_step [expr { $::env(ACL_KEYBUS_STEP_UM) * $dbu }]
set hop_min_span [expr { 2 * $hop_step }]
set ::hop_count 0

estimate_parasitics -placement
set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 \
  -slack_max $::env(ACL_HOP_SLACK_PS) -scenes slow]

proc hop_driver { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      return $iterm
    }
  }
  return "NULL"
}

proc hop_is_buffer { inst } {
  return [string match BUFx* [[$inst getMaster] getName]]
}

# Chains on the paths: a buffer whose input net is driven by a cell that is
# not a buffer starts one
set starts [dict create]
foreach path $ends {
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [$pin is_top_level_port] } {
      continue
    }
    set iterm [sta::sta_to_db_pin $pin]
    if { $iterm eq "NULL" || [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { ![hop_is_buffer $inst] || [[$iterm getMTerm] getName] ne "A" } {
      continue
    }
    set net [$iterm getNet]
    if { [$net isDoNotTouch] || [$net getSigType] in {CLOCK POWER GROUND} } {
      continue
    }
    set driver [hop_driver $net]
    if { $driver eq "NULL" || [hop_is_buffer [$driver getInst]] || [[[$driver getInst] getMaster] isBlock] } {
      continue
    }
    dict set starts [$inst getName] $inst
  }
}

set chains 0
set removed 0
set added 0
dict for {name first} $starts {
  # Follow single-load buffer nets to the last buffer
  set chain [list $first]
  set last $first
  while { 1 } {
    set out [[$last findITerm Y] getNet]
    set loads [lmap iterm [$out getITerms] { if { [$iterm isOutputSignal] } continue; set iterm }]
    if { [llength [$out getBTerms]] || [$out isDoNotTouch] } {
      break
    }
    if { [llength $loads] != 1 } {
      break
    }
    set next [[lindex $loads 0] getInst]
    if { ![hop_is_buffer $next] } {
      break
    }
    lappend chain $next
    set last $next
  }
  set out [[$last findITerm Y] getNet]
  if { [llength [$out getBTerms]] || [$out isDoNotTouch] } {
    continue
  }
  set loads [lmap iterm [$out getITerms] { if { [$iterm isOutputSignal] } continue; set iterm }]
  if { [llength $loads] == 0 || [lsearch -glob [lmap iterm $loads { [$iterm getMTerm] getName }] SI] >= 0 } {
    continue
  }

  # Span from the driver to the loads' centre
  set in_net [[$first findITerm A] getNet]
  lassign [[[hop_driver $in_net] getInst] getLocation] from_x from_y
  set to_x 0
  set to_y 0
  foreach load $loads {
    lassign [[$load getInst] getLocation] x y
    set to_x [expr { $to_x + $x / double([llength $loads]) }]
    set to_y [expr { $to_y + $y / double([llength $loads]) }]
  }
  set span [expr { abs($to_x - $from_x) + abs($to_y - $from_y) }]
  if { $span < $hop_min_span } {
    continue
  }

  # The old chain goes
  set old_nets {}
  foreach buffer $chain {
    lappend old_nets [[$buffer findITerm Y] getNet]
    foreach iterm [$buffer getITerms] {
      $iterm disconnect
    }
    odb::dbInst_destroy $buffer
    incr removed
  }

  # Repeaters along the straight line, the first beside the driver
  set parts [expr { int(ceil($span / double($hop_step))) }]
  set net $in_net
  set held {}
  for { set part 0 } { $part <= $parts } { incr part } {
    set x [expr { round($from_x + ($to_x - $from_x) * $part / double($parts + 1)) }]
    set y [expr { round($from_y + ($to_y - $from_y) * $part / double($parts + 1)) }]
    incr ::hop_count
    set buffer [odb::dbInst_create $block $hop_master hop_$::hop_count]
    set new_net [odb::dbNet_create $block hop_net_$::hop_count]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $new_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    incr added
    if { $part > 0 } {
      lappend held $net
    }
    set net $new_net
  }
  foreach load $loads {
    $load disconnect
    $load connect $net
  }
  foreach old [lsort -unique $old_nets] {
    if { [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
  foreach held_net $held {
    $held_net setDoNotTouch 1
  }
  incr chains
}
utl::info FLW 9185 "Long hops: [llength $ends] endpoints under $::env(ACL_HOP_SLACK_PS) ps,\
  $chains chains rebuilt, $removed buffers removed, $added repeaters"
