[options]
mode prove
depth 6
multiclock on
timeout 240

[engines]
smtbmc yices

[script]
read_slang --top miter ICGx1_ASAP7_75t_L.sv clock_gate.sv register_fifo.sv register_fifo_mutant.sv substream_decoder.sv mutant6_miter.sv
read_verilog -formal formal_clock.v
hierarchy -top formal_clock
proc
flatten

# Drop the decoder's credit assertion, since word loads are left free here
chformal -remove a:src=*substream_decoder.sv*
setundef -undriven -anyseq
zinit -all
opt_clean

[files]
@ROOT@/tb/cells/ICGx1_ASAP7_75t_L.sv
@ROOT@/rtl/clock_gate.sv
@ROOT@/rtl/register_fifo.sv
@BUILD@/register_fifo_mutant.sv
@ROOT@/rtl/substream_decoder.sv
@ROOT@/tests/mutant_proofs/mutant6_miter.sv
@ROOT@/tests/mutant_proofs/formal_clock.v
