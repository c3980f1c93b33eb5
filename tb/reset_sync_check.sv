// Reset synchronizer model check
`timescale 1ns/1fs

module reset_sync_domain #(
  parameter int DELAY = 0,
  parameter real PHASE = 0.1,
  parameter string NAME = ""
) (
  input logic rst_n_in,
  input logic armed,
  input logic compare,
  input real period
);

  logic clk = 1'b0;
  logic model_out;
  logic model_early;
  logic rtl_out;
  logic rtl_early;
  logic early_before;
  logic rtl_out_before;
  logic rtl_early_before;
  int edge_count;
  bit counting;
  bit entered;
  bit left;
  int enter_edges [int];
  int leave_edges [int];
  int errors;

  initial begin
    #(PHASE);
    forever begin
      clk = 1'b1;
      #(period / 2.0);
      clk = 1'b0;
      #(period / 2.0);
    end
  end

  reset_sync #(
    .DELAY(DELAY)
  ) model (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .test_mode(1'b0),
    .rst_n_out(model_out),
    .rst_n_early(model_early)
  );

  reset_sync_rtl #(
    .DELAY(DELAY)
  ) rtl (
    .clk(clk),
    .rst_n_in(rst_n_in),
    .test_mode(1'b0),
    .rst_n_out(rtl_out),
    .rst_n_early(rtl_early)
  );

  task automatic fail(input string message);
    errors++;
    if (errors <= 5)
      $display("ERROR at %0.3f ns: %s %s", $realtime, NAME, message);
  endtask

  // Close the last request change and count from this one
  always @(rst_n_in) begin
    if (counting && !rst_n_in && !left)
      fail("never left reset");
    if (counting && rst_n_in && !entered)
      fail("never entered reset");
    counting = armed;
    edge_count = 0;
    entered = 1'b0;
    left = 1'b0;
  end

  // Sample the outputs ahead of each edge, as a synchronous-reset flop does
  always @(posedge clk) begin
    if (counting) begin
      edge_count++;
      if (!rst_n_in && !entered && model_out === 1'b0) begin
        entered = 1'b1;
        enter_edges[edge_count]++;
      end
      if (rst_n_in && !left && model_out === 1'b1) begin
        left = 1'b1;
        leave_edges[edge_count]++;
      end
      if (DELAY > 0 && model_out !== early_before)
        fail($sformatf("rst_n_out %b, but rst_n_early was %b one edge before", model_out, early_before));
      if (compare && !model.release_late && (model_out !== rtl_out || model_early !== rtl_early))
        fail($sformatf("gives %b %b, the RTL %b %b", model_out, model_early, rtl_out, rtl_early));
      if (compare && model.release_late && rst_n_in
          && (model_out !== rtl_out_before || model_early !== rtl_early_before))
        fail($sformatf("releases late as %b %b, the RTL one edge before %b %b", model_out, model_early,
                       rtl_out_before, rtl_early_before));
    end
    early_before = model_early;
    rtl_out_before = rtl_out;
    rtl_early_before = rtl_early;
  end

  // Hold the edges to the interface document's, with both release edges seen
  task automatic finish();
    string line;
    line = $sformatf("%s, DELAY %0d, %0.3f ns: in reset from edge", NAME, DELAY, period);
    foreach (enter_edges[edge_number]) begin
      line = {line, $sformatf(" %0d (%0d times)", edge_number, enter_edges[edge_number])};
      if (edge_number != DELAY + 3 && edge_number != DELAY + 4)
        fail($sformatf("entered reset at edge %0d, not %0d or %0d", edge_number, DELAY + 3, DELAY + 4));
    end
    line = {line, ", out of reset from edge"};
    foreach (leave_edges[edge_number]) begin
      line = {line, $sformatf(" %0d (%0d times)", edge_number, leave_edges[edge_number])};
      if (edge_number != DELAY + 5 && edge_number != DELAY + 6)
        fail($sformatf("left reset at edge %0d, not %0d or %0d", edge_number, DELAY + 5, DELAY + 6));
    end
    if (!leave_edges.exists(DELAY + 5) || !leave_edges.exists(DELAY + 6))
      fail("did not leave reset at both of its edges");
    $display("%s", line);
  endtask

endmodule

module reset_sync_check;

  logic rst_n_in = 1'b1;
  bit armed;
  bit compare;
  real core_period;
  int pulses;
  int errors;

  // Domains of the design, with the clock phases of the top-level testbench
  reset_sync_domain #(.DELAY(0), .PHASE(0.7), .NAME("px")) px (
    .rst_n_in(rst_n_in), .armed(armed), .compare(compare), .period(1.818));
  reset_sync_domain #(.DELAY(4), .PHASE(0.1), .NAME("core")) core (
    .rst_n_in(rst_n_in), .armed(armed), .compare(compare), .period(core_period));
  reset_sync_domain #(.DELAY(2), .PHASE(0.3), .NAME("link")) link (
    .rst_n_in(rst_n_in), .armed(armed), .compare(compare), .period(3.333));
  reset_sync_domain #(.DELAY(0), .PHASE(2.35), .NAME("ring")) ring (
    .rst_n_in(rst_n_in), .armed(armed), .compare(compare), .period(10.0));

  // Pulse the request at random phases, each pulse at least 40 ns long
  // A third of a picosecond keeps every change off the clock edges, which lie on half picoseconds.
  initial begin
    compare = $test$plusargs("compare");
    core_period = 1.176;
    void'($value$plusargs("period_ns=%f", core_period));
    pulses = 2000;
    void'($value$plusargs("pulses=%d", pulses));
    if (compare)
      $display("reset_sync_check: %0d pulses, clk_core at %0.3f ns, against the RTL", pulses, core_period);
    else
      $display("reset_sync_check: %0d pulses, clk_core at %0.3f ns", pulses, core_period);

    #20.0;
    rst_n_in = 1'b0;
    #50.0;
    rst_n_in = 1'b1;
    #70.0;
    armed = 1'b1;
    repeat (pulses) begin
      #($urandom_range(0, 9999) / 1000.0 + 0.0003);
      rst_n_in = 1'b0;
      #(40.0 + $urandom_range(0, 19999) / 1000.0 + 0.0003);
      rst_n_in = 1'b1;
      #(70.0 + $urandom_range(0, 19999) / 1000.0);
    end
    rst_n_in = 1'b0;
    #1.0;

    px.finish();
    core.finish();
    link.finish();
    ring.finish();
    errors = px.errors + core.errors + link.errors + ring.errors;
    $display("reset_sync_check: %0d late releases, %0d late captures", metastability_pkg::late_releases,
             metastability_pkg::late_captures);
    if (errors == 0)
      $display("RESET MODEL PASS");
    else
      $display("RESET MODEL FAIL, %0d errors", errors);
    $finish;
  end

endmodule
