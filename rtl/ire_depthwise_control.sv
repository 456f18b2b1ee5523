// Depthwise sequencer: window fetch, output order and row credits.
module ire_depthwise_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        block_start,
  input  logic [2:0]  groups,             // Ce/32
  input  logic        row_release,
  input  logic [1:0]  slot_full,
  output logic        tile_done,
  output logic        tile_slot,
  output logic        read_request,
  output logic [3:0]  read_banks,
  output logic [31:0] read_address,       // eight bits per bank
  input  logic        read_grant,
  input  logic [2:0]  window_columns,
  output logic        row_start,
  output logic [1:0]  row_base,
  output logic [1:0]  fetch_slot,
  output logic        column_release,
  output logic        step_valid,
  output logic [1:0]  step_base,
  output logic [2:0]  step_channel,
  output logic [1:0]  step_group
);

  logic [1:0] group_last;

  assign group_last = 2'(groups - 3'd1);

  // OUTPUT ORDER
  // Channel group, output row, output column, then the eight channels of the group.
  logic       tile_active;
  logic       row_active;
  logic [1:0] group;
  logic [2:0] out_row;
  logic [2:0] out_column;
  logic [2:0] channel;
  logic [3:0] fetch_column;
  logic [3:0] credits;
  logic       credit_take;
  logic       column_arriving;
  logic       row_end;
  logic       tile_end;
  logic       row_open;
  logic [1:0] next_group;

  // A step may issue while its third column is being captured, because the
  // taps are selected one cycle after the step.
  assign step_valid     = row_active && window_columns + 3'(column_arriving) >= 3'd3;
  assign column_release = step_valid && channel == 3'd7;
  assign row_end        = column_release && out_column == 3'd7;
  assign tile_end       = row_end && out_row == 3'd7 && group == group_last;
  assign tile_done      = tile_end;

  // The next row starts in the cycle the previous one ends, if it has its credit.
  assign row_open    = tile_active && (!row_active || (row_end && !tile_end));
  assign next_group  = row_active && out_row == 3'd7 ? group + 2'd1 : group;
  assign row_start   = row_open && (next_group != '0 || credits != '0);
  assign credit_take = row_start && next_group == '0;

  always_ff @(posedge clk) begin
    if (!reset_n || block_start) begin
      tile_active <= 1'b0;
      row_active  <= 1'b0;
      tile_slot   <= 1'b0;
      group       <= '0;
      out_row     <= '0;
    end else begin
      if (!tile_active && slot_full[tile_slot]) begin
        tile_active <= 1'b1;
        group       <= '0;
        out_row     <= '0;
      end
      if (row_end) begin
        out_row <= out_row + 3'd1;
        if (out_row == 3'd7)
          group <= group + 2'd1;
      end
      if (row_start)
        row_active <= 1'b1;
      else if (row_end)
        row_active <= 1'b0;
      if (tile_end) begin
        tile_active <= 1'b0;
        tile_slot   <= !tile_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n)
      column_arriving <= 1'b0;
    else
      column_arriving <= read_grant;
  end

  always_ff @(posedge clk) begin
    if (!reset_n || row_start) begin
      out_column   <= '0;
      channel      <= '0;
      fetch_column <= '0;
    end else begin
      if (step_valid) begin
        channel <= channel + 3'd1;
        if (channel == 3'd7)
          out_column <= out_column + 3'd1;
      end
      if (read_grant)
        fetch_column <= fetch_column + 4'd1;
    end
  end

  assign step_base    = out_column[1:0];
  assign step_channel = channel;
  assign step_group   = group;

  // ROW CREDITS
  always_ff @(posedge clk) begin
    if (!reset_n || block_start) begin
      credits <= 4'd8;
    end else begin
      case ({row_release, credit_take})
        2'b10:   credits <= credits + 4'd1;
        2'b01:   credits <= credits - 4'd1;
        default: credits <= credits;
      endcase
    end
  end

  // WINDOW FETCH
  // Column c of the window is held in slot c mod 4. A fetch needs a slot that
  // no output column still uses, so at most four columns are claimed.
  logic [3:0] claimed_columns;

  assign claimed_columns = fetch_column - {1'b0, out_column};
  assign read_request    = row_active && fetch_column != 4'd10 && claimed_columns < 4'd4;
  assign row_base        = out_row[1:0];
  assign fetch_slot      = fetch_column[1:0];

  // Window rows y, y+1 and y+2 sit in three different banks.
  for (genvar n = 0; n < 4; n++) begin : g_bank
    logic [1:0] offset;
    logic [1:0] quarter;

    assign offset  = 2'(n) - out_row[1:0];
    assign quarter = 2'(({1'b0, out_row} + {2'd0, offset}) >> 2);

    assign read_banks[n]          = offset != 2'd3;
    assign read_address[8*n +: 8] = {tile_slot,
                                     {quarter, 5'd0}
                                     + {2'd0, quarter, 3'd0}
                                     + {1'b0, fetch_column, group}};
  end

endmodule
