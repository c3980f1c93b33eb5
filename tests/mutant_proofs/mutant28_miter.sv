// Funnel slot 3 miter

module miter (
  input logic clk
);

  // Free inputs, registered so that they change only at clock edges
  logic        rst_n_free;
  logic        pic_start_free;
  logic        grant_free;
  logic [63:0] word_data_free;
  logic        mode_valid_free;
  logic [1:0]  mode_free;
  logic        group_ready_free;
  logic        bits_ready_free;

  logic        rst_n;
  logic        pic_start;
  logic        grant_request;
  logic [63:0] word_data;
  logic        mode_valid;
  logic [1:0]  mode;
  logic        group_ready;
  logic        bits_ready;

  always_ff @(posedge clk) begin
    rst_n <= rst_n_free;
    pic_start <= pic_start_free;
    grant_request <= grant_free;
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

  // Model the demultiplexer's credit loop for one component substream. A
  // grant needs a credit, each release returns one, and a granted word
  // reaches the funnel three cycles later, as in substream_demux. Reset and
  // picture start clear both.
  logic       grant;
  logic [2:0] credit;
  logic [2:0] flight;
  logic       word_load;
  logic       word_release;

  assign grant = grant_request && credit != 3'd0;
  assign word_load = flight[2];

  always_ff @(posedge clk) begin
    if (!rst_n || pic_start) begin
      credit <= 3'd4;
      flight <= 3'd0;
    end else begin
      credit <= credit - 3'(grant) + 3'(word_release);
      flight <= {flight[1:0], grant};
    end
  end

  // Original and mutated decoder
  logic        gold_release;
  logic        gold_mode_ready;
  logic        gold_group_valid;
  logic [47:0] gold_group_data;
  logic        gold_bits_valid;
  logic [7:0]  gold_bits_count;
  logic        mutant_release;
  logic        mutant_mode_ready;
  logic        mutant_group_valid;
  logic [47:0] mutant_group_data;
  logic        mutant_bits_valid;
  logic [7:0]  mutant_bits_count;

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
    .word_release(gold_release),
    .mode_valid(mode_valid),
    .mode_ready(gold_mode_ready),
    .mode(mode),
    .header_valid(),
    .header_ready(1'b0),
    .header_mode(),
    .header_vectors(),
    .group_valid(gold_group_valid),
    .group_ready(group_ready),
    .group_data(gold_group_data),
    .bits_valid(gold_bits_valid),
    .bits_ready(bits_ready),
    .bits_count(gold_bits_count)
  );

  substream_decoder_mutant #(
    .HEADER(1'b0),
    .WORDS(4)
  ) mutant (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(1'b0),
    .pic_start(pic_start),
    .word_load(word_load),
    .word_data(word_data),
    .word_release(mutant_release),
    .mode_valid(mode_valid),
    .mode_ready(mutant_mode_ready),
    .mode(mode),
    .header_valid(),
    .header_ready(1'b0),
    .header_mode(),
    .header_vectors(),
    .group_valid(mutant_group_valid),
    .group_ready(group_ready),
    .group_data(mutant_group_data),
    .bits_valid(mutant_bits_valid),
    .bits_ready(bits_ready),
    .bits_count(mutant_bits_count)
  );
  // verilator lint_on PINCONNECTEMPTY

  assign word_release = gold_release;

  // Outputs
  always_comb begin
    assert (gold_release == mutant_release);
    assert (gold_mode_ready == mutant_mode_ready);
    assert (gold_group_valid == mutant_group_valid);
    assert (gold_group_data == mutant_group_data);
    assert (gold_bits_valid == mutant_bits_valid);
    assert (gold_bits_count == mutant_bits_count);
  end

  // Hold the state equal, slot 3 only while it holds a word
  always_comb begin
    if (started) begin
      assert (gold.filled == mutant.filled);
      assert (gold.pointer == mutant.pointer);
      assert (gold.execute == mutant.execute);
      assert (gold.length == mutant.length);
      assert (gold.format == mutant.format);
      assert (gold.funnel[0].held == mutant.funnel[0].held);
      assert (gold.funnel[1].held == mutant.funnel[1].held);
      assert (gold.funnel[2].held == mutant.funnel[2].held);
      assert (gold.filled <= 3'd3 || gold.funnel[3].held == mutant.funnel[3].held);
      assert (gold.component.group_index == mutant.component.group_index);
      assert (gold.component.total == mutant.component.total);
      assert (gold.component.modes.count == mutant.component.modes.count);
      assert (gold.component.modes.write_pointer == mutant.component.modes.write_pointer);
      assert (gold.component.modes.read_pointer == mutant.component.modes.read_pointer);
      assert (gold.component.groups.count == mutant.component.groups.count);
      assert (gold.component.groups.write_pointer == mutant.component.groups.write_pointer);
      assert (gold.component.groups.read_pointer == mutant.component.groups.read_pointer);
    end
  end

  for (genvar i = 0; i < 4; i++) begin : modes
    always_comb begin
      if (started) begin
        assert (gold.component.modes.slot[i].held == mutant.component.modes.slot[i].held);
      end
    end
  end

  for (genvar i = 0; i < 8; i++) begin : groups
    always_comb begin
      if (started) begin
        assert (gold.component.groups.slot[i].held == mutant.component.groups.slot[i].held);
      end
    end
  end

  // Count every word in the funnel, on its way to it or still a credit
  always_comb begin
    if (started) begin
      assert (5'(gold.filled) + 5'(flight[0]) + 5'(flight[1]) + 5'(flight[2]) + 5'(credit) == 5'd4);
    end
  end

endmodule
