// Holding register, residual add, output requantization and result credits.
module ire_output_requant (
  input  logic               clk,
  input  logic               scan_en,
  input  logic               rst_n,
  input  logic               block_start,
  input  logic [5:0]         cout,
  input  logic [7:0]         zp_in,
  input  logic [7:0]         zp_out,
  input  logic [7:0]         lo_p,
  input  logic [7:0]         hi_p,

  // parameter load
  input  logic               load,
  input  logic [4:0]         load_channel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [79:0]        load_data,   // [63:54] unused
  /* verilator lint_on UNUSEDSIGNAL */

  // lanes
  input  logic               dump,
  input  logic [31:0][22:0]  sums,
  output logic               hold_ready,

  // residual buffer
  input  logic               residual_ready,
  input  logic [7:0]         residual_value,
  output logic [4:0]         residual_channel,
  output logic               residual_release,

  // results
  input  logic               res_credit,
  output logic               res_valid,
  output logic [255:0]       res_data
);

  // The last token of a pixel reaches the dump six cycles after it is
  // issued. It may issue once the drain has reached this channel, because
  // channel 31 is then read no later than the cycle of the dump.
  localparam int DumpLead = 6;
  localparam logic [4:0] HoldFreeChannel = 5'(31 - DumpLead);

  // PARAMETERS
  logic [31:0][31:0] bias;
  logic [31:0][15:0] mult;
  logic [31:0][5:0]  shift;
  logic [31:0][15:0] rm;

  for (genvar o = 0; o < 32; o++) begin : g_parameter
    logic        parameter_clk;
    logic [31:0] channel_bias;
    logic [15:0] channel_mult;
    logic [5:0]  channel_shift;
    logic [15:0] channel_rm;

    ire_clock_gate u_parameter_gate (
      .clk       (clk),
      .enable    (load & (load_channel == o[4:0])),
      .scan_en   (scan_en),
      .gated_clk (parameter_clk)
    );

    always_ff @(posedge parameter_clk) begin
      channel_bias  <= load_data[31:0];
      channel_mult  <= load_data[47:32];
      channel_shift <= load_data[53:48];
      channel_rm    <= load_data[79:64];
    end

    assign bias[o]  = channel_bias;
    assign mult[o]  = channel_mult;
    assign shift[o] = channel_shift;
    assign rm[o]    = channel_rm;
  end

  // HOLDING REGISTER
  logic              hold_clk;
  logic [31:0][22:0] hold;

  ire_clock_gate u_hold_gate (
    .clk       (clk),
    .enable    (dump),
    .scan_en   (scan_en),
    .gated_clk (hold_clk)
  );

  always_ff @(posedge hold_clk) begin
    hold <= sums;
  end

  // DRAIN SEQUENCE
  // A result credit is taken when the drain starts, which reserves the
  // res_valid that follows a fixed time later.
  logic       hold_full;
  logic       draining;
  logic [4:0] channel;
  logic [1:0] credits;
  logic       drain_start;
  logic       drain_read;
  logic       drain_end;

  assign drain_start = hold_full & ~draining & (credits != 2'd0) & residual_ready;
  assign drain_read  = drain_start | draining;
  assign drain_end   = draining & (channel == 5'd31);

  always_ff @(posedge clk) begin
    if (!rst_n || block_start) begin
      hold_full <= 1'b0;
      draining  <= 1'b0;
      channel   <= '0;
      credits   <= 2'd2;
    end else begin
      if (dump)
        hold_full <= 1'b1;
      else if (drain_end)
        hold_full <= 1'b0;
      if (drain_start)
        draining <= 1'b1;
      else if (drain_end)
        draining <= 1'b0;
      if (drain_read)
        channel <= channel + 5'd1;
      credits <= credits + 2'(res_credit) - 2'(drain_start);
    end
  end

  assign hold_ready       = ~hold_full | (draining & (channel >= HoldFreeChannel));
  assign residual_channel = channel;
  assign residual_release = drain_end;

  // D1: SELECT AND RESIDUAL OFFSET
  logic               d1_valid;
  logic               d1_last;
  logic               d1_keep;
  logic signed [22:0] d1_sum;
  logic signed [8:0]  d1_residual;
  logic signed [15:0] d1_rm;
  logic [31:0]        d1_bias;
  logic [15:0]        d1_mult;
  logic [5:0]         d1_shift;

  always_ff @(posedge clk) begin
    if (!rst_n || block_start)
      d1_valid <= 1'b0;
    else
      d1_valid <= drain_read;
  end

  always_ff @(posedge clk) begin
    d1_last     <= channel == 5'd31;
    d1_keep     <= {1'b0, channel} < cout;
    d1_sum      <= hold[channel];
    d1_residual <= 9'($signed(residual_value)) - 9'($signed(zp_in));
    d1_rm       <= rm[channel];
    d1_bias     <= bias[channel];
    d1_mult     <= mult[channel];
    d1_shift    <= shift[channel];
  end

  // D2: RESIDUAL PRODUCT
  logic               d2_valid;
  logic               d2_last;
  logic               d2_keep;
  logic signed [22:0] d2_sum;
  logic signed [24:0] d2_term;
  logic [31:0]        d2_bias;
  logic [15:0]        d2_mult;
  logic [5:0]         d2_shift;

  always_ff @(posedge clk) begin
    if (!rst_n || block_start)
      d2_valid <= 1'b0;
    else
      d2_valid <= d1_valid;
  end

  always_ff @(posedge clk) begin
    d2_last  <= d1_last;
    d2_keep  <= d1_keep;
    d2_sum   <= d1_sum;
    d2_term  <= d1_residual * d1_rm;
    d2_bias  <= d1_bias;
    d2_mult  <= d1_mult;
    d2_shift <= d1_shift;
  end

  // D3: RESIDUAL ADD
  logic        d3_valid;
  logic        d3_last;
  logic        d3_keep;
  logic [31:0] d3_acc;
  logic [31:0] d3_bias;
  logic [15:0] d3_mult;
  logic [5:0]  d3_shift;

  always_ff @(posedge clk) begin
    if (!rst_n || block_start)
      d3_valid <= 1'b0;
    else
      d3_valid <= d2_valid;
  end

  always_ff @(posedge clk) begin
    d3_last  <= d2_last;
    d3_keep  <= d2_keep;
    d3_acc   <= 32'(d2_sum) + 32'(d2_term);
    d3_bias  <= d2_bias;
    d3_mult  <= d2_mult;
    d3_shift <= d2_shift;
  end

  // REQUANTIZER
  logic       rq_valid;
  logic       rq_last;
  logic       rq_keep;
  logic [7:0] rq_value;

  ire_requant #(
    .TAG_WIDTH (2)
  ) u_requant (
    .clk        (clk),
    .in_valid   (d3_valid),
    .in_tag     ({d3_last, d3_keep}),
    .acc        (d3_acc),
    .bias       (d3_bias),
    .mult       (d3_mult),
    .shift      (d3_shift),
    .zero_point (zp_out),
    .clamp_lo   (lo_p),
    .clamp_hi   (hi_p),
    .out_valid  (rq_valid),
    .out_tag    ({rq_last, rq_keep}),
    .out_value  (rq_value)
  );

  // RESULT ASSEMBLY
  // Channels shift in from the top byte, so channel 0 lands in byte 0
  // after the 32nd value. Channels at or above Cout are sent as zero.
  logic result_clk;

  ire_clock_gate u_result_gate (
    .clk       (clk),
    .enable    (rq_valid),
    .scan_en   (scan_en),
    .gated_clk (result_clk)
  );

  always_ff @(posedge result_clk) begin
    res_data <= {rq_keep ? rq_value : 8'd0, res_data[255:8]};
  end

  // The requantizer has no reset. A result is sent only while a drain is
  // outstanding, so a value still in its pipeline at a reset is never sent.
  logic [1:0] in_flight;

  always_ff @(posedge clk) begin
    if (!rst_n || block_start) begin
      in_flight <= '0;
      res_valid <= 1'b0;
    end else begin
      in_flight <= in_flight + 2'(drain_start) - 2'(res_valid);
      res_valid <= rq_valid & rq_last & (in_flight != 2'd0);
    end
  end

endmodule
