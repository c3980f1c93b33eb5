# Functional ECO: netlist patch and placement of the new cells

set build $::env(BUILD_DIR)
set stage $::env(ECO_STAGE)
read_db $::env(ECO_BASE_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set tech [ord::get_db_tech]
source $::env(ECO_PATCH)

set added {}
set removed {}
set endpoints {}
set changed_nets {}
set notes {}

# Find a cell or net by its netlist name
# The database keeps the brackets of names that are not bus bits escaped.
proc find {kind name} {
  global block
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

proc change_net {net why} {
  global changed_nets
  if {$net eq "NULL"} {
    return
  }
  dict lappend changed_nets [$net getName] $why
}

# Resolve a net of the patch in the database
# An input port is read behind its hold and input buffers, where every other load reads it.
proc resolve {name} {
  global block
  if {[regexp {^@PORT:(.*)$} $name -> port]} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL"} {
      error "port $port is not in the database"
    }
    set net [$bterm getNet]
    while {[llength [$net getITerms]] == 1} {
      set buffer [[lindex [$net getITerms] 0] getInst]
      if {![regexp {^(BUF|HB)} [[$buffer getMaster] getName]]} {
        break
      }
      set net [[$buffer findITerm Y] getNet]
    }
    return $net
  }
  if {[regexp {^@PIN:(.*)/([^/]+)$} $name -> cell pin]} {
    set inst [find Inst $cell]
    if {$inst eq "NULL"} {
      error "cell $cell is not in the database"
    }
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
      error "$cell/$pin has no net in the database"
    }
    return $net
  }
  set net [find Net $name]
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] has no pin $pin"
  }
  $iterm connect $net
}

# Create the nets and cells of the changed cones
foreach name $eco_new_nets {
  odb::dbNet_create $block $name
}
foreach cell $eco_cells {
  lassign $cell name master pins
  set inst [odb::dbInst_create $block [$db findMaster $master] $name]
  lappend added [list $name $master "copied from the new synthesis"]
  foreach {pin net_name} $pins {
    set net [resolve $net_name]
    connect $inst $pin $net
    change_net $net "pin $name/$pin"
  }
}

# Move the changed ends onto the new cones
# The tree stage cloned clock gates under the original's name with a suffix, and the clones share the
# original's enable net, so every copy follows the new enable.
set old_nets {}
foreach end $eco_ends {
  lassign $end cell pin net_name
  set net [resolve $net_name]
  set inst [find Inst $cell]
  if {$inst eq "NULL"} {
    error "cell $cell is not in the database"
  }
  set old [[$inst findITerm $pin] getNet]
  set targets [list $inst]
  if {[string match ICG* [[$inst getMaster] getName]]} {
    foreach other [$block getInsts] {
      if {$other ne $inst && [string match "${cell}_*" [$other getName]]
          && [[$other findITerm $pin] getNet] eq $old} {
        lappend targets $other
      }
    }
  }
  foreach target $targets {
    set iterm [$target findITerm $pin]
    $iterm disconnect
    $iterm connect $net
    lappend endpoints "[$target getName]/$pin"
    lappend notes "[$target getName]/$pin moved from [$old getName] to [$net getName]"
  }
  change_net $old "lost [llength $targets] load"
  change_net $net "drives $cell/$pin"
  lappend old_nets $old
}

# Remove the cells left without loads
# Only cells of combinational logic and buffers go, and each only when none of its outputs has a load.
proc loadless {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return 0
    }
  }
  return [expr {[llength [$net getBTerms]] == 0}]
}

set pending $old_nets
while {[llength $pending] > 0} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  if {[catch {$net getName}] || ![loadless $net]} {
    continue
  }
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(DFF|SDF|DHL|DLL|ICG|fake|TIE)} $master] || [$driver isDoNotTouch]} {
    continue
  }
  set dead 1
  foreach iterm [$driver getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![loadless [$iterm getNet]]} {
      set dead 0
    }
  }
  if {!$dead} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed [list [$driver getName] $master]
  set name [$net getName]
  odb::dbInst_destroy $driver
  dict set changed_nets $name [list "removed, without loads"]
  odb::dbNet_destroy $net
  foreach input $inputs {
    change_net $input "lost a load"
    lappend pending $input
  }
}

# Place the new cells on filler sites
# Each cell goes to the nearest run of abutting filler and decap cells in a row that is at least as wide,
# as near as it can to the mean of the pins that it connects to, with each site that it leaves free
# counted against the run. No other cell moves.
set rows {}
foreach row [$block getRows] {
  lappend rows $row
}
set row_height [[[lindex $rows 0] getSite] getHeight]
set fillers [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]]} {
    lassign [$inst getLocation] x y
    dict lappend fillers $y [list $x [[$inst getMaster] getWidth] $inst]
  }
}
foreach y [dict keys $fillers] {
  dict set fillers $y [lsort -integer -index 0 [dict get $fillers $y]]
}
set row_orient [dict create]
foreach row $rows {
  lassign [$row getOrigin] x y
  dict set row_orient $y [$row getOrient]
}

# Index the M1 and M2 wires of the nets that stay, row by row
# A new cell's pins are reached from M2 through M1, so a site under few such wires is preferred: each
# wire shape over the cell counts as 2 um of distance.
set wires_by_row [dict create]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getWire] eq "NULL" || [dict exists $changed_nets [$net getName]]} {
    continue
  }
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin [$net getWire]
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1"} {
          continue
        }
      } elseif {[[$shape getTechLayer] getName] ni {M1 M2}} {
        continue
      }
      set first [expr {[$shape yMin] / $row_height}]
      set last [expr {[$shape yMax] / $row_height}]
      for {set row $first} {$row <= $last} {incr row} {
        dict lappend wires_by_row $row [list [$shape xMin] [$shape xMax]]
      }
    }
  }
}

proc wires_over {row_y start end} {
  global wires_by_row row_height
  set row [expr {$row_y / $row_height}]
  if {![dict exists $wires_by_row $row]} {
    return 0
  }
  set count 0
  foreach span [dict get $wires_by_row $row] {
    if {[lindex $span 1] > $start && [lindex $span 0] < $end} {
      incr count
    }
  }
  return $count
}

proc pin_centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc target_point {inst placed} {
  set xs 0
  set ys 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
      continue
    }
    if {[llength [$net getITerms]] > 24} {
      continue
    }
    foreach other [$net getITerms] {
      set other_inst [$other getInst]
      if {$other_inst eq $inst} {
        continue
      }
      if {[dict exists $placed [$other_inst getName]] || [$other_inst getPlacementStatus] ne "NONE"} {
        lassign [pin_centre $other_inst] x y
        set xs [expr {$xs + $x}]
        set ys [expr {$ys + $y}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$xs / $count}] [expr {$ys / $count}]]
}

proc place_on_fillers {inst x y} {
  global fillers row_orient row_height removed
  set width [[$inst getMaster] getWidth]
  set best {}
  foreach row_y [dict keys $fillers] {
    set dy [expr {abs($row_y + $row_height / 2 - $y)}]
    if {$best ne {} && $dy > [lindex $best 0]} {
      continue
    }
    set runs [dict get $fillers $row_y]
    set count [llength $runs]
    for {set i 0} {$i < $count} {incr i} {
      set start [lindex $runs $i 0]
      set end [expr {$start + [lindex $runs $i 1]}]
      set j $i
      while {$end - $start < $width && $j + 1 < $count && [lindex $runs [expr {$j + 1}] 0] == $end} {
        incr j
        set end [expr {$end + [lindex $runs $j 1]}]
      }
      if {$end - $start < $width} {
        continue
      }
      set cost [expr {abs($start + $width / 2 - $x) + $dy + 4 * ($end - $start - $width)}]
      if {$best ne {} && $cost >= [lindex $best 0]} {
        continue
      }
      set cost [expr {$cost + 2000 * [wires_over $row_y $start [expr {$start + $width}]]}]
      if {$best eq {} || $cost < [lindex $best 0]} {
        set best [list $cost $row_y $i $j $start]
      }
    }
  }
  if {$best eq {}} {
    error "no filler run for [$inst getName]"
  }
  lassign $best cost row_y first last start
  puts [format "Placed %s at (%.3f, %.3f) under %d M1 and M2 wire shapes, %.3f um from its target" [$inst getName] \
    [expr {$start / 1000.0}] [expr {$row_y / 1000.0}] [wires_over $row_y $start [expr {$start + $width}]] \
    [expr {(abs($start + $width / 2 - $x) + abs($row_y + $row_height / 2 - $y)) / 1000.0}]]
  set runs [dict get $fillers $row_y]
  for {set k $first} {$k <= $last} {incr k} {
    lassign [lindex $runs $k] fx fwidth filler
    lappend removed [list [$filler getName] [[$filler getMaster] getName] "fill under [$inst getName]"]
    odb::dbInst_destroy $filler
  }
  $inst setOrient [dict get $row_orient $row_y]
  $inst setLocation $start $row_y
  $inst setPlacementStatus PLACED
  set runs [lreplace $runs $first $last]
  dict set fillers $row_y $runs
  return [list $start $row_y]
}

set placed [dict create]
set order {}
foreach cell $eco_cells {
  lappend order [lindex $cell 0]
}
foreach cell $eco_registers {
  lappend order [lindex $cell 0]
}

# Create the new registers as scan flops
# They take the scan flop of the flow's scan swap, with the same drive and threshold, and their clock and
# scan pins join a neighbouring register of the same clock once they are placed.
foreach cell $eco_registers {
  lassign $cell name master pins
  if {![regexp {^DFFHQNx([1-3])_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    error "$name: $master has no scan replacement"
  }
  set scan_master SDFHx${drive}_ASAP7_75t_$vt
  set inst [odb::dbInst_create $block [$db findMaster $scan_master] $name]
  lappend added [list $name $scan_master "new register, a scan flop"]
  foreach {pin net_name} $pins {
    if {$pin eq "CLK"} {
      continue
    }
    set net [resolve $net_name]
    connect $inst $pin $net
    change_net $net "pin $name/$pin"
  }
}

# Place in the order of the cones, leaves first, so that each cell sees placed neighbours
set left $order
set rounds 0
while {[llength $left] > 0 && $rounds < 100} {
  set next {}
  foreach name $left {
    set inst [find Inst $name]
    set point [target_point $inst $placed]
    if {$point eq {}} {
      lappend next $name
      continue
    }
    lassign $point x y
    set location [place_on_fillers $inst $x $y]
    dict set placed $name $location
  }
  set left $next
  incr rounds
}
if {[llength $left] > 0} {
  error "cells without a placed neighbour: $left"
}

# Join each new register to its nearest neighbour's clock and scan chain
# The new flop goes into the chain just ahead of that neighbour: it takes the neighbour's scan input, and
# the neighbour's scan input takes the new flop's output.
foreach cell $eco_registers {
  lassign $cell name master pins
  set inst [find Inst $name]
  set peers [dict get $eco_clock_peers $name]
  set best {}
  lassign [pin_centre $inst] x y
  foreach peer_name $peers {
    set peer [find Inst $peer_name]
    lassign [pin_centre $peer] px py
    set distance [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq {} || $distance < [lindex $best 0]} {
      set best [list $distance $peer]
    }
  }
  if {$best eq {}} {
    error "$name has no register of its clock to join"
  }
  set peer [lindex $best 1]
  foreach pin {CLK SE} {
    set net [[$peer findITerm $pin] getNet]
    connect $inst $pin $net
    change_net $net "pin $name/$pin"
  }
  lappend endpoints "$name/D" "$name/SI" "[$peer getName]/SI"
  set scan_net [[$peer findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  [$peer findITerm SI] disconnect
  connect $inst SI $scan_net
  connect $peer SI $output
  change_net $scan_net "now scan input of $name, was of [$peer getName]"
  change_net $output "scan input of [$peer getName]"
  lappend notes "$name joins the clock net [[[$inst findITerm CLK] getNet] getName] and the scan chain ahead of [$peer getName]"
}

# Fill the sites that removed cells and partly covered fill left free
# Only filler cells go there, without the decap cells' metal, because the wires of nets that lost a
# removed cell's pin are kept and still end above its site.
set fill_cells {}
foreach vt {L R SL} {
  foreach cell {FILLER FILLERxp5} {
    lappend fill_cells ${cell}_ASAP7_75t_$vt
  }
}
filler_placement -prefix eco_fill_ $fill_cells
foreach inst [$block getInsts] {
  if {[string match eco_fill_* [$inst getName]]} {
    lappend added [list [$inst getName] [[$inst getMaster] getName] "fill of free sites"]
  }
}

# Connect the supplies
global_connect

# Trim the pin access of a kept wire at a removed pin
# The router writes a wire as short paths: a segment between two points, a via at a point, or a patch at
# a point. A via from M1, an M1 segment or an M1 patch whose end touches no other element and no pin of
# the net reached only the removed cell's pin, and goes, until none is left. The wire on M2 and above
# stays exactly as it was: cutting it back would leave new line ends beside other nets' wires.
proc wire_patches {wire} {
  set patches {}
  set length [$wire length]
  for {set i 0} {$i < $length} {incr i} {
    if {([$wire getOpcode $i] & 0x1f) == 14} {
      lappend patches [list [$wire getData $i] [$wire getData [expr {$i + 1}]] [$wire getData [expr {$i + 2}]] \
        [$wire getData [expr {$i + 3}]]]
    }
  }
  return $patches
}

proc on_segment {element layer x y} {
  lassign $element kind element_layer points
  if {$kind ne "segment" || $element_layer ne $layer} {
    return 0
  }
  lassign [lindex $points 0] x1 y1
  lassign [lindex $points 1] x2 y2
  return [expr {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)}]
}

proc touches {element layer x y} {
  global tech
  lassign $element kind element_layer points extra
  switch $kind {
    segment {
      return [on_segment $element $layer $x $y]
    }
    via {
      set via [$tech findVia $extra]
      lassign [lindex $points 0] vx vy
      return [expr {$vx == $x && $vy == $y && $layer in [list [[$via getBottomLayer] getName] [[$via getTopLayer] getName]]}]
    }
  }
  return 0
}

proc element_ends {element} {
  global tech
  lassign $element kind layer points extra
  set ends {}
  switch $kind {
    segment {
      foreach point $points {
        lappend ends [list $layer {*}[lrange $point 0 1]]
      }
    }
    via {
      set via [$tech findVia $extra]
      lassign [lindex $points 0] x y
      lappend ends [list [[$via getBottomLayer] getName] $x $y] [list [[$via getTopLayer] getName] $x $y]
    }
  }
  return $ends
}

proc trim_wire {net} {
  global tech
  set wire [$net getWire]
  set patches [wire_patches $wire]
  set elements {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set point {}
  set path_points {}
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $code \
      $odb::dbWireDecoder_PATH {
        set layer [[$decoder getLayer] getName]
        set path_points {}
      } \
      $odb::dbWireDecoder_POINT - $odb::dbWireDecoder_POINT_EXT {
        if {$code == $odb::dbWireDecoder_POINT} {
          set point [$decoder getPoint]
        } else {
          set point [$decoder getPoint_ext]
        }
        lappend path_points $point
        if {[llength $path_points] == 2} {
          lappend elements [list segment $layer $path_points]
          set path_points [list $point]
        }
      } \
      $odb::dbWireDecoder_TECH_VIA {
        lappend elements [list via $layer [list $point] [[$decoder getTechVia] getName]]
        set via [$decoder getTechVia]
        if {$layer eq [[$via getBottomLayer] getName]} {
          set layer [[$via getTopLayer] getName]
        } else {
          set layer [[$via getBottomLayer] getName]
        }
        set path_points [list [lrange $point 0 1]]
      } \
      $odb::dbWireDecoder_RECT {
        lappend elements [list rect $layer [list $point] [lindex $patches 0]]
        set patches [lrange $patches 1 end]
      } \
      $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM {
      } \
      default {
        error "[$net getName]: wire code $code, which the trim does not follow"
      }
  }

  # Pin boxes of the net
  set pins {}
  foreach iterm [$net getITerms] {
    set box [$iterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend pins [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }

  # Remove dangling elements
  set removed_count 0
  set changed 1
  while {$changed} {
    set changed 0
    set count [llength $elements]
    for {set i 0} {$i < $count} {incr i} {
      set element [lindex $elements $i]
      if {[lindex $element 0] eq "rect"} {
        continue
      }
      if {[lindex $element 1] ne "M1" && !([lindex $element 0] eq "via" && "M1" in [lmap end [element_ends $element] {lindex $end 0}])} {
        continue
      }
      set dangling 0
      foreach end [element_ends $element] {
        lassign $end end_layer x y
        set held 0
        for {set j 0} {$j < $count && !$held} {incr j} {
          if {$j != $i && [touches [lindex $elements $j] $end_layer $x $y]} {
            set held 1
          }
        }
        if {!$held && $end_layer eq "M1"} {
          foreach pin $pins {
            lassign $pin px1 py1 px2 py2
            if {$x >= $px1 && $x <= $px2 && $y >= $py1 && $y <= $py2} {
              set held 1
            }
          }
        }
        if {!$held && [lindex $element 0] eq "segment"} {
          foreach pin $pins {
            lassign $pin px1 py1 px2 py2
            if {$x >= $px1 && $x <= $px2 && $y >= $py1 && $y <= $py2} {
              set held 1
            }
          }
        }
        if {!$held} {
          set dangling 1
        }
      }
      if {$dangling} {
        set elements [lreplace $elements $i $i]
        incr removed_count
        set changed 1
        break
      }
    }
  }

  # Drop M1 patches whose point no element touches any more
  set kept_elements {}
  foreach element $elements {
    if {[lindex $element 0] eq "rect" && [lindex $element 1] eq "M1"} {
      lassign [lindex $element 2 0] x y
      set touched 0
      foreach other $elements {
        if {[lindex $other 0] ne "rect" && [touches $other [lindex $element 1] $x $y]} {
          set touched 1
        }
      }
      if {!$touched} {
        incr removed_count
        continue
      }
    }
    lappend kept_elements $element
  }

  # Lay the trimmed wire
  odb::dbWire_destroy $wire
  set encoder [odb::dbWireEncoder]
  $encoder begin [odb::dbWire_create $net]
  foreach element $kept_elements {
    lassign $element kind layer points extra
    $encoder newPath [$tech findLayer $layer] ROUTED
    foreach point $points {
      $encoder addPoint {*}$point
    }
    switch $kind {
      via {
        $encoder addTechVia [$tech findVia $extra]
      }
      rect {
        $encoder addRect {*}$extra
      }
    }
  }
  $encoder end
  return $removed_count
}

# Clear the wires of the nets to route
# A net whose only change is the loss of a removed cell's pin keeps its wire, whose branch to that pin
# now ends on a filler. Every other changed net is routed again on its own, with every other net held.
set routed_nets {}
foreach name [dict keys $changed_nets] {
  set net [find Net $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[lsort -unique [dict get $changed_nets $name]] eq [list "lost a load"] && [$net getWire] ne "NULL"} {
    set trimmed [trim_wire $net]
    dict lappend changed_nets $name "wire kept, $trimmed dangling shapes removed"
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend routed_nets [$net getName]
}

# Check the placement
check_placement -verbose

# Write the patched database and the change list
write_db $build/${stage}.odb
write_def $build/${stage}.def
set file [open $build/${stage}_nets.txt w]
foreach name [lsort $routed_nets] {
  puts $file $name
}
close $file
set file [open $build/${stage}_endpoints.txt w]
foreach endpoint $endpoints {
  puts $file $endpoint
}
close $file
set file [open $build/${stage}_kept.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  if {[lsearch -glob [dict get $changed_nets $name] "wire kept*"] >= 0} {
    puts $file [[find Net $name] getName]
  }
}
close $file
set file [open $build/${stage}_changes.txt w]
puts $file "Cells added: [llength $added]"
foreach item $added {
  puts $file "  [join $item {  }]"
}
puts $file "Cells removed: [llength $removed]"
foreach item $removed {
  puts $file "  [join $item {  }]"
}
puts $file "Nets changed: [dict size $changed_nets]"
foreach name [lsort [dict keys $changed_nets]] {
  puts $file "  $name  [join [lsort -unique [dict get $changed_nets $name]] {; }]"
}
puts $file "Connections"
foreach note $notes {
  puts $file "  $note"
}
close $file
puts "ECO netlist: [llength $added] cells added, [llength $removed] removed, [dict size $changed_nets] nets changed, [llength $routed_nets] to route"
