// Reset synchronizer with late release
`timescale 1ns/1ps

module reset_sync #(
  parameter int DELAY = 0
) (
  input  logic clk,
  input  logic rst_n_in,
  input  logic test_mode,
  output logic rst_n_out,
  output logic rst_n_early
);

  logic first_stage;
  logic second_stage;
  logic retimed;
  logic delayed;
  logic ahead;
  logic release_taken;
  bit asserted = 1'b0;
  bit release_late = 1'b0;
  realtime released_at;

  // Draw at each assertion whether its release is captured one cycle late
  // Every release can be late, whatever its phase to clk, because the request changes at most
  // once in its 40 ns minimum pulse. Each instance draws on its own.
  always @(negedge rst_n_in) begin
    asserted = 1'b1;
    release_late = $urandom_range(1) == 1;
  end

  always @(posedge rst_n_in)
    released_at = $realtime;

  // Assert at once, release on the second edge, or the third when drawn late
  always_ff @(posedge clk or negedge rst_n_in) begin
    if (!rst_n_in) begin
      first_stage <= 1'b0;
      second_stage <= 1'b0;
      release_taken <= 1'b0;
    end else begin
      first_stage <= !(release_late && !release_taken);
      second_stage <= first_stage;
      release_taken <= 1'b1;
    end
  end

  // Report each release as it is captured
  always @(posedge clk) begin
    if (asserted && rst_n_in && !release_taken) begin
      if (release_late) begin
        metastability_pkg::late_releases++;
        $display("reset model: %m captures the release at %0.3f ns one cycle late", released_at);
      end else begin
        $display("reset model: %m captures the release at %0.3f ns on time", released_at);
      end
    end
  end

  // Re-time the assertion as well, so every domain enters reset on its own edge
  sync_2ff retime (
    .clk(clk),
    .d(second_stage),
    .q(retimed)
  );

  // Delay both edges, and give each edge one clock ahead as well. Without a delay, the early
  // output asserts at once.
  if (DELAY == 0) begin : direct
    assign delayed = retimed;
    assign ahead = second_stage;
  end else begin : delay
    logic [DELAY-1:0] stages;

    always_ff @(posedge clk) begin
      stages[0] <= retimed;
      for (int stage = 1; stage < DELAY; stage++) begin
        stages[stage] <= stages[stage - 1];
      end
    end

    assign delayed = stages[DELAY-1];
    if (DELAY == 1) begin : first
      assign ahead = retimed;
    end else begin : later
      assign ahead = stages[DELAY-2];
    end
  end

  // Bypass in test mode
  assign rst_n_out = test_mode ? rst_n_in : delayed;
  assign rst_n_early = test_mode ? rst_n_in : ahead;

endmodule
