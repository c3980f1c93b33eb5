# Macro, pin side and scan chain fault

# Read the database
# openroad passes no arguments to a script, so they come from the environment.
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]

# Turn the slice 0 A line buffer from MY to R0
# The database refuses to turn a firm instance, so the macro is placed for the
# change and given its status back afterwards.
set macro [$block findInst {slice\[0\].decoder.lines.first_line.u_macro}]
if {$macro eq "NULL"} {
  puts "macro_pin_chain: Error, no slice 0 A line buffer"
  exit 1
}
set status [$macro getPlacementStatus]
set location [$macro getLocation]
$macro setPlacementStatus PLACED
$macro setOrient R0
$macro setLocation {*}$location
$macro setPlacementStatus $status
puts "macro_pin_chain: [$macro getName] now [$macro getOrient] at [$macro getLocation], $status"

# Move the ring reset pin from the north edge to the west edge
set die [$block getDieArea]
set y [expr {[ord::dbu_to_microns [$die yMax]] - 10.0}]
place_pin -pin_name rst_ring_n -layer M4 -location [list 0 $y] -pin_size {0.240 0.024} -force_to_die_boundary
foreach bpin [[$block findBTerm rst_ring_n] getBPins] {
  foreach box [$bpin getBoxes] {
    puts "macro_pin_chain: rst_ring_n on [[$box getTechLayer] getName] at [$box xMin] [$box yMin]"
  }
}

# Find the scan inputs that a net reaches through buffers
proc scan_inputs {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set nets [lassign $nets net]
    foreach term [$net getITerms] {
      if {![$term isInputSignal]} {
        continue
      }
      set inst [$term getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$term getMTerm] getName] eq "SI"} {
        lappend found $term
      } elseif {[regexp {^(BUF|INV|HB)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

# Open the ring scan chain after its fifth flop
set net [[$block findBTerm "scan_in\[7\]"] getNet]
for {set length 0} {$length < 6} {incr length} {
  set next [scan_inputs $net]
  if {[llength $next] != 1} {
    puts "macro_pin_chain: Error, scan chain 7 is not stitched past $length flops"
    exit 1
  }
  set net [[[lindex $next 0] getInst] findITerm QN]
  set net [$net getNet]
}
set opened [lindex $next 0]
$opened disconnect
puts "macro_pin_chain: scan chain 7 opened at [[$opened getInst] getName]/SI, after 5 flops"

# Write the damaged copy
write_db $::env(FAULT_OUTPUT)
puts "macro_pin_chain: written $::env(FAULT_OUTPUT)"
