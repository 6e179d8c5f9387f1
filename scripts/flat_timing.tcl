# Flat timing of acl_top with its acl_part copies, one mode and corner a session (run by flat_timing.py)

set design $::env(FLAT_DESIGN)
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
set summary [open $out/summary.tsv w]
set report [open $out/report.txt w]

proc figure {name value} {
  puts $::summary "$name\t$value"
  flush $::summary
}

# Report text of a command; an error stops the session rather than leaving the text empty
proc captured {body} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $body} result]
  set text [sta::redirect_string_end]
  if {$code} {
    error $result
  }
  return $text
}

proc ps {seconds} {
  format %.1f [expr {$seconds * 1e12}]
}

figure design $design
figure mode $mode
figure corner $corner

# Copy of a SEQ library without the condition on the clock gates' CLK to GCLK arcs
# With scan enable held at 1 (shift mode), OpenSTA takes the stock ICG's conditional arcs
# as disabled by the constant and stops the clock at every gate, which leaves the gated
# registers unclocked. The condition is dropped in timing groups only.
proc ungated_copy {source folder} {
  file mkdir $folder
  set target $folder/[file tail $source]
  if {[file exists $target] && [file mtime $target] >= [file mtime $source]} {
    return $target
  }
  set input [open $source]
  set output [open $target.[pid] w]
  set depth 0
  set pin ""
  set timing_depth -1
  while {[gets $input line] >= 0} {
    regexp {^\s*pin\s*\(\s*(\w+)\s*\)} $line -> pin
    if {[regexp {^\s*timing\s*\(\s*\)\s*\{} $line]} {
      set timing_depth $depth
    }
    if {$pin eq "GCLK" && $timing_depth >= 0 && [string trim $line] eq {when : "(ENA) + (!ENA * SE)";}} {
      continue
    }
    incr depth [expr {[regexp -all {\{} $line] - [regexp -all {\}} $line]}]
    if {$timing_depth >= 0 && $depth <= $timing_depth} {
      set timing_depth -1
    }
    puts $output $line
  }
  close $input
  close $output
  file rename -force $target.[pid] $target
  return $target
}

# Cell libraries
set kit_corner [dict get {slow SS fast FF typical TT} $corner]
set nldm $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
foreach vt {LVT RVT SLVT} {
  foreach name {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                SIMPLE_%s_%s_nldm_211120.lib.gz} {
    read_liberty $nldm/asap7sc7p5t_[format $name $vt $kit_corner]
  }
  read_liberty [ungated_copy $nldm/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib $::env(FLAT_LIBERTY)]
}

# The SRAMs have a typical view only, which serves every corner
read_liberty $nldm/fakeram_256x64.lib
read_liberty $nldm/fakeram_256x128.lib

# Netlists
# No Liberty view of acl_part is read, so the top links the partition's own netlist as a module.
read_verilog $::env(FLAT_PART_NETLIST)
if {$design eq "acl_top"} {
  read_verilog $::env(FLAT_TOP_NETLIST)
}
link_design $design

set copies {}
foreach cell [get_cells -quiet *] {
  if {[get_property $cell ref_name] eq "acl_part"} {
    if {![get_property $cell is_hierarchical]} {
      error "[get_full_name $cell] is linked as a leaf cell, not as the partition netlist"
    }
    lappend copies [get_full_name $cell]
  }
}
if {$design eq "acl_top" && [llength $copies] != 8} {
  error "found [llength $copies] acl_part copies in acl_top, expected 8"
}
figure cells [sta::network_leaf_instance_count]
figure copies [llength $copies]

# Parasitics
if {$design eq "acl_top"} {
  read_spef $::env(FLAT_TOP_SPEF)
  foreach copy $copies {
    read_spef -path $copy $::env(FLAT_PART_SPEF)
  }
} else {
  read_spef $::env(FLAT_PART_SPEF)
}

# Constraints of the mode, with the built tree
set ::clock_tree_built 1
source $::env(FLAT_SDC)
set_cmd_units -time ps -capacitance fF

# Reference pins of the port delays
# In the flat netlist the mean arrival is taken over the registers of both levels, so the
# reference can differ from the one that the top's own sign-off picks.
set references {}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set split [string first , $key]
  lappend references "Port delays on [string range $key 0 [expr {$split - 1}]] refer to [string range $key [expr {$split + 1}] end]"
}

# Parasitic annotation
# Drivers with nothing to drive (the tree's dummy loads, unused ports) carry no parasitics and are skipped.
set annotation [captured { report_parasitic_annotation -report_unannotated }]
set unannotated {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [sta::find_pin $name]
  if {$pin eq "NULL"} {
    error "report_parasitic_annotation names $name, which is not in the netlist"
  }
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {($other ne $pin) && [$other is_load] && ([$other is_leaf] || [$other is_top_level_port])} {
      lappend unannotated $name
      break
    }
  }
  $others finish
}
figure unannotated_nets [llength $unannotated]
puts $report "Noatak-ACL flat timing, $design, mode $mode, corner $corner"
puts $report "Netlists: $::env(FLAT_PART_NETLIST) [expr {$design eq "acl_top" ? $::env(FLAT_TOP_NETLIST) : ""}]"
puts $report "Parasitics: $::env(FLAT_PART_SPEF) [expr {$design eq "acl_top" ? $::env(FLAT_TOP_SPEF) : ""}]"
puts $report "Constraints: $::env(FLAT_SDC)"
puts $report "Partition copies: [llength $copies]"
puts $report [join $references \n]
puts $report "SRAM arcs come from typical-only views under the grade's derates, so SRAM paths are estimates."
puts $report ""
foreach name [lrange $unannotated 0 49] {
  puts $report "No parasitics on the net of $name"
}

# Constraint coverage
set coverage [captured { check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks }]
set unconstrained 0
set unclocked 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $coverage -> unconstrained
regexp {There (?:is|are) (\d+) unclocked register} $coverage -> unclocked
figure unconstrained $unconstrained
figure unclocked $unclocked
figure loops [regexp -all {combinational loop} $coverage]
puts $report "check_setup"
puts $report $coverage

# Whole design
foreach side {max min} check {setup hold} {
  figure ${check}_wns [ps [sta::worst_slack_cmd $side]]
  figure ${check}_tns [ps [sta::total_negative_slack_cmd $side]]
  figure ${check}_violations [sta::endpoint_violation_count $side]
}

# Worst slack of the endpoints in each part of the hierarchy
set regions [concat [list $design] $copies]
foreach region $regions {
  set worst($region,max) INF
  set worst($region,min) INF
}
foreach endpoint [sta::endpoints] {
  set region $design
  set name [get_full_name $endpoint]
  foreach copy $copies {
    if {[string first $copy/ $name] == 0} {
      set region $copy
      break
    }
  }
  foreach side {max min} {
    set slack [get_property $endpoint slack_$side]
    if {[string is double -strict $slack] && $slack < 1e20
        && ($worst($region,$side) eq "INF" || $slack < $worst($region,$side))} {
      set worst($region,$side) $slack
    }
  }
}
foreach region $regions {
  figure region_setup_wns/$region [expr {$worst($region,max) eq "INF" ? "INF" : [format %.1f $worst($region,max)]}]
  figure region_hold_wns/$region [expr {$worst($region,min) eq "INF" ? "INF" : [format %.1f $worst($region,min)]}]
}

# Paths across the partition boundary
# Into a partition: through any of its input pins. Out of it: through any output pin.
proc crossing {label pins} {
  foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -through $pins -path_delay $side -group_path_count 100000 \
                -endpoint_path_count 1]
    set worst INF
    set total 0.0
    set count 0
    foreach end $ends {
      set slack [get_property $end slack]
      if {![string is double -strict $slack]} {
        continue
      }
      if {$worst eq "INF" || $slack < $worst} {
        set worst $slack
      }
      if {$slack < 0} {
        set total [expr {$total + $slack}]
        incr count
      }
    }
    figure crossing_${check}_wns/$label [expr {$worst eq "INF" ? "INF" : [format %.1f $worst]}]
    figure crossing_${check}_tns/$label [format %.1f $total]
    figure crossing_${check}_violations/$label $count
    figure crossing_${check}_endpoints/$label [llength $ends]
  }
}

if {[llength $copies]} {
  set all_inputs {}
  set all_outputs {}
  foreach copy $copies {
    set inputs {}
    set outputs {}
    foreach pin [get_pins -of_objects [get_cells $copy]] {
      set direction [get_property $pin direction]
      if {[get_property $pin name] eq "clk"} {
        continue
      }
      if {$direction eq "input"} {
        lappend inputs $pin
      } elseif {$direction eq "output"} {
        lappend outputs $pin
      }
    }
    crossing in/$copy $inputs
    crossing out/$copy $outputs
    set all_inputs [concat $all_inputs $inputs]
    set all_outputs [concat $all_outputs $outputs]
  }
  crossing in $all_inputs
  crossing out $all_outputs
}

# Worst paths
proc worst_paths {title args} {
  set paths [captured { report_checks {*}$args -format full_clock_expanded -fields {slew cap fanout} -digits 1 }]
  puts $::report "$title\n$paths"
}

worst_paths "Worst setup paths" -path_delay max -group_path_count 3
worst_paths "Worst hold paths" -path_delay min -group_path_count 3
if {[llength $copies]} {
  worst_paths "Worst setup path into a partition" -path_delay max -through $all_inputs
  worst_paths "Worst hold path into a partition" -path_delay min -through $all_inputs
  worst_paths "Worst setup path out of a partition" -path_delay max -through $all_outputs
  worst_paths "Worst hold path out of a partition" -path_delay min -through $all_outputs
}

# Clock figures
source [file join [file dirname [info script]] clock_skew.tcl]

# Clock-path pins over the clock slew limit
# The constraints hold the clock network to the grade's clock limit with
# set_max_transition -clock_path, but the timer holds propagated clock pins to
# the design's data limit alone, and so does sign-off's slew item. So the
# network is walked here from each clock source, through every cell output
# that carries the clock, and every pin on it is read against the limit.
set clock_limit $::env(FLAT_CLOCK_SLEW_LIMIT)
proc clock_loads {pin} {
  set loads {}
  set others [$pin connected_pin_iterator]
  while {[$others has_next]} {
    set other [$others next]
    if {$other ne $pin && [$other is_load] && [$other is_leaf]} {
      lappend loads $other
    }
  }
  $others finish
  return $loads
}
set frontier {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend frontier $source
  }
}
array unset on_clock
set clock_network_pins 0
while {[llength $frontier]} {
  set pin [lindex $frontier end]
  set frontier [lrange $frontier 0 end-1]
  foreach load [clock_loads $pin] {
    if {[info exists on_clock($load)] || ![sta::is_clock $load]} {
      continue
    }
    set on_clock($load) 1
    foreach output [get_pins -quiet -of_objects [get_cells -of_objects $load] -filter "direction == output"] {
      if {![info exists on_clock($output)] && [sta::is_clock $output]} {
        set on_clock($output) 1
        lappend frontier $output
      }
    }
  }
}
set clock_over {}
set network_worst {}
foreach pin [array names on_clock] {
  incr clock_network_pins
  set value [get_property $pin slew_max]
  if {![string is double -strict $value]} {
    error "no slew at clock-network pin [get_full_name $pin]"
  }
  if {![llength $network_worst] || $value > [lindex $network_worst 1]} {
    set network_worst [list [get_full_name $pin] $value]
  }
  if {$value > $clock_limit} {
    lappend clock_over [list [get_full_name $pin] $value]
  }
}
set clock_over [lsort -real -decreasing -index 1 $clock_over]
figure clock_network_pins $clock_network_pins
figure clock_slew_violations [llength $clock_over]
if {[llength $network_worst]} {
  figure clock_network_slew_max [format "%s %.1f" {*}$network_worst]
}
puts $report "Clock-network pins: $clock_network_pins, over the clock slew limit of $clock_limit ps: [llength $clock_over]"
if {[llength $network_worst]} {
  puts $report [format "Slowest clock-network pin: %s %.1f ps" {*}$network_worst]
}
foreach entry [lrange $clock_over 0 49] {
  lassign $entry name value
  puts $report [format "  %-60s %6.1f ps" $name $value]
}
if {[llength $clock_over]} {
  lassign [lindex $clock_over 0] name value
  figure clock_slew_worst [format "%s %.1f %s" $name $value $clock_limit]
}

figure end 1
close $summary
close $report
