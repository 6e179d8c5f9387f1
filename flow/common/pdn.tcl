# Partition power grid: M1/M2 rails, M5/M6 straps, M6 straps as block pins

# Supply connections
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard-cell grid
# The M6 straps are the block's supply pins, so the top can drop its vias on them.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
# M5 straps at 3.78 um. At 5.4 um the routed partition's drop was 0.63%,
# against its 0.5% share, and at 2.7 um it was 0.26%, but V4 access to the
# bank pins under the M6 band ran short of room. The rail drop goes with the
# square of the pitch, so 3.78 um should give about 0.35%.
#
# The straps stay clear of the SRAMs' pin columns. A pair that lay over
# bank 2's pins (part-route-4) took their V4 access, and under the M6 band
# three of them could leave only on M4, where they shorted.
set m5_pitch 3.78
set m5_pair 0.312
set block [ord::get_db_block]
set core_x [expr { [[$block getCoreArea] xMin] / 1000.0 }]
set pin_columns {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if { $ok } {
      lappend pin_columns [expr { $x / 1000.0 }]
    }
  }
}
set pin_columns [lsort -real -unique $pin_columns]
set m5_offset 0.0
set best_clearance -1.0
for { set step 0 } { $step * 0.048 < $m5_pitch } { incr step } {
  set offset [expr { $step * 0.048 }]
  set clearance $m5_pitch
  foreach x $pin_columns {
    # Distance from the pin column to the nearest pair, in either direction
    set phase [expr { fmod($x - $core_x - $offset + 10 * $m5_pitch, $m5_pitch) }]
    set gap [expr { min($phase - $m5_pair, $m5_pitch - $phase) }]
    set clearance [expr { min($clearance, $gap) }]
  }
  if { $clearance > $best_clearance } {
    set best_clearance $clearance
    set m5_offset $offset
  }
}
utl::info FLW 942 "M5 straps at offset $m5_offset um, [format %.3f $best_clearance] um clear of\
  [llength $pin_columns] SRAM pin columns"
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# SRAM macros
# Their supply pins run along M4 across the whole macro, and the M5 straps
# above reach them through this grid.
define_pdn_grid -name sram -voltage_domains CORE -macro \
  -cells {fakeram_256x64 fakeram_256x128} \
  -orient {R0 R180 MX MY} -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid sram -layers {M4 M5}
