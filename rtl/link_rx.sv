// Link port, receive FIFO and slice router

module link_rx (
  input  logic        clk_link,
  input  logic        link_reset_n,
  input  logic        link_reset_early_n,
  input  logic [63:0] link_data,
  input  logic        link_valid,
  input  logic        link_start,
  output logic        link_ready,
  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        picture_written,
  input  logic        config_wait,
  output logic        activate,
  output logic        pic_start,
  input  logic [1:0]  parse_done,
  input  logic [1:0]  word_ready,
  output logic [1:0]  word_valid,
  output logic [63:0] word_data
);

  localparam int DEPTH = 16;

  logic [64:0] entry_word [DEPTH];

  logic       transfer;
  logic [4:0] write_count;
  logic [4:0] write_count_next;
  logic [4:0] write_gray;
  logic [4:0] write_gray_next;
  logic [4:0] read_gray_link;

  logic [4:0] read_count;
  logic [4:0] read_count_next;
  logic [4:0] read_gray;
  logic [4:0] write_gray_core;
  logic       fifo_filled;
  logic       head_load;
  logic       head_pop;
  logic       head_clk;
  logic       head_valid;
  logic       head_start;
  logic [63:0] head_data;

  logic       running;
  logic [4:0] word_index;
  logic       slice;

  // Link side

  assign transfer = link_valid && link_ready;
  assign write_count_next = write_count + 5'(transfer);
  assign write_gray_next = write_count_next ^ (write_count_next >> 1);

  for (genvar position = 0; position < 5; position++) begin : read_pointer_sync
    sync_2ff sync (
      .clk(clk_link),
      .d(read_gray[position]),
      .q(read_gray_link[position])
    );
  end

  // Advance the write pointer
  always_ff @(posedge clk_link) begin
    if (!link_reset_n) begin
      write_count <= '0;
      write_gray <= '0;
    end else begin
      write_count <= write_count_next;
      write_gray <= write_gray_next;
    end
  end

  // Keep room for the next word. The early reset clears link_ready one edge before the domain
  // enters reset, so that no word transfers at that edge, and both must be released to set it.
  always_ff @(posedge clk_link) begin
    if (!link_reset_n || !link_reset_early_n) begin
      link_ready <= 1'b0;
    end else begin
      link_ready <= write_gray_next != {~read_gray_link[4:3], read_gray_link[2:0]};
    end
  end

  // Write the word into its entry
  for (genvar entry = 0; entry < DEPTH; entry++) begin : storage
    logic        entry_clk;
    logic [64:0] word;

    clock_gate gate (
      .clk(clk_link),
      .enable(transfer && write_count[3:0] == 4'(entry)),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      word <= {link_start, link_data};
    end

    assign entry_word[entry] = word;
  end

  // Core side

  for (genvar position = 0; position < 5; position++) begin : write_pointer_sync
    sync_2ff sync (
      .clk(clk_core),
      .d(write_gray[position]),
      .q(write_gray_core[position])
    );
  end

  assign fifo_filled = read_gray != write_gray_core;
  assign head_load = fifo_filled && (!head_valid || head_pop);
  assign read_count_next = read_count + 5'(head_load);

  // Advance the read pointer
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      read_count <= '0;
      read_gray <= '0;
    end else begin
      read_count <= read_count_next;
      read_gray <= read_count_next ^ (read_count_next >> 1);
    end
  end

  // Load the head word
  clock_gate head_gate (
    .clk(clk_core),
    .enable(head_load),
    .scan_en(scan_en),
    .gated_clk(head_clk)
  );

  always_ff @(posedge head_clk) begin
    {head_start, head_data} <= entry_word[read_count[3:0]];
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      head_valid <= 1'b0;
    end else begin
      head_valid <= head_load || (head_valid && !head_pop);
    end
  end

  // Route the head word by its index in the picture
  assign slice = word_index[4];
  assign activate = !running && !pic_start && head_valid && head_start && picture_written && !config_wait;
  assign word_data = head_data;

  // Keep a start word for a slice that is parse done until the picture ends,
  // because it belongs to the next picture when the stream is complete.
  always_comb begin
    word_valid = 2'b00;
    head_pop = 1'b0;
    if (running) begin
      word_valid[slice] = head_valid && !parse_done[slice];
      head_pop = (word_valid[slice] && word_ready[slice]) || (head_valid && parse_done[slice] && !head_start);
    end else if (!pic_start) begin
      head_pop = head_valid && !head_start;
    end
  end

  // Start and end the picture
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      pic_start <= 1'b0;
      running <= 1'b0;
      word_index <= '0;
    end else begin
      pic_start <= activate;
      if (pic_start) begin
        running <= 1'b1;
      end else if (&parse_done) begin
        running <= 1'b0;
      end
      if (pic_start) begin
        word_index <= '0;
      end else if (head_pop) begin
        word_index <= word_index + 5'd1;
      end
    end
  end

endmodule
