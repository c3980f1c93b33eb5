# Delay chain for the clock faults

# Put a chain of buffers between a net and some of its load pins
# The buffers stand on the driver of the net, so their nets have no length and
# the chain adds cell delay alone. Returns the last net of the chain.
proc insert_delay_chain {net pins count prefix} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]
  set location [[[lindex $pins 0] getInst] getLocation]
  foreach term [$net getITerms] {
    if {[$term isOutputSignal]} {
      set location [[$term getInst] getLocation]
    }
  }
  set input $net
  for {set index 0} {$index < $count} {incr index} {
    set buffer [odb::dbInst_create $block $master ${prefix}_$index]
    set output [odb::dbNet_create $block ${prefix}_net_$index]
    $output setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $output
    $buffer setLocation {*}$location
    $buffer setPlacementStatus PLACED
    set input $output
  }
  foreach pin $pins {
    $pin disconnect
    $pin connect $input
  }
  return $input
}
