// Two-pixel residual buffer, filled under credit and read one channel at a time.
module ire_residual (
  input  logic         clk,
  input  logic         scan_en,
  input  logic         rst_n,
  input  logic         block_start,

  // residual transfers, registered
  input  logic         rs_valid,
  input  logic [127:0] rs_data,

  // drain
  input  logic [4:0]   channel,
  input  logic         release_pixel,   // last channel of the pixel read
  output logic         pixel_ready,
  output logic [7:0]   value,

  output logic         credit
);

  // POINTERS
  logic       write_entry;
  logic       write_half;
  logic       read_entry;
  logic [1:0] count;

  always_ff @(posedge clk) begin
    if (!rst_n || block_start) begin
      write_entry <= 1'b0;
      write_half  <= 1'b0;
      read_entry  <= 1'b0;
      count       <= '0;
      credit      <= 1'b0;
    end else begin
      if (rs_valid) begin
        write_half <= ~write_half;
        if (write_half)
          write_entry <= ~write_entry;
      end
      if (release_pixel)
        read_entry <= ~read_entry;
      count  <= count + 2'(rs_valid & write_half) - 2'(release_pixel);
      credit <= release_pixel;
    end
  end

  assign pixel_ready = count != 2'd0;

  // STORAGE
  logic [3:0][127:0] half_data;         // entry 0 low, entry 0 high, entry 1 low, entry 1 high

  for (genvar n = 0; n < 4; n++) begin : g_half
    logic         half_clk;
    logic [127:0] stored;

    ire_clock_gate u_half_gate (
      .clk       (clk),
      .enable    (rs_valid & ({write_entry, write_half} == n[1:0])),
      .scan_en   (scan_en),
      .gated_clk (half_clk)
    );

    always_ff @(posedge half_clk) begin
      stored <= rs_data;
    end

    assign half_data[n] = stored;
  end

  logic [255:0] read_pixel;

  assign read_pixel = {half_data[{read_entry, 1'b1}], half_data[{read_entry, 1'b0}]};

  assign value = read_pixel[8*channel +: 8];

endmodule
