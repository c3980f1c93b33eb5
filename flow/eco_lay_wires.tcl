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

# Check the rules around the changed nets' pins with every net an ordinary one
# In the routing session the held nets were special, and the router keeps no corner spacing to special
# wiring. Its own rule check sees every net here. A violation that a changed net takes part in is written
# as a blockage for the next routing attempt (make's exit status 3); one between held nets alone is
# only reported.
set x1 ""
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    if {$x1 eq ""} {
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] x1 y1 x2 y2
    } else {
      set x1 [expr {min($x1, [$box xMin])}]
      set y1 [expr {min($y1, [$box yMin])}]
      set x2 [expr {max($x2, [$box xMax])}]
      set y2 [expr {max($y2, [$box yMax])}]
    }
  }
}
set_routing_layers -signal M2-M7 -clock M5-M7
set margin 5000
drt::check_drc_cmd $build/${stage}_check.rpt [expr {$x1 - $margin}] [expr {$y1 - $margin}] [expr {$x2 + $margin}] \
  [expr {$y2 + $margin}] ""
set changed [dict create]
foreach name $names {
  dict set changed $name 1
}
set file [open $build/${stage}_check.rpt]
set lines [split [read $file] "\n"]
close $file
set blocks {}
set others 0
set type ""
set sources {}
foreach line $lines {
  if {[regexp {violation type: (.*)$} $line -> type]} {
    continue
  }
  if {[regexp {srcs: (.*)$} $line -> text]} {
    set sources {}
    foreach source [split [string trim $text]] {
      if {[regexp {^net:(.*)$} $source -> name]} {
        lappend sources $name
      }
    }
    continue
  }
  if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line -> bx1 by1 bx2 by2 layer]} {
    set ours {}
    foreach name $sources {
      if {[dict exists $changed $name]} {
        lappend ours $name
      }
    }
    puts "Rule check: $type on $layer at ($bx1, $by1), nets [join $sources {, }]"
    if {[llength $ours] > 0} {
      lappend blocks [list $layer [expr {round($bx1 * 1000)}] [expr {round($by1 * 1000)}] \
        [expr {round($bx2 * 1000)}] [expr {round($by2 * 1000)}] {*}$ours]
    } else {
      incr others
    }
  }
}
puts "Rule check around the changed nets: [llength $blocks] violations with a changed net, $others between held nets alone"
if {[llength $blocks] > 0} {
  set file [open $::env(ECO_BLOCKS) a]
  foreach item $blocks {
    puts $file $item
  }
  close $file
  exit 3
}

check_antennas -report_file $build/${stage}_antennas.rpt
write_db $build/${stage}.odb
