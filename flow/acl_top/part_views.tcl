# Partition views for the top from a partition database, one corner a session
#
# Run under the partition's flow configuration with CORNERS set to one corner.
# With several corners loaded, every view gets the slow clock-to-output.
if { [llength $::env(CORNERS)] != 1 } {
  utl::error FLW 9121 "Views are written one corner a session, CORNERS is $::env(CORNERS)"
}
set view_corner $::env(CORNERS)
set out $::env(PART_VIEW_DIR)
file mkdir $out

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PART_VIEW_DB)

# write_timing_model adds the port driver to every arc, so the views are
# written without it. Scan ports keep their arcs for the shift mode.
# A database with its tree is timed with propagated clocks, and a routed one
# with extracted parasitics.
set ::env(ACL_PORT_DRIVE) 0
set ::env(ACL_FREE_TEST_PINS) 1
set early_stage [regexp {^[123]_} [file tail $::env(PART_VIEW_DB)]]
set ::clock_tree_built [expr { !$early_stage }]
read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl

set placed 0
foreach inst [[ord::get_db_block] getInsts] {
  if { ![[$inst getMaster] isBlock] && [$inst isPlaced] } {
    set placed 1
    break
  }
}
if { [regexp {^[56]_} [file tail $::env(PART_VIEW_DB)]] } {
  source [file join [file dirname [file dirname [file normalize [info script]]]] common via_resistance.tcl]
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  # Timed straight from the extraction, the clock reached the registers 58 ps
  # earlier at SS than with the same parasitics read from SPEF, as sign-off
  # reads them, so they are written out and read back.
  write_spef $out/$::env(DESIGN_NAME)_$view_corner.spef
  read_spef $out/$::env(DESIGN_NAME)_$view_corner.spef
} elseif { $placed } {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

set lib_file $out/$::env(DESIGN_NAME)_$view_corner.lib
write_timing_model -library_name acl_part_$view_corner -cell_name $::env(DESIGN_NAME) $lib_file

# Before its clock tree the partition's clock is one unbuffered net, and the
# model would carry that net's placement estimate (1.5 ns and more) as the
# clock tree path, which the top's timing then takes off every output arc.
# Until the tree is built the top times with ideal clocks, so such a view
# carries no clock tree path.
if { $early_stage } {
  set handle [open $lib_file]
  set text [read $handle]
  close $handle
  set count [regsub -all {(_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\(")[-0-9.]+("\);\s*\}\s*cell_fall\(scalar\) \{\s*values\(")[-0-9.]+} \
    $text {\10.0\20.0} text]
  if { $count != 2 } {
    utl::error FLW 9123 "Expected 2 clock tree path arcs in $lib_file, found $count"
  }
  set handle [open $lib_file w]
  puts -nonewline $handle $text
  close $handle
}

# Derated setup and hold arcs
# write_timing_model sets the derates aside while it builds the arcs, so its
# setup and hold values carry the nominal clock insertion and data delay, where
# the partition's own check and flat timing carry the grade's late derate on
# the capture clock and the early one on the data (hold), or the reverse
# (setup). The top derates the view's cell delays but not its checks, so the
# checks are rewritten here with the grade's derates: each input's worst slack
# from each edge, with an input delay of 0, no uncertainty and no source
# latency, gives the check value (hold: -slack; setup: period - slack).
# The same reading without derates must give the model's own values, which
# checks the reading; a difference over 1 ps stops the stage.
proc acl_view_check {port edge min_max} {
  set paths [find_timing_paths -${edge}_from [get_ports $port] -path_delay $min_max \
               -group_path_count 1 -endpoint_path_count 1]
  if { ![llength $paths] } {
    return {}
  }
  return [get_property [lindex $paths 0] slack]
}
proc acl_view_checks {ports period} {
  set values [dict create]
  foreach port $ports {
    foreach edge {rise fall} {
      set hold [acl_view_check $port $edge min]
      set setup [acl_view_check $port $edge max]
      if { $hold ne {} } {
        dict set values $port hold $edge [expr { -$hold }]
      }
      if { $setup ne {} } {
        dict set values $port setup $edge [expr { $period - $setup }]
      }
    }
  }
  return $values
}
set check_ports {}
foreach port [all_inputs -no_clocks] {
  lappend check_ports [get_full_name $port]
}
set_clock_uncertainty 0 [all_clocks]
set_input_delay 0 -clock clk [all_inputs -no_clocks]
set period [get_property [get_clocks clk] period]
set derated [acl_view_checks $check_ports $period]
unset_timing_derate
set nominal [acl_view_checks $check_ports $period]
source [file join [file dirname [file normalize $::env(SDC_FILE)]] grade.sdc]

set handle [open $lib_file]
set text [read $handle]
close $handle
set check_pattern {(timing_type : CHECK_rising;\s*rise_constraint\(scalar\) \{\s*values\(")([-0-9.]+)("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")([-0-9.]+)(")}
set worst_difference 0.0
set worst_added 0.0
set rewritten 0
set checked_pins 0
foreach port $check_ports {
  set pin_start [string first "pin(\"$port\")" $text]
  if { $pin_start < 0 } {
    utl::error FLW 9125 "Input $port has no pin in $lib_file"
  }
  set pin_end [string first "pin(" $text [expr { $pin_start + 4 }]]
  if { $pin_end < 0 } {
    set pin_end [string length $text]
  }
  set block [string range $text $pin_start [expr { $pin_end - 1 }]]
  foreach check {hold setup} {
    set pattern [string map [list CHECK $check] $check_pattern]
    if { ![regexp $pattern $block -> head model_rise middle model_fall tail] } {
      if { [dict exists $nominal $port $check] } {
        utl::error FLW 9126 "$port has $check paths but no $check arc in $lib_file"
      }
      continue
    }
    incr checked_pins
    set new {}
    foreach edge {rise fall} model [list $model_rise $model_fall] {
      if { ![dict exists $nominal $port $check $edge] || ![dict exists $derated $port $check $edge] } {
        utl::error FLW 9127 "$port: no $check path from a $edge edge to read against the model's $model"
      }
      set difference [expr { abs([dict get $nominal $port $check $edge] - $model) }]
      set worst_difference [expr { max($worst_difference, $difference) }]
      if { $difference > 1.0 } {
        utl::error FLW 9128 "$port $check $edge: model $model ps, nominal reading [format %.3f [dict get $nominal $port $check $edge]] ps"
      }
      set value [dict get $derated $port $check $edge]
      set worst_added [expr { max($worst_added, $value - $model) }]
      lappend new [format %.5f $value]
    }
    set block [regsub $pattern $block "\\1[lindex $new 0]\\3[lindex $new 1]\\5"]
    incr rewritten
  }
  set text [string replace $text $pin_start [expr { $pin_end - 1 }] $block]
}
set handle [open $lib_file w]
puts -nonewline $handle $text
close $handle
utl::info FLW 9129 "Derated checks on $rewritten arcs of $checked_pins: model and nominal reading within [format %.3f $worst_difference] ps, derates add up to [format %.1f $worst_added] ps"

# Insertion delay for the top's clock balancing
# The view's clock tree path carries neither the grade's derates nor the
# slope of a driven clock pin, and its mid-range is not the registers' mean,
# which is what port budgets and flat timing count from. So the mean arrival
# is measured here with the derates of the grade and the clock pin driven by
# the BUFx8 that feeds it at the top.
# A database without its tree has an ideal clock, like its view, and counts 0.
set mean 0.0
if { !$early_stage } {
  set_driving_cell -lib_cell BUFx8_ASAP7_75t_L -pin Y [get_ports clk]
  set mean [mean_clock_arrival clk]
}
set handle [open $out/$::env(DESIGN_NAME)_clock_$view_corner.txt w]
puts $handle "mean_arrival_ps [format %.2f $mean]"
close $handle
utl::info FLW 9124 "Mean register arrival at $view_corner: [format %.1f $mean] ps"

if { $view_corner eq "slow" } {
  write_abstract_lef -bloat_occupied_layers $out/$::env(DESIGN_NAME)_occupied.lef
}
utl::info FLW 9122 "Views of [file tail $::env(PART_VIEW_DB)] at $view_corner, placed $placed"
