// Project weight port, activation select and the 32 MAC lanes.
module ire_project_array (
  input  logic                  clk,
  input  logic                  scan_en,
  input  logic [7:0]            zp_d,

  // weight load
  input  logic                  load,
  input  logic                  load_half,
  input  logic [6:0]            load_channel,
  input  logic [127:0]          load_data,

  // control pipeline
  input  logic                  weight_read,       // c1
  input  logic [6:0]            weight_channel,
  input  logic                  select,            // c2
  input  logic [2:0]            select_byte,
  input  logic                  accumulate_first,  // c4

  // staging word, registered
  input  logic [63:0]           stage_word,

  // weight macros
  output logic [1:0]            weight_enable,
  output logic [1:0]            weight_write,
  output logic [1:0][7:0]       weight_address,
  output logic [127:0]          weight_write_data,
  input  logic [1:0][127:0]     weight_read_data,

  output logic [31:0][22:0]     sums
);

  // WEIGHT PORT
  // Weights are loaded before the first tile of a block, so a load never
  // meets a read. The load still takes the port if both are requested.
  for (genvar h = 0; h < 2; h++) begin : g_weight_port
    assign weight_write[h]   = load & (load_half == h[0]);
    assign weight_enable[h]  = weight_write[h] | weight_read;
    assign weight_address[h] = weight_write[h] ? {1'b0, load_channel} : {1'b0, weight_channel};
  end

  assign weight_write_data = load_data;

  // WEIGHT CAPTURE
  // The select stage is the cycle after the weight read.
  logic         weight_clk;
  logic [255:0] weight_word;

  ire_clock_gate u_weight_gate (
    .clk       (clk),
    .enable    (select),
    .scan_en   (scan_en),
    .gated_clk (weight_clk)
  );

  always_ff @(posedge weight_clk) begin
    weight_word <= {weight_read_data[1], weight_read_data[0]};
  end

  // ACTIVATION SELECT
  logic signed [7:0] selected;
  logic signed [8:0] activation;

  assign selected = stage_word[8*select_byte +: 8];

  always_ff @(posedge clk) begin
    if (select)
      activation <= 9'(selected) - 9'($signed(zp_d));
    else
      activation <= '0;
  end

  // LANES
  for (genvar o = 0; o < 32; o++) begin : g_lane
    ire_project_lane u_lane (
      .clk        (clk),
      .first      (accumulate_first),
      .activation (activation),
      .weight     (weight_word[8*o +: 8]),
      .sum        (sums[o])
    );
  end

endmodule
