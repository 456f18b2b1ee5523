// Broadcast of parameters and window commands to the four slices, under one credit per slice.
module ire_broadcast (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              block_start,
  input  logic [7:0]        width_tiles,
  input  logic [7:0]        height_tiles,
  input  logic              tile_filled,
  input  logic              param_valid,
  input  logic [1:0]        param_slice,
  input  logic [2:0]        param_kind,
  input  logic [7:0]        param_addr,
  input  logic [127:0]      param_data,
  input  logic [3:0]        st_credit,
  input  logic [2:0][127:0] slot_read_data,
  output logic [2:0]        slot_read,
  output logic [7:0]        read_address,
  output logic              tile_sent,
  output logic [3:0]        bc_valid,
  (* keep *)
  output logic [3:0][2:0]   bc_kind,          // one copy of each channel flop per slice
  (* keep *)
  output logic [3:0][7:0]   bc_addr,
  (* keep *)
  output logic [3:0][127:0] bc_data
);

  localparam logic [2:0] KIND_TILE = 3'd3;
  localparam logic [2:0] KIND_PXL  = 3'd4;
  localparam logic [2:0] KIND_PXH  = 3'd5;
  localparam logic [2:0] KIND_PAD  = 3'd6;
  localparam logic [2:0] KIND_TEND = 3'd7;

  typedef enum logic [1:0] {
    SEND_TILE,
    SEND_POSITION,
    SEND_HIGH,
    SEND_END
  } state_t;

  // CREDITS
  logic [3:0] credit;
  logic [3:0] credit_return;
  logic       all_credit;
  logic       spend;

  assign all_credit = &credit;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 4'd0;
    end else begin
      credit_return <= st_credit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || block_start) begin
      credit <= 4'b1111;
    end else begin
      credit <= (credit & ~{4{spend}}) | credit_return;
    end
  end

  // WINDOW POSITION
  state_t     state;
  logic [1:0] tiles_ready;
  logic [7:0] tx;
  logic [7:0] ty;
  logic [1:0] slot;
  logic [3:0] row;
  logic [3:0] col;
  logic [6:0] beat;

  // Image edges of the current tile
  logic       pad_top;
  logic       pad_bottom;
  logic       pad_left;
  logic       pad_right;

  logic [3:0] first_col;
  logic       outside;
  logic       last_position;

  assign first_col     = pad_left ? 4'd0 : 4'd2;
  assign outside       = ((row == 4'd0) & pad_top)
                       | ((row == 4'd9) & pad_bottom)
                       | ((col == 4'd0) & pad_left)
                       | ((col == 4'd9) & pad_right);
  assign last_position = (row == 4'd9) & (col == 4'd9);

  // COMMAND ISSUE
  logic       issue;
  logic [2:0] issue_kind;
  logic [7:0] issue_addr;
  logic       issue_read;
  logic       advance;

  always_comb begin
    issue      = 1'b0;
    issue_kind = KIND_TILE;
    issue_addr = {row, col};
    issue_read = 1'b0;
    spend      = 1'b0;
    advance    = 1'b0;
    case (state)
      SEND_TILE: begin
        issue_addr = {7'd0, !pad_left};
        if (tiles_ready != 2'd0 && all_credit) begin
          issue = 1'b1;
          spend = 1'b1;
        end
      end
      SEND_POSITION: begin
        issue_kind = outside ? KIND_PAD : KIND_PXL;
        issue_read = !outside & all_credit;
        if (all_credit) begin
          issue   = 1'b1;
          spend   = 1'b1;
          advance = outside;
        end
      end
      SEND_HIGH: begin
        issue_kind = KIND_PXH;
        issue_read = 1'b1;
        issue      = 1'b1;
        advance    = 1'b1;
      end
      default: begin
        issue_kind = KIND_TEND;
        issue_addr = 8'd0;
        if (all_credit) begin
          issue = 1'b1;
          spend = 1'b1;
        end
      end
    endcase
  end

  assign tile_sent    = (state == SEND_END) & issue;
  assign read_address = {beat, (state == SEND_HIGH)};

  always_comb begin
    slot_read = 3'd0;
    case (slot)
      2'd0:    slot_read[0] = issue_read;
      2'd1:    slot_read[1] = issue_read;
      default: slot_read[2] = issue_read;
    endcase
  end

  // NEXT TILE
  // The shape is static during a block, and tx and ty move only at the end
  // of a tile, at least a hundred cycles apart. So the comparisons that pick
  // the next tile and its image edges are registered a cycle after each move.
  logic [7:0] last_tx;
  logic [7:0] last_ty;
  logic       row_end;
  logic       tx_plus_one_last;
  logic       tx_plus_one_zero;
  logic       ty_last;
  logic       ty_plus_one_last;
  logic       ty_zero;
  logic       ty_plus_one_zero;
  logic       last_tx_zero;

  always_ff @(posedge clk) begin
    last_tx          <= width_tiles - 8'd1;
    last_ty          <= height_tiles - 8'd1;
    row_end          <= (tx == last_tx);
    tx_plus_one_last <= (tx + 8'd1 == last_tx);
    tx_plus_one_zero <= (tx == 8'hff);
    ty_last          <= (ty == last_ty);
    ty_plus_one_last <= (ty + 8'd1 == last_ty);
    ty_zero          <= (ty == 8'd0);
    ty_plus_one_zero <= (ty == 8'hff);
    last_tx_zero     <= (last_tx == 8'd0);
  end

  logic [7:0] tx_next;
  logic [7:0] ty_next;
  logic       next_top;
  logic       next_bottom;
  logic       next_left;
  logic       next_right;

  always_comb begin
    if (row_end) begin
      tx_next     = 8'd0;
      ty_next     = ty + 8'd1;
      next_top    = ty_plus_one_zero;
      next_bottom = ty_plus_one_last;
      next_left   = 1'b1;
      next_right  = last_tx_zero;
    end else begin
      tx_next     = tx + 8'd1;
      ty_next     = ty;
      next_top    = ty_zero;
      next_bottom = ty_last;
      next_left   = tx_plus_one_zero;
      next_right  = tx_plus_one_last;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || block_start) begin
      state       <= SEND_TILE;
      tiles_ready <= 2'd0;
      tx          <= 8'd0;
      ty          <= 8'd0;
      slot        <= 2'd0;
      pad_top     <= 1'b1;
      pad_bottom  <= (height_tiles == 8'd1);
      pad_left    <= 1'b1;
      pad_right   <= (width_tiles == 8'd1);
    end else begin
      tiles_ready <= tiles_ready + {1'b0, tile_filled} - {1'b0, tile_sent};
      case (state)
        SEND_TILE: begin
          if (issue)
            state <= SEND_POSITION;
        end
        SEND_POSITION: begin
          if (issue && !outside)
            state <= SEND_HIGH;
          else if (issue && last_position)
            state <= SEND_END;
        end
        SEND_HIGH: begin
          if (last_position)
            state <= SEND_END;
          else
            state <= SEND_POSITION;
        end
        default: begin
          if (issue) begin
            state      <= SEND_TILE;
            slot       <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
            tx         <= tx_next;
            ty         <= ty_next;
            pad_top    <= next_top;
            pad_bottom <= next_bottom;
            pad_left   <= next_left;
            pad_right  <= next_right;
          end
        end
      endcase
    end
  end

  // Window beat 10 * row + col, kept as a running count.
  always_ff @(posedge clk) begin
    if (state == SEND_TILE) begin
      row  <= 4'd0;
      col  <= first_col;
      beat <= {3'd0, first_col};
    end else if (advance) begin
      if (col == 4'd9) begin
        row  <= row + 4'd1;
        col  <= first_col;
        beat <= beat + 7'd1 + {3'd0, first_col};
      end else begin
        col  <= col + 4'd1;
        beat <= beat + 7'd1;
      end
    end
  end

  // BUFFER READ STAGE
  logic       read_valid;
  logic [2:0] read_kind;
  logic [7:0] read_addr;
  logic       read_pixel;
  logic [1:0] read_slot;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= issue;
    end
  end

  always_ff @(posedge clk) begin
    read_kind <= issue_kind;
    read_addr <= issue_addr;
    read_pixel <= issue_read;
    read_slot <= slot;
  end

  // BUFFER REGISTER
  // Parameters come only before the first window command, so the two sources
  // never meet here.
  logic         stage_valid;
  logic [3:0]   stage_target;
  logic [2:0]   stage_kind;
  logic [7:0]   stage_addr;
  logic [127:0] stage_data;
  logic [127:0] buffer_data;

  assign buffer_data = (read_slot == 2'd0) ? slot_read_data[0]
                     : (read_slot == 2'd1) ? slot_read_data[1]
                     : slot_read_data[2];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= param_valid | read_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (param_valid) begin
      stage_target <= 4'b0001 << param_slice;
      stage_kind   <= param_kind;
      stage_addr   <= param_addr;
      stage_data   <= param_data;
    end else if (read_valid) begin
      stage_target <= 4'b1111;
      stage_kind   <= read_kind;
      stage_addr   <= read_addr;
      if (read_pixel)
        stage_data <= buffer_data;
    end
  end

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

  always @(posedge clk) begin
    if (reset_seen && rst_n)
      assert (!(param_valid && read_valid))
        else $error("parameter transfer met a window command at the broadcast register");
  end

  // SLICE CHANNELS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bc_valid <= 4'd0;
    end else begin
      bc_valid <= stage_target & {4{stage_valid}};
    end
  end

  always_ff @(posedge clk) begin
    for (int s = 0; s < 4; s++) begin
      bc_kind[s] <= stage_kind;
      bc_addr[s] <= stage_addr;
      bc_data[s] <= stage_data;
    end
  end

endmodule
