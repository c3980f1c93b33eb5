# Gated branch skew fault

# Read the database
# FAULT_GATE names the clock gate, FAULT_STAGES the length of the chain.
source [file dirname [info script]]/delay_chain.tcl
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set stages [expr {[info exists ::env(FAULT_STAGES)] ? $::env(FAULT_STAGES) : 12}]

# Collect the leaf nets below a clock gate
# Buffers and inverters are walked through. A leaf net is one that reaches the
# clock pins of flops, given as a dict of net to pins.
proc leaves_below {net} {
  set leaves [dict create]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      continue
    }
    set inst [$term getInst]
    set master [[$inst getMaster] getName]
    if {[regexp {^(BUF|INV|HB)} $master]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          set leaves [dict merge $leaves [leaves_below [$output getNet]]]
        }
      }
    } elseif {[regexp {^(DFF|SDF)} $master] && [[$term getMTerm] getName] eq "CLK"} {
      dict lappend leaves $net $term
    }
  }
  return $leaves
}

# Pick the clock gate with the most flops below it, or the one FAULT_GATE names
set gate ""
set best 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set name [string map {\\ ""} [$inst getName]]
  if {[info exists ::env(FAULT_GATE)] && $name ne $::env(FAULT_GATE)} {
    continue
  }
  set output [[$inst findITerm GCLK] getNet]
  if {$output eq "NULL"} {
    continue
  }
  set leaves [leaves_below $output]
  set count 0
  dict for {net pins} $leaves {
    incr count [llength $pins]
  }
  if {$count > $best} {
    set gate $name
    set best $count
    set gate_leaves $leaves
  }
}
if {$gate eq "" || $best < 2} {
  puts "clock_leaf_delay: Error, no clock gate with two or more flops below it"
  exit 1
}

# Hang half the flops of the gate's largest leaf on a slow chain
set leaf ""
dict for {net pins} $gate_leaves {
  if {$leaf eq "" || [llength $pins] > [llength $leaf_pins]} {
    set leaf $net
    set leaf_pins $pins
  }
}
set moved [lrange $leaf_pins 0 [expr {max(1, [llength $leaf_pins] / 2) - 1}]]
insert_delay_chain $leaf $moved $stages clock_fault
puts "clock_leaf_delay: gate $gate, $best flops on [dict size $gate_leaves] leaf nets"
puts "clock_leaf_delay: [llength $moved] of [llength $leaf_pins] flops of leaf [$leaf getName] moved behind $stages buffers"

# Write the damaged copy
write_db $::env(FAULT_OUTPUT)
puts "clock_leaf_delay: written $::env(FAULT_OUTPUT)"
