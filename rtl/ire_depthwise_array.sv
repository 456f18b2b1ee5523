// Depthwise 3x3 datapath: nine products, adder tree, requantizer and output word.
module ire_depthwise_array (
  input  logic        clk,
  input  logic        reset_n,
  input  logic [7:0]  zp_d,
  input  logic [7:0]  lo_d,
  input  logic [7:0]  hi_d,
  input  logic        step_valid,
  input  logic [1:0]  step_base,
  input  logic [2:0]  step_channel,
  input  logic [1:0]  step_group,
  output logic [1:0]  select_base,
  output logic [2:0]  select_channel,
  input  logic [91:0] param_low,          // parameter word bits [91:0], the cycle after the step
  input  logic [80:0] tap_values,
  output logic        param_high_read,
  output logic [4:0]  param_high_address,
  input  logic [33:0] param_high,         // parameter word bits [125:92], the cycle after its read
  output logic        dw_valid,
  output logic [63:0] dw_data
);

  // D1: TAP SELECT
  logic       d1_valid;
  logic [1:0] d1_base;
  logic [2:0] d1_channel;
  logic [1:0] d1_group;

  always_ff @(posedge clk) begin
    if (!reset_n)
      d1_valid <= 1'b0;
    else
      d1_valid <= step_valid;
  end

  always_ff @(posedge clk) begin
    d1_base    <= step_base;
    d1_channel <= step_channel;
    d1_group   <= step_group;
  end

  assign select_base    = d1_base;
  assign select_channel = d1_channel;

  // D2: PARAMETER REGISTER
  logic        d2_valid;
  logic [2:0]  d2_channel;
  logic [1:0]  d2_group;
  logic [71:0] d2_weights;
  logic [19:0] d2_bias_low;

  always_ff @(posedge clk) begin
    if (!reset_n)
      d2_valid <= 1'b0;
    else
      d2_valid <= d1_valid;
  end

  always_ff @(posedge clk) begin
    d2_channel  <= d1_channel;
    d2_group    <= d1_group;
    d2_weights  <= param_low[71:0];
    d2_bias_low <= param_low[91:72];
  end

  // The upper parameter bits (bias[31:20], multiplier and shift) are read two
  // cycles after the taps, when they are needed, rather than carried along.
  assign param_high_read    = d2_valid;
  assign param_high_address = {d2_group, d2_channel};

  // D3: PRODUCTS
  logic               d3_valid;
  logic               d3_last;
  logic [19:0]        d3_bias_low;
  logic signed [15:0] products [9];    // 255 * 128 at most in magnitude

  always_ff @(posedge clk) begin
    if (!reset_n)
      d3_valid <= 1'b0;
    else
      d3_valid <= d2_valid;
  end

  always_ff @(posedge clk) begin
    d3_last     <= d2_channel == 3'd7;
    d3_bias_low <= d2_bias_low;
    for (int t = 0; t < 9; t++)
      products[t] <= $signed(tap_values[9*t +: 9]) * $signed(d2_weights[8*t +: 8]);
  end

  // D4: PARTIAL SUMS
  // The low bias bits join the second partial sum, and the requantizer's own
  // adder combines the two sums with the high bias bits.
  logic               d4_valid;
  logic               d4_last;
  logic [33:0]        d4_param_high;
  logic signed [18:0] sum_low;
  logic signed [21:0] sum_high;

  always_ff @(posedge clk) begin
    if (!reset_n)
      d4_valid <= 1'b0;
    else
      d4_valid <= d3_valid;
  end

  always_ff @(posedge clk) begin
    d4_last       <= d3_last;
    d4_param_high <= param_high;
    sum_low       <= 19'(products[0]) + 19'(products[1]) + 19'(products[2])
                   + 19'(products[3]) + 19'(products[4]);
    sum_high      <= 22'(products[5]) + 22'(products[6]) + 22'(products[7])
                   + 22'(products[8]) + $signed({2'b00, d3_bias_low});
  end

  // REQUANTIZER
  logic       out_valid;
  logic       out_last;
  logic [7:0] out_value;
  logic [4:0] rq_live;

  // The requantizer's valid flags have no reset, so a reset-cleared copy of
  // them qualifies its output after a short reset.
  always_ff @(posedge clk) begin
    if (!reset_n)
      rq_live <= '0;
    else
      rq_live <= {rq_live[3:0], d4_valid};
  end

  ire_requant #(
    .TAG_WIDTH (1)
  ) u_requant (
    .clk        (clk),
    .in_valid   (d4_valid),
    .in_tag     (d4_last),
    .acc        (32'(sum_low)),
    .bias       (32'(sum_high) + {d4_param_high[11:0], 20'd0}),
    .mult       (d4_param_high[27:12]),
    .shift      (d4_param_high[33:28]),
    .zero_point (zp_d),
    .clamp_lo   (lo_d),
    .clamp_hi   (hi_d),
    .out_valid  (out_valid),
    .out_tag    (out_last),
    .out_value  (out_value)
  );

  // OUTPUT WORD
  always_ff @(posedge clk) begin
    if (!reset_n)
      dw_valid <= 1'b0;
    else
      dw_valid <= out_valid & out_last & rq_live[4];
  end

  always_ff @(posedge clk) begin
    if (out_valid && rq_live[4])
      dw_data <= {out_value, dw_data[63:8]};
  end

endmodule
