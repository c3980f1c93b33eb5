# Functional ECO: the changed nets' new wires laid in the patched database

set build $::env(BUILD_DIR)
set stage $::env(ECO_STAGE)
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Lay one net's wire from the routing session's codes
proc lay_wire {name codes} {
  global block tech
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  set lines [split [string trim $codes] "\n"]
  set count [llength $lines]
  for {set i 0} {$i < $count} {incr i} {
    set words [string trim [lindex $lines $i]]
    switch [lindex $words 0] {
      path {
        set layer [$tech findLayer [lindex $words 1]]
        set next [string trim [lindex $lines [expr {$i + 1}]]]
        if {[lindex $next 0] eq "rule"} {
          set rule [[$block findNonDefaultRule [lindex $next 1]] getLayerRule $layer]
          $encoder newPath $layer [lindex $words 2] $rule
          incr i
        } else {
          $encoder newPath $layer [lindex $words 2]
        }
      }
      point {
        $encoder addPoint {*}[lrange $words 1 end]
      }
      tech_via {
        $encoder addTechVia [$tech findVia [lindex $words 1]]
      }
      via {
        $encoder addVia [$block findVia [lindex $words 1]]
      }
      rect {
        $encoder addRect {*}[lrange $words 1 end]
      }
      default {
        error "$name: unknown code $words"
      }
    }
  }
  $encoder end
}

source $::env(ECO_WIRES)

# Check that every changed net with two pins or more has a wire
set file [open $::env(ECO_NETS)]
set names [split [string trim [read $file]] "\n"]
close $file
set open_nets 0
foreach name $names {
  set net [$block findNet $name]
  if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    puts "Error: $name has no wire"
    incr open_nets
  }
}
if {$open_nets > 0} {
  exit 1
}
puts "Changed nets laid: [llength $names]"
check_antennas -report_file $build/${stage}_antennas.rpt
write_db $build/${stage}.odb
