// Sample dequantizer

module dequantizer (
  input  logic [11:0] sample,
  input  logic [3:0]  qp,
  output logic [11:0] residual
);

  logic signed [15:0] value;
  logic signed [15:0] scaled;
  logic signed [16:0] shifted;

  // Multiply by 4 to 7 with shifts and adds
  assign value = 16'(signed'(sample));
  assign scaled = (value <<< 2) + (qp[1] ? (value <<< 1) : 16'sd0) + (qp[0] ? value : 16'sd0);

  // Apply the scale shift and the final right shift by two
  always_comb begin
    case (qp[3:2])
      2'd0: shifted = 17'(scaled >>> 2);
      2'd1: shifted = 17'(scaled >>> 1);
      2'd2: shifted = 17'(scaled);
      default: shifted = 17'(scaled) <<< 1;
    endcase
  end

  // Saturate to 12 bits
  always_comb begin
    if (shifted > 17'sd2047) begin
      residual = 12'h7ff;
    end else if (shifted < -17'sd2048) begin
      residual = 12'h800;
    end else begin
      residual = shifted[11:0];
    end
  end

endmodule
