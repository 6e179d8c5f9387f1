# ECO on the routed top
#
# The flow's own ECO (flow/common/eco.tcl) with the top's repairs. Its
# design repair put 523 buffers into the full strips of top-route-12 and the
# route did not close there, so the top repairs only what its sign-off
# misses and where there is room. The stage runs two rounds of this script
# (flow/acl_top/top.mk): the first splits the key-bus and long-hop segments
# whose wire alone breaks the slew limit and repairs hold; the second applies
# the slew plan that eco_slew.tcl writes at SS from the first round's result
# and repairs hold again. Hold is repaired at the corner of the check. The
# unchanged cells stay where they are and keep their wires.
#
# Files of a round, in RESULTS_DIR and REPORTS_DIR: ECO_IN_ODB and
# ECO_IN_SPEF (the routed database and its parasitics), ECO_IN_DRC (the
# violations of the route that made it), ECO_OUT_ODB, ECO_OUT_SPEF and
# ECO_OUT_DRC, and ECO_TAG names the round's other reports. Unset, they are
# those of a single round on the routed top.
source $::env(SCRIPTS_DIR)/util.tcl
proc eco_file { name default } {
  if { [env_var_exists_and_non_empty $name] } {
    return $::env($name)
  }
  return $default
}
set eco_in_odb [eco_file ECO_IN_ODB 5_route_noeco.odb]
set eco_in_spef [eco_file ECO_IN_SPEF eco_before.spef]
set eco_in_drc [eco_file ECO_IN_DRC 5_route_drc.rpt]
set eco_out_odb [eco_file ECO_OUT_ODB 5_route.odb]
set eco_out_spef [eco_file ECO_OUT_SPEF eco_after.spef]
set eco_out_drc [eco_file ECO_OUT_DRC 5_eco_drc.rpt]
set eco_tag [eco_file ECO_TAG eco]
# One corner a session where ECO_CORNERS names it. The port budgets take
# their reference register from the clock arrivals of the corners loaded
# (at_mean_arrival), so only with sign-off's one corner do the ports'
# hold checks compare with sign-off's.
if { [env_var_exists_and_non_empty ECO_CORNERS] } {
  set ::env(CORNERS) $::env(ECO_CORNERS)
}
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$eco_in_odb
source $::env(PLATFORM_DIR)/setRC.tcl
source_env_var_if_exists ECO_PRE_TCL

# The committed constraints with the built tree, as sign-off reads them
set block [ord::get_db_block]
set ::clock_tree_built 1
read_sdc $::env(ACL_SDC_FILE)
if { [env_var_exists_and_non_empty DONT_USE_CELLS] } {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Parasitics extracted in a session of their own (eco_extract.tcl), read for
# each corner. One set of extraction rules serves every corner of this kit.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$eco_in_spef
}
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay min -group_path_count 20 -format end

# The repair is applied only where ECO_APPLY is 1. Otherwise the stage
# reports what it would repair and hands the routed database on unchanged.
if { ![env_var_equals ECO_APPLY 1] } {
  utl::warn FLW 954 "ECO_APPLY is not 1: the routed database is handed on unchanged"
  file copy -force $::env(RESULTS_DIR)/$eco_in_odb $::env(RESULTS_DIR)/$eco_out_odb
  exit
}

# Cells, masters and places before the repair. The hook before global
# routing can resize drivers and legalize again, so a cell can move before
# the repair starts.
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}

remove_fillers

# Global route of the whole database, for the router's state and guides. The
# repairs run inside an incremental global route, which gives each net that
# they change guides of its own. Box guides over each net's pins on M2 to M5
# crowded those layers instead, and the router took six passes of over 15
# minutes each and still had 46 violations (part-eco-2).
# Where ECO_REROUTE_VIOLATIONS is 1, the nets of the route's own last
# violations are routed again too, with guides of their own from the
# incremental global route like the repaired nets.
# Clock trunk nets with a wire shape that touches a box
proc trunk_nets_in_box { block x1 y1 x2 y2 } {
  set found {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  foreach net [trunk_nets $block] {
    set wire [$net getWire]
    if { $wire eq "NULL" } {
      continue
    }
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    set touches 0
    while { !$touches && [$walker getNextPath $path] } {
      while { [$walker getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { [$shape xMin] <= $x2 && [$shape xMax] >= $x1 && [$shape yMin] <= $y2 && [$shape yMax] >= $y1 } {
          set touches 1
          break
        }
      }
    }
    if { $touches } {
      lappend found $net
    }
  }
  if { ![llength $found] } {
    utl::error FLW 974 "No clock trunk net in the box of a violation against the held trunks"
  }
  return $found
}

# A violation against a held clock trunk (see trunk_hold.tcl) names the
# holder net, acl_trunk_hold, which is gone once the trunks are let go; the
# trunk nets with a wire in the violation's box are routed again instead.
source [file join [file dirname [file normalize [info script]]] trunk_hold.tcl]
set reroute [dict create]
set marker_nets 0
set holder_named 0
set handle [open $::env(REPORTS_DIR)/$eco_in_drc]
foreach line [split [read $handle] \n] {
  if { ![env_var_equals ECO_REROUTE_VIOLATIONS 1] } {
    continue
  }
  if { $holder_named && [regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\)} $line - x1 y1 x2 y2] } {
    set holder_named 0
    set dbu [$block getDbUnitsPerMicron]
    foreach net [trunk_nets_in_box $block [expr { round($x1 * $dbu) }] [expr { round($y1 * $dbu) }] \
                   [expr { round($x2 * $dbu) }] [expr { round($y2 * $dbu) }]] {
      dict set reroute [$net getName] $net
      incr marker_nets
    }
    continue
  }
  if { ![regexp {^\s*srcs:} $line] } {
    continue
  }
  foreach source [lrange [split [string trim $line]] 1 end] {
    if { $source eq "net:acl_trunk_hold" } {
      set holder_named 1
      continue
    }
    if { [string match net:* $source] } {
      set net [$block findNet [string range $source 4 end]]
      if { $net eq "NULL" } {
        utl::error FLW 955 "Net of a route violation not found: $source"
      }
      dict set reroute [$net getName] $net
      incr marker_nets
    }
  }
}
close $handle

# Non-default rules off
# The tree's nets keep the double spacing of their rule in the routed wires,
# but read back, their pin escapes on M1 and M2 break that spacing to the
# rails, and the router started from 498 violations on the unchanged
# partition (part-drt-0). Sign-off's rules are the kit's, so the rules are
# taken off before the global route. The clock nets that cross a partition
# row keep their wide M7 rule, which they need for the clock slew limit.
set ndr_nets 0
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && [$rule getName] ne "acl_clock_cross" } {
    $net setNonDefaultRule NULL
    incr ndr_nets
  }
}
utl::info FLW 964 "Non-default rules taken off $ndr_nets nets before the route"

# Of the hook before global routing, only the clock layers: the top's hook
# also builds the key bus and the long hops, which stand in the routed
# database already.
source_env_var_if_exists FASTROUTE_TCL
source [file join [file dirname [file dirname [file normalize [info script]]]] common grt_pre.tcl]
# The global route leaves routed nets alone, even those given to it by
# name. A routed net without guides, as a clock trunk net is once it has
# been held, gets guides from its own wire: the global-route cells of each
# shape on its layer, and of each via on both of its layers. The router can
# then route it again along the same path if it is torn up or changed;
# without guides top-eco-20's first round left two such nets unrouted.
proc wire_guides { net cell } {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  $walker begin [$net getWire]
  set boxes [dict create]
  while { [$walker getNextPath $path] } {
    while { [$walker getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      set x1 [expr { ([$shape xMin] / $cell) * $cell }]
      set y1 [expr { ([$shape yMin] / $cell) * $cell }]
      set x2 [expr { ([$shape xMax] / $cell + 1) * $cell }]
      set y2 [expr { ([$shape yMax] / $cell + 1) * $cell }]
      if { [$shape isVia] } {
        set via [$shape getTechVia]
        if { $via eq "NULL" } {
          set via [$shape getVia]
        }
        set top [$via getTopLayer]
        dict set boxes [list [$via getBottomLayer] $top $x1 $y1 $x2 $y2] 1
        dict set boxes [list $top $top $x1 $y1 $x2 $y2] 1
      } else {
        set layer [$shape getTechLayer]
        dict set boxes [list $layer $layer $x1 $y1 $x2 $y2] 1
      }
    }
  }
  foreach key [dict keys $boxes] {
    lassign $key layer via_layer x1 y1 x2 y2
    odb::dbGuide_create $net $layer $via_layer [odb::new_Rect $x1 $y1 $x2 $y2] 0
  }
}
set gcell [lindex [[$block getGCellGrid] getGridX] 1]
set guided 0
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" || [llength [$net getGuides]] } {
    continue
  }
  wire_guides $net $gcell
  incr guided
}
utl::info FLW 975 "$guided routed nets without guides given guides from their wires"
global_route {*}$::env(GLOBAL_ROUTE_ARGS)
global_route -start_incremental

# Repairs
# The held key-bus and long-hop segments run on M2 to M4 in places, and a
# segment of 78 um with 2.7 kohm of wire read 117 ps of slew at the next
# repeater whatever the corner (top-route-14). Each segment whose load sees
# more than ECO_SEGMENT_SLEW_PS gets a repeater of the same master half-way,
# and both halves are routed again.
set repairs [expr { [env_var_exists_and_non_empty ECO_REPAIRS] ? $::env(ECO_REPAIRS) : {segments hold} }]
utl::info FLW 957 "ECO corners: $::env(CORNERS); repairs: $repairs"
if { "segments" in $repairs } {
  set slow_loads {}
  foreach inst [$block getInsts] {
    if { ![regexp {^(keybus|hop)_[0-9]+$} [$inst getName]] } {
      continue
    }
    set pin [get_pins [$inst getName]/A]
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    if { $slew > $::env(ECO_SEGMENT_SLEW_PS) } {
      lappend slow_loads $inst
    }
  }
  set split_count 0
  foreach inst $slow_loads {
    set load [$inst findITerm A]
    set net [$load getNet]
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        set driver $iterm
      }
    }
    if { $driver eq "NULL" } {
      continue
    }
    lassign [[$driver getInst] getLocation] from_x from_y
    lassign [$inst getLocation] to_x to_y
    $net setDoNotTouch 0
    incr split_count
    set buffer [odb::dbInst_create $block [$inst getMaster] eco_split_$split_count]
    set half [odb::dbNet_create $block eco_split_net_$split_count]
    $load disconnect
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $half
    $load connect $half
    $buffer setLocation [expr { ($from_x + $to_x) / 2 }] [expr { ($from_y + $to_y) / 2 }]
    $buffer setPlacementStatus PLACED
    $net setDoNotTouch 1
  }
  utl::info FLW 965 "$split_count key-bus and long-hop segments split"
}
if { "slew" in $repairs } {
  # The plan of eco_slew.tcl: a repeater that drives one load alone, or a
  # stronger driver. A held net stays held on both sides of its repeater.
  set plan_file $::env(RESULTS_DIR)/eco_slew_plan.txt
  set handle [open $plan_file]
  set plan_lines [split [read $handle] \n]
  close $handle
  set repeaters 0
  set resized 0
  foreach line $plan_lines {
    set fields [regexp -all -inline {\S+} $line]
    if { ![llength $fields] || [string match #* [lindex $fields 0]] } {
      continue
    }
    switch -- [lindex $fields 0] {
      split {
        lassign $fields - net_name load_name pin_name x y master_name
        set net [$block findNet $net_name]
        set load_inst [$block findInst $load_name]
        set master [[ord::get_db] findMaster $master_name]
        if { $net eq "NULL" || $load_inst eq "NULL" || $master eq "NULL" } {
          utl::error FLW 966 "Slew plan line not found in the database: $line"
        }
        set load [$load_inst findITerm $pin_name]
        if { $load eq "NULL" || [$load getNet] eq "NULL" || [[$load getNet] getName] ne [$net getName] } {
          utl::error FLW 967 "Slew plan: $load_name/$pin_name is not on $net_name"
        }
        set held [$net isDoNotTouch]
        $net setDoNotTouch 0
        incr repeaters
        set buffer [odb::dbInst_create $block $master eco_slew_$repeaters]
        set half [odb::dbNet_create $block eco_slew_net_$repeaters]
        $load disconnect
        [$buffer findITerm A] connect $net
        [$buffer findITerm Y] connect $half
        $load connect $half
        $buffer setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
        $buffer setPlacementStatus PLACED
        if { $held } {
          $net setDoNotTouch 1
          $half setDoNotTouch 1
        }
      }
      resize {
        lassign $fields - inst_name master_name
        set inst [$block findInst $inst_name]
        set master [[ord::get_db] findMaster $master_name]
        if { $inst eq "NULL" || $master eq "NULL" } {
          utl::error FLW 968 "Slew plan line not found in the database: $line"
        }
        if { ![$inst swapMaster $master] } {
          utl::error FLW 969 "Slew plan: $inst_name cannot take $master_name"
        }
        incr resized
      }
      default {
        utl::error FLW 970 "Slew plan line not understood: $line"
      }
    }
  }
  utl::info FLW 971 "Slew plan of [file tail $plan_file]: $repeaters repeaters, $resized drivers resized"
}
if { "hold" in $repairs } {
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 10
}

# Legalize the new, resized and moved cells only. A cell that changed only
# its threshold voltage keeps its place and its wires, because the kit's Vt
# flavours differ only in their implant layers.
set changed {}
set vt_swaps 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  set same_cell 0
  set vt_swap 0
  if { [dict exists $before $name] } {
    lassign [dict get $before $name] old_master location orient
    set in_place [expr { $location eq [$inst getLocation] && $orient eq [$inst getOrient] }]
    set same_cell [expr { $in_place && $old_master eq $master }]
    set vt_swap [expr { $in_place && !$same_cell
      && [regsub {_ASAP7_75t_[A-Z]+$} $old_master ""] eq [regsub {_ASAP7_75t_[A-Z]+$} $master ""] }]
  }
  if { $same_cell || $vt_swap } {
    if { [$inst getPlacementStatus] eq "PLACED" } {
      $inst setPlacementStatus LOCKED
    }
    incr vt_swaps $vt_swap
  } elseif { ![[$inst getMaster] isBlock] } {
    lappend changed $inst
  }
}
utl::info FLW 950 "[llength $changed] cells added, resized or moved, $vt_swaps swapped in Vt only"
detailed_placement
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock] } {
    $inst setPlacementStatus PLACED
  }
}

# Supply pins of the new cells
global_connect

# Nets routed again: those of the route's violations (above) and every net
# on a cell that was added, resized or moved. In top-eco-11 and top-eco-12
# the hook before global routing had moved 77 cells by legalizing around
# resized drivers, their nets kept wires to the old places, and the router
# stopped on one of them (DRT-0206, a pin not visited).
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND} } {
      dict set reroute [$net getName] $net
    }
  }
}

# The changed nets lose their wires, and the incremental global route gives
# them their guides.
foreach net [dict values $reroute] {
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/${eco_tag}_congestion.rpt

utl::info FLW 951 "[dict size $reroute] nets routed again, $marker_nets of them from the route's violations"

# With nothing changed the routing stands as it is
if { [dict size $reroute] == 0 } {
  utl::info FLW 953 "Nothing changed: the routing stands as it is"
  if { [env_var_exists_and_non_empty FILL_CELLS] } {
    filler_placement $::env(FILL_CELLS)
  }
  global_connect
  orfs_write_db $::env(RESULTS_DIR)/$eco_out_odb
  exit
}

set route_args [list -output_drc $::env(REPORTS_DIR)/$eco_out_drc -verbose 1]
if { [env_var_exists_and_non_empty dbProcessNode] } {
  lappend route_args -db_process_node $::env(dbProcessNode)
}
# The router can stop on a pin without an access point (DRT-1231), on nets
# that the repair did not touch. Such a pin's net loses its wire too and the
# route runs again, up to three times.
proc eco_detailed_route { block route_args } {
  for { set attempt 1 } { $attempt <= 3 } { incr attempt } {
    utl::teeStringBegin
    set failed [catch { detailed_route {*}$route_args } message]
    set text [utl::teeStringEnd]
    if { !$failed } {
      return
    }
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if { ![llength $pins] } {
      error $message
    }
    foreach { - pin } $pins {
      set split [string last / $pin]
      set name [string range $pin 0 [expr { $split - 1 }]]
      set inst [$block findInst $name]
      if { $inst eq "NULL" } {
        set inst [$block findInst [string map {"\\" ""} $name]]
      }
      if { $inst eq "NULL" } {
        utl::error FLW 961 "Instance of $pin not found after DRT-1231"
      }
      set net [[$inst findITerm [string range $pin [expr { $split + 1 }] end]] getNet]
      set wire [$net getWire]
      if { $wire ne "NULL" } {
        odb::dbWire_destroy $wire
      }
      utl::warn FLW 962 "Route attempt $attempt stopped on $pin without an access point: net [$net getName] routed again"
    }
  }
  utl::error FLW 963 "The ECO route stopped on pins without access points three times"
}
# The clock trunk nets that this round does not route again are held, since
# the router otherwise moves their wires off the trunk layers wherever it
# makes room, on nets that the round did not change as well. A trunk net on
# a cell of a net that is routed again stays free, so that the router can
# make room at that cell's pins.
set touched_cells [dict create]
foreach net [dict values $reroute] {
  foreach iterm [$net getITerms] {
    dict set touched_cells [[$iterm getInst] getName] 1
  }
}
set held_trunks {}
foreach net [trunk_nets $block] {
  if { [dict exists $reroute [$net getName]] } {
    continue
  }
  set free 0
  foreach iterm [$net getITerms] {
    if { [dict exists $touched_cells [[$iterm getInst] getName]] } {
      set free 1
    }
  }
  if { !$free } {
    lappend held_trunks $net
  }
}
hold_trunks $held_trunks
eco_detailed_route $block $route_args
release_trunks $block
if { ![$block designIsRouted 1] } {
  utl::error FLW 956 "Nets left unrouted after the ECO route"
}
check_antennas -report_file $::env(REPORTS_DIR)/${eco_tag}_antennas.log

# Fill and supplies
if { [env_var_exists_and_non_empty FILL_CELLS] } {
  filler_placement $::env(FILL_CELLS)
}
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/$eco_out_odb

# Figures after the ECO, extracted once the database is written
source [file join [file dirname [file dirname [file normalize [info script]]]] common via_resistance.tcl]
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(RESULTS_DIR)/$eco_out_spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/$eco_out_spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_check_types -max_slew -max_capacitance -max_fanout -violators
