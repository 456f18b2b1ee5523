// Five-stage requantizer: bias, multiply, round, shift, zero point and clamp.
module ire_requant #(
  parameter int TAG_WIDTH = 1
) (
  input  logic                 clk,
  input  logic                 in_valid,
  input  logic [TAG_WIDTH-1:0] in_tag,
  input  logic [31:0]          acc,
  input  logic [31:0]          bias,
  input  logic [15:0]          mult,      // unsigned
  input  logic [5:0]           shift,
  input  logic [7:0]           zero_point,
  input  logic [7:0]           clamp_lo,
  input  logic [7:0]           clamp_hi,
  output logic                 out_valid,
  output logic [TAG_WIDTH-1:0] out_tag,
  output logic [7:0]           out_value
);

  // STAGE 1: BIAS
  logic                 s1_valid;
  logic [TAG_WIDTH-1:0] s1_tag;
  logic signed [31:0]   s1_sum;
  logic [15:0]          s1_mult;
  logic [5:0]           s1_shift;

  always_ff @(posedge clk) begin
    s1_valid <= in_valid;
    s1_tag   <= in_tag;
    s1_sum   <= acc + bias;    // wraps modulo 2^32 by definition
    s1_mult  <= mult;
    s1_shift <= shift;
  end

  // STAGE 2: PARTIAL PRODUCTS
  // Four 16x8 products rather than two 32x8 ones, to keep the stage short.
  logic                 s2_valid;
  logic [TAG_WIDTH-1:0] s2_tag;
  logic [23:0]          s2_low_low;     // unsigned low half of the sum
  logic [23:0]          s2_low_high;
  logic signed [24:0]   s2_high_low;    // signed high half of the sum
  logic signed [24:0]   s2_high_high;
  logic [5:0]           s2_shift;

  always_ff @(posedge clk) begin
    s2_valid     <= s1_valid;
    s2_tag       <= s1_tag;
    s2_low_low   <= s1_sum[15:0] * s1_mult[7:0];
    s2_low_high  <= s1_sum[15:0] * s1_mult[15:8];
    s2_high_low  <= $signed(s1_sum[31:16]) * $signed({1'b0, s1_mult[7:0]});
    s2_high_high <= $signed(s1_sum[31:16]) * $signed({1'b0, s1_mult[15:8]});
    s2_shift     <= s1_shift;
  end

  // STAGE 3: PRODUCT AND ROUNDING
  logic                 s3_valid;
  logic [TAG_WIDTH-1:0] s3_tag;
  logic signed [49:0]   s3_rounded;
  logic [5:0]           s3_shift;
  logic signed [49:0]   round_term;

  always_comb begin
    round_term = '0;
    if (s2_shift != 6'd0 && s2_shift < 6'd48)
      round_term[s2_shift - 6'd1] = 1'b1;
  end

  always_ff @(posedge clk) begin
    s3_valid   <= s2_valid;
    s3_tag     <= s2_tag;
    s3_rounded <= 50'($signed({1'b0, s2_low_low}))
                + (50'($signed({1'b0, s2_low_high})) <<< 8)
                + (50'(s2_high_low) <<< 16)
                + (50'(s2_high_high) <<< 24)
                + round_term;
    s3_shift   <= s2_shift;
  end

  // STAGE 4: SHIFT AND SATURATE
  logic                 s4_valid;
  logic [TAG_WIDTH-1:0] s4_tag;
  logic signed [9:0]    s4_scaled;
  logic signed [49:0]   shifted;

  always_comb begin
    shifted = s3_rounded >>> s3_shift;
    if (s3_shift >= 6'd48)
      shifted = '0;
  end

  always_ff @(posedge clk) begin
    s4_valid <= s3_valid;
    s4_tag   <= s3_tag;
    if (shifted > 50'sd511)
      s4_scaled <= 10'sd511;
    else if (shifted < -50'sd512)
      s4_scaled <= -10'sd512;
    else
      s4_scaled <= shifted[9:0];
  end

  // STAGE 5: ZERO POINT AND CLAMP
  logic signed [10:0] with_zero_point;
  logic signed [7:0]  lo;
  logic signed [7:0]  hi;

  // The two clamp conditions are kept by name, because revision A1 builds
  // its saturation flag in the project from them with spare cells (A1 spare
  // map of ire_project, which found them only as anonymous nets).
  (* keep *) logic below_low;
  (* keep *) logic above_high;

  assign with_zero_point = 11'(s4_scaled) + 11'($signed(zero_point));
  assign lo              = $signed(clamp_lo);
  assign hi              = $signed(clamp_hi);
  assign below_low       = with_zero_point < 11'(lo);
  assign above_high      = with_zero_point > 11'(hi);

  always_ff @(posedge clk) begin
    out_valid <= s4_valid;
    out_tag   <= s4_tag;
    if (below_low)
      out_value <= lo;
    else if (above_high)
      out_value <= hi;
    else
      out_value <= with_zero_point[7:0];
  end

endmodule
