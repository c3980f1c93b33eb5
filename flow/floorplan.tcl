# Floorplan

set design vdcm_decoder
set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

# Read the kit at the slow corner
suppress_message STA 1212
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x256 fakeregfile_128x64} {
  read_lef $platform/lef/$macro.lef
  read_liberty $platform/lib/NLDM/$macro.lib
}

# Read the netlist and constraints
read_verilog $build/synth.v
link_design $design
foreach sdc $::env(SDC_FILES) { read_sdc $sdc }

# Give every constant load a tie cell of its own
# The new ties are left unplaced like the rest of the netlist.
set block [ord::get_db_block]
set tie_cells {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^TIE(HI|LO)x1_} $master] && $master ni $tie_cells} {
    lappend tie_cells $master
  }
}
foreach cell $tie_cells {
  set pin [expr {[string match TIEHI* $cell] ? "H" : "L"}]
  set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
  repair_tie_fanout -separation 0 $library/$cell/$pin
}
foreach inst [$block getInsts] {
  if {[regexp {^TIE(HI|LO)x1_} [[$inst getMaster] getName]]} {
    $inst setPlacementStatus NONE
  }
}

# Replace flops with scan flops
source [file dirname [info script]]/scan_swap.tcl

# Measure the netlist
set tech [ord::get_db_tech]
set cell_area 0.0
set macro_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
    incr cell_count
  }
}

# Fix the outline
# The die and core are release 1.0's, from 11,044 um2 of cells and 12,296 um2
# of macros at 53% in a die 1.6 times as wide as tall. They are fixed rather
# than sized from the netlist, because one column of sites holds 4.7 um2 of
# cells at 53%: a few added cells would move the east edge and its pins, and
# the block would no longer drop into release 1.0's place.
set margin 2.16
set row_height 0.270
set site_width 0.054
set rows 612
set sites 4936
set core_height [expr {$rows * $row_height}]
set core_width [expr {$sites * $site_width}]
set die_width [expr {$core_width + 2.0 * $margin}]
set die_height [expr {$core_height + 2.0 * $margin}]
set core_area [expr {$core_width * $core_height}]

puts "Outline"
puts [format "  standard cells      %8d cells %10.1f um2 (scan flops included)" $cell_count $cell_area]
puts [format "  macros              %8d       %10.1f um2" 8 $macro_area]
puts [format "  core                %8.3f x %8.3f um = %.1f um2, %d rows" $core_width $core_height $core_area $rows]
puts [format "  die                 %8.3f x %8.3f um, aspect %.3f, margin %.2f um" $die_width $die_height [expr {$die_width / $die_height}] $margin]
puts [format "  starting utilization %.2f%%" [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]

initialize_floorplan \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]] \
  -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

# Find the macros
# Line buffer A holds the first line of a block row and B the second.
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  if {![regexp {slice\D{0,3}(\d)} $name -> slice]} {
    continue
  }
  if {$master eq "fakeram7_256x256" && [regexp {(first|second)_line} $name -> line]} {
    set line_buffer($slice,[dict get {first a second b} $line]) $inst
  } elseif {$master eq "fakeregfile_128x64" && [regexp {balance\D{0,3}(\d)} $name -> index]} {
    set balance($slice,$index) $inst
  }
}
if {[array size line_buffer] != 4 || [array size balance] != 4} {
  puts "Error: expected four line buffer and four balance macros, found [array names line_buffer] and [array names balance]"
  exit 1
}

# Place the line buffers along the north edge
# Each slice's pair faces a channel for the line_buffer unit: line buffer A is
# mirrored so that its pins, on the west edge of the master, face east.
# Macro pins sit on the M4 tracks only when the origin is on the 48 nm grid,
# so the row is lowered by up to 47 nm from the core edge.
set core [$block getCoreArea]
set core_llx [ord::dbu_to_microns [$core xMin]]
set core_lly [ord::dbu_to_microns [$core yMin]]
set core_ury [ord::dbu_to_microns [$core yMax]]
set ram_width 33.25
set m4_pitch 0.048
set ram_height 84.0
set channel 25.0
set pair_gap 10.0
set pair_width [expr {2 * $ram_width + $channel}]
set strip [expr {($core_width - 2 * $pair_width - $pair_gap) / 2.0}]
if {$strip < 10.0} {
  puts "Error: the core is too narrow for the line buffer row (side strips of $strip um)"
  exit 1
}
proc snap {value grid} {
  return [expr {round($value / $grid) * $grid}]
}
foreach slice {0 1} {
  set x_a [snap [expr {$core_llx + $strip + $slice * ($pair_width + $pair_gap)}] $site_width]
  set x_b [snap [expr {$x_a + $ram_width + $channel}] $site_width]
  set y [expr {floor(($core_ury - $ram_height) / $m4_pitch + 1e-6) * $m4_pitch}]
  place_macro -macro_name [$line_buffer($slice,a) getName] -location [list $x_a $y] -orientation MY
  place_macro -macro_name [$line_buffer($slice,b) getName] -location [list $x_b $y] -orientation R0
  set channel_x($slice) [expr {$x_a + $ram_width + $channel / 2.0}]
  puts [format "  slice %d line buffers at x %.3f (MY) and %.3f (R0), channel %.3f um" \
    $slice $x_a $x_b [expr {$x_b - $x_a - $ram_width}]]
}

# Place the balance FIFOs along the south edge
# Both macros of a slice sit under its channel with their pins facing a gap
# where the substream demultiplexer is placed.
set regfile_width 8.36
set balance_gap 20.0
foreach slice {0 1} {
  set x0 [snap [expr {$channel_x($slice) - $balance_gap / 2.0 - $regfile_width}] $site_width]
  set x1 [snap [expr {$channel_x($slice) + $balance_gap / 2.0}] $site_width]
  place_macro -macro_name [$balance($slice,0) getName] -location [list $x0 $core_lly] -orientation MY
  place_macro -macro_name [$balance($slice,1) getName] -location [list $x1 $core_lly] -orientation R0
  puts [format "  slice %d balance FIFOs at x %.3f (MY) and %.3f (R0)" $slice $x0 $x1]
}

# Keep cells out of a halo around each macro
set halo 2.16
set halo_dbu [ord::microns_to_dbu $halo]
foreach inst [concat [lmap key [array names line_buffer] {set line_buffer($key)}] \
                    [lmap key [array names balance] {set balance($key)}]] {
  $inst setPlacementStatus FIRM
  odb::dbBox_create $inst $halo_dbu $halo_dbu $halo_dbu $halo_dbu
}
cut_rows -endcap_master TAPCELL_ASAP7_75t_R -halo_width_x $halo -halo_width_y $halo

# Discourage cells in the channel mouths
# Every bus that leaves a channel does so through its south end, so the
# lowest 10 um of each channel is kept for routing and hold buffers.
set mouth 10.0
foreach slice {0 1} {
  set x1 [expr {$channel_x($slice) - $channel / 2.0 + $halo}]
  set x2 [expr {$channel_x($slice) + $channel / 2.0 - $halo}]
  set y1 [expr {$core_ury - $ram_height}]
  set blockage [odb::dbBlockage_create $block \
    [ord::microns_to_dbu $x1] [ord::microns_to_dbu $y1] \
    [ord::microns_to_dbu $x2] [ord::microns_to_dbu [expr {$y1 + $mouth}]]]
  $blockage setSoft
}

# Place the pins by side
# East and west pins use M4, north and south pins M5, six tracks apart.
set pin_pitch 0.288
set die_mid_y [expr {$die_height / 2.0}]
set die_mid_x [expr {$die_width / 2.0}]
proc place_side {side names first} {
  global die_width die_height pin_pitch
  set position $first
  foreach name $names {
    if {$name ne ""} {
      switch $side {
        west  {place_pin -pin_name $name -layer M4 -location [list 0 $position] -pin_size {0.240 0.024} -force_to_die_boundary}
        east  {place_pin -pin_name $name -layer M4 -location [list $die_width $position] -pin_size {0.240 0.024} -force_to_die_boundary}
        south {place_pin -pin_name $name -layer M5 -location [list $position 0] -pin_size {0.024 0.240} -force_to_die_boundary}
        north {place_pin -pin_name $name -layer M5 -location [list $position $die_height] -pin_size {0.024 0.240} -force_to_die_boundary}
      }
    }
    set position [expr {$position + $pin_pitch}]
  }
}
proc bus {name first last} {
  set bits {}
  for {set i $first} {$i <= $last} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# West: link port below the middle, core clock at the middle
set link [concat rst_link_n clk_link [bus link_data 0 63] link_start link_valid link_ready]
place_side west $link [expr {$die_mid_y - ([llength $link] + 2) * $pin_pitch}]
place_side west {clk_core rst_core_n} $die_mid_y

# East: four lanes of 32 pins around the middle, tx_clk inside its lane
set east {}
for {set lane 0} {$lane < 4} {incr lane} {
  set base [expr {30 * $lane}]
  lappend east {*}[bus tx_data $base [expr {$base + 14}]] "tx_valid\[$lane\]" "tx_clk\[$lane\]"
  lappend east {*}[bus tx_data [expr {$base + 15}] [expr {$base + 29}]]
  if {$lane == 1} {
    lappend east "" clk_px ""
  } elseif {$lane < 3} {
    lappend east "" ""
  }
}
lappend east "" "" rst_px_n
place_side east $east [expr {$die_mid_y - 65 * $pin_pitch}]

# North: ring over the west strip
set ring [concat clk_ring rst_ring_n [bus ring_in 0 15] ring_in_valid ring_out_valid [bus ring_out 0 15]]
place_side north $ring [expr {$core_llx + 1.0}]

# South: scan at the middle
set scan {scan_en test_mode}
for {set i 0} {$i < 8} {incr i} {
  lappend scan "scan_in\[$i\]" "scan_out\[$i\]"
}
place_side south $scan [expr {$die_mid_x - [llength $scan] * $pin_pitch / 2.0}]

# Reserve a third of the M7 tracks for chip buses
# Tracks 16 to 31 of every 48 are blocked across the whole die. The blockage
# covers exactly the wires of those tracks, so the tracks beside it stay usable.
set m7 [$tech findLayer M7]
set die [$block getDieArea]
set m7_x [[$block findTrackGrid $m7] getGridX]
set m7_half_width [expr {[$m7 getWidth] / 2}]
set reserved 0
for {set first 16} {$first + 15 < [llength $m7_x]} {incr first 48} {
  set x1 [expr {[lindex $m7_x $first] - $m7_half_width}]
  set x2 [expr {[lindex $m7_x [expr {$first + 15}]] + $m7_half_width}]
  odb::dbObstruction_create $block $m7 $x1 [$die yMin] $x2 [$die yMax]
  incr reserved 16
}
puts [format "  M7: %d of %d tracks reserved (%.1f%%)" $reserved [llength $m7_x] [expr {100.0 * $reserved / [llength $m7_x]}]]

write_db $build/2_floorplan.odb
