# Functional ECO: routing of the changed nets with every other net held

# The router lays again the neighbours of the nets that it routes, whatever their wire type, so here every
# other routed net becomes a special net whose shapes are special wires, which the router never moves.
# That works in a session read from the DEF: done on the database itself, the router crashed. Only the
# changed nets' new wires leave this session, as a script that lays them in the patched database.
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set stage $::env(ECO_STAGE)
set_thread_count $::env(DETAIL_ROUTE_THREADS)

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram7_256x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
}
read_def $::env(ECO_DEF)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

set changed [dict create]
set file [open $::env(ECO_NETS)]
foreach line [split [read $file] "\n"] {
  if {$line ne ""} {
    dict set changed $line 1
  }
}
close $file
# Read the patch rectangles of a wire
# The path iterator leaves out the router's patches, so they are read from the wire's own codes: a patch
# is code 14 with its first offset, and three operands with the others.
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

# Write a wire's codes
proc wire_codes {name wire} {
  set patches [wire_patches $wire]
  set text ""
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    switch $code \
      $odb::dbWireDecoder_PATH {
        append text "  path [[$decoder getLayer] getName] [$decoder getWireType]\n"
      } \
      $odb::dbWireDecoder_POINT {
        append text "  point [$decoder getPoint]\n"
      } \
      $odb::dbWireDecoder_POINT_EXT {
        append text "  point [$decoder getPoint_ext]\n"
      } \
      $odb::dbWireDecoder_TECH_VIA {
        append text "  tech_via [[$decoder getTechVia] getName]\n"
      } \
      $odb::dbWireDecoder_VIA {
        append text "  via [[$decoder getVia] getName]\n"
      } \
      $odb::dbWireDecoder_RECT {
        append text "  rect [lindex $patches 0]\n"
        set patches [lrange $patches 1 end]
      } \
      $odb::dbWireDecoder_RULE {
        append text "  rule [[[$decoder getRule] getNonDefaultRule] getName]\n"
      } \
      $odb::dbWireDecoder_ITERM - $odb::dbWireDecoder_BTERM {
      } \
      default {
        error "$name: wire code $code, which this script does not copy"
      }
  }
  return $text
}

# Hold every other routed net as special wiring
set held 0
set shapes 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [dict exists $changed [$net getName]]} {
    continue
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set path_itr [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  $path_itr begin $wire
  while {[$path_itr getNextPath $path]} {
    while {[$path_itr getNextShape $path_shape]} {
      set shape [odb::dbWirePathShape_shape_get $path_shape]
      if {[$shape isVia]} {
        lassign [$shape getViaXY] x y
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        odb::dbSBox_create $swire $via $x $y NONE
      } else {
        odb::dbSBox_create $swire [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
      }
      incr shapes
    }
  }

  # Add the patches at the points where the decoder finds them
  set patches [wire_patches $wire]
  if {[llength $patches] > 0} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set layer NULL
    set point {}
    while {[set code [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      switch $code \
        $odb::dbWireDecoder_PATH - $odb::dbWireDecoder_JUNCTION - $odb::dbWireDecoder_SHORT - $odb::dbWireDecoder_VWIRE {
          set layer [$decoder getLayer]
        } \
        $odb::dbWireDecoder_POINT {
          set point [$decoder getPoint]
        } \
        $odb::dbWireDecoder_POINT_EXT {
          set point [lrange [$decoder getPoint_ext] 0 1]
        } \
        $odb::dbWireDecoder_TECH_VIA - $odb::dbWireDecoder_VIA {
          set layer NULL
        } \
        $odb::dbWireDecoder_RECT {
          if {$layer eq "NULL" || $point eq {}} {
            error "[$net getName]: a patch without a layer or a point"
          }
          lassign [lindex $patches 0] dx1 dy1 dx2 dy2
          set patches [lrange $patches 1 end]
          lassign $point x y
          odb::dbSBox_create $swire $layer [expr {$x + $dx1}] [expr {$y + $dy1}] [expr {$x + $dx2}] [expr {$y + $dy2}] NONE
          incr shapes
        }
    }
    if {[llength $patches] > 0} {
      error "[$net getName]: [llength $patches] patches left over"
    }
  }
  odb::dbWire_destroy $wire
  $net setSpecial
  incr held
}
puts "Held nets: $held, as $shapes special shapes"

# Block the places of earlier attempts' violations
# The rule check after an earlier attempt found a violation of a changed net there, against a held net
# (corner spacing, which the router does not keep to special wiring). A blockage over the violation's
# own box keeps the changed net's new route a spacing away from it. A wider one covered the pin access
# of the changed net itself in r34.
set blockages 0
if {[file exists $::env(ECO_BLOCKS)]} {
  set file [open $::env(ECO_BLOCKS)]
  foreach line [split [string trim [read $file]] "\n"] {
    if {$line eq ""} {
      continue
    }
    lassign $line layer_name x1 y1 x2 y2
    set layer [$tech findLayer $layer_name]
    odb::dbObstruction_create $block $layer $x1 $y1 [expr {max($x2, $x1 + 1)}] [expr {max($y2, $y1 + 1)}]
    incr blockages
  }
  close $file
}
puts "Blockages from earlier attempts: $blockages"

# Route the changed nets
# Layers and adjustment are those of the flow's global and detailed routing.
set_routing_layers -signal M2-M7 -clock M5-M7
set_global_routing_layer_adjustment M2-M7 0.10
global_route -verbose
file delete $build/${stage}_drc.rpt
utl::teeStringBegin
set failed [catch {
  detailed_route \
    -output_drc $build/${stage}_drc.rpt \
    -drc_report_iter_step 5 \
    -verbose 1
} message]
set route_log [utl::teeStringEnd]
if {$failed} {
  puts "Error: detailed routing failed: $message"
  exit 1
}
set violations [drt::detailed_route_num_drvs]
puts "Violations after routing: $violations"

# Leave violations against a blockage to the rule check that follows
# A blockage is no metal, so only the check on the laid database, where it is gone, judges those places.
set file [open $build/${stage}_drc.rpt]
set report [read $file]
close $file
set blocked [regexp -all {srcs: obstruction:} $report]
if {$blocked > 0} {
  puts "Violations against a blockage, left to the rule check: $blocked"
  set violations [expr {$violations - $blocked}]
}
if {[regexp {DRT-1231} $route_log]} {
  puts "Error: a pin without access point (DRT-1231)"
  exit 1
}

# Write the changed nets' wires as a script
set out [open $build/${stage}_wires.tcl w]
puts $out "# Generated by flow/eco_route_held.tcl: the wires of the ECO's changed nets"
set routed 0
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "changed net $name is not in the DEF"
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
      error "changed net $name has no wire"
    }
    continue
  }
  puts $out "lay_wire [list $name] {\n[wire_codes $name $wire]}"
  incr routed
}
close $out
puts "Changed nets routed: $routed of [dict size $changed]"
if {$violations > 0} {
  puts "Error: $violations violations after routing"
  exit 1
}
