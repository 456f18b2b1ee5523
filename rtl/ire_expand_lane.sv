// Expand MAC lane: one product, one accumulator and one held pass result.
module ire_expand_lane (
  input  logic              clk,
  input  logic              hold_clk,
  input  logic signed [8:0] value,
  input  logic signed [7:0] weight,
  input  logic              first,       // product register holds the first product of a pass
  output logic [20:0]       hold_sum
);

  // A product of x - zp_in and a weight is at most 255 * 128 in magnitude, and
  // 32 of them fit in 21 bits. The bias is added modulo 2^32 in the
  // requantizer, so the result is exact.
  logic signed [15:0] product;
  logic signed [20:0] accumulator;
  logic signed [20:0] sum;

  always_ff @(posedge clk) begin
    product <= value * weight;
  end

  assign sum = (first ? 21'sd0 : accumulator) + 21'(product);

  always_ff @(posedge clk) begin
    accumulator <= sum;
  end

  always_ff @(posedge hold_clk) begin
    hold_sum <= sum;
  end

endmodule
