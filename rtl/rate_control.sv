// Rate control

module rate_control (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pic_start,
  input  logic [10:0] pic_rows,
  input  logic [8:0]  bits_per_block,
  input  logic        entry_valid,
  output logic        entry_ready,
  input  logic [1:0]  entry_mode,
  input  logic [15:0] entry_vectors,
  output logic [2:0]  mode_valid,
  input  logic [2:0]  mode_ready,
  output logic [1:0]  mode,
  input  logic        block_valid,
  output logic        block_ready,
  input  logic [9:0]  block_bits,
  output logic        hdr_valid,
  input  logic        hdr_ready,
  output logic [1:0]  hdr_mode,
  output logic [15:0] hdr_vectors,
  output logic [3:0]  hdr_qp
);

  localparam logic [7:0] LAST_COLUMN = 8'd239;
  localparam logic [3:0] FIRST_QP = 4'd8;

  logic               queue_space;
  logic               accept;
  logic               headers_done;
  logic [7:0]         column;
  logic [10:0]        row;
  logic               header_present;
  logic               take_block;
  logic signed [16:0] updated;
  logic signed [15:0] fullness;
  logic               fullness_new;
  logic signed [9:0]  qp_offset;
  logic [3:0]         qp;
  logic [3:0]         qp_entry [8];
  logic [2:0]         qp_write;
  logic [2:0]         qp_read;
  logic [3:0]         qp_count;
  logic               qp_pop;

  // Take each header when the queue and all three mode FIFOs have room
  assign entry_ready = queue_space && (&mode_ready) && !headers_done;
  assign accept = entry_valid && entry_ready;
  assign mode_valid = {3{accept}};
  assign mode = entry_mode;

  register_fifo #(
    .WIDTH(18),
    .DEPTH(4)
  ) headers (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .clear(pic_start),
    .write_valid(accept),
    .write_ready(queue_space),
    .write_data({entry_mode, entry_vectors}),
    .read_valid(header_present),
    .read_ready(qp_pop),
    .read_data({hdr_mode, hdr_vectors})
  );

  // Stop after the last block of the picture
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      column <= '0;
      row <= '0;
      headers_done <= 1'b1;
    end else if (pic_start) begin
      column <= '0;
      row <= '0;
      headers_done <= 1'b0;
    end else if (accept) begin
      if (column == LAST_COLUMN) begin
        column <= '0;
        row <= row + 1'b1;
        if (row == pic_rows - 11'd1) begin
          headers_done <= 1'b1;
        end
      end else begin
        column <= column + 1'b1;
      end
    end
  end

  // Update the fullness with each block's bits
  assign take_block = block_valid && block_ready;
  assign updated = 17'(fullness) + signed'({7'b0000000, block_bits}) - signed'({8'b00000000, bits_per_block});

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fullness <= '0;
      fullness_new <= 1'b0;
    end else if (pic_start) begin
      fullness <= '0;
      fullness_new <= 1'b0;
    end else begin
      fullness_new <= take_block;
      if (take_block) begin
        if (updated > 17'sd32767) begin
          fullness <= 16'sd32767;
        end else if (updated < -17'sd32768) begin
          fullness <= -16'sd32768;
        end else begin
          fullness <= updated[15:0];
        end
      end
    end
  end

  // Derive QP two blocks ahead from the new fullness
  assign qp_offset = 10'(fullness >>> 7) + 10'sd8;
  assign qp = qp_offset < 0 ? 4'd0 : qp_offset > 10'sd15 ? 4'd15 : qp_offset[3:0];

  // Queue QP values, two blocks of QP 8 first
  assign block_ready = qp_count + 4'(fullness_new) < 4'd8;
  assign hdr_valid = header_present && qp_count != '0;
  assign qp_pop = hdr_valid && hdr_ready;
  assign hdr_qp = qp_entry[qp_read];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      qp_write <= '0;
      qp_read <= '0;
      qp_count <= '0;
    end else if (pic_start) begin
      qp_write <= 3'd2;
      qp_read <= '0;
      qp_count <= 4'd2;
    end else begin
      if (fullness_new) begin
        qp_write <= qp_write + 1'b1;
      end
      if (qp_pop) begin
        qp_read <= qp_read + 1'b1;
      end
      qp_count <= qp_count + 4'(fullness_new) - 4'(qp_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (pic_start) begin
      qp_entry[0] <= FIRST_QP;
      qp_entry[1] <= FIRST_QP;
    end else if (fullness_new) begin
      qp_entry[qp_write] <= qp;
    end
  end

endmodule
