// Slice decoder

module slice_decoder #(
  parameter int RECON_WIDTH = 2
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         pic_start,
  input  logic [10:0]  pic_rows,
  input  logic [8:0]   bits_per_block,
  output logic         parse_done,
  output logic         busy,
  input  logic         word_valid,
  input  logic [63:0]  word_data,
  output logic         word_ready,
  output logic         raster_valid,
  input  logic         raster_ready,
  output logic [255:0] raster_word
);

  // Funnel sizes in words, also the read credits of each substream
  localparam int HEADER_WORDS = 3;
  localparam int COMPONENT_WORDS = 4;

  logic [1:0]       ram_write_enable;
  logic [6:0]       ram_write_address;
  logic [63:0]      ram_write_data;
  logic [1:0]       ram_read_enable;
  logic [1:0][6:0]  ram_read_address;
  logic [1:0][63:0] ram_read_data;
  logic [3:0]       fill_load;
  logic [1:0][63:0] fill_data;
  logic [3:0]       fill_release;
  logic [3:0]       bits_valid;
  logic [3:0]       bits_ready;
  logic [3:0][7:0]  bits_count;
  logic             block_valid;
  logic             block_ready;
  logic [9:0]       block_bits;
  logic             entry_valid;
  logic             entry_ready;
  logic [1:0]       entry_mode;
  logic [15:0]      entry_vectors;
  logic [2:0]       mode_valid;
  logic [2:0]       mode_ready;
  logic [1:0]       mode;
  logic             hdr_valid;
  logic             hdr_ready;
  logic [1:0]       hdr_mode;
  logic [15:0]      hdr_vectors;
  logic [3:0]       hdr_qp;
  logic [2:0]       group_valid;
  logic [2:0]       group_ready;
  logic [3*48-1:0]  group_data;
  logic             above_valid;
  logic             above_ready;
  logic [16*32-1:0] above_pixels;
  logic             pix_valid;
  logic [RECON_WIDTH*32-1:0] pix_data;

  // Word requests and balance FIFOs
  substream_demux #(
    .HEADER_WORDS(HEADER_WORDS),
    .COMPONENT_WORDS(COMPONENT_WORDS)
  ) demux (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pic_start(pic_start),
    .pic_rows(pic_rows),
    .word_valid(word_valid),
    .word_ready(word_ready),
    .word_data(word_data),
    .parse_done(parse_done),
    .ram_write_enable(ram_write_enable),
    .ram_write_address(ram_write_address),
    .ram_write_data(ram_write_data),
    .ram_read_enable(ram_read_enable),
    .ram_read_address(ram_read_address),
    .ram_read_data(ram_read_data),
    .fill_load(fill_load),
    .fill_data(fill_data),
    .fill_release(fill_release),
    .bits_valid(bits_valid),
    .bits_ready(bits_ready),
    .bits_count(bits_count),
    .block_valid(block_valid),
    .block_ready(block_ready),
    .block_bits(block_bits)
  );

  // Substreams 0 and 1 in the first macro, 2 and 3 in the second
  for (genvar m = 0; m < 2; m++) begin : balance
    ram_balance ram (
      .clk(clk),
      .scan_en(scan_en),
      .write_enable(ram_write_enable[m]),
      .write_address(ram_write_address),
      .write_data(ram_write_data),
      .read_enable(ram_read_enable[m]),
      .read_address(ram_read_address[m]),
      .read_data(ram_read_data[m])
    );
  end

  // Header substream
  // verilator lint_off PINCONNECTEMPTY
  substream_decoder #(
    .HEADER(1'b1),
    .WORDS(HEADER_WORDS)
  ) header (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pic_start(pic_start),
    .word_load(fill_load[0]),
    .word_data(fill_data[0]),
    .word_release(fill_release[0]),
    .mode_valid(1'b0),
    .mode_ready(),
    .mode(2'b00),
    .header_valid(entry_valid),
    .header_ready(entry_ready),
    .header_mode(entry_mode),
    .header_vectors(entry_vectors),
    .group_valid(),
    .group_ready(1'b0),
    .group_data(),
    .bits_valid(bits_valid[0]),
    .bits_ready(bits_ready[0]),
    .bits_count(bits_count[0])
  );

  // Component substreams Y, Co and Cg
  for (genvar c = 0; c < 3; c++) begin : component
    substream_decoder #(
      .HEADER(1'b0),
      .WORDS(COMPONENT_WORDS)
    ) decoder (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .pic_start(pic_start),
      .word_load(fill_load[c + 1]),
      .word_data(fill_data[(c + 1) / 2]),
      .word_release(fill_release[c + 1]),
      .mode_valid(mode_valid[c]),
      .mode_ready(mode_ready[c]),
      .mode(mode),
      .header_valid(),
      .header_ready(1'b0),
      .header_mode(),
      .header_vectors(),
      .group_valid(group_valid[c]),
      .group_ready(group_ready[c]),
      .group_data(group_data[48 * c +: 48]),
      .bits_valid(bits_valid[c + 1]),
      .bits_ready(bits_ready[c + 1]),
      .bits_count(bits_count[c + 1])
    );
  end

  // verilator lint_on PINCONNECTEMPTY

  // Fullness and QP
  rate_control rate (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pic_start(pic_start),
    .pic_rows(pic_rows),
    .bits_per_block(bits_per_block),
    .entry_valid(entry_valid),
    .entry_ready(entry_ready),
    .entry_mode(entry_mode),
    .entry_vectors(entry_vectors),
    .mode_valid(mode_valid),
    .mode_ready(mode_ready),
    .mode(mode),
    .block_valid(block_valid),
    .block_ready(block_ready),
    .block_bits(block_bits),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_mode(hdr_mode),
    .hdr_vectors(hdr_vectors),
    .hdr_qp(hdr_qp)
  );

  // Prediction and residuals
  reconstruction #(
    .RECON_WIDTH(RECON_WIDTH)
  ) recon (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pic_start(pic_start),
    .hdr_valid(hdr_valid),
    .hdr_ready(hdr_ready),
    .hdr_mode(hdr_mode),
    .hdr_vectors(hdr_vectors),
    .hdr_qp(hdr_qp),
    .group_valid(group_valid),
    .group_ready(group_ready),
    .group_data(group_data),
    .above_valid(above_valid),
    .above_ready(above_ready),
    .above_pixels(above_pixels),
    .pix_valid(pix_valid),
    .pix_data(pix_data)
  );

  // Line memories and raster output
  line_buffer #(
    .RECON_WIDTH(RECON_WIDTH)
  ) lines (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .pic_start(pic_start),
    .pic_rows(pic_rows),
    .above_valid(above_valid),
    .above_ready(above_ready),
    .above_pixels(above_pixels),
    .pix_valid(pix_valid),
    .pix_data(pix_data),
    .raster_valid(raster_valid),
    .raster_ready(raster_ready),
    .raster_word(raster_word),
    .busy(busy)
  );

endmodule
