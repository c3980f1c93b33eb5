# Synthesis of vdcm_decoder
yosys -import

set top vdcm_decoder
set out $::env(BUILD_DIR)
file mkdir $out/lib

# Unpack the slow-corner libraries
# ABC reads no compressed Liberty, so each SS file is unpacked into the build folder. SIMPLE must come
# first: ABC drops a first library that holds only buffers and inverters, and then crashes in timing.
set kit $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set vts [expr {[info exists ::env(SYNTH_VT)] ? $::env(SYNTH_VT) : "LVT"}]
set libraries {}
foreach vt $vts {
  foreach group {SIMPLE_%s_SS_nldm_211120 INVBUF_%s_SS_nldm_220122 AO_%s_SS_nldm_211120 OA_%s_SS_nldm_211120} {
    set name asap7sc7p5t_[format $group $vt].lib
    exec zcat $kit/$name.gz > $out/lib/$name
    lappend libraries $out/lib/$name
  }
  lappend libraries $kit/asap7sc7p5t_SEQ_${vt}_SS_nldm_220123.lib
}
set flops $kit/asap7sc7p5t_SEQ_[lindex $vts 0]_SS_nldm_220123.lib
set macros [list $kit/fakeram7_256x256.lib $kit/fakeregfile_128x64.lib]

# Read cells and macros as black boxes
foreach lib [concat $libraries $macros] {
  read_liberty -lib -overwrite $lib
}

# Read the RTL
set width [expr {[info exists ::env(RECON_WIDTH)] ? $::env(RECON_WIDTH) : 2}]
read_slang --keep-hierarchy --ignore-assertions -D SYNTHESIS --top $top -G RECON_WIDTH=$width {*}$::env(RTL_FILES)
hierarchy -check -top $top

# Check that only reset_sync holds asynchronous-reset flops
# Scan flops have no asynchronous reset, so any other such flop could not join a chain.
select -assert-none {t:$adff*} {t:$aldff*} {t:$dffsr*} %u %u {reset_sync*/*} %d

# Keep the clock gates and forwarded-clock inverters as instantiated
setattr -set keep 1 t:ICG*_ASAP7_75t_* t:INV*_ASAP7_75t_*

# Flatten the design
flatten
opt_clean

# Keep registers that drive output ports apart
# Equal registers would otherwise merge, and each lane needs its own tx_valid flop beside its own pins.
setattr -set keep 1 o:* %ci2 {t:$*dff*} %i
# The prediction loop's select registers are copied per component to limit their fanout.
setattr -set keep 1 w:*predict_select* %ci1 {t:$*dff*} %i

# Run coarse and fine synthesis
# Carries go to Kogge-Stone trees and no early ABC pass runs, so the final mapping sees the full logic.
synth -top $top -flatten -noabc -extra-map +/choices/kogge-stone.v

# Name flops after their registers
opt_clean -purge
splitnets
yosys rename -wire -suffix _reg {t:$_*DFF*}

# Map flops
# DFFHQx4 has no scan twin, and the scan swap needs one for every flop.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQ* SDF* ICG* DHL* DLL*}
set excluded [concat {*}[lmap cell $dont_use { list -dont_use $cell }]]
dfflibmap -liberty $flops {*}$excluded
opt

# Map logic for delay at the slow corner
# ABC aims at 700 ps, below the 870 ps of logic and wire that a core cycle leaves, so that wires still fit.
# Its script is the default without the buffering and sizing steps, which guess one load for every net.
# Placement buffers and sizes from placed wire loads instead.
setundef -zero
set tag [dict get {LVT L RVT R SLVT SL} [lindex $vts 0]]
set constraints [open $out/abc.constr w]
puts $constraints "set_driving_cell BUFx4_ASAP7_75t_$tag"
puts $constraints "set_load 3.9"
close $constraints
set script [open $out/abc.script w]
puts $script "strash; &get -n; &fraig -x; &put; scorr; dc2; dretime; strash; &get -n; &dch -f; &nf -D 700; &put; stime -p"
close $script
abc -D 700 -script $out/abc.script -constr $out/abc.constr {*}[concat {*}[lmap lib $libraries { list -liberty $lib }]] {*}$excluded

# Tie constants and buffer feed-through ports
splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_$tag H -locell TIELOx1_ASAP7_75t_$tag L
insbuf -buf BUFx2_ASAP7_75t_$tag A Y

# Report the cells
check -mapped -assert
tee -q -o $out/synth_stat.txt stat {*}[concat {*}[lmap lib [concat $libraries $macros] { list -liberty $lib }]]

# Count cells, buffers and the SLVT share
proc count {selection} {
  return [scan [tee -q -s result.string select -count {*}$selection] %d]
}
set cells [count t:*]
set buffers [count {t:BUFx* t:HB*}]
set ties [count t:TIE*]
set slvt [expr {100.0 * [count t:*_ASAP7_75t_SL] / $cells}]
set report [open $out/synth_stat.txt a]
puts $report [format "cells %d\nlogic_cells %d\nbuffers %d\nslvt_percent %.1f" $cells [expr {$cells - $buffers - $ties}] $buffers $slvt]
close $report
if {$slvt > 35.0} {
  error "SLVT cells are [format %.1f $slvt]% of all cells, over the 35% limit"
}

# Write the netlist
write_verilog -noattr -noexpr -nohex -nodec $out/synth.v
