[options]
mode prove
depth 24
multiclock on
timeout 240

[engines]
smtbmc yices

[script]
read_slang --top miter ICGx1_ASAP7_75t_L.sv clock_gate.sv sync_2ff.sv config_ring.sv config_ring_mutant.sv mutant8_miter.sv
read_verilog -formal ring_clocks.v
hierarchy -top ring_clocks
proc
flatten
setundef -undriven -anyseq
zinit -all
opt_clean

[files]
@ROOT@/tb/cells/ICGx1_ASAP7_75t_L.sv
@ROOT@/rtl/clock_gate.sv
@ROOT@/rtl/sync_2ff.sv
@ROOT@/rtl/config_ring.sv
@BUILD@/config_ring_mutant.sv
@ROOT@/tests/mutant_proofs/mutant8_miter.sv
@ROOT@/tests/mutant_proofs/ring_clocks.v
