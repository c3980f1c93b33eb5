# Timing session for the project checks

# Latency of a clock at a pin
# The late arrival of the given pin edge, less the time of the source clock
# edge that launched it, in ps. Empty where no propagated clock arrives.
proc clock_latency {pin edge} {
  set vertex [lindex [$pin vertices] 0]
  set path [sta::vertex_worst_arrival_path_rf $vertex $edge max]
  if {$path eq "NULL" || ![regexp {(\S+) ([v^]) \(clock prop} [$path tag] -> clock mark]} {
    return {}
  }
  set source_edge [expr {$mark eq "^" ? "rise" : "fall"}]
  return [list $clock [expr {1e12 * ([$path arrival] - [[sta::find_clock $clock] time $source_edge])}]]
}

# Limit of the specification
# The environment may only tighten it: lower a maximum, or raise a minimum.
proc limit {name default {kind maximum}} {
  global check
  if {![info exists ::env($name)]} {
    return $default
  }
  set value $::env($name)
  if {![string is double -strict $value] || ($kind eq "maximum" ? $value > $default : $value < $default)} {
    puts "$check: FAIL, $name '$value' is not a number that tightens the $kind of $default"
    exit 1
  }
  return $value
}

# Extract a routed database into a SPEF
# Parasitics that extract_parasitics leaves in memory do not reach the timer
# here, so they go through a SPEF, which read_spef then annotates. The vias
# get the resistances of the platform's RC settings first, because the
# technology LEF has none.
proc extract_routed {platform spef} {
  foreach {layer ohms} {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
    [[ord::get_db_tech] findLayer $layer] setResistance $ohms
  }
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
}

# Load the database at one corner
# openroad passes no arguments to a script, so ODB and SPEF come from the
# environment. Only one corner is loaded, because with several a generated
# clock's latency mixes them.
proc load_timing {corner} {
  global check block platform parasitics
  if {![info exists ::env(ODB)] || ![file readable $::env(ODB)]} {
    puts "$check: FAIL, set ODB to a readable database after clock tree synthesis"
    exit 1
  }
  set spef [expr {[info exists ::env(SPEF)] ? $::env(SPEF) : ""}]
  if {$spef ne "" && ![file readable $spef]} {
    puts "$check: FAIL, SPEF $spef is not readable"
    exit 1
  }

  # Read one corner of the kit
  # The macros have a typical view only, which the SDC derates.
  set platform $::env(PLATFORM_DIR)
  suppress_message STA 1212

  # Silence the note on clocks without a common period
  # Every crossing is bounded by set_max_delay, so the note carries nothing,
  # and each path search would repeat it.
  suppress_message STA 1010
  foreach vt {LVT RVT SLVT} {
    foreach name [list AO_${vt}_${corner}_nldm_211120.lib.gz OA_${vt}_${corner}_nldm_211120.lib.gz \
                       SIMPLE_${vt}_${corner}_nldm_211120.lib.gz INVBUF_${vt}_${corner}_nldm_220122.lib.gz \
                       SEQ_${vt}_${corner}_nldm_220123.lib] {
      read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
    }
  }
  foreach macro {fakeram7_256x256 fakeregfile_128x64} {
    read_liberty $platform/lib/NLDM/$macro.lib
  }
  set start [clock seconds]
  read_db $::env(ODB)
  set block [ord::get_db_block]
  puts "$check: read $::env(ODB) at $corner ([expr {[clock seconds] - $start}] s)"

  # Read the constraints with propagated clocks
  set ::clock_tree_built 1
  read_sdc constraints/func.sdc
  puts "$check: read the constraints ([expr {[clock seconds] - $start}] s)"

  # Annotate parasitics
  # Without a SPEF, a routed database is extracted, and a placed one is
  # estimated with clock wires on M5, where the tree builder puts them. The
  # platform's clock estimate is for 51 ohm/um, almost three times M5's.
  set routed 0
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      set routed 1
      break
    }
  }
  if {$spef ne ""} {
    read_spef $spef
    set parasitics "SPEF $spef"
  } elseif {$routed} {
    set spef [file join [expr {[info exists ::env(TMPDIR)] ? $::env(TMPDIR) : "/tmp"}] "$check.[pid].spef"]
    extract_routed $platform $spef
    read_spef $spef
    file delete $spef
    set parasitics "extracted from the routed wires"
  } else {
    source $platform/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set parasitics "estimated from placement, clock wires on M5"
  }
  puts "$check: parasitics $parasitics ([expr {[clock seconds] - $start}] s)"
  sta::find_timing
  puts "$check: timed ([expr {[clock seconds] - $start}] s)"
}
