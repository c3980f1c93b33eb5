# Forwarded clock delay fault

# Read the database
# FAULT_LANE names the lane, FAULT_STAGES the length of the chain.
source [file dirname [info script]]/delay_chain.tcl
read_db $::env(FAULT_INPUT)
set block [ord::get_db_block]
set lane [expr {[info exists ::env(FAULT_LANE)] ? $::env(FAULT_LANE) : 2}]
set stages [expr {[info exists ::env(FAULT_STAGES)] ? $::env(FAULT_STAGES) : 12}]

# Put a buffer chain in front of the lane's tx_clk inverter
set inverter [$block findInst "lane\\\[$lane\\\].pixel.forward.inverter"]
if {$inverter eq "NULL"} {
  puts "lane_clock_delay: Error, lane $lane has no forwarding inverter"
  exit 1
}
set pin [$inverter findITerm A]
set leaf [$pin getNet]
insert_delay_chain $leaf [list $pin] $stages lane_fault
puts "lane_clock_delay: lane $lane inverter moved from leaf [$leaf getName] behind $stages buffers"

# Write the damaged copy
write_db $::env(FAULT_OUTPUT)
puts "lane_clock_delay: written $::env(FAULT_OUTPUT)"
