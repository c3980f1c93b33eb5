# Instance classes for the power breakdown

# Read the arguments
# openroad passes no arguments to a script, so they come from the environment.
foreach name {ODB TABLE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "power_breakdown: FAIL, set $name"
    exit 1
  }
}
if {![file readable $::env(ODB)]} {
  puts "power_breakdown: FAIL, cannot read $::env(ODB)"
  exit 1
}
puts "power_breakdown: reading $::env(ODB)"
read_db $::env(ODB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "power_breakdown: FAIL, no design in $::env(ODB)"
  exit 1
}

proc plain {name} {
  string map {\\ ""} $name
}

proc is_sequential {master} {
  if {[string match ICG* [$master getName]]} {
    return 0
  }
  foreach term [$master getMTerms] {
    if {[$term getIoType] eq "INPUT" && [$term getSigType] eq "CLOCK"} {
      return 1
    }
  }
  return 0
}

proc signal_terms {inst direction} {
  set terms {}
  foreach term [$inst getITerms] {
    if {[$term getIoType] eq $direction && [$term getSigType] ni {POWER GROUND}} {
      lappend terms $term
    }
  }
  return $terms
}

# Find the clock ports
# Any other input port on a clock net would be a domain that this breakdown misses.
set clock_ports {clk_core clk_px clk_link clk_ring}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports} {
    continue
  }
  if {[$net getSigType] eq "CLOCK"} {
    puts "power_breakdown: FAIL, input [$bterm getName] is on a clock net but is not a known clock port"
    exit 1
  }
}

# Trace each clock to its sinks
# A clock passes buffers, inverters and any other combinational cell, and
# through a clock gate's GCLK. It stops at flop and macro clock pins. The
# nearest clock gate above each sink is kept.
array set domains {}
array set gate_of {}
array set anomaly {}
foreach port $clock_ports {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    puts "power_breakdown: FAIL, clock port $port is missing or unconnected"
    exit 1
  }
  set work [list [list [$bterm getNet] ""]]
  array unset seen
  while {[llength $work] > 0} {
    set work [lassign $work item]
    lassign $item net gate
    set key [$net getId]
    if {[info exists seen($key)]} {
      continue
    }
    set seen($key) 1
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "INPUT"} {
        continue
      }
      set inst [$term getInst]
      set master [$inst getMaster]
      set name [plain [$inst getName]]
      set pin [[$term getMTerm] getName]
      if {[$master isBlock] || [is_sequential $master]} {
        if {[[$term getMTerm] getSigType] ne "CLOCK"} {
          set anomaly($name/$pin) "$port reaches a data pin"
          continue
        }
        lappend domains($name) $port
        lappend gate_of($name) $pin $gate
      } elseif {[string match ICG* [$master getName]]} {
        if {$pin ne "CLK"} {
          set anomaly($name/$pin) "$port reaches a clock gate's $pin"
          continue
        }
        lappend domains($name) $port
        set output [[$inst findITerm GCLK] getNet]
        if {$output ne "NULL"} {
          lappend work [list $output $name]
        }
      } else {
        lappend domains($name) $port
        foreach output [signal_terms $inst OUTPUT] {
          if {[$output getNet] ne "NULL"} {
            lappend work [list [$output getNet] $gate]
          }
        }
      }
    }
  }
  puts "power_breakdown: traced $port over [array size seen] nets"
}
foreach pin [lsort [array names anomaly]] {
  puts "power_breakdown: note, $anomaly($pin) at $pin"
}

# Classify every instance
# Hold buffers are the HB* cells and the cells that hold repair names hold*.
array set class_of {}
array set count {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set cell [$master getName]
  set type [$master getType]
  set name [plain [$inst getName]]
  if {[$master isBlock]} {
    set class macro
  } elseif {$type eq "CORE_WELLTAP" || [string match ENDCAP* $type]} {
    set class tap
  } elseif {$type eq "CORE_SPACER"} {
    set class [expr {[string match DECAP* $cell] ? "decap" : "filler"}]
  } elseif {[string match CORE_TIE* $type]} {
    set class tie
  } elseif {$type ne "CORE"} {
    puts "power_breakdown: FAIL, $name is a $cell of master type $type, which has no class"
    exit 1
  } elseif {[string match ICG* $cell]} {
    set class clock_gate
  } elseif {[is_sequential $master]} {
    set class flop
  } elseif {[info exists domains($name)]} {
    set class [expr {[llength [signal_terms $inst INPUT]] == 1 ? "clock_buffer" : "clock_logic"}]
  } elseif {[string match HB* $cell] || [string match hold* $name]} {
    set class hold_buffer
  } else {
    set class logic
  }
  set class_of([$inst getId]) $class
  incr count($class)
}
foreach class [lsort [array names count]] {
  puts [format "  %-14s %8d" $class $count($class)]
}

# Find the unit that each combinational cell feeds
# The fan-in cones of flops, macros, clock gates and output ports are traced
# back through logic and hold buffers. A cell takes the unit of what it feeds
# (the first level of its name, top for a flat name), or several.
proc unit_of {name} {
  set dot [string first . $name]
  expr {$dot > 0 ? [string range $name 0 [expr {$dot - 1}]] : "top"}
}
set work {}
foreach inst [$block getInsts] {
  if {$class_of([$inst getId]) ni {flop macro clock_gate}} {
    continue
  }
  set unit [unit_of [plain [$inst getName]]]
  foreach term [signal_terms $inst INPUT] {
    if {[[$term getMTerm] getSigType] ne "CLOCK" && [$term getNet] ne "NULL"} {
      lappend work [list [$term getNet] $unit]
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "OUTPUT" && [$bterm getNet] ne "NULL"} {
    lappend work [list [$bterm getNet] ports]
  }
}
array set feeds {}
array set visited {}
set visits 0
while {[llength $work] > 0} {
  set next {}
  foreach item $work {
    lassign $item net unit
    set key "$unit,[$net getId]"
    if {[info exists visited($key)]} {
      continue
    }
    set visited($key) 1
    foreach term [$net getITerms] {
      if {[$term getIoType] ne "OUTPUT"} {
        continue
      }
      set inst [$term getInst]
      set id [$inst getId]
      if {$class_of($id) ni {logic hold_buffer}} {
        continue
      }
      incr visits
      if {![info exists feeds($id)]} {
        set feeds($id) $unit
      } elseif {$feeds($id) ne $unit} {
        set feeds($id) several
      }
      foreach input [signal_terms $inst INPUT] {
        if {[$input getNet] ne "NULL"} {
          lappend next [list [$input getNet] $unit]
        }
      }
    }
  }
  set work $next
}
puts "power_breakdown: traced fan-in cones, $visits cell visits"

# Write the table
set table [open $::env(TABLE) w]
puts $table [join {instance cell class domain gating clock_gate feeds nets} \t]
foreach inst [$block getInsts] {
  set name [plain [$inst getName]]
  set class $class_of([$inst getId])
  set domain [expr {[info exists domains($name)] ? [join [lsort -unique $domains($name)] +] : "-"}]
  set gating -
  set gate -
  set unit [expr {[info exists feeds([$inst getId])] ? $feeds([$inst getId]) : "-"}]
  set nets -
  if {$class eq "macro"} {
    set gating {}
    set gate {}
    set nets {}
    foreach {pin above} [expr {[info exists gate_of($name)] ? $gate_of($name) : {}}] {
      lappend gating "$pin:[expr {$above eq "" ? "free" : "gated"}]"
      if {$above ne ""} {
        lappend gate "$pin:$above"
      }
    }
    foreach term [signal_terms $inst INPUT] {
      set pin [[$term getMTerm] getName]
      if {![string match *\\\[* $pin] && [$term getNet] ne "NULL"} {
        lappend nets "$pin=[plain [[$term getNet] getName]]"
      }
    }
    set gating [expr {$gating eq "" ? "-" : [join $gating ,]}]
    set gate [expr {$gate eq "" ? "-" : [join $gate ,]}]
    set nets [expr {$nets eq "" ? "-" : [join $nets ,]}]
  } elseif {$class eq "clock_gate"} {
    set enable [$inst findITerm ENA]
    if {$enable ne "NULL" && [$enable getNet] ne "NULL"} {
      set nets "ENA=[plain [[$enable getNet] getName]]"
    }
  } elseif {$class eq "flop" && [info exists gate_of($name)]} {
    set gate [lindex $gate_of($name) 1]
    set gating [expr {$gate eq "" ? "free" : "gated"}]
    if {$gate eq ""} {
      set gate -
    }
  }
  puts $table [join [list $name [[$inst getMaster] getName] $class $domain $gating $gate $unit $nets] \t]
}
close $table
puts "power_breakdown: wrote $::env(TABLE)"
