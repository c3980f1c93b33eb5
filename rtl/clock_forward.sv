// Forwarded clock driver

module clock_forward (
  input  logic clk,
  output logic clk_out
);

  INVx2_ASAP7_75t_L inverter (
    .A(clk),
    .Y(clk_out)
  );

endmodule
