# Grid vias beside the SRAM pin edges
# The V2 to V4 stacks that join the M2 rails to an M5 strap leave M3 and M4
# pads that take the M4 tracks the SRAM pins leave on. Every stack within
# 2.5 um of a pin edge is taken out, and the rails there are fed by the next
# strap along. A strap 1.6 um from bank 2's pins left shorts at those pins
# on every route, while straps inside the 1 um row halo, where no rail runs,
# left none.
set pin_edge_clearance 2.5
set block [ord::get_db_block]
set zones {}
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set sum 0.0
  set count 0
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] in {POWER GROUND} } {
      continue
    }
    lassign [$iterm getAvgXY] ok x y
    if { $ok } {
      set sum [expr { $sum + $x }]
      incr count
    }
  }
  if { $count == 0 } {
    utl::error FLW 970 "No signal pin found on [$inst getName]"
  }
  set box [$inst getBBox]
  set margin [expr { round($pin_edge_clearance * 1000) }]
  set mean [expr { $sum / $count }]
  if { $mean - [$box xMin] < [$box xMax] - $mean } {
    lappend zones [list [expr { [$box xMin] - $margin }] [$box yMin] [$box xMin] [$box yMax]]
  } else {
    lappend zones [list [$box xMax] [$box yMin] [expr { [$box xMax] + $margin }] [$box yMax]]
  }
}

set doomed {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach sbox [$swire getWires] {
      # The stacks' vias and the M3 and M4 patches between them
      if { [$sbox isVia] } {
        set via [$sbox getBlockVia]
        if { $via ne "NULL" } {
          set layer [[$via getBottomLayer] getName]
        } else {
          set layer [[[$sbox getTechVia] getBottomLayer] getName]
        }
      } else {
        set layer [[$sbox getTechLayer] getName]
        if { $layer ni {M3 M4} } {
          continue
        }
      }
      if { $layer ni {M2 M3 M4} } {
        continue
      }
      set x [expr { ([$sbox xMin] + [$sbox xMax]) / 2 }]
      set y [expr { ([$sbox yMin] + [$sbox yMax]) / 2 }]
      foreach zone $zones {
        lassign $zone x0 y0 x1 y1
        if { $x > $x0 && $x < $x1 && $y > $y0 && $y < $y1 } {
          lappend doomed $sbox
          break
        }
      }
    }
  }
}
foreach sbox $doomed {
  odb::dbSBox_destroy $sbox
}
utl::info FLW 971 "[llength $doomed] grid vias and patches taken out within $pin_edge_clearance um of [llength $zones] SRAM pin edges"
