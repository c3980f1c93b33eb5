# Hold paths at FF of one routed database
#
# DB, SDC and SPEF name the database and its files. Without ENDPOINTS the 40
# worst clk_core hold endpoints are written to OUT, and with it the paths to
# the endpoints listed there are reported. hold_compare.py reads two such logs.

set platform $::env(PLATFORM_DIR)
set_thread_count 4

# Read the fast corner and the layout
suppress_message STA 1212
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_FF_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $::env(DB)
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
read_sdc $::env(SDC)
read_spef $::env(SPEF)
set_false_path -to [get_ports {tx_data[*] tx_valid[*]}]

# Choose the endpoints
if {[info exists ::env(ENDPOINTS)]} {
  set file [open $::env(ENDPOINTS)]
  set endpoints [split [string trim [read $file]] \n]
  close $file
} else {
  set endpoints {}
  foreach path [find_timing_paths -path_delay min -group_path_count 40 -endpoint_path_count 1 -sort_by_slack] {
    lappend endpoints [get_full_name [get_property $path endpoint]]
  }
  set file [open $::env(OUT) w]
  puts $file [join $endpoints \n]
  close $file
}

# Report each endpoint's worst path with its clock network
foreach endpoint $endpoints {
  report_checks -path_delay min -to [get_pins $endpoint] -format full_clock_expanded -digits 1
}
