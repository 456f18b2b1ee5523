// One project MAC lane: a 9x8 signed multiply, then a 23-bit accumulate.
module ire_project_lane (
  input  logic               clk,
  input  logic               first,        // first channel of a pixel
  input  logic signed [8:0]  activation,   // zero between tokens
  input  logic signed [7:0]  weight,
  output logic signed [22:0] sum
);

  // The activation is a difference of two 8-bit values, so a product fits
  // 16 bits, and 128 of them stay below 2^22. The lane runs every cycle and
  // a gap adds zero.

  // MULTIPLY
  logic signed [15:0] product;

  always_ff @(posedge clk) begin
    product <= 16'(activation * weight);
  end

  // ACCUMULATE
  logic signed [22:0] base;

  assign base = first ? 23'sd0 : sum;

  always_ff @(posedge clk) begin
    sum <= base + 23'(product);
  end

endmodule
