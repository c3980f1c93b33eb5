// Balance FIFO memory

module ram_balance (
  input  logic        clk,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [6:0]  write_address,
  input  logic [63:0] write_data,
  input  logic        read_enable,
  input  logic [6:0]  read_address,
  output logic [63:0] read_data
);

  logic write_clock;
  logic read_clock;

  // Clock each port only on the edges that use it
  // Each clock pin draws its energy on every edge, whatever the port does,
  // and the enables come from flops, so each gate is open exactly on the edge
  // at which the macro samples its enable high.
  clock_gate write_gate (
    .clk(clk),
    .enable(write_enable),
    .scan_en(scan_en),
    .gated_clk(write_clock)
  );

  clock_gate read_gate (
    .clk(clk),
    .enable(read_enable),
    .scan_en(scan_en),
    .gated_clk(read_clock)
  );

  fakeregfile_128x64 macro (
    .wclk(write_clock),
    .rclk(read_clock),
    .waddr_in(write_address),
    .raddr_in(read_address),
    .wen_in(write_enable),
    .ren_in(read_enable),
    .wdata_in(write_data),
    .wmask_in({64{1'b1}}),
    .rdata_out(read_data)
  );

endmodule
