// Configuration ring update toggle miter

module miter (
  input logic clk_core,
  input logic clk_ring
);

  // Shortest data-path reset and the time before and after its end that a
  // ring reset entry keeps clear of, both in core cycles
  localparam int CORE_RESET_CYCLES = 34;
  localparam int RING_RESET_GAP = 40;

  // Free inputs, registered in their own clock domains
  logic        ring_reset_free;
  logic [15:0] ring_in_free;
  logic        ring_in_valid_free;
  logic        core_reset_free;
  logic        activate_free;
  logic        picture_done_free;

  logic        ring_reset_n;
  logic [15:0] ring_in;
  logic        ring_in_valid;
  logic        core_reset_n;
  logic        activate;
  logic        picture_done;

  always_ff @(posedge clk_ring) begin
    ring_reset_n <= ring_reset_free;
    ring_in <= ring_in_free;
    ring_in_valid <= ring_in_valid_free;
  end

  always_ff @(posedge clk_core) begin
    core_reset_n <= core_reset_free;
    activate <= activate_free;
    picture_done <= picture_done_free;
  end

  // Reset both domains first
  logic ring_started;
  logic core_started;

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      ring_started <= 1'b1;
    end
  end

  always_ff @(posedge clk_core) begin
    if (!core_reset_n) begin
      core_started <= 1'b1;
    end
  end

  always_comb begin
    if (!ring_started) begin
      assume (!ring_reset_free);
    end
    if (!core_started) begin
      assume (!core_reset_free);
    end
  end

  // Count the core cycles in and after each data-path reset, and since the
  // ring domain last entered reset
  logic       core_up;
  logic [5:0] core_low;
  logic [5:0] core_high;
  logic       ring_reset_core;
  logic [5:0] ring_entry;

  always_ff @(posedge clk_core) begin
    if (core_started && core_reset_n) begin
      core_up <= 1'b1;
    end
    if (core_reset_n) begin
      core_low <= '0;
    end else if (core_low != '1) begin
      core_low <= core_low + 6'd1;
    end
    if (!core_reset_n) begin
      core_high <= '0;
    end else if (core_high != '1) begin
      core_high <= core_high + 6'd1;
    end
    ring_reset_core <= ring_reset_n;
    if (ring_reset_core && !ring_reset_n) begin
      ring_entry <= '0;
    end else if (ring_entry != '1) begin
      ring_entry <= ring_entry + 6'd1;
    end
  end

  // Keep every data-path reset after the first for its shortest length. From
  // the zero start the ring already sees the core in reset, so the first
  // reset may be shorter.
  always_comb begin
    if (core_up && !core_reset_n && core_low < 6'(CORE_RESET_CYCLES - 1)) begin
      assume (!core_reset_free);
    end
  end

  // Keep the start of a ring reset request and the end of a data-path reset
  // at least the gap apart, in either order
  logic core_release_next;
  logic ring_entry_next;

  assign core_release_next = !core_reset_n && core_reset_free;
  assign ring_entry_next = ring_reset_n && !ring_reset_free;

  always_comb begin
    if (core_started && ((core_reset_n && core_high < 6'(RING_RESET_GAP)) || core_release_next)) begin
      assume (!ring_entry_next);
    end
    if (ring_entry < 6'(RING_RESET_GAP) || (ring_reset_core && !ring_reset_n) || ring_entry_next) begin
      assume (!core_release_next);
    end
  end

  // Original and mutated node
  logic [15:0] gold_ring_out;
  logic        gold_ring_out_valid;
  logic        gold_config_wait;
  logic [10:0] gold_pic_rows;
  logic [8:0]  gold_bits_per_block;
  logic [15:0] mutant_ring_out;
  logic        mutant_ring_out_valid;
  logic        mutant_config_wait;
  logic [10:0] mutant_pic_rows;
  logic [8:0]  mutant_bits_per_block;

  config_ring gold (
    .clk_ring(clk_ring),
    .ring_reset_n(ring_reset_n),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(gold_ring_out),
    .ring_out_valid(gold_ring_out_valid),
    .clk_core(clk_core),
    .core_reset_n(core_reset_n),
    .scan_en(1'b0),
    .activate(activate),
    .picture_done(picture_done),
    .config_wait(gold_config_wait),
    .pic_rows(gold_pic_rows),
    .bits_per_block(gold_bits_per_block)
  );

  config_ring_mutant mutant (
    .clk_ring(clk_ring),
    .ring_reset_n(ring_reset_n),
    .ring_in(ring_in),
    .ring_in_valid(ring_in_valid),
    .ring_out(mutant_ring_out),
    .ring_out_valid(mutant_ring_out_valid),
    .clk_core(clk_core),
    .core_reset_n(core_reset_n),
    .scan_en(1'b0),
    .activate(activate),
    .picture_done(picture_done),
    .config_wait(mutant_config_wait),
    .pic_rows(mutant_pic_rows),
    .bits_per_block(mutant_bits_per_block)
  );

  // Outputs
  always_comb begin
    assert (gold_ring_out == mutant_ring_out);
    assert (gold_ring_out_valid == mutant_ring_out_valid);
    assert (gold_config_wait == mutant_config_wait);
    assert (gold_pic_rows == mutant_pic_rows);
    assert (gold_bits_per_block == mutant_bits_per_block);
  end

  // Hold the state equal except the update toggle and its core-side stages
  always_comb begin
    assert (gold.frame_second == mutant.frame_second);
    assert (gold.header_read == mutant.header_read);
    assert (gold.header_node == mutant.header_node);
    assert (gold.header_address == mutant.header_address);
    assert (gold.shadow_rows == mutant.shadow_rows);
    assert (gold.shadow_bits == mutant.shadow_bits);
    assert (gold.snapshot_rows == mutant.snapshot_rows);
    assert (gold.snapshot_bits == mutant.snapshot_bits);
    assert (gold.snapshot_valid == mutant.snapshot_valid);
    assert (gold.core_ready_sync.first_stage == mutant.core_ready_sync.first_stage);
    assert (gold.core_ready_ring == mutant.core_ready_ring);
    assert (gold.status_request == mutant.status_request);
    assert (gold.status_ack_sync.first_stage == mutant.status_ack_sync.first_stage);
    assert (gold.status_ack_ring == mutant.status_ack_ring);
    assert (gold.pictures_copy == mutant.pictures_copy);
    assert (gold.core_ready == mutant.core_ready);
    assert (gold.pending_rows == mutant.pending_rows);
    assert (gold.pending_bits == mutant.pending_bits);
    assert (gold.pictures == mutant.pictures);
    assert (gold.status_request_sync.first_stage == mutant.status_request_sync.first_stage);
    assert (gold.status_request_core == mutant.status_request_core);
    assert (gold.pictures_hold == mutant.pictures_hold);
    assert (gold.status_ack == mutant.status_ack);
  end

  // Track the toggle changes still on their way to the core
  logic [2:0] gold_flight;
  logic [2:0] mutant_flight;

  assign gold_flight = {gold.update_toggle != gold.update_sync.first_stage,
                        gold.update_sync.first_stage != gold.update_core,
                        gold.update_core != gold.update_seen};
  assign mutant_flight = {mutant.update_toggle != mutant.update_sync.first_stage,
                          mutant.update_sync.first_stage != mutant.update_core,
                          mutant.update_core != mutant.update_seen};

  // Keep pending equal to a valid snapshot once no change is on its way
  always_comb begin
    if (core_reset_n && !gold.config_wait && gold.snapshot_valid && gold_flight == '0) begin
      assert (gold.pending_rows == gold.snapshot_rows);
      assert (gold.pending_bits == gold.snapshot_bits);
    end
    if (core_reset_n && !mutant.config_wait && mutant.snapshot_valid && mutant_flight == '0) begin
      assert (mutant.pending_rows == mutant.snapshot_rows);
      assert (mutant.pending_bits == mutant.snapshot_bits);
    end
  end

  // Before the first release, and late in every later data-path reset, the
  // ring sees the core in reset and both toggles change together
  always_comb begin
    if (!core_up) begin
      assert (gold.update_toggle == mutant.update_toggle);
      assert (gold.update_sync.first_stage == mutant.update_sync.first_stage);
      assert (gold.update_core == mutant.update_core);
      assert (gold.update_seen == mutant.update_seen);
      assert (!gold.core_ready_sync.first_stage);
      assert (!gold.core_ready_ring);
      assert (!gold.core_ready_seen);
    end
    if (core_up && !core_reset_n && core_low >= 6'd32) begin
      assert (!gold.core_ready_sync.first_stage);
      assert (!gold.core_ready_ring);
      assert (!gold.core_ready_seen);
      if (ring_entry >= 6'd15) begin
        assert (gold_flight == mutant_flight);
      end
    end
  end

  // Count the ring edges out of reset
  logic [1:0] ring_high;

  always_ff @(posedge clk_ring) begin
    if (!ring_reset_n) begin
      ring_high <= '0;
    end else if (ring_high != '1) begin
      ring_high <= ring_high + 2'd1;
    end
  end

  always_comb begin
    if (ring_reset_n) begin
      assert (ring_entry >= 6'd6);
    end
    if (!ring_reset_n && !ring_reset_core && ring_entry >= 6'd11) begin
      assert (ring_high == '0);
    end
    if (ring_high == '0) begin
      assert (!gold.update_toggle);
      assert (!mutant.update_toggle);
    end
    if (core_reset_n && core_high >= 6'd34 && ring_high != '0) begin
      assert (gold.core_ready_seen);
    end
  end

  // Follow core ready through its synchronizer. A ring period is at most 10
  // core cycles, so each stage follows within 10 more.
  always_comb begin
    if (core_reset_n && core_high != '0) begin
      assert (gold.core_ready);
    end
    if (core_reset_n && core_high >= 6'd12) begin
      assert (gold.core_ready_sync.first_stage);
    end
    if (core_reset_n && core_high >= 6'd22) begin
      assert (gold.core_ready_ring);
    end
    if (!core_reset_n && core_low != '0) begin
      assert (!gold.core_ready);
    end
    if (!core_reset_n && core_low >= 6'd12) begin
      assert (!gold.core_ready_sync.first_stage);
    end
    if (!core_reset_n && core_low >= 6'd22) begin
      assert (!gold.core_ready_ring);
    end
  end

  // While the core waits for its forced copy, both see the same changes.
  // A wait that outlasts the ring reset gap can only be one for the end of a
  // ring reset, which clears both toggles.
  always_comb begin
    if (core_reset_n && gold.config_wait) begin
      assert (gold_flight == mutant_flight);
      if (gold.core_ready_ring && gold.core_ready_seen) begin
        assert (gold_flight != '0);
      end
      if (core_high >= 6'(RING_RESET_GAP)) begin
        assert (gold.update_toggle == mutant.update_toggle);
        assert (gold.update_sync.first_stage == mutant.update_sync.first_stage);
        assert (gold.update_core == mutant.update_core);
        assert (gold.update_seen == mutant.update_seen);
      end
    end
  end

endmodule
