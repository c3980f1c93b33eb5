// Line buffer

module line_buffer #(
  parameter int RECON_WIDTH = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      pic_start,
  input  logic [10:0]               pic_rows,
  output logic                      above_valid,
  input  logic                      above_ready,
  output logic [16*32-1:0]          above_pixels,
  input  logic                      pix_valid,
  input  logic [RECON_WIDTH*32-1:0] pix_data,
  output logic                      raster_valid,
  input  logic                      raster_ready,
  output logic [255:0]              raster_word,
  output logic                      busy
);

  localparam int CYCLES = 16 / RECON_WIDTH;
  localparam int HALF = CYCLES / 2;
  localparam int INDEX_BITS = (RECON_WIDTH == 2) ? 3 : 2;
  localparam int SLOT_BITS = RECON_WIDTH * 32;
  localparam logic [INDEX_BITS-1:0] FIRST_LINE_END = INDEX_BITS'(HALF - 1);
  localparam logic [INDEX_BITS-1:0] SECOND_LINE_END = INDEX_BITS'(CYCLES - 1);
  localparam logic [INDEX_BITS-1:0] FETCH_FIRST = INDEX_BITS'(CYCLES - 3);
  localparam logic [INDEX_BITS-1:0] FETCH_SECOND = INDEX_BITS'(CYCLES - 2);
  localparam logic [7:0] LAST_COLUMN = 8'd239;
  localparam logic [7:0] NEXT_TO_LAST = 8'd238;
  localparam logic [255:0] MIDPOINT_WORD = {8{32'h0000_0200}};

  // Write assembly
  logic [INDEX_BITS-1:0] pixel_count;
  logic [7:0]            write_column;
  logic                  write_parity;
  logic                  write_top;
  logic                  first_written;
  logic                  write_first;
  logic                  write_second;
  logic [255:0]          assembly;

  // Line-above window
  logic                  grant;
  logic [7:0]            grant_column;
  logic [10:0]           grant_row;
  logic                  grant_done;
  logic                  row_loaded;
  logic                  order_ready;
  logic                  fetch_go;
  logic                  fetch_midpoint;
  logic                  fetch_read;
  logic [7:0]            fetch_address;
  logic                  fetch_issue_stage;
  logic                  fetch_issue_midpoint;
  logic                  fetch_data_stage;
  logic                  fetch_data_midpoint;
  logic [255:0]          window_low_inverted;
  logic [255:0]          window_high;
  logic                  window_clk;
  logic                  picture_fill;

  // Raster reader
  logic [10:0]           raster_row;
  logic                  raster_second;
  logic [7:0]            raster_column;
  logic                  raster_done;
  logic                  raster_written;
  logic                  raster_room;
  logic                  raster_want;
  logic                  raster_read_first;
  logic                  raster_read_second;
  logic                  raster_go;
  logic                  raster_issue_stage;
  logic                  raster_issue_second;
  logic                  raster_data_stage;
  logic                  raster_data_second;
  logic                  take;
  logic [1:0]            held_next;
  logic                  skid_valid;
  logic [255:0]          skid_word;
  logic [255:0]          arriving_word;
  logic                  output_load;
  logic                  skid_load;
  logic                  output_clk;
  logic                  skid_clk;

  // Memory ports
  logic                  first_enable;
  logic                  first_write;
  logic [7:0]            first_address;
  logic [255:0]          first_read;
  logic                  second_enable;
  logic                  second_write;
  logic [7:0]            second_address;
  logic [255:0]          second_read;

  // Count pixel cycles and write each finished line
  assign write_first = pix_valid && pixel_count == FIRST_LINE_END;
  assign write_second = pix_valid && pixel_count == SECOND_LINE_END;

  always_ff @(posedge clk) begin
    if (!rst_n || pic_start) begin
      pixel_count <= '0;
      write_column <= 8'd0;
      write_parity <= 1'b0;
      write_top <= 1'b1;
      first_written <= 1'b0;
    end else begin
      pixel_count <= pixel_count + INDEX_BITS'(pix_valid);
      if (write_first) begin
        first_written <= 1'b1;
      end
      if (write_second) begin
        first_written <= 1'b0;
        write_column <= (write_column == LAST_COLUMN) ? 8'd0 : write_column + 8'd1;
        write_parity <= write_parity ^ (write_column == LAST_COLUMN);
        write_top <= write_top && write_column != LAST_COLUMN;
      end
    end
  end

  // Hold the line being assembled inverted
  // The kit's scan flops have only an inverted output, so the memory inputs
  // then come straight from the flops without an inverter on every bit.
  for (genvar slot = 0; slot < HALF; slot++) begin : assembly_slots
    logic                 slot_clk;
    logic [SLOT_BITS-1:0] value_inverted;

    clock_gate gate (
      .clk(clk),
      .enable(pix_valid && pixel_count[INDEX_BITS-2:0] == (INDEX_BITS - 1)'(slot)),
      .scan_en(scan_en),
      .gated_clk(slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      value_inverted <= ~pix_data;
    end

    assign assembly[SLOT_BITS * slot +: SLOT_BITS] = ~value_inverted;
  end

  // Grant blocks
  // A block is granted once the raster reader has passed its words of the row
  // above. The first block of a row also waits until its window is loaded,
  // two cycles after the last pixel of the row before.
  assign order_ready = (raster_row[0] == grant_row[0]) || (raster_second && raster_column > grant_column);
  assign row_loaded = grant_column != 8'd0 || (write_parity == grant_row[0] && !fetch_issue_stage && !fetch_data_stage);
  assign grant = above_valid && above_ready;

  always_ff @(posedge clk) begin
    if (!rst_n || pic_start) begin
      above_valid <= 1'b0;
    end else begin
      above_valid <= busy && !grant_done && order_ready && row_loaded && !grant;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || pic_start) begin
      grant_column <= 8'd0;
      grant_row <= 11'd0;
      grant_done <= 1'b0;
    end else if (grant) begin
      if (grant_column == LAST_COLUMN) begin
        grant_column <= 8'd0;
        grant_row <= grant_row + 11'd1;
        grant_done <= grant_row + 11'd1 == pic_rows;
      end else begin
        grant_column <= grant_column + 8'd1;
      end
    end
  end

  // Fetch window words
  // The reconstruction reads the window while it predicts, so the next word
  // is read just in time to arrive with the block's last pixel. Two midpoint
  // words after pic_start fill the window of the first block.
  assign fetch_go = pic_start || picture_fill
                    || (pix_valid && (pixel_count == FETCH_FIRST || (pixel_count == FETCH_SECOND && write_column == LAST_COLUMN)));
  assign fetch_midpoint = pic_start || picture_fill
                          || (write_column != LAST_COLUMN && (write_top || write_column == NEXT_TO_LAST));
  assign fetch_read = fetch_go && !fetch_midpoint;
  assign fetch_address = (write_column == LAST_COLUMN) ? 8'(pixel_count == FETCH_SECOND) : write_column + 8'd2;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_issue_stage <= 1'b0;
      fetch_data_stage <= 1'b0;
    end else begin
      fetch_issue_stage <= fetch_go;
      fetch_data_stage <= fetch_issue_stage;
    end
  end

  always_ff @(posedge clk) begin
    fetch_issue_midpoint <= fetch_midpoint;
    fetch_data_midpoint <= fetch_issue_midpoint;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picture_fill <= 1'b0;
    end else begin
      picture_fill <= pic_start;
    end
  end

  // Shift the window as each word arrives
  // The lower half is held inverted for the same reason as the assembly.
  clock_gate window_gate (
    .clk(clk),
    .enable(fetch_data_stage),
    .scan_en(scan_en),
    .gated_clk(window_clk)
  );

  always_ff @(posedge window_clk) begin
    window_low_inverted <= ~window_high;
    window_high <= fetch_data_midpoint ? MIDPOINT_WORD : second_read;
  end

  assign above_pixels = {window_high, ~window_low_inverted};

  // Read raster words
  // A word is read once it is written and the two output registers have room
  // for it and for the reads still in flight. Each read is captured in the
  // cycle after it, so the rate is two words in three cycles.
  assign raster_written = (write_parity != raster_row[0]) || (write_column > raster_column)
                          || (!raster_second && write_column == raster_column && first_written);
  assign take = raster_valid && raster_ready;
  assign raster_room = 3'(raster_valid) + 3'(skid_valid) + 3'(raster_issue_stage) + 3'(raster_data_stage)
                       <= 3'(take) + 3'd1;
  assign raster_want = busy && !raster_done && raster_written && raster_room;
  assign raster_read_first = raster_want && !raster_second && !write_first;
  assign raster_read_second = raster_want && raster_second && !write_second && !fetch_read;
  assign raster_go = raster_read_first || raster_read_second;

  always_ff @(posedge clk) begin
    if (!rst_n || pic_start) begin
      raster_row <= 11'd0;
      raster_second <= 1'b0;
      raster_column <= 8'd0;
      raster_done <= 1'b0;
    end else if (raster_go) begin
      if (raster_column != LAST_COLUMN) begin
        raster_column <= raster_column + 8'd1;
      end else if (!raster_second) begin
        raster_column <= 8'd0;
        raster_second <= 1'b1;
      end else begin
        raster_column <= 8'd0;
        raster_second <= 1'b0;
        raster_row <= raster_row + 11'd1;
        raster_done <= raster_row + 11'd1 == pic_rows;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raster_issue_stage <= 1'b0;
      raster_data_stage <= 1'b0;
    end else begin
      raster_issue_stage <= raster_go;
      raster_data_stage <= raster_issue_stage;
    end
  end

  always_ff @(posedge clk) begin
    raster_issue_second <= raster_read_second;
    raster_data_second <= raster_issue_second;
  end

  // Hold arriving words
  assign arriving_word = raster_data_second ? second_read : first_read;
  assign held_next = 2'(raster_valid) + 2'(skid_valid) + 2'(raster_data_stage) - 2'(take);
  assign output_load = (!raster_valid && raster_data_stage) || (take && (skid_valid || raster_data_stage));
  assign skid_load = raster_data_stage && raster_valid && (skid_valid == take);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      raster_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      raster_valid <= held_next != 2'd0;
      skid_valid <= held_next == 2'd2;
    end
  end

  clock_gate output_gate (
    .clk(clk),
    .enable(output_load),
    .scan_en(scan_en),
    .gated_clk(output_clk)
  );

  always_ff @(posedge output_clk) begin
    raster_word <= skid_valid ? skid_word : arriving_word;
  end

  clock_gate skid_gate (
    .clk(clk),
    .enable(skid_load),
    .scan_en(scan_en),
    .gated_clk(skid_clk)
  );

  always_ff @(posedge skid_clk) begin
    skid_word <= arriving_word;
  end

  // Stay busy until the picture's last raster word is taken
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy <= 1'b0;
    end else if (pic_start) begin
      busy <= 1'b1;
    end else if (raster_done && !raster_issue_stage && !raster_data_stage && !skid_valid && take) begin
      busy <= 1'b0;
    end
  end

  // Register the memory inputs
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      first_enable <= 1'b0;
      second_enable <= 1'b0;
    end else begin
      first_enable <= write_first || raster_read_first;
      second_enable <= write_second || fetch_read || raster_read_second;
    end
  end

  always_ff @(posedge clk) begin
    first_write <= write_first;
    second_write <= write_second;
    if (write_first) begin
      first_address <= write_column;
    end else begin
      first_address <= raster_column;
    end
    if (write_second) begin
      second_address <= write_column;
    end else if (fetch_read) begin
      second_address <= fetch_address;
    end else begin
      second_address <= raster_column;
    end
  end

  ram_line first_line (
    .clk(clk),
    .enable(first_enable),
    .write_enable(first_write),
    .address(first_address),
    .write_data(assembly),
    .read_data(first_read)
  );

  ram_line second_line (
    .clk(clk),
    .enable(second_enable),
    .write_enable(second_write),
    .address(second_address),
    .write_data(assembly),
    .read_data(second_read)
  );

endmodule
