// Depthwise window band: three rows by four columns of bank words and the tap select.
module ire_window_buffer (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        scan_en,
  input  logic [7:0]  zp_e,
  input  logic        row_start,
  input  logic        fetch,              // window read granted this cycle
  input  logic [1:0]  fetch_slot,
  input  logic [1:0]  row_base,           // bank of the top window row
  input  logic [63:0] bank_data [4],
  input  logic        column_release,
  output logic [2:0]  window_columns,
  input  logic [1:0]  select_base,        // slot of the left tap column
  input  logic [2:0]  select_channel,
  output logic [80:0] tap_values          // nine taps of e - zp_e, tap 3i+j at [9t +: 9]
);

  // COLUMN LOAD
  logic       capture;
  logic [1:0] capture_slot;
  logic [1:0] capture_base;

  always_ff @(posedge clk) begin
    if (!reset_n)
      capture <= 1'b0;
    else
      capture <= fetch;
  end

  always_ff @(posedge clk) begin
    capture_slot <= fetch_slot;
    capture_base <= row_base;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || row_start)
      window_columns <= '0;
    else
      window_columns <= window_columns + 3'(capture) - 3'(column_release);
  end

  // The band registers are the output registers of the bank reads.
  logic [63:0] words [4][3];

  for (genvar s = 0; s < 4; s++) begin : g_slot
    logic slot_clk;

    ire_clock_gate u_gate (
      .clk       (clk),
      .enable    (capture && capture_slot == 2'(s)),
      .scan_en   (scan_en),
      .gated_clk (slot_clk)
    );

    for (genvar i = 0; i < 3; i++) begin : g_row
      logic [63:0] word;

      always_ff @(posedge slot_clk) begin
        word <= bank_data[2'(capture_base + 2'(i))];
      end

      assign words[s][i] = word;
    end
  end

  // TAP SELECT
  logic [7:0] channel_bytes [4][3];
  logic [8:0] taps [9];

  for (genvar s = 0; s < 4; s++) begin : g_byte_slot
    for (genvar i = 0; i < 3; i++) begin : g_byte_row
      assign channel_bytes[s][i] = words[s][i][8*select_channel +: 8];
    end
  end

  for (genvar i = 0; i < 3; i++) begin : g_tap_row
    for (genvar j = 0; j < 3; j++) begin : g_tap_column
      logic [7:0] tap_byte;

      assign tap_byte       = channel_bytes[2'(select_base + 2'(j))][i];
      assign taps[3*i + j]  = {tap_byte[7], tap_byte} - {zp_e[7], zp_e};
    end
  end

  always_ff @(posedge clk) begin
    for (int t = 0; t < 9; t++)
      tap_values[9*t +: 9] <= taps[t];
  end

endmodule
