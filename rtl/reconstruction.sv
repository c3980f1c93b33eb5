// Block reconstruction

module reconstruction #(
  parameter int RECON_WIDTH = 2
) (
  input  logic                      clk,
  input  logic                      rst_n,
  input  logic                      scan_en,
  input  logic                      pic_start,
  input  logic                      hdr_valid,
  output logic                      hdr_ready,
  input  logic [1:0]                hdr_mode,
  input  logic [15:0]               hdr_vectors,
  input  logic [3:0]                hdr_qp,
  input  logic [2:0]                group_valid,
  output logic [2:0]                group_ready,
  input  logic [3*48-1:0]           group_data,
  input  logic                      above_valid,
  output logic                      above_ready,
  input  logic [16*32-1:0]          above_pixels,
  output logic                      pix_valid,
  output logic [RECON_WIDTH*32-1:0] pix_data
);

  localparam int CYCLES = 16 / RECON_WIDTH;
  localparam int HALF = CYCLES / 2;
  localparam int STEPS = 4 / RECON_WIDTH;
  localparam int HALF_CYCLES = CYCLES / 4;
  localparam int INDEX_BITS = (RECON_WIDTH == 2) ? 3 : 2;
  localparam int SLOT_BITS = RECON_WIDTH * 12;
  localparam logic [INDEX_BITS-1:0] LAST_INDEX = INDEX_BITS'(CYCLES - 1);
  localparam logic [INDEX_BITS-1:0] HALF_INDEX = INDEX_BITS'(HALF);
  localparam logic [1:0] TRANSFORM = 2'd0;
  localparam logic [1:0] BP = 2'd1;
  localparam logic [1:0] SOURCE_LEFT = 2'd0;
  localparam logic [1:0] SOURCE_ABOVE = 2'd1;
  localparam logic [1:0] SOURCE_MEAN = 2'd2;
  localparam logic [1:0] SOURCE_MIDPOINT = 2'd3;
  localparam logic [31:0] MIDPOINT = 32'h0000_0200;

  // Header queue
  logic [1:0]  header_full;
  logic [21:0] header_first;
  logic [21:0] header_second;
  logic        header_take;
  logic [1:0]  header_load;
  logic [1:0]  header_clk;
  logic [3:0]  block_qp;

  // Coefficient assembly
  logic [2:0]            hold_full;
  logic [2:0]            hold_last;
  logic [2:0]            group_take;
  logic [2:0]            component_done;
  logic [47:0]           group_hold [3];
  logic [INDEX_BITS:0]   steps_done [3];
  logic [2:0]            groups_taken [3];
  logic [16*12-1:0]      coefficients [3];
  logic                  transfer;

  // Block waiting for the prediction loop
  logic                  queued_full;
  logic                  queued_pending;
  logic [1:0]            queued_mode;
  logic [15:0]           queued_vectors;
  logic [16*12-1:0]      queued_inverted [3];
  logic                  queued_clk;

  // Grant and block start
  logic                  grant_held;
  logic                  grant;
  logic                  start;
  logic [7:0]            column;
  logic [1:0]            block_mode;
  logic [15:0]           block_vectors;
  logic                  block_left_midpoint;
  logic                  block_clk;

  // Residual stream, vertical stage
  logic                              stream_active;
  logic                              stream_done;
  logic [INDEX_BITS-1:0]             stream_index;
  logic                              stream_valid;
  logic                              stream_last;
  logic                              stream_transform;
  logic                              stream_line;
  logic                              stream_half;
  logic                              stream_part;
  logic [INDEX_BITS-1:0]             stream_position;
  logic [RECON_WIDTH-1:0][12:0]      vertical_new [3];
  logic [3:0][12:0]                  vertical_next [3];
  logic [3:0][12:0]                  vertical_values [3];
  logic                              vertical_load;
  logic                              vertical_clk;
  logic                              butterfly_valid;
  logic [INDEX_BITS-1:0]             butterfly_index;
  logic                              butterfly_transform;

  // Predictor selects and residuals
  logic                              predict_valid;
  logic [INDEX_BITS-1:0]             predict_index;
  logic [RECON_WIDTH-1:0][2:0][11:0] residual_next;
  logic [RECON_WIDTH-1:0][2:0][11:0] predict_residual;
  logic [RECON_WIDTH-1:0][1:0]       predict_source;
  logic [RECON_WIDTH-1:0][2:0][2:0]  predict_select;
  logic [RECON_WIDTH-1:0][1:0]       source_next;
  logic [RECON_WIDTH-1:0][2:0]       select_next;
  logic                              predict_clk;

  // Pixel stage and neighbours
  logic [RECON_WIDTH-1:0][31:0]      pixel_next;
  logic [INDEX_BITS-1:0]             out_index;
  logic [RECON_WIDTH*32-1:0]         current [CYCLES-1];
  logic [CYCLES-2:0]                 current_clk;
  logic [16*32-1:0]                  left_inverted;
  logic [31:0]                       mean;
  logic                              left_load;
  logic                              left_clk;
  logic signed [14:0]                sum [3];
  logic signed [14:0]                sum_next [3];
  logic                              sum_load;
  logic                              sum_clk;

  // Saturate to 12 bits
  function automatic logic [11:0] saturate12(input logic signed [14:0] value);
    if (value > 15'sd2047) begin
      return 12'h7ff;
    end else if (value < -15'sd2048) begin
      return 12'h800;
    end
    return value[11:0];
  endfunction

  // Add prediction and residual, then clamp each component
  function automatic logic [31:0] reconstruct(input logic [31:0] prediction, input logic [2:0][11:0] residual);
    logic signed [12:0] luma;
    logic signed [12:0] co;
    logic signed [12:0] cg;
    logic [9:0]         luma_out;
    logic [10:0]        co_out;
    logic [10:0]        cg_out;
    luma = 13'(signed'({1'b0, prediction[9:0]})) + 13'(signed'(residual[0]));
    co = 13'(signed'(prediction[20:10])) + 13'(signed'(residual[1]));
    cg = 13'(signed'(prediction[31:21])) + 13'(signed'(residual[2]));
    if (luma < 13'sd0) begin
      luma_out = 10'd0;
    end else if (luma > 13'sd1023) begin
      luma_out = 10'd1023;
    end else begin
      luma_out = luma[9:0];
    end
    if (co < -13'sd1024) begin
      co_out = 11'h400;
    end else if (co > 13'sd1023) begin
      co_out = 11'h3ff;
    end else begin
      co_out = co[10:0];
    end
    if (cg < -13'sd1024) begin
      cg_out = 11'h400;
    end else if (cg > 13'sd1023) begin
      cg_out = 11'h3ff;
    end else begin
      cg_out = cg[10:0];
    end
    return {cg_out, co_out, luma_out};
  endfunction

  // Accept headers into a two-entry queue
  assign hdr_ready = !header_full[1];
  assign header_take = hdr_valid && !header_full[1];
  assign header_load[0] = (header_take && (!header_full[0] || transfer)) || (transfer && header_full[1]);
  assign header_load[1] = header_take && header_full[0] && !transfer;
  assign block_qp = header_first[3:0];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      header_full <= 2'b00;
    end else begin
      header_full[0] <= header_take || header_full[1] || (header_full[0] && !transfer);
      header_full[1] <= (header_full[1] || (header_take && header_full[0])) && !transfer;
    end
  end

  for (genvar entry = 0; entry < 2; entry++) begin : header_banks
    clock_gate gate (
      .clk(clk),
      .enable(header_load[entry]),
      .scan_en(scan_en),
      .gated_clk(header_clk[entry])
    );
  end

  always_ff @(posedge header_clk[0]) begin
    header_first <= header_full[1] ? header_second : {hdr_mode, hdr_vectors, hdr_qp};
  end

  always_ff @(posedge header_clk[1]) begin
    header_second <= {hdr_mode, hdr_vectors, hdr_qp};
  end

  // Take groups and dequantize RECON_WIDTH samples a cycle
  // A group is held here because the dequantizer is too deep to follow the
  // decoder's output multiplexer in the same cycle.
  for (genvar c = 0; c < 3; c++) begin : components
    logic [INDEX_BITS:0]  step_in_group;
    logic [SLOT_BITS-1:0] dequantized;
    logic                 hold_clk;
    logic [47:0]          hold;

    assign step_in_group = (STEPS == 1) ? '0 : (INDEX_BITS + 1)'(steps_done[c][0]);
    assign hold_last[c] = hold_full[c] && (STEPS == 1 || steps_done[c][0]);
    assign group_ready[c] = (transfer ? header_full[1] : header_full[0] && groups_taken[c] != 3'd4)
                            && (!hold_full[c] || hold_last[c]);
    assign group_take[c] = group_valid[c] && group_ready[c];
    assign component_done[c] = steps_done[c] == (INDEX_BITS + 1)'(CYCLES);

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        hold_full[c] <= 1'b0;
        steps_done[c] <= '0;
        groups_taken[c] <= 3'd0;
      end else begin
        hold_full[c] <= group_take[c] || (hold_full[c] && !hold_last[c]);
        if (transfer) begin
          steps_done[c] <= '0;
          groups_taken[c] <= 3'(group_take[c]);
        end else begin
          steps_done[c] <= steps_done[c] + (INDEX_BITS + 1)'(hold_full[c]);
          groups_taken[c] <= groups_taken[c] + 3'(group_take[c]);
        end
      end
    end

    clock_gate hold_gate (
      .clk(clk),
      .enable(group_take[c]),
      .scan_en(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      hold <= group_data[48 * c +: 48];
    end

    assign group_hold[c] = hold;

    for (genvar lane = 0; lane < RECON_WIDTH; lane++) begin : lanes
      dequantizer scale (
        .sample(group_hold[c][12 * (RECON_WIDTH * step_in_group + lane) +: 12]),
        .qp(block_qp),
        .residual(dequantized[12 * lane +: 12])
      );
    end

    for (genvar slot = 0; slot < CYCLES; slot++) begin : slots
      logic                 slot_clk;
      logic [SLOT_BITS-1:0] value;

      clock_gate gate (
        .clk(clk),
        .enable(hold_full[c] && steps_done[c] == (INDEX_BITS + 1)'(slot)),
        .scan_en(scan_en),
        .gated_clk(slot_clk)
      );

      always_ff @(posedge slot_clk) begin
        value <= dequantized;
      end

      assign coefficients[c][SLOT_BITS * slot +: SLOT_BITS] = value;
    end
  end

  // Move a complete block to the loop queue
  assign transfer = header_full[0] && (&component_done) && (!queued_full || stream_last);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queued_full <= 1'b0;
      queued_pending <= 1'b0;
    end else begin
      queued_full <= transfer || (queued_full && !stream_last);
      queued_pending <= transfer || (queued_pending && !start);
    end
  end

  clock_gate queued_gate (
    .clk(clk),
    .enable(transfer),
    .scan_en(scan_en),
    .gated_clk(queued_clk)
  );

  // Keep the queued block inverted
  // The kit's scan flops have only an inverted output, so a plain copy from
  // one register to another would need an inverter on every bit.
  always_ff @(posedge queued_clk) begin
    queued_mode <= header_first[21:20];
    queued_vectors <= header_first[19:4];
    for (int c = 0; c < 3; c++) begin
      queued_inverted[c] <= ~coefficients[c];
    end
  end

  // Start blocks
  // A block starts one idle cycle after the previous block's last vertical
  // step at the earliest, so that its first prediction comes two cycles after
  // the previous block's last. The line buffer has then moved above_pixels to
  // this block's window, and the left neighbour and its mean are loaded.
  assign above_ready = !grant_held;
  assign grant = above_valid && above_ready;
  assign start = queued_pending && (grant_held || grant) && !stream_active && !stream_done;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_held <= 1'b0;
    end else begin
      grant_held <= (grant_held || grant) && !start;
    end
  end

  // Count block columns for the left edge
  always_ff @(posedge clk) begin
    if (!rst_n || pic_start) begin
      column <= 8'd0;
    end else if (start) begin
      column <= (column == 8'd239) ? 8'd0 : column + 8'd1;
    end
  end

  clock_gate block_gate (
    .clk(clk),
    .enable(start),
    .scan_en(scan_en),
    .gated_clk(block_clk)
  );

  always_ff @(posedge block_clk) begin
    block_mode <= queued_mode;
    block_vectors <= queued_vectors;
    block_left_midpoint <= column == 8'd0;
  end

  // Step through the block's cycles
  assign stream_valid = start || stream_active;
  assign stream_position = stream_active ? stream_index : '0;
  assign stream_last = stream_active && stream_index == LAST_INDEX;
  assign stream_transform = queued_mode == TRANSFORM;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stream_active <= 1'b0;
      stream_done <= 1'b0;
      stream_index <= '0;
    end else begin
      stream_active <= start || (stream_active && !stream_last);
      stream_done <= stream_last;
      stream_index <= start ? INDEX_BITS'(1) : stream_index + INDEX_BITS'(1);
    end
  end

  // Form vertical sums of one line half, RECON_WIDTH a cycle
  // Samples of other modes pass through unchanged.
  assign stream_line = stream_position[INDEX_BITS-1];
  assign stream_half = stream_position[INDEX_BITS-2];
  assign stream_part = (HALF_CYCLES == 1) ? 1'b0 : stream_position[0];

  for (genvar c = 0; c < 3; c++) begin : vertical_stage
    for (genvar i = 0; i < RECON_WIDTH; i++) begin : samples
      logic signed [11:0] top;
      logic signed [11:0] bottom;

      assign top = ~queued_inverted[c][12 * (4 * stream_half + RECON_WIDTH * stream_part + i) +: 12];
      assign bottom = ~queued_inverted[c][12 * (8 + 4 * stream_half + RECON_WIDTH * stream_part + i) +: 12];
      assign vertical_new[c][i] = !stream_transform ? 13'(stream_line ? bottom : top)
                                  : stream_line ? 13'(top) - 13'(bottom) : 13'(top) + 13'(bottom);
    end
  end

  // Collect the half's four values
  if (HALF_CYCLES == 1) begin : whole
    for (genvar c = 0; c < 3; c++) begin : join_values
      assign vertical_next[c] = vertical_new[c];
    end
  end else begin : split
    logic                         hold_clk;
    logic [RECON_WIDTH-1:0][12:0] held [3];

    clock_gate gate (
      .clk(clk),
      .enable(stream_valid && !stream_position[0]),
      .scan_en(scan_en),
      .gated_clk(hold_clk)
    );

    always_ff @(posedge hold_clk) begin
      for (int c = 0; c < 3; c++) begin
        held[c] <= vertical_new[c];
      end
    end

    for (genvar c = 0; c < 3; c++) begin : join_values
      assign vertical_next[c] = {vertical_new[c], held[c]};
    end
  end

  assign vertical_load = stream_valid && (HALF_CYCLES == 1 || stream_position[0]);

  clock_gate vertical_gate (
    .clk(clk),
    .enable(vertical_load),
    .scan_en(scan_en),
    .gated_clk(vertical_clk)
  );

  always_ff @(posedge vertical_clk) begin
    for (int c = 0; c < 3; c++) begin
      vertical_values[c] <= vertical_next[c];
    end
  end

  // Delay the step index until its half's vertical sums are complete
  if (HALF_CYCLES == 1) begin : direct
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        butterfly_valid <= 1'b0;
      end else begin
        butterfly_valid <= stream_valid;
      end
    end

    always_ff @(posedge clk) begin
      butterfly_index <= stream_position;
      butterfly_transform <= stream_transform;
    end
  end else begin : delayed
    logic                  wait_valid;
    logic [INDEX_BITS-1:0] wait_index;
    logic                  wait_transform;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        wait_valid <= 1'b0;
        butterfly_valid <= 1'b0;
      end else begin
        wait_valid <= stream_valid;
        butterfly_valid <= wait_valid;
      end
    end

    always_ff @(posedge clk) begin
      wait_index <= stream_position;
      wait_transform <= stream_transform;
      butterfly_index <= wait_index;
      butterfly_transform <= wait_transform;
    end
  end

  // Finish the butterflies of the cycle's pixels and saturate
  for (genvar c = 0; c < 3; c++) begin : butterfly_stage
    logic signed [12:0] value [4];
    logic signed [14:0] result [RECON_WIDTH];

    for (genvar k = 0; k < 4; k++) begin : unpack
      assign value[k] = vertical_values[c][k];
    end

    if (RECON_WIDTH == 2) begin : pair
      logic               negate;
      logic signed [13:0] even_sum;
      logic signed [13:0] odd_sum;

      assign negate = butterfly_index[0];
      assign even_sum = negate ? 14'(value[0]) - 14'(value[2]) : 14'(value[0]) + 14'(value[2]);
      assign odd_sum = negate ? 14'(value[1]) - 14'(value[3]) : 14'(value[1]) + 14'(value[3]);

      always_comb begin
        if (butterfly_transform) begin
          result[0] = 15'(even_sum) + 15'(odd_sum);
          result[1] = 15'(even_sum) - 15'(odd_sum);
        end else begin
          result[0] = 15'(value[2 * negate]);
          result[1] = 15'(value[2 * negate + 1]);
        end
      end
    end else begin : quad
      logic signed [13:0] even_sum;
      logic signed [13:0] even_difference;
      logic signed [13:0] odd_sum;
      logic signed [13:0] odd_difference;

      assign even_sum = 14'(value[0]) + 14'(value[2]);
      assign even_difference = 14'(value[0]) - 14'(value[2]);
      assign odd_sum = 14'(value[1]) + 14'(value[3]);
      assign odd_difference = 14'(value[1]) - 14'(value[3]);

      always_comb begin
        if (butterfly_transform) begin
          result[0] = 15'(even_sum) + 15'(odd_sum);
          result[1] = 15'(even_sum) - 15'(odd_sum);
          result[2] = 15'(even_difference) + 15'(odd_difference);
          result[3] = 15'(even_difference) - 15'(odd_difference);
        end else begin
          for (int lane = 0; lane < 4; lane++) begin
            result[lane] = 15'(value[lane]);
          end
        end
      end
    end

    for (genvar lane = 0; lane < RECON_WIDTH; lane++) begin : results
      assign residual_next[lane][c] = saturate12(result[lane]);
    end
  end

  // Choose each pixel's predictor from mode and vector
  for (genvar lane = 0; lane < RECON_WIDTH; lane++) begin : selects
    logic [2:0] pair_position;
    logic [1:0] pair_index;
    logic [3:0] vector;
    logic       pixel_line;

    assign pair_position = 3'((RECON_WIDTH * butterfly_index + lane) >> 1);
    assign pair_index = pair_position[1:0];
    assign pixel_line = pair_position[2];
    assign vector = block_vectors[4 * (3 - pair_index) +: 4];

    always_comb begin
      if (block_mode == TRANSFORM) begin
        source_next[lane] = SOURCE_ABOVE;
        select_next[lane] = {1'b0, pair_index};
      end else if (block_mode == BP && vector[3]) begin
        source_next[lane] = SOURCE_ABOVE;
        select_next[lane] = vector[2:0];
      end else if (block_mode == BP) begin
        source_next[lane] = block_left_midpoint ? SOURCE_MIDPOINT : SOURCE_LEFT;
        select_next[lane] = {vector[2] ^ pixel_line, vector[1:0]};
      end else begin
        source_next[lane] = block_left_midpoint ? SOURCE_MIDPOINT : SOURCE_MEAN;
        select_next[lane] = 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      predict_valid <= 1'b0;
    end else begin
      predict_valid <= butterfly_valid;
    end
  end

  clock_gate predict_gate (
    .clk(clk),
    .enable(butterfly_valid),
    .scan_en(scan_en),
    .gated_clk(predict_clk)
  );

  always_ff @(posedge predict_clk) begin
    predict_index <= butterfly_index;
    predict_residual <= residual_next;
    predict_source <= source_next;
    for (int lane = 0; lane < RECON_WIDTH; lane++) begin
      predict_select[lane] <= {3{select_next[lane]}};
    end
  end

  // Predict, add the residual and clamp
  for (genvar lane = 0; lane < RECON_WIDTH; lane++) begin : pixels
    logic [31:0] left_choice;
    logic [31:0] above_choice;
    logic [31:0] prediction;

    // Select each component with its own copy of the select, to keep the
    // fanout of the prediction loop's select registers low.
    for (genvar c = 0; c < 3; c++) begin : components
      localparam int LOW = (c == 0) ? 0 : (c == 1) ? 10 : 21;
      localparam int WIDTH = (c == 0) ? 10 : 11;

      assign left_choice[LOW +: WIDTH] = ~left_inverted[32 * (2 * predict_select[lane][c] + lane % 2) + LOW +: WIDTH];
      assign above_choice[LOW +: WIDTH] = above_pixels[32 * (2 * predict_select[lane][c] + lane % 2) + LOW +: WIDTH];
    end

    always_comb begin
      case (predict_source[lane])
        SOURCE_LEFT: prediction = left_choice;
        SOURCE_ABOVE: prediction = above_choice;
        SOURCE_MEAN: prediction = mean;
        default: prediction = MIDPOINT;
      endcase
    end

    assign pixel_next[lane] = reconstruct(prediction, predict_residual[lane]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pix_valid <= 1'b0;
    end else begin
      pix_valid <= predict_valid;
    end
  end

  always_ff @(posedge clk) begin
    out_index <= predict_index;
    pix_data <= pixel_next;
  end

  // Keep the block's pixels until the left neighbour is replaced
  for (genvar slot = 0; slot < CYCLES - 1; slot++) begin : current_slots
    logic [RECON_WIDTH*32-1:0] value;

    clock_gate gate (
      .clk(clk),
      .enable(predict_valid && predict_index == INDEX_BITS'(slot)),
      .scan_en(scan_en),
      .gated_clk(current_clk[slot])
    );

    always_ff @(posedge current_clk[slot]) begin
      value <= pixel_next;
    end

    assign current[slot] = value;
  end

  // Sum the second line for the midpoint predictor of the next block
  always_comb begin
    for (int c = 0; c < 3; c++) begin
      sum_next[c] = (out_index == HALF_INDEX) ? 15'sd4 : sum[c];
      for (int lane = 0; lane < RECON_WIDTH; lane++) begin
        if (c == 0) begin
          sum_next[c] = sum_next[c] + 15'(signed'({1'b0, pix_data[32 * lane +: 10]}));
        end else if (c == 1) begin
          sum_next[c] = sum_next[c] + 15'(signed'(pix_data[32 * lane + 10 +: 11]));
        end else begin
          sum_next[c] = sum_next[c] + 15'(signed'(pix_data[32 * lane + 21 +: 11]));
        end
      end
    end
  end

  assign sum_load = pix_valid && out_index >= HALF_INDEX;
  assign left_load = pix_valid && out_index == LAST_INDEX;

  clock_gate sum_gate (
    .clk(clk),
    .enable(sum_load),
    .scan_en(scan_en),
    .gated_clk(sum_clk)
  );

  always_ff @(posedge sum_clk) begin
    for (int c = 0; c < 3; c++) begin
      sum[c] <= sum_next[c];
    end
  end

  clock_gate left_gate (
    .clk(clk),
    .enable(left_load),
    .scan_en(scan_en),
    .gated_clk(left_clk)
  );

  // Replace the left neighbour, inverted like the queued block
  always_ff @(posedge left_clk) begin
    for (int slot = 0; slot < CYCLES - 1; slot++) begin
      left_inverted[RECON_WIDTH * 32 * slot +: RECON_WIDTH * 32] <= ~current[slot];
    end
    left_inverted[RECON_WIDTH * 32 * (CYCLES - 1) +: RECON_WIDTH * 32] <= ~pix_data;
    mean <= {sum_next[2][13:3], sum_next[1][13:3], sum_next[0][12:3]};
  end

endmodule
