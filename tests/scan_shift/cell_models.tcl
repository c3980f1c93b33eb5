# Standard cell models for the scan shift simulation

yosys -import

set kit $::env(PLATFORM_DIR)/lib/NLDM
set out $::env(OUT)
file mkdir $out/lib

# Read the slow corner of every threshold voltage
# The clock gates have no function in the Liberty, so read_liberty skips
# them and they get the project's own model below.
set libraries {}
foreach vt {LVT RVT SLVT} {
  foreach group {AO_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 OA_%s_SS_nldm_211120 SIMPLE_%s_SS_nldm_211120} {
    set name asap7sc7p5t_[format $group $vt].lib
    exec zcat $kit/$name.gz > $out/lib/$name
    lappend libraries $out/lib/$name
  }
  lappend libraries $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
foreach library $libraries {
  read_liberty -ignore_miss_func $library
}
write_verilog -noattr $out/cells.v

# Find the cells that got no model
set file [open $out/cells.v]
set modules [regexp -all -inline -line {^module ([A-Za-z0-9_]+)} [read $file]]
close $file
set modeled {}
foreach {match name} $modules {
  dict set modeled $name 1
}
set gates {}
foreach library $libraries {
  set file [open $library]
  set cells [regexp -all -inline -line {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} [read $file]]
  close $file
  foreach {match name} $cells {
    if {[dict exists $modeled $name]} {
      continue
    }
    if {![string match ICG* $name]} {
      puts "cell_models: FAIL, $name has no model"
      exit 1
    }
    lappend gates $name
  }
}

# Add a model for each clock gate
set file [open $out/cells.v a]
foreach name $gates {
  puts $file "module $name (input CLK, input ENA, input SE, output GCLK);"
  puts $file "  clock_gate_cell gate (.CLK(CLK), .ENA(ENA), .SE(SE), .GCLK(GCLK));"
  puts $file "endmodule"
}
close $file
file delete -force $out/lib
puts "cell_models: [dict size $modeled] cells from the Liberty, [llength $gates] clock gates, in $out/cells.v"
