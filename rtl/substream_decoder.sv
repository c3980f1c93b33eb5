// Substream parser

module substream_decoder #(
  parameter bit HEADER = 1'b0,
  parameter int WORDS = 4
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,
  input  logic        pic_start,
  input  logic        word_load,
  input  logic [63:0] word_data,
  output logic        word_release,
  // verilator lint_off UNUSEDSIGNAL
  input  logic        mode_valid,
  output logic        mode_ready,
  input  logic [1:0]  mode,
  output logic        header_valid,
  input  logic        header_ready,
  output logic [1:0]  header_mode,
  output logic [15:0] header_vectors,
  output logic        group_valid,
  input  logic        group_ready,
  // verilator lint_on UNUSEDSIGNAL
  output logic [47:0] group_data,
  output logic        bits_valid,
  input  logic        bits_ready,
  output logic [7:0]  bits_count
);

  localparam logic [1:0] BP = 2'd1;
  localparam logic [1:0] MPPF = 2'd3;
  localparam logic [3:0] MPPF_FORMAT = 4'd13;
  localparam int FILL = $clog2(WORDS + 1);

  logic [63:0]     slot [WORDS];
  logic [FILL-1:0] filled;
  logic [5:0]      pointer;
  logic [126:0]    stage [7];
  // verilator lint_off UNUSEDSIGNAL
  logic [63:0]     window;
  logic [3:0]      format;
  // verilator lint_on UNUSEDSIGNAL
  logic            window_valid;
  logic            ready_to_step;
  logic            start;
  logic            execute;
  logic [5:0]      next_length;
  logic [3:0]      next_format;
  logic [5:0]      length;
  logic [6:0]      advance;
  logic            shift;

  // Shift the first two words left by the bit pointer
  // The last bit of the second word never reaches the window, so it is left out.
  always_comb begin
    stage[6] = {slot[0], slot[1][63:1]};
    for (int b = 5; b >= 0; b--) begin
      stage[b] = pointer[b] ? stage[b + 1] << (1 << b) : stage[b + 1];
    end
  end

  assign window = stage[0][126:63];
  assign window_valid = filled >= FILL'(2);

  // Sequence each step as decode then execute
  assign start = !execute && window_valid && ready_to_step;
  assign advance = {1'b0, pointer} + {1'b0, length};
  assign shift = execute && advance[6];
  assign word_release = shift;

  always_ff @(posedge clk) begin
    if (!rst_n || pic_start) begin
      execute <= 1'b0;
      filled <= '0;
      pointer <= '0;
    end else begin
      execute <= start;
      filled <= filled - FILL'(shift) + FILL'(word_load);
      if (execute) begin
        pointer <= advance[5:0];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (start) begin
      length <= next_length;
      format <= next_format;
    end
  end

  // Move words down the funnel and append arrivals
  for (genvar i = 0; i < WORDS; i++) begin : funnel
    logic        from_next;
    logic        load;
    logic [63:0] next_word;
    logic        slot_clock;
    logic [63:0] held;

    if (i + 1 < WORDS) begin : inner
      assign from_next = shift && FILL'(i + 1) < filled;
      assign next_word = from_next ? slot[i + 1] : word_data;
    end else begin : outer
      assign from_next = 1'b0;
      assign next_word = word_data;
    end

    assign load = from_next || (word_load && filled - FILL'(shift) == FILL'(i));

    clock_gate gate (
      .clk(clk),
      .enable(load),
      .scan_en(scan_en),
      .gated_clk(slot_clock)
    );

    always_ff @(posedge slot_clock) begin
      held <= next_word;
    end

    assign slot[i] = held;
  end

  // Check that the credit count holds arrivals to the funnel size
  always_ff @(posedge clk) begin
    if (rst_n && !pic_start && word_load) begin
      assert (filled - FILL'(shift) < FILL'(WORDS));
    end
  end

  if (HEADER) begin : header
    logic [1:0] entry_mode;
    logic       entry_clock;

    // Decode the mode prefix
    assign entry_mode = window[63] ? 2'd0 : window[62] ? 2'd1 : window[61] ? 2'd2 : MPPF;
    assign next_format = {2'b00, entry_mode};
    assign next_length = window[63] ? 6'd1 : window[62] ? 6'd18 : 6'd3;
    assign ready_to_step = (!header_valid || header_ready) && (!bits_valid || bits_ready);

    // Hold the entry and its bit count
    always_ff @(posedge clk) begin
      if (!rst_n || pic_start) begin
        header_valid <= 1'b0;
        bits_valid <= 1'b0;
      end else begin
        if (header_ready) begin
          header_valid <= 1'b0;
        end
        if (bits_ready) begin
          bits_valid <= 1'b0;
        end
        if (execute) begin
          header_valid <= 1'b1;
          bits_valid <= 1'b1;
        end
      end
    end

    clock_gate gate (
      .clk(clk),
      .enable(execute),
      .scan_en(scan_en),
      .gated_clk(entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      header_mode <= format[1:0];
      header_vectors <= format[1:0] == BP ? window[61:46] : '0;
      bits_count <= {2'b00, length};
    end

    assign mode_ready = 1'b0;
    assign group_valid = 1'b0;
    assign group_data = '0;
  end else begin : component
    logic [1:0]  block_mode;
    logic        mode_present;
    logic        group_space;
    logic [1:0]  group_index;
    logic        last_group;
    logic [7:0]  total;
    logic [3:0]  width;
    logic [11:0] sample [4];

    register_fifo #(
      .WIDTH(2),
      .DEPTH(4)
    ) modes (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clear(pic_start),
      .write_valid(mode_valid),
      .write_ready(mode_ready),
      .write_data(mode),
      .read_valid(mode_present),
      .read_ready(execute && last_group),
      .read_data(block_mode)
    );

    register_fifo #(
      .WIDTH(48),
      .DEPTH(8)
    ) groups (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .clear(pic_start),
      .write_valid(execute),
      .write_ready(group_space),
      .write_data({sample[3], sample[2], sample[1], sample[0]}),
      .read_valid(group_valid),
      .read_ready(group_ready),
      .read_data(group_data)
    );

    assign last_group = group_index == 2'd3;
    assign ready_to_step = mode_present && group_space && (!last_group || !bits_valid || bits_ready);

    // Count the leading ones of the width prefix
    always_comb begin
      width = 4'd12;
      for (int k = 0; k < 12; k++) begin
        if (!window[52 + k]) begin
          width = 4'(11 - k);
        end
      end
    end

    assign next_format = block_mode == MPPF ? MPPF_FORMAT : width;
    assign next_length = block_mode == MPPF ? 6'd8 : width == 4'd12 ? 6'd60 : {width, 2'b00} + 6'(width) + 6'd1;

    // Extract four samples after the prefix
    always_comb begin
      for (int k = 0; k < 4; k++) begin
        unique case (format)
          4'd1:    sample[k] = 12'(signed'(window[61 - 1 * k -: 1]));
          4'd2:    sample[k] = 12'(signed'(window[60 - 2 * k -: 2]));
          4'd3:    sample[k] = 12'(signed'(window[59 - 3 * k -: 3]));
          4'd4:    sample[k] = 12'(signed'(window[58 - 4 * k -: 4]));
          4'd5:    sample[k] = 12'(signed'(window[57 - 5 * k -: 5]));
          4'd6:    sample[k] = 12'(signed'(window[56 - 6 * k -: 6]));
          4'd7:    sample[k] = 12'(signed'(window[55 - 7 * k -: 7]));
          4'd8:    sample[k] = 12'(signed'(window[54 - 8 * k -: 8]));
          4'd9:    sample[k] = 12'(signed'(window[53 - 9 * k -: 9]));
          4'd10:   sample[k] = 12'(signed'(window[52 - 10 * k -: 10]));
          4'd11:   sample[k] = 12'(signed'(window[51 - 11 * k -: 11]));
          4'd12:   sample[k] = window[51 - 12 * k -: 12];
          MPPF_FORMAT: sample[k] = 12'(signed'(window[63 - 2 * k -: 2]));
          default: sample[k] = '0;
        endcase
      end
    end

    // Count the bits of each block
    always_ff @(posedge clk) begin
      if (!rst_n || pic_start) begin
        group_index <= '0;
        total <= '0;
        bits_valid <= 1'b0;
      end else begin
        if (bits_ready) begin
          bits_valid <= 1'b0;
        end
        if (execute) begin
          group_index <= group_index + 1'b1;
          total <= last_group ? '0 : total + {2'b00, length};
          if (last_group) begin
            bits_valid <= 1'b1;
          end
        end
      end
    end

    always_ff @(posedge clk) begin
      if (execute && last_group) begin
        bits_count <= total + {2'b00, length};
      end
    end

    assign header_valid = 1'b0;
    assign header_mode = '0;
    assign header_vectors = '0;
  end

endmodule
