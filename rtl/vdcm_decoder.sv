// VDC-M decoder top

module vdcm_decoder #(
  parameter int RECON_WIDTH = 2
) (
  input  logic         clk_core,
  input  logic         clk_link,
  input  logic         clk_px,
  input  logic         clk_ring,
  input  logic         rst_core_n,
  input  logic         rst_link_n,
  input  logic         rst_px_n,
  input  logic         rst_ring_n,
  input  logic [63:0]  link_data,
  input  logic         link_valid,
  input  logic         link_start,
  output logic         link_ready,
  output logic [119:0] tx_data,
  output logic [3:0]   tx_valid,
  output logic [3:0]   tx_clk,
  input  logic [15:0]  ring_in,
  input  logic         ring_in_valid,
  output logic [15:0]  ring_out,
  output logic         ring_out_valid,
  input  logic         scan_en,
  input  logic         test_mode,
  // Chains are stitched after synthesis, so scan_in has no reader here.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [7:0]   scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0]   scan_out
);

  logic         datapath_rst_n;
  logic         core_reset_n;
  logic         link_reset_n;
  logic         link_reset_early_n;
  logic         px_reset_n;
  logic         ring_reset_n;

  logic         activate;
  logic         pic_start;
  logic         config_wait;
  logic [10:0]  pic_rows;
  logic [8:0]   bits_per_block;

  logic [1:0]   parse_done;
  logic [1:0]   busy;
  logic [1:0]   word_valid;
  logic [1:0]   word_ready;
  logic [63:0]  word_data;
  logic [1:0]   raster_valid;
  logic         raster_ready;
  logic [255:0] raster_word [2];

  logic         picture_written;
  logic         picture_done;
  logic         lane_full;
  logic         lane_write;
  logic [3:0]   write_index;
  logic [119:0] lane_data;
  logic         read_enable;
  logic [3:0]   read_index;

  assign scan_out = 8'd0;

  // Combine the data-path reset pins
  assign datapath_rst_n = rst_core_n && rst_link_n && rst_px_n;

  // Synchronize each domain's reset. Only the link domain uses the early reset.
  /* verilator lint_off PINCONNECTEMPTY */
  reset_sync #(
    .DELAY(0)
  ) px_reset (
    .clk(clk_px),
    .rst_n_in(datapath_rst_n),
    .test_mode(test_mode),
    .rst_n_out(px_reset_n),
    .rst_n_early()
  );

  reset_sync #(
    .DELAY(4)
  ) core_reset (
    .clk(clk_core),
    .rst_n_in(datapath_rst_n),
    .test_mode(test_mode),
    .rst_n_out(core_reset_n),
    .rst_n_early()
  );

  reset_sync #(
    .DELAY(2)
  ) link_reset (
    .clk(clk_link),
    .rst_n_in(datapath_rst_n),
    .test_mode(test_mode),
    .rst_n_out(link_reset_n),
    .rst_n_early(link_reset_early_n)
  );

  reset_sync #(
    .DELAY(0)
  ) ring_reset (
    .clk(clk_ring),
    .rst_n_in(rst_ring_n),
    .test_mode(test_mode),
    .rst_n_out(ring_reset_n),
    .rst_n_early()
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Link port and router
  link_rx link (
    .clk_link(clk_link),
    .link_reset_n(link_reset_n),
    .link_reset_early_n(link_reset_early_n),
    .link_data(link_data),
    .link_valid(link_valid),
    .link_start(link_start),
    .link_ready(link_ready),
    .clk_core(clk_core),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .picture_written(picture_written),
    .config_wait(config_wait),
    .activate(activate),
    .pic_start(pic_start),
    .parse_done(parse_done),
    .word_ready(word_ready),
    .word_valid(word_valid),
    .word_data(word_data)
  );

  // Slice decoders
  for (genvar index = 0; index < 2; index++) begin : slice
    slice_decoder #(
      .RECON_WIDTH(RECON_WIDTH)
    ) decoder (
      .clk(clk_core),
      .rst_n(core_reset_n),
      .scan_en(scan_en),
      .pic_start(pic_start),
      .pic_rows(pic_rows),
      .bits_per_block(bits_per_block),
      .parse_done(parse_done[index]),
      .busy(busy[index]),
      .word_valid(word_valid[index]),
      .word_data(word_data),
      .word_ready(word_ready[index]),
      .raster_valid(raster_valid[index]),
      .raster_ready(raster_ready),
      .raster_word(raster_word[index])
    );
  end

  // Lane FIFO write side
  lane_writer writer (
    .clk(clk_core),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .raster_valid(raster_valid),
    .raster_ready(raster_ready),
    .raster_word_0(raster_word[0]),
    .raster_word_1(raster_word[1]),
    .busy(busy),
    .lane_full(lane_full),
    .lane_write(lane_write),
    .lane_data(lane_data),
    .picture_written(picture_written),
    .picture_done(picture_done)
  );

  lane_pointers pointers (
    .clk_core(clk_core),
    .core_reset_n(core_reset_n),
    .write(lane_write),
    .full(lane_full),
    .write_index(write_index),
    .clk_px(clk_px),
    .px_reset_n(px_reset_n),
    .read_enable(read_enable),
    .read_index(read_index)
  );

  // Pixel lanes
  for (genvar index = 0; index < 4; index++) begin : lane
    pixel_lane pixel (
      .clk_core(clk_core),
      .scan_en(scan_en),
      .write_enable(lane_write),
      .write_index(write_index),
      .write_data(lane_data[30 * index +: 30]),
      .clk_px(clk_px),
      .px_reset_n(px_reset_n),
      .read_enable(read_enable),
      .read_index(read_index),
      .tx_data(tx_data[30 * index +: 30]),
      .tx_valid(tx_valid[index]),
      .tx_clk(tx_clk[index])
    );
  end

  // Configuration ring
  config_ring ring (
    .clk_ring(clk_ring),
    .ring_reset_n(ring_reset_n),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(ring_out),
    .ring_out_valid(ring_out_valid),
    .clk_core(clk_core),
    .core_reset_n(core_reset_n),
    .scan_en(scan_en),
    .activate(activate),
    .picture_done(picture_done),
    .config_wait(config_wait),
    .pic_rows(pic_rows),
    .bits_per_block(bits_per_block)
  );

endmodule
