# Study script of run r32 (run from the project root): DB=... openroad -exit runs/tools/hold_buffer_loads.tcl
# Counts the hold buffers (hold* instances) by what their chain ends on: a macro input, a scan input, or another flop or logic pin.
read_db $::env(DB)
set block [ord::get_db_block]
proc chain_end {inst} {
  set seen 0
  while {$seen < 50} {
    incr seen
    set net [[$inst getFirstOutput] getNet]
    set next ""
    foreach pin [$net getITerms] {
      if {![$pin isInputSignal]} continue
      set load [$pin getInst]
      if {[string match hold* [$load getName]]} { set next $load; break }
      set master [$load getMaster]
      if {[$master isBlock]} { return macro }
      if {[[$pin getMTerm] getName] eq "SI"} { return scan_input }
      return other
    }
    if {$next eq ""} { return none }
    set inst $next
  }
  return long
}
set counts [dict create]
set total 0
foreach inst [$block getInsts] {
  if {![string match hold* [$inst getName]]} continue
  incr total
  dict incr counts [chain_end $inst]
}
puts "hold buffers $total: $counts"
