// Clock for a single-domain miter

module formal_clock;

  reg clk = 1'b0;

  // Invert the clock in every solver step
  always @($global_clock) begin
    clk <= !clk;
  end

  miter check (
    .clk(clk)
  );

endmodule
