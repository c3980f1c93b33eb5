# SLVT share

# Read the arguments
# openroad passes no arguments to a script, so they come from the environment.
if {![info exists ::env(INPUT)] || ![file readable $::env(INPUT)]} {
  puts "slvt_share: FAIL, set INPUT to a readable .odb or netlist"
  exit 1
}
set input $::env(INPUT)
set limit 35.0
if {[info exists ::env(SLVT_LIMIT_PCT)]} {
  set limit $::env(SLVT_LIMIT_PCT)
  if {![string is double -strict $limit] || $limit > 35.0} {
    puts "slvt_share: FAIL, SLVT_LIMIT_PCT '$limit' is not a number of at most 35"
    exit 1
  }
}
puts "slvt_share: $input, limit $limit%"

# Load the design
set platform $::env(PLATFORM_DIR)
if {[string match *.odb $input]} {
  read_db $input
} else {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  foreach macro {fakeram7_256x256 fakeregfile_128x64} {
    read_lef $platform/lef/$macro.lef
  }
  suppress_message ORD 2011
  read_verilog $input
  link_design vdcm_decoder
}
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "slvt_share: FAIL, no design in $input"
  exit 1
}

# Count cells by threshold voltage
# Macros, taps, fillers and decaps have no threshold voltage flavour and are left out.
array set count {L 0 R 0 SL 0 other 0}
set skipped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP} || [string match ENDCAP* [$master getType]]} {
    incr skipped
    continue
  }
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavour]} {
    incr count($flavour)
  } else {
    incr count(other)
    if {$count(other) <= 10} {
      puts "slvt_share: cell [$inst getName] has master [$master getName] of no known flavour"
    }
  }
}
set total [expr {$count(L) + $count(R) + $count(SL) + $count(other)}]
if {$total == 0} {
  puts "slvt_share: FAIL, no standard cell found"
  exit 1
}

# Report
foreach {flavour name} {L LVT R RVT SL SLVT other unknown} {
  puts [format "  %-8s %8d cells %6.2f%%" $name $count($flavour) [expr {100.0 * $count($flavour) / $total}]]
}
puts [format "  %-8s %8d cells (%d macros and physical cells left out)" total $total $skipped]
set share [expr {100.0 * $count(SL) / $total}]
if {$count(other) > 0} {
  puts "slvt_share: FAIL, $count(other) cells of no known flavour"
  exit 1
}
if {$share > $limit} {
  puts [format "slvt_share: FAIL, SLVT %.2f%% of cells, over %.1f%%" $share $limit]
  exit 1
}
puts [format "slvt_share: PASS, SLVT %.2f%% of cells, limit %.1f%%" $share $limit]
