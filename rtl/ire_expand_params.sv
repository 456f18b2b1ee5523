// Expand bias, multiplier and shift in the spare words of the halo cache.
module ire_expand_params (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic        load,
  input  logic [4:0]  load_channel,
  input  logic [53:0] load_data,
  input  logic        fetch,              // bias, mult and shift follow two cycles later
  input  logic [4:0]  fetch_channel,
  output logic [31:0] bias,
  output logic [15:0] mult,
  output logic [5:0]  shift,
  input  logic        halo_write,
  input  logic [6:0]  halo_write_address,
  input  logic [63:0] halo_write_data,
  input  logic        halo_read,
  input  logic [6:0]  halo_read_address,
  output logic        cache_write,
  output logic [6:0]  cache_write_address,
  output logic [63:0] cache_write_data,
  output logic        cache_read,
  output logic [6:0]  cache_read_address,
  input  logic [53:0] cache_read_data     // parameter bits of the word
);

  // Local channel l sits at word 80 + l, above the 80 halo words.
  localparam logic [6:0] PARAM_BASE = 7'd80;

  // CACHE PORTS
  // Parameter writes end before the first TILE, and the halo copy of a TILE
  // starts only after every expand word of the previous tile has been
  // written, so neither port is ever requested twice in one cycle.
  assign cache_write         = load | halo_write;
  assign cache_write_address = load ? PARAM_BASE + {2'd0, load_channel} : halo_write_address;
  assign cache_write_data    = load ? {10'd0, load_data} : halo_write_data;
  assign cache_read          = fetch | halo_read;
  assign cache_read_address  = fetch ? PARAM_BASE + {2'd0, fetch_channel} : halo_read_address;

  // reset_n comes through flops without reset, which can read high over random
  // state at power-up. The checks start once reset_n has been low on four edges
  // in a row, the shortest reset.
  bit [1:0] reset_edges = '0;
  bit       reset_seen  = 1'b0;

  always @(posedge clk) begin
    reset_edges <= reset_n ? 2'd0 : reset_edges + 2'd1;
    if (!reset_n && reset_edges == 2'd3)
      reset_seen <= 1'b1;
  end

  always_ff @(posedge clk) begin
    if (reset_seen && reset_n) begin
      assert (!(load && halo_write))
        else $error("ire_expand_params: parameter and halo writes in one cycle");
      assert (!(fetch && halo_read))
        else $error("ire_expand_params: parameter and halo reads in one cycle");
    end
  end

  // PARAMETER REGISTER
  logic        fetched;
  logic        word_clk;
  logic [53:0] word;

  always_ff @(posedge clk) begin
    if (!reset_n)
      fetched <= 1'b0;
    else
      fetched <= fetch;
  end

  ire_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (fetched),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= cache_read_data;
  end

  assign bias  = word[31:0];
  assign mult  = word[47:32];
  assign shift = word[53:48];

endmodule
