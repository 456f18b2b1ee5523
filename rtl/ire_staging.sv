// Staging bank control: depthwise word writes, row tracking and the array read.
module ire_staging (
  input  logic                 clk,
  input  logic                 scan_en,
  input  logic                 rst_n,
  input  logic                 block_start,
  input  logic [1:0]           group_last,   // Ce/32 - 1

  // depthwise words, registered
  input  logic [3:0]           dw_valid,
  input  logic [3:0][63:0]     dw_data,

  // array read
  input  logic                 read,
  input  logic [1:0]           read_bank,
  input  logic [7:0]           read_address,
  input  logic [3:0]           next_row,
  output logic                 row_ready,
  output logic [63:0]          word,

  // staging macros
  output logic [3:0]           bank_enable,
  output logic [3:0]           bank_write,
  output logic [3:0][7:0]      bank_address,
  output logic [3:0][63:0]     bank_write_data,
  input  logic [3:0][63:0]     bank_read_data
);

  // rst_n comes through flops without reset, which can read high over random
  // state at power-up. The checks start once rst_n has been low on four
  // edges in a row, the shortest reset.
  bit [1:0] reset_edges = '0;
  bit       reset_seen  = 1'b0;

  always @(posedge clk) begin
    reset_edges <= rst_n ? 2'd0 : reset_edges + 2'd1;
    if (!rst_n && reset_edges == 2'd3)
      reset_seen <= 1'b1;
  end

  // WRITE PATH PER SLICE
  logic [3:0]       bank_read;
  logic [3:0]       pending;
  logic [3:0]       write_request;
  logic [3:0]       row_done_ahead;
  logic [3:0][63:0] pending_data;
  logic [2:0]       write_column [4];
  logic [2:0]       write_row    [4];
  logic [1:0]       write_group  [4];
  logic [3:0]       rows_done    [4];   // completed pixel rows, modulo 16

  for (genvar s = 0; s < 4; s++) begin : g_slice

    // An array read takes the bank. A word that meets it waits one cycle
    // in the pending register, and cannot meet a second read because a
    // bank is read at most once every eight cycles.
    assign bank_read[s]       = read & (read_bank == s[1:0]);
    assign write_request[s]   = pending[s] | dw_valid[s];
    assign bank_write[s]      = write_request[s] & ~bank_read[s];
    assign bank_enable[s]     = bank_read[s] | bank_write[s];
    assign bank_address[s]    = bank_read[s] ? read_address : {write_row[s], write_column[s], write_group[s]};
    assign bank_write_data[s] = pending[s] ? pending_data[s] : dw_data[s];

    always_ff @(posedge clk) begin
      if (!rst_n || block_start)
        pending[s] <= 1'b0;
      else
        pending[s] <= write_request[s] & bank_read[s];
    end

    logic        pending_clk;
    logic [63:0] pending_word;

    ire_clock_gate u_pending_gate (
      .clk       (clk),
      .enable    (dw_valid[s]),
      .scan_en   (scan_en),
      .gated_clk (pending_clk)
    );

    always_ff @(posedge pending_clk) begin
      pending_word <= dw_data[s];
    end

    assign pending_data[s] = pending_word;

    // Words arrive in the order group, row, column.
    always_ff @(posedge clk) begin
      if (!rst_n || block_start) begin
        write_column[s] <= '0;
        write_row[s]    <= '0;
        write_group[s]  <= '0;
        rows_done[s]    <= '0;
      end else if (bank_write[s]) begin
        write_column[s] <= write_column[s] + 3'd1;
        if (write_column[s] == 3'd7) begin
          write_row[s] <= write_row[s] + 3'd1;
          if (write_group[s] == group_last)
            rows_done[s] <= rows_done[s] + 4'd1;
          if (write_row[s] == 3'd7)
            write_group[s] <= (write_group[s] == group_last) ? 2'd0 : write_group[s] + 2'd1;
        end
      end
    end

    // Words come at most one every eight cycles, so a waiting word is
    // always written before the next one arrives.
    always_ff @(posedge clk) begin
      if (reset_seen && rst_n && !block_start) begin
        assert (!(pending[s] && (dw_valid[s] || bank_read[s])))
          else $error("staging bank %0d: a waiting word met another word or a second read", s);
      end
    end

    // A slice runs at most eight rows ahead of the array, so a 4-bit row
    // count compares without ambiguity.
    assign row_done_ahead[s] = rows_done[s] != next_row;

  end

  assign row_ready = &row_done_ahead;

  // READ CAPTURE
  logic       read_q;
  logic [1:0] read_bank_q;

  always_ff @(posedge clk) begin
    if (!rst_n)
      read_q <= 1'b0;
    else
      read_q <= read;
  end

  always_ff @(posedge clk) begin
    read_bank_q <= read_bank;
  end

  logic word_clk;

  ire_clock_gate u_word_gate (
    .clk       (clk),
    .enable    (read_q),
    .scan_en   (scan_en),
    .gated_clk (word_clk)
  );

  always_ff @(posedge word_clk) begin
    word <= bank_read_data[read_bank_q];
  end

endmodule
