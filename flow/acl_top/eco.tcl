# Timing ECO on the routed top
#
# The top skips repair at global route, so this is its repair after the tree.
# It sees extracted parasitics, and only the nets whose pins were changed or
# moved are routed again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_3_fillcell.odb 5_route.sdc
set_propagated_clock [all_clocks]

proc eco_report { label } {
  utl::info FLW 950 "$label: setup WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps, hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
  report_tns
}

# Pins of every net, with the places of their cells
proc net_signatures { block } {
  set signatures [dict create]
  foreach net [$block getNets] {
    if { [$net isSpecial] } {
      continue
    }
    set pins {}
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      lappend pins "[$inst getName]/[[$iterm getMTerm] getName]@[join [$inst getLocation] ,]/[[$inst getMaster] getName]"
    }
    foreach bterm [$net getBTerms] {
      lappend pins "port/[$bterm getName]"
    }
    dict set signatures [$net getName] [lsort $pins]
  }
  return $signatures
}

set block [ord::get_db_block]
extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_report "before"

remove_fillers
set before [net_signatures $block]
set placed {}
foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" } {
    dict set placed [$inst getName] [[$inst getMaster] getName]
  }
}

# Repair
global_route -start_incremental
repair_timing -setup_margin 0 -hold_margin $::env(HOLD_SLACK_MARGIN) \
  -max_buffer_percent 60 -repair_tns 100 -verbose

# Only new and resized cells move
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $placed $name] && [dict get $placed $name] eq [[$inst getMaster] getName] } {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of changed nets
set after [net_signatures $block]
set changed 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  if { [dict exists $before $name] && [dict get $before $name] eq [dict get $after $name] } {
    continue
  }
  set wire [$net getWire]
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  incr changed
}
utl::info FLW 951 "$changed nets to route again"
# The routed nets fill the grid that the incremental router sees, so a few
# of its cells read as overflowing; the detailed router settles them.
global_route -end_incremental -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

if { $changed > 0 } {
  set route_args {}
  append_env_var route_args dbProcessNode -db_process_node 1
  append_env_var route_args OR_SEED -or_seed 1
  append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
  append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
  detailed_route -output_drc $::env(REPORTS_DIR)/5_4_eco_drc.rpt -verbose 1 {*}$route_args
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
}
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

extract_parasitics -ext_model_file $::env(RCX_RULES)
eco_report "after"

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
