# Pick new heads for clk_core scan chains whose head clock is far from the port mean
#
# The ten clk_core port registers are the heads and tails of scan chains 0
# to 4: a head's scan input comes from scan_in, a tail drives scan_out.
# Their clock arrivals must lie within 5% of the period of their mean at each
# corner, 50 ps in func_1g. At FF a head behind a clock gate can arrive later
# than that (run r36: 52.1 ps). This session reads the hold threshold
# stage's layout at FF alone, with its extraction, and for each head more
# than SCAN_HEAD_LIMIT_PS from the mean picks the flop of the same chain,
# within SCAN_HEAD_RADIUS_UM of the head, whose move to the head gives the
# least largest distance from the new mean. The ECO session (eco_scan_head.tcl)
# makes the move. A chain's tail and synchronizer stages are never picked.

set build $::env(BUILD_DIR)
set platform $::env(PLATFORM_DIR)
set limit_ps $::env(SCAN_HEAD_LIMIT_PS)
set radius_um $::env(SCAN_HEAD_RADIUS_UM)
set_thread_count $::env(NUM_THREADS)

foreach file [list $build/5_6_hold_vt.odb $build/5_4_hold.spef $build/5_4_hold.sdc] {
  if {![file exists $file]} {
    puts "Error: $file is missing"
    exit 1
  }
}

# Read the fast corner alone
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
read_db $build/5_6_hold_vt.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Rename nets that share an instance's name, as the extraction did
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    set new_name ${name}_net
    while {[$block findNet $new_name] ne "NULL"} {
      append new_name _
    }
    $net rename $new_name
  }
}
read_sdc $build/5_4_hold.sdc
read_spef $build/5_4_hold.spef
sta::find_timing

# Clock arrival of a flop, in ps
proc arrival {inst} {
  set vertex [lindex [[sta::find_pin "[$inst getName]/CLK"] vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex rise max]
  if {$path eq "NULL" || ![regexp {\(clock prop} [$path tag]]} {
    puts "Error: no propagated clock at [$inst getName]/CLK"
    exit 1
  }
  return [expr {1e12 * [$path arrival]}]
}

source [file dirname [info script]]/scan_chain.tcl
set chains [core_chains $block]

# Port registers and their mean
set ports {}
dict for {chain flops} $chains {
  lappend ports [arrival [lindex $flops 0]] [arrival [lindex $flops end]]
}
proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}
proc spread {values} {
  set m [mean $values]
  return [tcl::mathfunc::max {*}[lmap v $values {expr {abs($v - $m)}}]]
}
set before [spread $ports]
puts [format "Port registers of clk_core at FF: mean %.1f ps, largest distance %.1f ps (limit %s ps here)" \
  [mean $ports] $before $limit_ps]

# Pick a new head where the old one is too far
set picks [open $build/5_7_scan_head_picks.txt w]
dict for {chain flops} $chains {
  set index [expr {2 * $chain}]
  set head [lindex $flops 0]
  set head_arrival [lindex $ports $index]
  if {abs($head_arrival - [mean $ports]) <= $limit_ps} {
    continue
  }
  lassign [$head getLocation] hx hy
  set best ""
  set best_spread $before
  for {set k 1} {$k < [llength $flops] - 1} {incr k} {
    set flop [lindex $flops $k]
    if {[regexp {(stage|sync)} [$flop getName]]} {
      continue
    }
    lassign [$flop getLocation] x y
    if {(abs($x - $hx) + abs($y - $hy)) / double($dbu) > $radius_um} {
      continue
    }
    set trial [lreplace $ports $index $index [arrival $flop]]
    set trial_spread [spread $trial]
    if {$trial_spread < $best_spread} {
      set best $flop
      set best_spread $trial_spread
      set best_k $k
    }
  }
  if {$best eq ""} {
    puts "Error: no flop of chain $chain within $radius_um um of its head lowers the largest distance"
    exit 1
  }
  set ports [lreplace $ports $index $index [arrival $best]]
  puts [format "Chain %d: head %s at %.1f ps, new head %s (flop %d of the chain) at %.1f ps; largest distance %.1f ps" \
    $chain [$head getName] $head_arrival [$best getName] $best_k [arrival $best] $best_spread]
  puts $picks [list $chain [$head getName] [$best getName]]
}
close $picks
puts [format "After the moves: mean %.1f ps, largest distance %.1f ps" [mean $ports] [spread $ports]]
