# Signal wire layer fault

# Read the database
# FAULT_LAYERS names the layers to get one stray signal wire each. A wire on M7
# runs along a reserved track, any other starts at the middle of the die.
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]
set layers [expr {[info exists ::env(FAULT_LAYERS)] ? $::env(FAULT_LAYERS) : "M7 M1"}]

# Find a reserved M7 track
set m7 [$tech findLayer M7]
set reserved_x ""
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    foreach x [[$block findTrackGrid $m7] getGridX] {
      if {$x > [$box xMin] && $x < [$box xMax]} {
        set reserved_x $x
        break
      }
    }
    break
  }
}

# Pick routed signal nets to carry the stray wires
set carriers {}
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL" && [llength [$net getITerms]] > 1} {
    lappend carriers $net
    if {[llength $carriers] == [llength $layers]} {
      break
    }
  }
}
if {[llength $carriers] < [llength $layers]} {
  puts "layer_wires: Error, the database has too few routed signal nets"
  exit 1
}

# Add one wire on each layer
set encoder [odb::dbWireEncoder]
set y [expr {([$die yMin] + [$die yMax]) / 2}]
foreach name $layers net $carriers {
  set layer [$tech findLayer $name]
  if {$layer eq "NULL"} {
    puts "layer_wires: Error, no layer $name"
    exit 1
  }
  if {$layer eq $m7} {
    if {$reserved_x eq ""} {
      puts "layer_wires: Error, no reserved M7 track"
      exit 1
    }
    set x $reserved_x
  } else {
    set x [expr {([$die xMin] + [$die xMax]) / 2}]
  }
  set length [ord::microns_to_dbu 10.0]
  $encoder append [$net getWire]
  $encoder newPath $layer ROUTED
  if {[$layer getDirection] eq "HORIZONTAL"} {
    $encoder addPoint $x $y
    $encoder addPoint [expr {$x + $length}] $y
  } else {
    $encoder addPoint $x $y
    $encoder addPoint $x [expr {$y + $length}]
  }
  $encoder end
  puts [format "layer_wires: %s given a 10 um wire on %s at x %.3f um" [$net getName] $name [ord::dbu_to_microns $x]]
}

# Write the damaged copy
write_db $::env(FAULT_OUTPUT)
puts "layer_wires: written $::env(FAULT_OUTPUT)"
