# Clock pins near the clock limit, and hold buffers on input paths that miss
# setup, a plan for the top's last ECO round
#
# A clock net that crosses a partition row has about 140 um of M7 and no
# room for a buffer (clock_trunk.tcl). The kit's extraction rules hold one
# M7 width, so its wide wire reads at the thin wire's resistance, about
# 2 kohm, and the load's own input capacitance then counts at the far end
# of it: into a BUFx4 (0.53 fF) the run reads about 8 ps less at SS than
# into a BUFx12f (2.26 fF). Each receiver over
# ECO_CLOCK_SLEW_TARGET_PS at SS takes the smallest buffer of its threshold
# voltage, BUFx4. Both trunks' receivers are alike, so they move together.
# On any other clock net with a pin over the target, the driver becomes a
# BUFx16f of its threshold voltage; the second round of the ECO stage keeps
# clock nets under the limit itself, to keep their routes. The round of
# eco.tcl that applies the plan repairs hold after it.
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
set target $::env(ECO_CLOCK_SLEW_TARGET_PS)
set plan [open $::env(RESULTS_DIR)/eco_slew_plan.txt w]
puts $plan "# Clock pins over $target ps at $::env(CORNERS) on $::env(ECO_IN_ODB)"
set receivers 0
set drivers 0
foreach net [$block getNets] {
  if { [$net getSigType] ne "CLOCK" || [$net isSpecial] } {
    continue
  }
  set rule [$net getNonDefaultRule]
  set crossing [expr { $rule ne "NULL" && [$rule getName] eq "acl_clock_cross" }]
  set driver "NULL"
  set slow {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      set driver $iterm
      continue
    }
    set pin [get_pins [$iterm getName]]
    set slew [expr { max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) }]
    if { $slew > $target } {
      lappend slow [list $iterm $slew]
    }
  }
  if { ![llength $slow] } {
    continue
  }
  set text [join [lmap entry $slow { format "%s %.1f" [[lindex $entry 0] getName] [lindex $entry 1] }] ", "]

  # Crossing nets: the smallest receiver
  if { $crossing } {
    foreach entry $slow {
      set inst [[lindex $entry 0] getInst]
      set old [[$inst getMaster] getName]
      if { ![regexp {^BUFx[0-9]+f?_(ASAP7_75t_[A-Z]+)$} $old -> flavour] || $old eq "BUFx4_$flavour" } {
        puts $plan "# open [$net getName]: receiver [$inst getName] is a $old ($text)"
        continue
      }
      puts $plan "resize [$inst getName] BUFx4_$flavour"
      puts $plan "# [$net getName]: $text"
      incr receivers
    }
    continue
  }

  # Other nets: the strongest buffer as the driver
  set old [expr { $driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName] }]
  if { ![regexp {^BUFx([0-9]+)f?_(ASAP7_75t_[A-Z]+)$} $old -> drive flavour] || $drive >= 16 } {
    puts $plan "# open [$net getName]: driven by [expr { $old eq "" ? "a port" : $old }] ($text)"
    continue
  }
  puts $plan "resize [[$driver getInst] getName] BUFx16f_$flavour"
  puts $plan "# [$net getName]: $text"
  incr drivers
}

# Input paths that miss setup at SS through hold buffers
# The hold repair at FF puts BUFx2 cells on the pass-through inputs, and with
# the deeper trunk some of those inputs then miss setup at SS while their
# hold at FF keeps 54 to 65 ps. Each such hold buffer becomes a BUFx4f of
# its threshold voltage, which is faster at both corners; the round's hold
# repair at FF then adds back what hold needs.
set hold_buffers {}
foreach path [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
  set start [get_full_name [get_property $path startpoint]]
  if { [get_ports -quiet $start] eq "" } {
    continue
  }
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if { [get_property $pin direction] ne "input" } {
      continue
    }
    set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
    if { $inst eq "NULL" || ![string match hold* [$inst getName]] } {
      continue
    }
    if { [regexp {^BUFx2_(ASAP7_75t_[A-Z]+)$} [[$inst getMaster] getName] -> flavour]
         && [lsearch -exact $hold_buffers [$inst getName]] < 0 } {
      lappend hold_buffers [$inst getName]
      puts $plan "resize [$inst getName] BUFx4f_$flavour"
      puts $plan "# on $start, [format %.1f [get_property $path slack]] ps at $::env(CORNERS)"
    }
  }
}
close $plan
utl::info FLW 9134 "Clock pins over $target ps: $receivers crossing receivers to BUFx4, $drivers drivers to BUFx16f;\
  [llength $hold_buffers] hold buffers on input paths under 0 ps of setup to BUFx4f"
