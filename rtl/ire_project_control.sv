// Token sequencer and control pipeline of the project array.
module ire_project_control (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       block_start,
  input  logic [4:0] local_last,        // Ce/4 - 1
  input  logic       row_ready,         // staging holds the row of the next token
  input  logic       hold_ready,        // holding register free by the next dump
  output logic [3:0] next_row,

  // c0
  output logic       stage_read,
  output logic [1:0] stage_bank,
  output logic [7:0] stage_address,

  // c1
  output logic       weight_read,
  output logic [6:0] weight_channel,

  // c2
  output logic       select,
  output logic [2:0] select_byte,

  // c4, c5
  output logic       accumulate_first,
  output logic       dump,

  output logic       row_release
);

  logic [1:0] group_last;

  assign group_last = local_last[4:3];

  // NEXT TOKEN
  logic [2:0] next_column;
  logic [1:0] next_bank;
  logic [4:0] next_local;
  logic [6:0] next_channel;
  logic       bank_end;
  logic       pixel_end;
  logic       issue;

  assign bank_end  = next_local == local_last;
  assign pixel_end = bank_end & (next_bank == 2'd3);

  // The last token of a pixel waits until its dump cannot overwrite a pixel
  // still being drained. Every other token needs only its staging row.
  assign issue = row_ready & (hold_ready | ~pixel_end);

  always_ff @(posedge clk) begin
    if (!rst_n || block_start) begin
      next_column  <= '0;
      next_row     <= '0;
      next_bank    <= '0;
      next_local   <= '0;
      next_channel <= '0;
    end else if (issue) begin
      if (bank_end) begin
        next_local <= '0;
        next_bank  <= next_bank + 2'd1;
      end else begin
        next_local <= next_local + 5'd1;
      end
      if (pixel_end) begin
        next_channel <= '0;
        next_column  <= next_column + 3'd1;
        if (next_column == 3'd7)
          next_row <= next_row + 4'd1;
      end else begin
        next_channel <= next_channel + 7'd1;
      end
    end
  end

  // TOKEN PIPELINE
  // Valid, first and last travel as qualified flags; the other fields are
  // only looked at while their stage is valid.
  logic       c0_valid;
  logic       c0_release;
  logic [6:0] c0_channel;
  logic [2:0] c0_byte;
  logic [2:0] c1_byte;
  logic [4:0] first_pipe;               // c0 to c4
  logic [4:0] last_pipe;                // c0 to c4

  always_ff @(posedge clk) begin
    if (!rst_n || block_start) begin
      c0_valid    <= 1'b0;
      stage_read  <= 1'b0;
      weight_read <= 1'b0;
      select      <= 1'b0;
      first_pipe  <= '0;
      last_pipe   <= '0;
      dump        <= 1'b0;
      row_release <= 1'b0;
    end else begin
      c0_valid    <= issue;
      stage_read  <= issue & (next_local[2:0] == 3'd0);
      weight_read <= c0_valid;
      select      <= weight_read;
      first_pipe  <= {first_pipe[3:0], issue & (next_channel == 7'd0)};
      last_pipe   <= {last_pipe[3:0], issue & pixel_end};
      dump        <= last_pipe[4];
      row_release <= c0_valid & c0_release;
    end
  end

  assign accumulate_first = first_pipe[4];

  // C0: STAGING READ
  always_ff @(posedge clk) begin
    stage_bank    <= next_bank;
    stage_address <= {next_row[2:0], next_column, next_local[4:3]};
    c0_release    <= (next_bank == 2'd3) & (next_column == 3'd7) & (next_local == {group_last, 3'd0});
    c0_channel    <= next_channel;
    c0_byte       <= next_local[2:0];
  end

  // C1: WEIGHT READ, C2: ACTIVATION SELECT
  always_ff @(posedge clk) begin
    weight_channel <= c0_channel;
    c1_byte        <= c0_byte;
    select_byte    <= c1_byte;
  end

endmodule
