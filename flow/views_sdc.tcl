# Standalone constraints of one mode at one corner

set build $::env(BUILD_DIR)
set views $::env(VIEWS_DIR)
set work $::env(VIEWS_WORK)
set platform $::env(PLATFORM_DIR)
set mode $::env(VIEW_MODE)
set corner $::env(CORNER)
set_thread_count $::env(NUM_THREADS)

# Read one corner
# Sign-off times each corner in a session of its own.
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
set design [[ord::get_db_block] getName]
set name ${design}_${mode}_$corner

# Read the constraints as sign-off does
set ::clock_tree_built 1
foreach sdc $::env(VIEW_SDC) {
  read_sdc $sdc
}
read_spef $build/6_final.spef
report_wns
report_tns

# Record every port's slack
# The read-back of the standalone constraints must give the same figures.
set file [open $work/${name}_ports.txt w]
foreach port [get_ports *] {
  if {[[[ord::get_db_block] findBTerm [get_full_name $port]] getSigType] in {POWER GROUND}} {
    continue
  }
  lappend slacks "[get_full_name $port] [get_property $port slack_max] [get_property $port slack_min]"
}
puts $file [join [lsort $slacks] \n]
close $file

# Write the constraints as OpenSTA holds them
write_sdc -no_timestamp -digits 4 $work/${name}_raw.sdc
set file [open $work/${name}_raw.sdc]
set lines [split [string trimright [read $file] \n] \n]
close $file

# Resolve the port references
# A delay with a reference pin counts from the clock's arrival at that
# register, late for -max and early for -min, as OpenSTA takes it for input
# and output delays alike. The same delay without the pin counts from the
# clock source, so the arrival is added to input delays and taken from
# output delays.
set resolved {}
set references {}
foreach line $lines {
  if {![regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} \
         $line -> command kind delay options pin ports]} {
    lappend resolved $line
    continue
  }
  if {![regexp {(^| )-(max|min)( |$)} $options -> -> side]} {
    puts "views: FAIL, no -max or -min in '$line'"
    exit 1
  }
  set late [get_property [get_pins $pin] arrival_max_rise]
  set early [get_property [get_pins $pin] arrival_min_rise]
  if {![string is double -strict $late] || ![string is double -strict $early]} {
    puts "views: FAIL, no clock arrival at the reference pin $pin"
    exit 1
  }
  dict set references $pin [list $early $late]
  set arrival [expr {$side eq "max" ? $late : $early}]
  set value [expr {$kind eq "input" ? $delay + $arrival : $delay - $arrival}]
  lappend resolved [format "%s %.4f %s %s" $command $value $options $ports]
}
dict for {pin arrival} $references {
  puts [format "views: reference %s, clock arrival %.1f to %.1f ps" $pin {*}$arrival]
}

# Write the standalone constraints
set file [open $views/$name.sdc w]
puts $file "# $design $mode mode at $corner, written by flow/views_sdc.tcl from $::env(VIEW_SDC)"
puts $file "# and the routed layout, with the port references as numbers for this corner."
puts $file "# Times are in ps and capacitances in fF."
puts $file [join $resolved \n]
close $file
puts "views: wrote $name.sdc, [dict size $references] references resolved"
