// Top-level testbench with the decoder's width reported
`timescale 1ns/1ps

module vdcm_decoder_width_tb;

  vdcm_decoder_tb bench ();

  initial begin
    $display("RECON_WIDTH %0d", bench.dut.RECON_WIDTH);
  end

endmodule
