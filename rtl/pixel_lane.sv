// Pixel lane storage and output registers

module pixel_lane (
  input  logic        clk_core,
  input  logic        scan_en,
  input  logic        write_enable,
  input  logic [3:0]  write_index,
  input  logic [29:0] write_data,
  input  logic        clk_px,
  input  logic        px_reset_n,
  input  logic        read_enable,
  input  logic [3:0]  read_index,
  output logic [29:0] tx_data,
  output logic        tx_valid,
  output logic        tx_clk
);

  localparam int DEPTH = 16;

  logic [29:0] entry_word [DEPTH];
  logic        output_clk;

  // Write the pixel into its entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : storage
    logic        entry_clk;
    logic [29:0] word;

    clock_gate gate (
      .clk(clk_core),
      .enable(write_enable && write_index == 4'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= write_data;
    end

    assign entry_word[entry] = word;
  end

  // Register the lane outputs
  clock_gate output_gate (
    .clk(clk_px),
    .enable(read_enable),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    tx_data <= entry_word[read_index];
  end

  always_ff @(posedge clk_px) begin
    if (!px_reset_n) begin
      tx_valid <= 1'b0;
    end else begin
      tx_valid <= read_enable;
    end
  end

  // Forward the inverted pixel clock
  clock_forward forward (
    .clk(clk_px),
    .clk_out(tx_clk)
  );

endmodule
