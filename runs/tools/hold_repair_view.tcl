# Hold of two endpoints as the ECO's repair session reads them
#
# The ECO's session loads both corners with 5_route.odb and its extraction,
# then sizes the clock gates of 5_2_eco_clock_cells.txt. This reports the
# worst hold path at FF to each endpoint before and after those sizes.
# BUILD names the build folder.

set platform $::env(PLATFORM_DIR)
set build $::env(BUILD)
set_thread_count 4

# Read both corners and the routed layout
suppress_message STA 1212
suppress_message STA 1111
define_corners slow fast
foreach {corner name} {slow SS fast FF} {
  foreach vt {LVT RVT SLVT} {
    foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${name}_nldm_2\[12\]*.lib*]] {
      read_liberty -corner $corner $lib
    }
  }
  foreach macro {fakeram7_256x256 fakeregfile_128x64} {
    read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
  }
}
read_db $build/5_route.odb
set block [ord::get_db_block]

# Rename nets that share an instance's name, as the extraction did
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} { append new_name _ }
    $net rename $new_name
  }
}
read_sdc $build/5_route.sdc
read_spef -corner slow $build/5_2_eco_before.spef
read_spef -corner fast $build/5_2_eco_before.spef
set_false_path -to [get_ports {tx_data[*] tx_valid[*]}]
set endpoints {
  slice[0].decoder.lines.window_low_inverted[192]_reg/D
  slice[0].decoder.lines.assembly_slots[2].value_inverted[52]_reg/D
}

# Report before the clock gate sizes
puts "Two corners, before the clock gate sizes"
foreach endpoint $endpoints {
  report_checks -path_delay min -scenes fast -to [get_pins $endpoint] -format full_clock_expanded -digits 1
}

# Size the clock gates as the ECO does
source $platform/setRC.tcl
set_routing_layers -signal M2-M7 -clock M5-M7
est::set_parasitics_src placement
set db [ord::get_db]
set file [open $build/5_2_eco_clock_cells.txt]
foreach line [split [string trim [read $file]] \n] {
  lassign [split $line " "] name before after
  if {$after ne $before} {
    [$block findInst $name] swapMaster [$db findMaster $after]
  }
}
close $file
puts "Two corners, after the clock gate sizes"
foreach endpoint $endpoints {
  report_checks -path_delay min -scenes fast -to [get_pins $endpoint] -format full_clock_expanded -digits 1
}
