# Functional ECO: timing at the changed logic's endpoints

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set corner $::env(CORNER)
set mode $::env(MODE)
set_thread_count $::env(NUM_THREADS)

# Read one corner, as the final timing does
suppress_message STA 1212
suppress_message STA 1111
foreach vt {LVT RVT SLVT} {
  foreach lib [lsort [glob $platform/lib/NLDM/asap7sc7p5t_*_${vt}_${corner}_nldm_2\[12\]*.lib*]] {
    read_liberty $lib
  }
}
foreach macro {fakeram7_256x256 fakeregfile_128x64} {
  read_liberty $platform/lib/NLDM/$macro.lib
}
read_db $build/6_final.odb
set ::clock_tree_built 1
foreach sdc [dict get {func {constraints/func.sdc} func_1g {constraints/func_1g.sdc constraints/func.sdc} shift {constraints/shift.sdc}} $mode] {
  read_sdc $sdc
}
read_spef $build/6_final.spef

# Report setup at SS and hold at FF on every endpoint that the ECO changed
# The limit is the flow's margin: ECO_SETUP_MARGIN_PS of setup, ECO_HOLD_MARGIN_PS of hold.
set delay [expr {$corner eq "SS" ? "max" : "min"}]
set margin [expr {$corner eq "SS" ? $::env(ECO_SETUP_MARGIN_PS) : $::env(ECO_HOLD_MARGIN_PS)}]
set file [open $::env(ECO_ENDPOINTS)]
set endpoints [split [string trim [read $file]] "\n"]
close $file
set failed 0
set worst {}
foreach endpoint $endpoints {
  set pin [get_pins -quiet $endpoint]
  if {[llength $pin] == 0} {
    puts "Error: endpoint $endpoint is not in the netlist"
    incr failed
    continue
  }
  set paths [find_timing_paths -path_delay $delay -to $pin -group_path_count 1]
  if {[llength $paths] == 0} {
    puts "Error: no $delay path ends at $endpoint"
    incr failed
    continue
  }
  set slack [get_property [lindex $paths 0] slack]
  set verdict ok
  if {$slack < $margin} {
    set verdict FAIL
    incr failed
  }
  puts [format "  %-7s %-2s %-3s %-40s slack %8.1f ps  %s" $mode $corner $delay $endpoint $slack $verdict]
  if {$worst eq {} || $slack < $worst} {
    set worst $slack
  }
}
puts [format "ECO endpoints in %s at %s: %d, worst %s slack %.1f ps against a margin of %s ps" $mode $corner \
  [llength $endpoints] [expr {$delay eq "max" ? "setup" : "hold"}] $worst $margin]
if {$failed > 0} {
  puts "Error: $failed ECO endpoints miss the margin"
  exit 1
}
