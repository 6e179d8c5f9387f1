# Clock trunk nets, and holding their wires while other nets are routed
#
# A trunk net is a clock net, traced from a clock port through the tree's
# buffers, inverters and gates, that drives no register, macro or partition.
# The detailed router keeps to no layer range of its own, and where the
# trunk layers are crowded it moves a trunk net's wire onto lower layers.
# While a net is held, its routed shapes stand as special wires of a holder
# net: the router routes around them and leaves the net itself alone. Made
# special themselves, with their pins, the held nets crashed the router as
# it wrote its result.

proc trunk_through_pin { master_name } {
  if { [regexp {^(BUF|HB|CKINV|INV)} $master_name] } {
    return A
  }
  if { [regexp {^ICG} $master_name] } {
    return CLK
  }
  return ""
}

proc trunk_nets { block } {
  set waiting {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if { $net ne "NULL" && [$net getSigType] eq "CLOCK" && [$bterm getIoType] eq "INPUT" } {
      lappend waiting $net
    }
  }
  set seen [dict create]
  set trunks {}
  while { [llength $waiting] } {
    set net [lindex $waiting end]
    set waiting [lrange $waiting 0 end-1]
    if { [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    set leaf 0
    foreach iterm [$net getITerms] {
      if { [$iterm isOutputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set through [trunk_through_pin [$master getName]]
      if { $through eq $pin } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] && [$output getNet] ne "NULL" } {
            lappend waiting [$output getNet]
          }
        }
      } elseif { [$master isBlock] } {
        set leaf 1
      } elseif { $through eq "" && ([[$iterm getMTerm] getSigType] eq "CLOCK" || $pin eq "CLK") } {
        set leaf 1
      }
    }
    if { !$leaf } {
      lappend trunks $net
    }
  }
  return $trunks
}

# The wire's patches, which the path walk leaves out. A patch is stored as
# its offsets from the point before it, in the four data words from its own
# (the decoder's Tcl binding does not return them).
proc trunk_hold_patches { wire swire } {
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set points [dict create]
  set previous ""
  while { 1 } {
    set opcode [$decoder next]
    if { $opcode == $::odb::dbWireDecoder_END_DECODE } {
      break
    }
    if { $opcode == $::odb::dbWireDecoder_PATH } {
      set previous ""
    } elseif { $opcode in [list $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                             $::odb::dbWireDecoder_VWIRE] } {
      set previous [dict get $points [$decoder getJunctionValue]]
    } elseif { $opcode == $::odb::dbWireDecoder_POINT } {
      set previous [lrange [$decoder getPoint] 0 1]
      dict set points [$decoder getJunctionId] $previous
    } elseif { $opcode == $::odb::dbWireDecoder_POINT_EXT } {
      set previous [lrange [$decoder getPoint_ext] 0 1]
      dict set points [$decoder getJunctionId] $previous
    } elseif { $opcode in [list $::odb::dbWireDecoder_VIA $::odb::dbWireDecoder_TECH_VIA] } {
      dict set points [$decoder getJunctionId] $previous
    } elseif { $opcode == $::odb::dbWireDecoder_RECT } {
      set index [$decoder getJunctionId]
      if { $previous eq "" } {
        utl::error FLW 9193 "A patch of [[$wire getNet] getName] has no point before it"
      }
      lassign $previous x y
      lassign [lmap step {0 1 2 3} { $wire getData [expr { $index + $step }] }] x1 y1 x2 y2
      odb::dbSBox_create $swire [$decoder getLayer] [expr { $x + $x1 }] [expr { $y + $y1 }] \
        [expr { $x + $x2 }] [expr { $y + $y2 }] COREWIRE
    }
  }
}

# Routing layers from low to high, such as M6-M7
proc trunk_layer_range { range } {
  lassign [split $range -] low high
  set names {}
  set inside 0
  foreach layer [[ord::get_db_tech] getLayers] {
    if { [$layer getType] ne "ROUTING" } {
      continue
    }
    if { [$layer getName] eq $low } {
      set inside 1
    }
    if { $inside } {
      lappend names [$layer getName]
    }
    if { [$layer getName] eq $high } {
      break
    }
  }
  return $names
}

# A held net's non-default spacing: the router keeps only the layer's own
# spacing to a special wire, so each of the net's wires on a trunk layer
# gets a routing blockage as wide as the rule's extra spacing. In a trial on
# a small block, signal wires stood at the layer's spacing from a held net
# with a rule of twice that spacing. The blockages' ids stay on the net.
proc trunk_hold_halos { net wire } {
  set rule [$net getNonDefaultRule]
  if { $rule eq "NULL" } {
    return
  }
  set block [$net getBlock]
  set layers [trunk_layer_range $::env(ACL_CLOCK_LAYERS)]
  set ids {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set walker [odb::dbWirePathItr]
  $walker begin $wire
  while { [$walker getNextPath $path] } {
    while { [$walker getNextShape $path_shape] } {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if { [$shape isVia] } {
        continue
      }
      set layer [$shape getTechLayer]
      set layer_rule [$rule getLayerRule $layer]
      if { [$layer getName] ni $layers || $layer_rule eq "NULL" } {
        continue
      }
      set extra [expr { [$layer_rule getSpacing] - [$layer getSpacing] }]
      if { $extra <= 0 } {
        continue
      }
      set halo [odb::dbObstruction_create $block $layer [expr { [$shape xMin] - $extra }] \
        [expr { [$shape yMin] - $extra }] [expr { [$shape xMax] + $extra }] [expr { [$shape yMax] + $extra }]]
      lappend ids [$halo getId]
    }
  }
  if { [llength $ids] } {
    odb::dbStringProperty_create $net acl_held_halos [join $ids " "]
  }
}

# Every shape of each net's wire becomes a special wire of one holder net,
# which has no pins. The shapes keep their drawn size, so the router reads
# them without an end extension (a shape type other than NONE). The trunk
# net itself keeps its pins but loses its guides, and its wire is detached
# and kept, so the router leaves it unrouted and alone.
proc hold_trunks { nets } {
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set block [ord::get_db_block]
  set holder [$block findNet acl_trunk_hold]
  if { $holder eq "NULL" } {
    set holder [odb::dbNet_create $block acl_trunk_hold]
    $holder setSpecial
  }
  set held 0
  foreach net $nets {
    set wire [$net getWire]
    if { $wire eq "NULL" || [$net isSpecial] } {
      continue
    }
    set swire [odb::dbSWire_create $holder ROUTED]
    set walker [odb::dbWirePathItr]
    $walker begin $wire
    while { [$walker getNextPath $path] } {
      while { [$walker getNextShape $path_shape] } {
        set shape [odb::dbWirePathShape_shape_get $path_shape]
        if { [$shape isVia] } {
          set via [$shape getTechVia]
          if { $via eq "NULL" } {
            set via [$shape getVia]
          }
          lassign [$shape getViaXY] x y
          odb::dbSBox_create $swire $via $x $y COREWIRE
        } else {
          odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] \
            [$shape xMax] [$shape yMax] COREWIRE
        }
      }
    }
    trunk_hold_patches $wire $swire
    trunk_hold_halos $net $wire
    odb::dbIntProperty_create $net acl_held_wire [$wire getId]
    $wire detach
    $net clearGuides
    incr held
  }
  utl::info FLW 9190 "$held clock trunk nets held as special wires"
  return $held
}

# Held nets are those that keep a detached wire
proc release_trunks { block } {
  set released 0
  foreach net [$block getNets] {
    set kept [odb::dbIntProperty_find $net acl_held_wire]
    if { $kept eq "NULL" } {
      continue
    }
    if { [$net getWire] ne "NULL" } {
      utl::error FLW 9191 "Held clock net [$net getName] was routed while it was held"
    }
    [odb::dbWire_getWire $block [$kept getValue]] attach $net
    odb::dbProperty_destroy $kept
    set halos [odb::dbStringProperty_find $net acl_held_halos]
    if { $halos ne "NULL" } {
      foreach id [$halos getValue] {
        odb::dbObstruction_destroy [odb::dbObstruction_getObstruction $block $id]
      }
      odb::dbProperty_destroy $halos
    }
    incr released
  }
  set holder [$block findNet acl_trunk_hold]
  if { $holder ne "NULL" } {
    foreach swire [$holder getSWires] {
      odb::dbSWire_destroy $swire
    }
    odb::dbNet_destroy $holder
  }
  utl::info FLW 9192 "$released held clock trunk nets let go"
  return $released
}
