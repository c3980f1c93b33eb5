// Slice decoder control model

module miter (
  input logic clk
);

  // Free inputs, registered so that they change only at clock edges
  logic        rst_n_free;
  logic        pic_start_free;
  logic [10:0] pic_rows_free;
  logic        word_valid_free;
  logic        raster_ready_free;

  logic        rst_n;
  logic        pic_start;
  logic [10:0] pic_rows;
  logic        word_valid;
  logic        raster_ready;
  logic [63:0] word_data;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_free;
    pic_start <= pic_start_free;
    pic_rows <= pic_rows_free;
    word_valid <= word_valid_free;
    raster_ready <= raster_ready_free;
  end

  // verilator lint_off PINCONNECTEMPTY
  slice_decoder #(
    .RECON_WIDTH(2)
  ) decoder (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pic_start(pic_start),
    .pic_rows(pic_rows),
    .bits_per_block(9'd128),
    .parse_done(),
    .busy(),
    .word_valid(word_valid),
    .word_data(word_data),
    .word_ready(),
    .raster_valid(),
    .raster_ready(raster_ready),
    .raster_word()
  );
  // verilator lint_on PINCONNECTEMPTY

  // Reset first
  logic started;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      started <= 1'b1;
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n_free);
    end
  end

  // Start a picture only once the previous one is parsed and reconstructed.
  // The router raises pic_start a cycle after activate, which needs running
  // low, and running falls a cycle after both slices are parse done. activate
  // also needs every pixel written, so the reconstruction has taken every
  // header and group of the picture and holds none.
  logic [1:0] parse_done_history;

  always_ff @(posedge clk) begin
    parse_done_history <= {parse_done_history[0], decoder.parse_done};
  end

  always_comb begin
    if (pic_start) begin
      assume (parse_done_history == 2'b11);
      assume (decoder.rate.headers.count == 3'd0);
      assume (decoder.group_valid == 3'b000);
      assume (decoder.recon.header_full == 2'b00);
      assume (decoder.recon.hold_full == 3'b000);
      for (int c = 0; c < 3; c++) begin
        assume (decoder.recon.steps_done[c] == '0);
        assume (decoder.recon.groups_taken[c] == '0);
      end
    end
  end

`ifdef MUTANT27
  // Compare the header queue's write_ready with its mutated form wherever an
  // entry is offered, the only cycles in which rate control reads it
  always_comb begin
    if (started && decoder.rate.entry_valid) begin
      assert ((decoder.rate.headers.count != 3'd4)
              == ({decoder.rate.headers.count[2:1], !decoder.rate.headers.count[0]} != 3'd4));
    end
  end
`endif

`ifdef MUTANT102
  // Compare the next fullness_new with its mutated form, in which pic_start
  // no longer clears it
  always_comb begin
    if (started && rst_n) begin
      assert ((pic_start ? 1'b0 : decoder.rate.take_block) == decoder.rate.take_block);
    end
  end
`endif

  // Track whether a picture has started since the last reset
  logic in_picture;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      in_picture <= 1'b0;
    end else if (pic_start) begin
      in_picture <= 1'b1;
    end
  end

  // Hold the slice idle between a reset and the next picture start
  always_comb begin
    if (started && !in_picture) begin
      assert (decoder.rate.headers.count == '0 && decoder.rate.headers_done);
      assert (!decoder.header.header_valid && !decoder.header.bits_valid);
      assert (decoder.demux.substream[0].queued.bits.count == '0);
      assert (decoder.recon.header_full == 2'b00);
      assert (!decoder.demux.word_ready && decoder.demux.current == '0);
      assert (decoder.demux.write_pointer == decoder.demux.read_pointer);
      assert (decoder.demux.ram_read_enable == '0 && decoder.demux.macro_valid == '0 && decoder.demux.fill_valid == '0);
      assert (decoder.demux.requests.count == '0 && !decoder.demux.block_valid);
      assert (decoder.header.filled == '0 && !decoder.header.execute);
      assert (decoder.component[0].decoder.filled == '0 && !decoder.component[0].decoder.execute);
      assert (decoder.component[1].decoder.filled == '0 && !decoder.component[1].decoder.execute);
      assert (decoder.component[2].decoder.filled == '0 && !decoder.component[2].decoder.execute);
      assert (!decoder.component[0].decoder.bits_valid && !decoder.component[1].decoder.bits_valid
              && !decoder.component[2].decoder.bits_valid);
    end
  end

  // Count the blocks in every stage from the picture start. Each header
  // parsed waits in the header decoder, then in the rate control queue, then
  // in the reconstruction's two registers, and its bit count waits in the
  // header decoder and the demultiplexer's queue of two until the block
  // completes. Each component's groups wait in its group FIFO and are then
  // counted by the reconstruction until the block transfers.
  logic signed [7:0] queued;
  logic signed [7:0] offered;
  logic signed [7:0] header_counts;
  logic signed [7:0] held_headers;

  assign queued = 8'(decoder.rate.headers.count);
  assign offered = 8'(decoder.header.header_valid);
  assign header_counts = 8'(decoder.demux.substream[0].queued.bits.count) + 8'(decoder.header.bits_valid);
  assign held_headers = 8'(decoder.recon.header_full[0]) + 8'(decoder.recon.header_full[1]);

  for (genvar c = 0; c < 3; c++) begin : components
    logic signed [7:0] parsed_groups;
    logic signed [7:0] waiting_groups;

    assign parsed_groups = 8'sd4 * (queued + held_headers + offered - header_counts + 8'(decoder.component[c].decoder.bits_valid))
                           + 8'(decoder.component[c].decoder.component.group_index);
    assign waiting_groups = 8'(decoder.recon.groups_taken[c]) + 8'(decoder.component[c].decoder.component.groups.count);

    always_comb begin
      if (started && in_picture) begin
        assert (parsed_groups == waiting_groups);
      end
      if (started) begin
        assert (8'(decoder.recon.steps_done[c]) - 8'(decoder.recon.hold_full[c] && decoder.recon.steps_done[c][0])
                == 8'sd2 * (8'(decoder.recon.groups_taken[c]) - 8'(decoder.recon.hold_full[c])));
      end
    end
  end

  // Count the QP values, two ahead of the blocks
  always_comb begin
    if (started && in_picture) begin
      assert (8'(decoder.rate.qp_count) + 8'(decoder.demux.block_valid) + 8'(decoder.rate.fullness_new)
              == 8'sd2 + queued + offered - header_counts);
    end
  end

  // Bound every queue by its depth
  always_comb begin
    if (started) begin
      assert (decoder.rate.headers.count <= 3'd4);
      assert (decoder.demux.substream[0].queued.bits.count <= 2'd2);
      assert (decoder.demux.requests.count <= 9'd224);
      assert (decoder.demux.requests.write_pointer < 8'd224);
      assert (decoder.demux.requests.read_pointer < 8'd224);
      assert (decoder.rate.qp_count <= 4'd8);
      assert (decoder.component[0].decoder.component.groups.count <= 4'd8);
      assert (decoder.component[1].decoder.component.groups.count <= 4'd8);
      assert (decoder.component[2].decoder.component.groups.count <= 4'd8);
      assert (decoder.component[0].decoder.component.modes.count <= 3'd4);
      assert (decoder.component[1].decoder.component.modes.count <= 3'd4);
      assert (decoder.component[2].decoder.component.modes.count <= 3'd4);
      assert (decoder.recon.groups_taken[0] <= 3'd4);
      assert (decoder.recon.groups_taken[1] <= 3'd4);
      assert (decoder.recon.groups_taken[2] <= 3'd4);
      assert (decoder.recon.header_full != 2'b10);
    end
  end

endmodule
