# Routed layer use

# Read the routed database
# openroad passes no arguments to a script, so it comes from the environment.
if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
  puts "routing_layers: FAIL, set ODB to a readable routed database"
  exit 1
}
puts "routing_layers: $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Find the M7 reservation
# The reserved tracks are M7 obstructions that run from the south edge of the
# die to the north edge.
set m7 [$tech findLayer M7]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend stripes [list [$box xMin] [$box xMax]]
  }
}
if {[llength $stripes] == 0} {
  puts "routing_layers: FAIL, the database has no M7 reservation"
  exit 1
}

# Count the reserved tracks
# A track is reserved when its whole wire lies inside a stripe. The stripes
# must still hold a third of the M7 tracks, so that a layout which lost some
# of them cannot pass on the rest.
set half_width [expr {[$m7 getWidth] / 2}]
set tracks [[$block findTrackGrid $m7] getGridX]
set reserved_tracks 0
foreach x $tracks {
  foreach stripe $stripes {
    if {$x - $half_width >= [lindex $stripe 0] && $x + $half_width <= [lindex $stripe 1]} {
      incr reserved_tracks
      break
    }
  }
}
set share [expr {[llength $tracks] ? double($reserved_tracks) / [llength $tracks] : 0.0}]
puts [format "routing_layers: %d reserved M7 stripes hold %d of %d tracks (%.1f%%)" \
  [llength $stripes] $reserved_tracks [llength $tracks] [expr {100.0 * $share}]]
if {$share < 1.0 / 3.0 - 0.01} {
  puts "routing_layers: FAIL, the M7 reservation holds less than a third of the tracks"
  exit 1
}

# Walk every signal and clock wire
# Wires must lie on M2 to M7, since M8 and M9 carry the supply mesh only. Vias
# to the M1 pins of cells are normal, so via shapes count only against the
# reservation, which every shape on M7 that overlaps a stripe breaks.
set lowest [[$tech findLayer M2] getRoutingLevel]
set highest [[$tech findLayer M7] getRoutingLevel]
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
set routed_nets 0
set connected_nets 0
set low_wires {}
set high_wires {}
set reserved {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr connected_nets
  }
  if {[$net getWire] eq "NULL"} {
    continue
  }
  incr routed_nets
  $paths begin [$net getWire]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      set spans {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set x [lindex [$shape getViaXY] 0]
        foreach box [$via getBoxes] {
          if {[$box getTechLayer] eq $m7} {
            lappend spans [list [expr {$x + [$box xMin]}] [expr {$x + [$box xMax]}]]
          }
        }
      } else {
        set layer [$shape getTechLayer]
        dict incr wires [$layer getName]
        if {[$layer getRoutingLevel] < $lowest} {
          dict incr low_wires [$net getName]
        }
        if {[$layer getRoutingLevel] > $highest} {
          dict incr high_wires [$net getName]
        }
        if {$layer eq $m7} {
          lappend spans [list [$shape xMin] [$shape xMax]]
        }
      }
      foreach span $spans {
        foreach stripe $stripes {
          if {[lindex $span 0] < [lindex $stripe 1] && [lindex $span 1] > [lindex $stripe 0]} {
            dict incr reserved [$net getName]
          }
        }
      }
    }
  }
}
if {$routed_nets < 0.99 * $connected_nets} {
  puts "routing_layers: FAIL, only $routed_nets of $connected_nets connected nets have wires, so the database is not routed"
  exit 1
}

# Report
puts "routing_layers: $routed_nets routed signal and clock nets, wire segments by layer:"
foreach name [lsort -dictionary [dict keys $wires]] {
  puts [format "  %-4s %10d" $name [dict get $wires $name]]
}
set failed 0
if {[dict size $low_wires] > 0} {
  puts "routing_layers: FAIL, [dict size $low_wires] nets have wires below M2, for example:"
  foreach net [lrange [dict keys $low_wires] 0 9] {
    puts "  $net with [dict get $low_wires $net] segments"
  }
  incr failed
}
if {[dict size $high_wires] > 0} {
  puts "routing_layers: FAIL, [dict size $high_wires] nets have wires above M7, for example:"
  foreach net [lrange [dict keys $high_wires] 0 9] {
    puts "  $net with [dict get $high_wires $net] segments"
  }
  incr failed
}
if {[dict size $reserved] > 0} {
  puts "routing_layers: FAIL, [dict size $reserved] nets use reserved M7 tracks, for example:"
  foreach net [lrange [dict keys $reserved] 0 9] {
    puts "  $net with [dict get $reserved $net] shapes"
  }
  incr failed
}
if {$failed > 0} {
  exit 1
}
puts "routing_layers: PASS, every signal wire on M2 to M7 and no shape in the reserved M7 tracks"
