# Power grid

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(NUM_THREADS)

# Read the floorplan and the slow corner
# The Liberty units are needed for set_layer_rc below.
suppress_message STA 1212
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_SS_nldm_2*.lib*]] {
    read_liberty $lib
  }
}
read_db $build/2_floorplan.odb
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# Insert tap cells
# Endcaps are taps as well, so every row segment beside a macro gets one at
# each end even where it is shorter than the tap distance.
tapcell \
  -distance 25 \
  -tapcell_master TAPCELL_ASAP7_75t_R \
  -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x 2.16 \
  -halo_width_y 2.16

# Connect supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Find the free M7 zones
# The reserved stripes cover tracks 16 to 31 of every 48. Each strap pair sits
# in the 32 free tracks after a stripe, centred on tracks 40 and 55, and every
# fourth free zone carries one. The offset places the centre of the first
# strap.
set core_llx [[$block getCoreArea] xMin]
set m7 [$tech findLayer M7]
set m7_x [[$block findTrackGrid $m7] getGridX]
set m7_strap 0.544
set m7_offset [ord::dbu_to_microns [expr {[lindex $m7_x 40] - $core_llx}]]
set m7_spacing [expr {[ord::dbu_to_microns [expr {[lindex $m7_x 55] - [lindex $m7_x 40]}]] - $m7_strap}]
set m7_pitch [expr {4 * [ord::dbu_to_microns [expr {[lindex $m7_x 48] - [lindex $m7_x 0]}]]}]

# Build the core grid
# Via cut pitches on M6-M7 and M8-M9 are widened to the deck's spacing, which
# the technology LEF understates.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width $m7_strap -spacing $m7_spacing -pitch $m7_pitch -offset $m7_offset \
  -starts_with POWER
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.6 -pitch 12.96 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.6 -pitch 24.576 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Join the macros' M4 rails to M5
define_pdn_grid -name macros -macro -cells {fakeram7_256x256 fakeregfile_128x64} \
  -voltage_domains CORE -halo {2.16 2.16 2.16 2.16}
add_pdn_stripe -grid macros -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 1.0
add_pdn_connect -grid macros -layers {M4 M5}
add_pdn_connect -grid macros -layers {M5 M6}

pdngen

# Give M8 and M9 the resistance of the extraction rules
# The kit's technology LEF has none, and the grid analysis of later stages
# stops without it. The values are kept in the database.
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1e-10
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1e-10

# Check the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

write_db $build/2_pdn.odb
