// Configuration ring node and registers

module config_ring (
  input  logic        clk_ring,
  input  logic        ring_reset_n,
  input  logic [15:0] ring_in,
  input  logic        ring_in_valid,
  output logic [15:0] ring_out,
  output logic        ring_out_valid,
  input  logic        clk_core,
  input  logic        core_reset_n,
  input  logic        scan_en,
  input  logic        activate,
  input  logic        picture_done,
  output logic        config_wait,
  output logic [10:0] pic_rows,
  output logic [8:0]  bits_per_block
);

  localparam logic [6:0]  NODE_ID = 7'h01;
  localparam logic [7:0]  ADDRESS_PICTURE_ROWS = 8'h00;
  localparam logic [7:0]  ADDRESS_BITS_PER_BLOCK = 8'h01;
  localparam logic [7:0]  ADDRESS_UPDATE = 8'h02;
  localparam logic [7:0]  ADDRESS_PICTURES = 8'h10;
  localparam logic [7:0]  ADDRESS_FLAGS = 8'h11;
  localparam logic [10:0] RESET_PICTURE_ROWS = 11'd1080;
  localparam logic [8:0]  RESET_BITS_PER_BLOCK = 9'd128;
  localparam logic [10:0] MAX_PICTURE_ROWS = 11'd1080;
  localparam logic [8:0]  MIN_BITS_PER_BLOCK = 9'd32;
  localparam logic [8:0]  MAX_BITS_PER_BLOCK = 9'd384;

  // Ring side
  logic        frame_second;
  logic        header_load;
  logic        header_clk;
  logic        header_read;
  logic        header_node;
  logic [7:0]  header_address;
  logic        local_data_flit;
  logic        write_rows;
  logic        write_bits;
  logic        write_update;
  logic        shadows_supported;
  logic        update_accept;
  logic        read_local;
  logic [15:0] read_value;
  logic        rows_clk;
  logic        bits_clk;
  logic        snapshot_clk;
  logic [10:0] shadow_rows;
  logic [8:0]  shadow_bits;
  logic [10:0] snapshot_rows;
  logic [8:0]  snapshot_bits;
  logic        snapshot_valid;
  logic        refused;
  logic        update_toggle;
  logic        core_ready_ring;
  logic        core_ready_seen;
  logic        status_request;
  logic        status_ack_ring;
  logic        status_arrived;
  logic        pictures_clk;
  logic [15:0] pictures_copy;

  // Core side
  logic        core_ready;
  logic        update_core;
  logic        update_seen;
  logic        update_change;
  logic        pending_clk;
  logic [10:0] pending_rows;
  logic [8:0]  pending_bits;
  logic        active_clk;
  logic        status_request_core;
  logic        status_ack;
  logic        status_capture;
  logic        hold_clk;
  logic [15:0] pictures_hold;
  logic        count_clk;
  logic [15:0] pictures;

  // Track the frame phase
  assign header_load = ring_in_valid && !frame_second;
  assign local_data_flit = ring_in_valid && frame_second && header_node;

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      frame_second <= 1'b0;
    end else if (ring_in_valid) begin
      frame_second <= !frame_second;
    end
  end

  // Capture the first flit
  clock_gate header_gate (
    .clk(clk_ring),
    .enable(header_load),
    .scan_en(scan_en),
    .gated_clk(header_clk)
  );

  always_ff @(posedge header_clk) begin
    header_read <= ring_in[15];
    header_node <= ring_in[14:8] == NODE_ID;
    header_address <= ring_in[7:0];
  end

  // Decode the second flit
  assign write_rows = local_data_flit && !header_read && header_address == ADDRESS_PICTURE_ROWS;
  assign write_bits = local_data_flit && !header_read && header_address == ADDRESS_BITS_PER_BLOCK;
  assign write_update = local_data_flit && !header_read && header_address == ADDRESS_UPDATE;
  assign read_local = local_data_flit && header_read;

  always_comb begin
    case (header_address)
      ADDRESS_PICTURE_ROWS: read_value = {5'd0, shadow_rows};
      ADDRESS_BITS_PER_BLOCK: read_value = {7'd0, shadow_bits};
      ADDRESS_PICTURES: read_value = pictures_copy;
      ADDRESS_FLAGS: read_value = {14'd0, refused, snapshot_valid};
      default: read_value = 16'd0;
    endcase
  end

  // Forward every flit, with read data in place of a local read's second flit
  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      ring_out_valid <= 1'b0;
    end else begin
      ring_out_valid <= ring_in_valid;
    end
  end

  always_ff @(posedge clk_ring) begin
    if (read_local) begin
      ring_out <= read_value;
    end else begin
      ring_out <= ring_in;
    end
  end

  // Write the shadow registers
  clock_gate rows_gate (
    .clk(clk_ring),
    .enable(write_rows || !ring_reset_n),
    .scan_en(scan_en),
    .gated_clk(rows_clk)
  );

  always_ff @(posedge rows_clk) begin
    if (!ring_reset_n) begin
      shadow_rows <= RESET_PICTURE_ROWS;
    end else begin
      shadow_rows <= ring_in[10:0];
    end
  end

  clock_gate bits_gate (
    .clk(clk_ring),
    .enable(write_bits || !ring_reset_n),
    .scan_en(scan_en),
    .gated_clk(bits_clk)
  );

  always_ff @(posedge bits_clk) begin
    if (!ring_reset_n) begin
      shadow_bits <= RESET_BITS_PER_BLOCK;
    end else begin
      shadow_bits <= ring_in[8:0];
    end
  end

  // Refuse an UPDATE with either shadow outside its supported range
  assign shadows_supported = shadow_rows != 11'd0 && shadow_rows <= MAX_PICTURE_ROWS && shadow_bits >= MIN_BITS_PER_BLOCK && shadow_bits <= MAX_BITS_PER_BLOCK;
  assign update_accept = write_update && shadows_supported;

  // Copy the shadows into the snapshot on an accepted UPDATE
  clock_gate snapshot_gate (
    .clk(clk_ring),
    .enable(update_accept),
    .scan_en(scan_en),
    .gated_clk(snapshot_clk)
  );

  always_ff @(posedge snapshot_clk) begin
    snapshot_rows <= shadow_rows;
    snapshot_bits <= shadow_bits;
  end

  // Flip the update toggle on an accepted UPDATE and when the core leaves reset
  sync_2ff core_ready_sync (
    .clk(clk_ring),
    .d(core_ready),
    .q(core_ready_ring)
  );

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      snapshot_valid <= 1'b0;
      refused <= 1'b0;
      update_toggle <= 1'b0;
      core_ready_seen <= 1'b0;
    end else begin
      if (update_accept) begin
        snapshot_valid <= 1'b1;
      end
      if (write_update) begin
        refused <= !shadows_supported;
      end
      if (update_accept || (core_ready_ring && !core_ready_seen)) begin
        update_toggle <= !update_toggle;
      end
      core_ready_seen <= core_ready_ring;
    end
  end

  // Request the picture count and copy it when the core answers
  sync_2ff status_ack_sync (
    .clk(clk_ring),
    .d(status_ack),
    .q(status_ack_ring)
  );

  assign status_arrived = status_ack_ring == status_request;

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      status_request <= 1'b0;
    end else if (status_arrived) begin
      status_request <= !status_request;
    end
  end

  clock_gate pictures_gate (
    .clk(clk_ring),
    .enable(status_arrived || !ring_reset_n),
    .scan_en(scan_en),
    .gated_clk(pictures_clk)
  );

  always_ff @(posedge pictures_clk) begin
    if (!ring_reset_n) begin
      pictures_copy <= 16'd0;
    end else begin
      pictures_copy <= pictures_hold;
    end
  end

  // Mark the core ready from its first cycle out of reset
  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // Detect a change of the update toggle
  sync_2ff update_sync (
    .clk(clk_core),
    .d(update_toggle),
    .q(update_core)
  );

  // Follow the toggle through reset too, so that only a change after the
  // release counts.
  always_ff @(posedge clk_core) begin
    update_seen <= update_core;
  end

  assign update_change = update_core != update_seen;

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      config_wait <= 1'b1;
    end else if (update_change) begin
      config_wait <= 1'b0;
    end
  end

  // Copy the snapshot into pending unless rst_ring_n has cleared it
  clock_gate pending_gate (
    .clk(clk_core),
    .enable(update_change || !core_reset_n),
    .scan_en(scan_en),
    .gated_clk(pending_clk)
  );

  always_ff @(posedge pending_clk) begin
    if (!core_reset_n) begin
      pending_rows <= RESET_PICTURE_ROWS;
      pending_bits <= RESET_BITS_PER_BLOCK;
    end else if (snapshot_valid) begin
      pending_rows <= snapshot_rows;
      pending_bits <= snapshot_bits;
    end
  end

  // Apply pending at the picture start
  clock_gate active_gate (
    .clk(clk_core),
    .enable(activate || !core_reset_n),
    .scan_en(scan_en),
    .gated_clk(active_clk)
  );

  always_ff @(posedge active_clk) begin
    if (!core_reset_n) begin
      pic_rows <= RESET_PICTURE_ROWS;
      bits_per_block <= RESET_BITS_PER_BLOCK;
    end else begin
      pic_rows <= pending_rows;
      bits_per_block <= pending_bits;
    end
  end

  // Count completed pictures
  clock_gate count_gate (
    .clk(clk_core),
    .enable(picture_done || !core_reset_n),
    .scan_en(scan_en),
    .gated_clk(count_clk)
  );

  always_ff @(posedge count_clk) begin
    if (!core_reset_n) begin
      pictures <= 16'd0;
    end else begin
      pictures <= pictures + 16'd1;
    end
  end

  // Answer a status request with the current count
  sync_2ff status_request_sync (
    .clk(clk_core),
    .d(status_request),
    .q(status_request_core)
  );

  assign status_capture = status_request_core != status_ack;

  clock_gate hold_gate (
    .clk(clk_core),
    .enable(status_capture || !core_reset_n),
    .scan_en(scan_en),
    .gated_clk(hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    if (!core_reset_n) begin
      pictures_hold <= 16'd0;
    end else begin
      pictures_hold <= pictures;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      status_ack <= 1'b0;
    end else begin
      status_ack <= status_request_core;
    end
  end

endmodule
