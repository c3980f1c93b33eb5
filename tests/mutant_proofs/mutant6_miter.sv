// Component mode queue miter

module miter (
  input logic clk
);

  // Free inputs, registered so that they change only at clock edges
  logic        rst_n_free;
  logic        pic_start_free;
  logic        word_load_free;
  logic [63:0] word_data_free;
  logic        mode_valid_free;
  logic [1:0]  mode_free;
  logic        group_ready_free;
  logic        bits_ready_free;

  logic        rst_n;
  logic        pic_start;
  logic        word_load;
  logic [63:0] word_data;
  logic        mode_valid;
  logic [1:0]  mode;
  logic        group_ready;
  logic        bits_ready;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_free;
    pic_start <= pic_start_free;
    word_load <= word_load_free;
    word_data <= word_data_free;
    mode_valid <= mode_valid_free;
    mode <= mode_free;
    group_ready <= group_ready_free;
    bits_ready <= bits_ready_free;
  end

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

  // Original component decoder
  // verilator lint_off PINCONNECTEMPTY
  substream_decoder #(
    .HEADER(1'b0),
    .WORDS(4)
  ) gold (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pic_start(pic_start),
    .word_load(word_load),
    .word_data(word_data),
    .word_release(),
    .mode_valid(mode_valid),
    .mode_ready(),
    .mode(mode),
    .header_valid(),
    .header_ready(1'b0),
    .header_mode(),
    .header_vectors(),
    .group_valid(),
    .group_ready(group_ready),
    .group_data(),
    .bits_valid(),
    .bits_ready(bits_ready),
    .bits_count()
  );
  // verilator lint_on PINCONNECTEMPTY

  // Mutated mode queue beside the original's, with the same inputs. The
  // decoder reaches its queue only through these ports, so equal outputs in
  // every cycle make the mutated decoder step exactly as the original.
  logic       mutant_write_ready;
  logic       mutant_read_valid;
  logic [1:0] mutant_read_data;

  register_fifo_mutant #(
    .WIDTH(2),
    .DEPTH(4)
  ) mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .clear(pic_start),
    .write_valid(mode_valid),
    .write_ready(mutant_write_ready),
    .write_data(mode),
    .read_valid(mutant_read_valid),
    .read_ready(gold.component.modes.read_ready),
    .read_data(mutant_read_data)
  );

  // Outputs
  always_comb begin
    assert (gold.component.modes.write_ready == mutant_write_ready);
    assert (gold.component.modes.read_valid == mutant_read_valid);
    assert (gold.component.modes.read_data == mutant_read_data);
  end

  // Hold the queue state equal
  always_comb begin
    if (started) begin
      assert (gold.component.modes.count == mutant.count);
      assert (gold.component.modes.write_pointer == mutant.write_pointer);
      assert (gold.component.modes.read_pointer == mutant.read_pointer);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : slots
    always_comb begin
      if (started) begin
        assert (gold.component.modes.slot[i].held == mutant.slot[i].held);
      end
    end
  end

  // A step is started only with a mode queued, and nothing but the step
  // itself pops it, so the queue is never empty while the step executes
  always_comb begin
    if (started) begin
      assert (gold.component.modes.count <= 3'd4);
      assert (!gold.execute || gold.component.modes.count != 3'd0);
    end
  end

endmodule
