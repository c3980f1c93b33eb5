[options]
mode prove
depth 10
multiclock on
timeout 240

[engines]
smtbmc yices

[script]
read_slang --top miter -D MUTANT102 ICGx1_ASAP7_75t_L.sv fakeregfile_128x64.sv fakeram7_256x256.sv clock_gate.sv register_fifo.sv sync_2ff.sv dequantizer.sv ram_balance.sv ram_line.sv substream_decoder.sv substream_demux.sv rate_control.sv reconstruction.sv line_buffer.sv slice_decoder.sv slice_miter.sv
read_verilog -formal formal_clock.v
hierarchy -top formal_clock
proc
flatten

# Keep the RTL's own assertions out, since the cut model below can break them
chformal -remove a:src=*substream_demux.sv* a:src=*substream_decoder.sv*

# Cut the data and the stages that this proof leaves free. Each cut signal
# takes any value in every step, so the model covers every bitstream, every
# bit count and every prediction loop and line buffer timing.
connect -unset check.decoder.header.window
connect -unset check.decoder.component[0].decoder.window
connect -unset check.decoder.component[1].decoder.window
connect -unset check.decoder.component[2].decoder.window
connect -unset check.decoder.bits_count
connect -unset check.decoder.demux.pass_entry
connect -unset check.decoder.ram_read_data
connect -unset check.decoder.above_valid
connect -unset check.decoder.recon.queued_full
connect -unset check.decoder.recon.stream_last
setundef -undriven -anyseq
zinit -all
opt_clean

[files]
@ROOT@/tb/cells/ICGx1_ASAP7_75t_L.sv
@ROOT@/models/fakeregfile_128x64.sv
@ROOT@/models/fakeram7_256x256.sv
@ROOT@/rtl/clock_gate.sv
@ROOT@/rtl/register_fifo.sv
@ROOT@/rtl/sync_2ff.sv
@ROOT@/rtl/dequantizer.sv
@ROOT@/rtl/ram_balance.sv
@ROOT@/rtl/ram_line.sv
@ROOT@/rtl/substream_decoder.sv
@ROOT@/rtl/substream_demux.sv
@ROOT@/rtl/rate_control.sv
@ROOT@/rtl/reconstruction.sv
@ROOT@/rtl/line_buffer.sv
@ROOT@/rtl/slice_decoder.sv
@ROOT@/tests/mutant_proofs/slice_miter.sv
@ROOT@/tests/mutant_proofs/formal_clock.v
