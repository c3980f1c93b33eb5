[options]
mode prove
depth 6
multiclock on
timeout 240

[engines]
smtbmc yices

[script]
read_slang --top miter ICGx1_ASAP7_75t_L.sv clock_gate.sv register_fifo.sv substream_decoder.sv substream_decoder_mutant.sv mutant28_miter.sv
read_verilog -formal formal_clock.v
hierarchy -top formal_clock
proc
flatten
setundef -undriven -anyseq

# Read the mutant's window from the original, whose slots 0 and 1 and
# pointer are asserted equal, so that the solver does not compare two
# copies of the funnel shifter
connect -set check.mutant.window check.gold.window
zinit -all
opt_clean

[files]
@ROOT@/tb/cells/ICGx1_ASAP7_75t_L.sv
@ROOT@/rtl/clock_gate.sv
@ROOT@/rtl/register_fifo.sv
@ROOT@/rtl/substream_decoder.sv
@BUILD@/substream_decoder_mutant.sv
@ROOT@/tests/mutant_proofs/mutant28_miter.sv
@ROOT@/tests/mutant_proofs/formal_clock.v
