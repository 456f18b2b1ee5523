// Expand datapath: input channel select, MAC lanes and serial requantization.
module ire_expand_array #(
  parameter int LANES = 8
) (
  input  logic         clk,
  input  logic         reset_n,
  input  logic         scan_en,
  input  logic [7:0]   zp_in,
  input  logic [7:0]   zp_e,
  input  logic [7:0]   lo_e,
  input  logic [7:0]   hi_e,
  input  logic         pixel_load,
  input  logic [255:0] pending_pixel,
  input  logic         issue_valid,
  input  logic         issue_first,
  input  logic         issue_last,
  input  logic [4:0]   issue_channel,
  input  logic [9:0]   issue_position,     // {row, column, group}
  input  logic [63:0]  weight_word,        // memory output, the cycle after the issue
  output logic         param_fetch,
  output logic [4:0]   param_channel,
  input  logic [31:0]  param_bias,
  input  logic [15:0]  param_mult,
  input  logic [5:0]   param_shift,
  output logic         word_valid,
  output logic [63:0]  word_data,
  output logic [9:0]   word_position
);

  localparam int COUNT_WIDTH  = $clog2(LANES);
  localparam int WEIGHT_BYTES = LANES > 8 ? LANES : 8;

  // WORKING PIXEL
  logic         pixel_clk;
  logic [255:0] working_pixel;

  ire_clock_gate u_pixel_gate (
    .clk       (clk),
    .enable    (pixel_load),
    .scan_en   (scan_en),
    .gated_clk (pixel_clk)
  );

  always_ff @(posedge pixel_clk) begin
    working_pixel <= pending_pixel;
  end

  // E1: CHANNEL SELECT
  logic       e1_valid;
  logic       e1_first;
  logic       e1_last;
  logic [7:0] e1_value;

  always_ff @(posedge clk) begin
    if (!reset_n)
      e1_valid <= 1'b0;
    else
      e1_valid <= issue_valid;
  end

  always_ff @(posedge clk) begin
    e1_first <= issue_first;
    e1_last  <= issue_last;
    e1_value <= working_pixel[8*issue_channel +: 8];
  end

  // E2: WEIGHT REGISTER AND INPUT OFFSET
  logic                      e2_valid;
  logic                      e2_first;
  logic                      e2_last;
  logic [8:0]                e2_value;
  logic [8*WEIGHT_BYTES-1:0] e2_weights;

  always_ff @(posedge clk) begin
    if (!reset_n)
      e2_valid <= 1'b0;
    else
      e2_valid <= e1_valid;
  end

  always_ff @(posedge clk) begin
    e2_first <= e1_first;
    e2_last  <= e1_last;
    e2_value <= {e1_value[7], e1_value} - {zp_in[7], zp_in};
  end

  if (LANES > 8) begin : g_wide_weights
    // A 64-bit weight memory feeds only eight lanes. The lanes beyond eight take
    // the previous word, so that a trial with more lanes counts their cost.
    always_ff @(posedge clk) begin
      e2_weights <= {e2_weights[8*(LANES-8)-1:0], weight_word};
    end
  end else begin : g_weights
    always_ff @(posedge clk) begin
      e2_weights <= weight_word;
    end
  end

  // E3: PRODUCTS AND ACCUMULATION
  logic              e3_valid;
  logic              e3_first;
  logic              e3_last;
  logic              hold_load;
  logic              hold_clk;
  logic [20:0]       hold_sums [LANES];

  always_ff @(posedge clk) begin
    if (!reset_n)
      e3_valid <= 1'b0;
    else
      e3_valid <= e2_valid;
  end

  always_ff @(posedge clk) begin
    e3_first <= e2_first;
    e3_last  <= e2_last;
  end

  assign hold_load = e3_valid & e3_last;

  ire_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (hold_load),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    ire_expand_lane u_lane (
      .clk      (clk),
      .hold_clk (hold_clk),
      .value    (e2_value),
      .weight   (e2_weights[8*lane +: 8]),
      .first    (e3_first),
      .hold_sum (hold_sums[lane])
    );
  end

  // PASS POSITION
  // The issue position is sampled three cycles after the first issue of a pass.
  // It is still valid then because a pass lasts Cin >= 8 cycles.
  logic [9:0] accumulate_position;
  logic [9:0] hold_position;
  logic [9:0] pass_position;

  always_ff @(posedge clk) begin
    if (e3_valid && e3_first)
      accumulate_position <= issue_position;
    if (hold_load)
      hold_position <= accumulate_position;
  end

  // SERIAL REQUANTIZATION
  logic                   feed_active;
  logic [COUNT_WIDTH-1:0] feed_count;
  logic                   feed_last;
  logic [20:0]            feed_sum;
  logic                   rq_valid;
  logic                   rq_last;
  logic [20:0]            rq_sum;

  assign feed_last = feed_count == COUNT_WIDTH'(LANES - 1);
  assign feed_sum  = hold_sums[feed_count];

  always_ff @(posedge clk) begin
    if (!reset_n) begin
      feed_active <= 1'b0;
      feed_count  <= '0;
    end else if (hold_load) begin
      feed_active <= 1'b1;
      feed_count  <= '0;
    end else if (feed_active) begin
      feed_active <= !feed_last;
      feed_count  <= feed_count + 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      rq_valid <= 1'b0;
    else
      rq_valid <= feed_active;
  end

  // The lane sum is registered ahead of the requantizer's first adder.
  always_ff @(posedge clk) begin
    rq_last <= feed_active & feed_last;
    rq_sum  <= feed_sum;
    if (feed_active && feed_last)
      pass_position <= hold_position;
  end

  // PARAMETER FETCH
  // A lane's parameter word is fetched in the cycle before its sum is fed, so
  // that the word is registered when the sum enters the requantizer. Lane 0
  // is fetched at the hold load, before the hold position is loaded.
  logic [2:0] fetch_lane;
  logic [1:0] fetch_group;

  assign param_fetch   = hold_load || (feed_active && !feed_last);
  assign fetch_lane    = hold_load ? 3'd0 : 3'(feed_count + 1'b1);
  assign fetch_group   = hold_load ? accumulate_position[1:0] : hold_position[1:0];
  assign param_channel = {fetch_group, fetch_lane};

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
      rq_live <= {rq_live[3:0], rq_valid};
  end

  ire_requant #(
    .TAG_WIDTH (1)
  ) u_requant (
    .clk        (clk),
    .in_valid   (rq_valid),
    .in_tag     (rq_last),
    .acc        ({{11{rq_sum[20]}}, rq_sum}),
    .bias       (param_bias),
    .mult       (param_mult),
    .shift      (param_shift),
    .zero_point (zp_e),
    .clamp_lo   (lo_e),
    .clamp_hi   (hi_e),
    .out_valid  (out_valid),
    .out_tag    (out_last),
    .out_value  (out_value)
  );

  // WORD ASSEMBLY
  // The results of one pass leave the requantizer on consecutive cycles, so a
  // free-running shift register holds the first seven when the eighth appears.
  logic [55:0] assembly;

  always_ff @(posedge clk) begin
    assembly <= {out_value, assembly[55:8]};
  end

  assign word_valid    = out_valid & out_last & rq_live[4];
  assign word_data     = {out_value, assembly};
  assign word_position = pass_position;

endmodule
