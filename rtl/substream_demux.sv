// Substream demultiplexer

module substream_demux #(
  parameter int HEADER_WORDS = 3,
  parameter int COMPONENT_WORDS = 4
) (
  input  logic             clk,
  input  logic             rst_n,
  input  logic             scan_en,
  input  logic             pic_start,
  input  logic [10:0]      pic_rows,
  input  logic             word_valid,
  output logic             word_ready,
  input  logic [63:0]      word_data,
  output logic             parse_done,
  output logic [1:0]       ram_write_enable,
  output logic [6:0]       ram_write_address,
  output logic [63:0]      ram_write_data,
  output logic [1:0]       ram_read_enable,
  output logic [1:0][6:0]  ram_read_address,
  input  logic [1:0][63:0] ram_read_data,
  output logic [3:0]       fill_load,
  output logic [1:0][63:0] fill_data,
  input  logic [3:0]       fill_release,
  input  logic [3:0]       bits_valid,
  output logic [3:0]       bits_ready,
  input  logic [3:0][7:0]  bits_count,
  output logic             block_valid,
  input  logic             block_ready,
  output logic [9:0]       block_bits
);

  // First pass: 3584 bits for every substream
  localparam logic [5:0] FIRST_PASS = 6'd56;
  localparam logic [7:0] LAST_COLUMN = 8'd239;
  localparam int REQUEST_DEPTH = 224;

  logic [3:0]      bits_present;
  logic [3:0][7:0] block_count;
  logic [3:0][8:0] deficit_sum;
  logic [3:0][5:0] deficit;
  logic [9:0]      block_sum;
  logic            complete;
  logic            pass_needed;
  logic [9:0]      pass_entry;
  logic [7:0]      column;
  logic [10:0]     row;
  logic            final_pass;
  logic [3:0][5:0] current;
  logic [3:0][5:0] remaining;
  logic            drained;
  logic            expand;
  logic [1:0]      next_target;
  logic            request_space;
  logic            request_present;
  logic            take;
  logic [1:0]      target;
  logic [3:0][5:0] write_pointer;
  logic [3:0][5:0] read_pointer;
  logic [3:0][2:0] credit;
  logic [3:0]      want;
  logic [3:0]      grant;
  logic [1:0]      favor_upper;
  logic [1:0]      read_tag;
  logic [1:0]      macro_valid;
  logic [1:0]      macro_tag;
  logic [1:0]      fill_valid;
  logic [1:0]      fill_tag;
  logic            write_clock;

  // Collect the bit count of each block from every substream
  // Queue the header counts, because the header decoder runs ahead. Each component
  // decoder holds its own count until the block completes.
  for (genvar s = 0; s < 4; s++) begin : substream
    if (s == 0) begin : queued
      register_fifo #(
        .WIDTH(8),
        .DEPTH(2)
      ) bits (
        .clk(clk),
        .rst_n(rst_n),
        .scan_en(scan_en),
        .clear(pic_start),
        .write_valid(bits_valid[s]),
        .write_ready(bits_ready[s]),
        .write_data(bits_count[s]),
        .read_valid(bits_present[s]),
        .read_ready(complete),
        .read_data(block_count[s])
      );
    end else begin : direct
      assign bits_present[s] = bits_valid[s];
      assign bits_ready[s] = complete;
      assign block_count[s] = bits_count[s];
    end

    // Hold threshold + 63 - held bits for each substream, so that the words to request
    // after a block are the upper bits of the sum and the remainder carries over
    assign deficit_sum[s] = {3'b000, deficit[s]} + {1'b0, block_count[s]};
  end

  assign block_sum = 10'(block_count[0]) + 10'(block_count[1]) + 10'(block_count[2]) + 10'(block_count[3]);
  assign complete = &bits_present && (!block_valid || block_ready) && drained;
  assign pass_entry = {deficit_sum[3][8:6], deficit_sum[2][8:6], deficit_sum[1][8:6], deficit_sum[0][6]};
  assign pass_needed = complete && !final_pass;

  // Track the block position and the pass after block N-2
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= '0;
      row <= '0;
      final_pass <= 1'b1;
      block_valid <= 1'b0;
      deficit <= '0;
    end else if (pic_start) begin
      column <= '0;
      row <= '0;
      final_pass <= 1'b0;
      block_valid <= 1'b0;
      deficit <= {4{6'd63}};
    end else begin
      if (block_ready) begin
        block_valid <= 1'b0;
      end
      if (complete) begin
        block_valid <= 1'b1;
        for (int s = 0; s < 4; s++) begin
          deficit[s] <= 6'(deficit_sum[s]);
        end
        if (column == LAST_COLUMN) begin
          column <= '0;
          row <= row + 1'b1;
        end else begin
          column <= column + 1'b1;
        end
        if (column == LAST_COLUMN - 8'd1 && row == pic_rows - 11'd1) begin
          final_pass <= 1'b1;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (complete) begin
      block_bits <= block_sum;
    end
  end

  // Expand each pass into one word request a cycle, lowest substream first
  // A block completes only once the pass before it is expanded. The expansion never waits,
  // because the request queue has room for every word that can be asked for and not arrived.
  assign next_target = current[0] != '0 ? 2'd0 : current[1] != '0 ? 2'd1 : current[2] != '0 ? 2'd2 : 2'd3;
  assign expand = current != '0 && request_space;

  always_comb begin
    for (int s = 0; s < 4; s++) begin
      remaining[s] = current[s] - 6'(expand && next_target == 2'(s));
    end
  end

  assign drained = remaining == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      current <= '0;
    end else if (pic_start) begin
      current <= {4{FIRST_PASS}};
    end else if (pass_needed) begin
      current <= {3'b000, pass_entry[9:7], 3'b000, pass_entry[6:4], 3'b000, pass_entry[3:1], 5'b00000, pass_entry[0]};
    end else begin
      current <= remaining;
    end
  end

  // Queue the substream of each word asked for and not yet arrived
  // A substream never has more than 56 whole words asked for and not consumed, and a word
  // that has not arrived is whole, so 224 entries always have room.
  register_fifo #(
    .WIDTH(2),
    .DEPTH(REQUEST_DEPTH)
  ) requests (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(pic_start),
    .write_valid(current != '0),
    .write_ready(request_space),
    .write_data(next_target),
    .read_valid(request_present),
    .read_ready(take),
    .read_data(target)
  );

  always_ff @(posedge clk) begin
    if (rst_n && !pic_start && current != '0) begin
      assert (request_space);
    end
  end

  // Route each arriving word to the oldest request
  assign word_ready = request_present;
  assign take = word_valid && word_ready;
  assign parse_done = final_pass && !request_present && current == '0;

  // Write the word into its substream's FIFO
  always_ff @(posedge clk) begin
    if (!rst_n || pic_start) begin
      write_pointer <= '0;
      ram_write_enable <= '0;
    end else begin
      if (take) begin
        write_pointer[target] <= write_pointer[target] + 1'b1;
      end
      ram_write_enable <= {take && target[1], take && !target[1]};
    end
  end

  always_ff @(posedge clk) begin
    if (take) begin
      ram_write_address <= {target[0], write_pointer[target]};
    end
  end

  clock_gate write_gate (
    .clk(clk),
    .enable(take),
    .scan_en(scan_en),
    .gated_clk(write_clock)
  );

  always_ff @(posedge write_clock) begin
    ram_write_data <= word_data;
  end

  // Check that no substream FIFO holds more than 57 words
  always_ff @(posedge clk) begin
    if (rst_n && !pic_start && take) begin
      assert (write_pointer[target] - read_pointer[target] < 6'd57);
    end
  end

  // Read for funnels with room, round robin on contest
  // A word counts as soon as its write is registered. Its earliest read reaches the macro
  // one edge after the write does.
  always_comb begin
    for (int s = 0; s < 4; s++) begin
      want[s] = write_pointer[s] != read_pointer[s] && credit[s] != '0;
    end
    for (int m = 0; m < 2; m++) begin
      grant[2 * m + 1] = want[2 * m + 1] && (!want[2 * m] || favor_upper[m]);
      grant[2 * m] = want[2 * m] && !grant[2 * m + 1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      favor_upper <= '0;
    end else begin
      for (int m = 0; m < 2; m++) begin
        if (want[2 * m] && want[2 * m + 1]) begin
          favor_upper[m] <= grant[2 * m];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pic_start) begin
      read_pointer <= '0;
      credit <= {3'(COMPONENT_WORDS), 3'(COMPONENT_WORDS), 3'(COMPONENT_WORDS), 3'(HEADER_WORDS)};
      ram_read_enable <= '0;
      macro_valid <= '0;
      fill_valid <= '0;
    end else begin
      for (int s = 0; s < 4; s++) begin
        read_pointer[s] <= read_pointer[s] + 6'(grant[s]);
        credit[s] <= credit[s] - 3'(grant[s]) + 3'(fill_release[s]);
      end
      for (int m = 0; m < 2; m++) begin
        ram_read_enable[m] <= grant[2 * m] || grant[2 * m + 1];
      end
      macro_valid <= ram_read_enable;
      fill_valid <= macro_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int m = 0; m < 2; m++) begin
      ram_read_address[m] <= {grant[2 * m + 1], grant[2 * m + 1] ? read_pointer[2 * m + 1] : read_pointer[2 * m]};
      read_tag[m] <= grant[2 * m + 1];
    end
    macro_tag <= read_tag;
    fill_tag <= macro_tag;
  end

  // Register the macro outputs for the funnels
  for (genvar m = 0; m < 2; m++) begin : fill
    logic        fill_clock;
    logic [63:0] word;

    clock_gate gate (
      .clk(clk),
      .enable(macro_valid[m]),
      .scan_en(scan_en),
      .gated_clk(fill_clock)
    );

    always_ff @(posedge fill_clock) begin
      word <= ram_read_data[m];
    end

    assign fill_data[m] = word;

    assign fill_load[2 * m] = fill_valid[m] && !fill_tag[m];
    assign fill_load[2 * m + 1] = fill_valid[m] && fill_tag[m];
  end

endmodule
