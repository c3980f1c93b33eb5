// Core and ring clocks for the configuration ring miter

module ring_clocks (
  input ring_change
);

  reg       clk_core = 1'b0;
  reg       clk_ring = 1'b0;
  reg [3:0] ring_steps = 4'd0;

  // Invert the core clock in every solver step, so a step is half of 1.176 ns
  always @($global_clock) begin
    clk_core <= !clk_core;
  end

  // Hold each ring clock level for 7 to 10 steps (a period of 8.2 to 11.8 ns)
  always @($global_clock) begin
    if (ring_change) begin
      clk_ring <= !clk_ring;
      ring_steps <= 4'd1;
    end else if (ring_steps != 4'd15) begin
      ring_steps <= ring_steps + 4'd1;
    end
  end

  always @* begin
    if (ring_steps < 4'd7) begin
      assume (!ring_change);
    end
    if (ring_steps >= 4'd10) begin
      assume (ring_change);
    end
  end

  miter check (
    .clk_core(clk_core),
    .clk_ring(clk_ring)
  );

endmodule
