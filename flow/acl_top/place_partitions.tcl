# Partition copies in two rows of four
source $::env(TOP_FLOORPLAN_TCL)

set part_name [dict get $::floorplan part_name]
set block [ord::get_db_block]

# The generate index is the partition number: 0 to 3 form the north row and
# 4 to 7 the south row, both west to east, so column c holds c and c + 4.
set placed 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $part_name } {
    continue
  }
  set name [$inst getName]
  if { ![regexp {\[(\d+)\\?\]} $name -> number] } {
    utl::error FLW 9101 "No partition number in instance $name."
  }
  set column [expr { $number % 4 }]
  set row [expr { $number < 4 ? "north" : "south" }]
  set slot [lsearch -inline -index 0 \
    [lsearch -all -inline -index 1 $::partition_slots $row] $column]
  lassign $slot - - x y orient

  # South copies are mirrored so their pin edge faces the channel too
  place_macro -macro_name $name -location [list $x $y] -orientation $orient
  $inst setPlacementStatus FIRM
  incr placed
}

if { $placed != 8 } {
  utl::error FLW 9102 "Placed $placed copies of $part_name, the floorplan holds 8."
}

# Report each copy where it landed
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] eq $part_name } {
    set box [$inst getBBox]
    puts [format "%-24s %-3s %9.3f %9.3f %9.3f %9.3f" [$inst getName] [$inst getOrient] \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
  }
}

# Routing blockages over each copy
# The top reads an abstract without the partition's M5 and M6 obstructions,
# because the global router then also shut M7 over every copy. They stand
# here as blockages of the top instead, mirrored with the south row.
source $::env(PART_VIEWS)/acl_part_blockages.tcl
set tech [ord::get_db_tech]
set blockages 0
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] ne $part_name } {
    continue
  }
  set box [$inst getBBox]
  set x0 [$box xMin]
  set y0 [$box yMin]
  set height [$box getDY]
  foreach entry $::partition_blockages {
    lassign $entry layer x1 y1 x2 y2
    set x1 [ord::microns_to_dbu $x1]
    set x2 [ord::microns_to_dbu $x2]
    set y1 [ord::microns_to_dbu $y1]
    set y2 [ord::microns_to_dbu $y2]
    if { [$inst getOrient] eq "MX" } {
      lassign [list [expr { $height - $y2 }] [expr { $height - $y1 }]] y1 y2
    }
    odb::dbObstruction_create $block [$tech findLayer $layer] \
      [expr { $x0 + $x1 }] [expr { $y0 + $y1 }] [expr { $x0 + $x2 }] [expr { $y0 + $y2 }]
    incr blockages
  }
}
utl::info FLW 9103 "$blockages routing blockages over the partition copies"


# M7 off the copies' strip edges
source [file join [file dirname [info script]] edge_keepouts.tcl]
