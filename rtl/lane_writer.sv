// Lane writer and colour conversion

module lane_writer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [1:0]   raster_valid,
  output logic         raster_ready,
  input  logic [255:0] raster_word_0,
  input  logic [255:0] raster_word_1,
  input  logic [1:0]   busy,
  input  logic         lane_full,
  output logic         lane_write,
  output logic [119:0] lane_data,
  output logic         picture_written,
  output logic         picture_done
);

  logic [1:0]   phase;
  logic         stage_load;
  logic         stage_clk;
  logic         stage_valid;
  logic [119:0] converted;
  logic         written_seen;

  function automatic logic [9:0] clamp(input logic signed [12:0] value);
    if (value < 13'sd0) begin
      clamp = 10'd0;
    end else if (value > 13'sd1023) begin
      clamp = 10'd1023;
    end else begin
      clamp = value[9:0];
    end
  endfunction

  // R is taken from t as t + ceil(Co / 2), equal to B + Co, so that no path
  // holds more than two adders in series.
  function automatic logic [29:0] to_rgb(input logic [31:0] pixel);
    logic signed [12:0] luma;
    logic signed [12:0] co;
    logic signed [12:0] cg;
    logic signed [12:0] t;
    logic signed [12:0] red;
    logic signed [12:0] green;
    logic signed [12:0] blue;
    luma = signed'({3'b000, pixel[9:0]});
    co = 13'(signed'(pixel[20:10]));
    cg = 13'(signed'(pixel[31:21]));
    t = luma - (cg >>> 1);
    green = cg + t;
    blue = t - (co >>> 1);
    red = t + ((co + 13'sd1) >>> 1);
    to_rgb = {clamp(red), clamp(green), clamp(blue)};
  endfunction

  // Convert the current pixel pair of both words
  always_comb begin
    for (int pixel = 0; pixel < 2; pixel++) begin
      converted[30 * pixel +: 30] = to_rgb(raster_word_0[64 * phase + 32 * pixel +: 32]);
      converted[30 * (pixel + 2) +: 30] = to_rgb(raster_word_1[64 * phase + 32 * pixel +: 32]);
    end
  end

  // Take both words after their fourth pixel pair
  assign lane_write = stage_valid && !lane_full;
  assign stage_load = (&raster_valid) && (!stage_valid || !lane_full);
  assign raster_ready = stage_load && phase == 2'd3;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= 2'd0;
      stage_valid <= 1'b0;
    end else begin
      if (stage_load) begin
        phase <= phase + 2'd1;
      end
      stage_valid <= stage_load || (stage_valid && lane_full);
    end
  end

  // Hold one lane FIFO entry
  clock_gate stage_gate (
    .clk(clk),
    .enable(stage_load),
    .scan_en(scan_en),
    .gated_clk(stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    lane_data <= converted;
  end

  // Mark the picture written once both slices are idle and the stage is empty
  assign picture_written = !(|busy) && !stage_valid;
  assign picture_done = picture_written && !written_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      written_seen <= 1'b1;
    end else begin
      written_seen <= picture_written;
    end
  end

endmodule
