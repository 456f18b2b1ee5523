// Fill sequencer: expand issue, padding and halo copy into the tile banks.
module ire_fill_control (
  input  logic        clk,
  input  logic        reset_n,
  input  logic        block_start,
  input  logic [5:0]  cin,
  input  logic [2:0]  groups,             // Ce/32
  input  logic [7:0]  zp_e,
  input  logic        command_valid,
  input  logic [2:0]  command_kind,
  input  logic [7:0]  command_addr,
  output logic        take,
  output logic        pixel_load,
  output logic        issue_valid,
  output logic        issue_first,
  output logic        issue_last,
  output logic [4:0]  issue_channel,
  output logic [6:0]  issue_address,
  output logic [9:0]  issue_position,     // {row, column, group}
  input  logic        word_valid,
  input  logic [63:0] word_data,
  input  logic [9:0]  word_position,
  output logic        halo_read,
  output logic [6:0]  halo_read_address,
  input  logic [63:0] halo_read_data,
  output logic        halo_write,
  output logic [6:0]  halo_write_address,
  output logic        fill_valid,
  output logic [1:0]  fill_bank,
  output logic [7:0]  fill_address,
  output logic [63:0] fill_data,
  input  logic        fill_grant,
  input  logic        fill_wait,
  output logic        slot_busy,
  output logic [1:0]  slot_full,
  input  logic        release_slot,
  input  logic        release_index
);

  localparam logic [2:0] KIND_TILE = 3'd3;
  localparam logic [2:0] KIND_PXH  = 3'd5;
  localparam logic [2:0] KIND_PAD  = 3'd6;
  localparam logic [2:0] KIND_TEND = 3'd7;

  typedef enum logic [1:0] {
    IDLE,
    EXPAND,
    PAD,
    HALO
  } fill_state_t;

  fill_state_t state;
  logic [4:0]  cin_last;
  logic [1:0]  group_last;

  assign cin_last   = 5'(cin - 6'd1);
  assign group_last = 2'(groups - 3'd1);

  // COMMAND TAKE
  logic       tile_open;
  logic       tend_pending;
  logic       fill_slot;
  logic [3:0] row;
  logic [3:0] column;
  logic [4:0] channel;
  logic [1:0] pass;
  logic [6:0] address;
  logic [1:0] pad_group;
  logic [1:0] halo_group;
  logic [3:0] halo_row;
  logic       halo_column;
  logic       pad_push;
  logic       halo_issue;
  logic       expand_end;
  logic       pad_end;
  logic       halo_end;
  logic       engine_free;
  logic       command_allowed;
  logic       take_tile;
  logic       take_pixel;
  logic       take_pad;
  logic       take_tend;

  assign expand_end = state == EXPAND && channel == cin_last && pass == group_last;
  assign pad_end    = state == PAD && pad_push && pad_group == group_last;
  assign halo_end   = state == HALO && halo_issue && halo_column && halo_row == 4'd9
                    && halo_group == group_last;

  assign engine_free     = state == IDLE || expand_end || pad_end || halo_end;
  assign command_allowed = command_kind == KIND_TILE ? !tile_open && !tend_pending : tile_open;
  assign take            = command_valid && engine_free && command_allowed && !fill_wait;

  assign take_tile  = take && command_kind == KIND_TILE;
  assign take_pixel = take && command_kind == KIND_PXH;
  assign take_pad   = take && command_kind == KIND_PAD;
  assign take_tend  = take && command_kind == KIND_TEND;
  assign pixel_load = take_pixel;

  always_ff @(posedge clk) begin
    if (!reset_n || block_start) begin
      state <= IDLE;
    end else if (take) begin
      case (command_kind)
        KIND_TILE: begin
          if (command_addr[0])
            state <= HALO;
          else
            state <= IDLE;
        end
        KIND_PXH:  state <= EXPAND;
        KIND_PAD:  state <= PAD;
        default:   state <= IDLE;
      endcase
    end else if (expand_end || pad_end || halo_end) begin
      state <= IDLE;
    end
  end

  always_ff @(posedge clk) begin
    if (take_pixel || take_pad) begin
      row    <= command_addr[7:4];
      column <= command_addr[3:0];
    end
  end

  // EXPAND ISSUE
  // One weight word per cycle, Cin cycles per pass and Ce/32 passes per pixel.
  always_ff @(posedge clk) begin
    if (!reset_n || take_pixel) begin
      channel <= '0;
      pass    <= '0;
      address <= '0;
    end else if (state == EXPAND) begin
      address <= address + 7'd1;
      if (channel == cin_last) begin
        channel <= '0;
        pass    <= pass + 2'd1;
      end else begin
        channel <= channel + 5'd1;
      end
    end
  end

  assign issue_valid    = state == EXPAND;
  assign issue_first    = state == EXPAND && channel == '0;
  assign issue_last     = state == EXPAND && channel == cin_last;
  assign issue_channel  = channel;
  assign issue_address  = address;
  assign issue_position = {row, column, pass};

  // PADDING
  always_ff @(posedge clk) begin
    if (!reset_n || take_pad)
      pad_group <= '0;
    else if (pad_push)
      pad_group <= pad_group + 2'd1;
  end

  // HALO COPY
  // Columns 8 and 9 of the previous window become columns 0 and 1.
  logic       halo_inflight;
  logic [9:0] halo_position;

  always_ff @(posedge clk) begin
    if (!reset_n || take_tile) begin
      halo_group  <= '0;
      halo_row    <= '0;
      halo_column <= 1'b0;
    end else if (halo_issue) begin
      if (halo_group == group_last) begin
        halo_group <= '0;
        if (halo_row == 4'd9) begin
          halo_row    <= '0;
          halo_column <= 1'b1;
        end else begin
          halo_row <= halo_row + 4'd1;
        end
      end else begin
        halo_group <= halo_group + 2'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!reset_n || block_start)
      halo_inflight <= 1'b0;
    else
      halo_inflight <= halo_issue;
  end

  always_ff @(posedge clk) begin
    halo_position <= {halo_row, 3'd0, halo_column, halo_group};
  end

  assign halo_read         = halo_issue;
  assign halo_read_address = (halo_column ? 7'd40 : 7'd0) + {1'b0, halo_row, halo_group};

  // WRITE REGISTER AND SKID REGISTER
  // Expand words and halo read data arrive without a way to stall them. When
  // the write register waits, the arriving word goes to the skid register.
  logic        arrival;
  logic [63:0] arrival_data;
  logic [9:0]  arrival_position;
  logic        skid_valid;
  logic [63:0] skid_data;
  logic [9:0]  skid_position;
  logic        write_free;
  logic        skid_to_write;
  logic        arrival_to_write;
  logic        arrival_to_skid;
  logic        write_load;
  logic        fill_valid_next;
  logic        skid_valid_next;
  logic        fill_halo;
  logic [63:0] load_data;
  logic [9:0]  load_position;
  logic [3:0]  load_row;
  logic [3:0]  load_column;
  logic [1:0]  load_group;

  assign arrival          = word_valid | halo_inflight;
  assign arrival_data     = halo_inflight ? halo_read_data : word_data;
  assign arrival_position = halo_inflight ? halo_position : word_position;

  assign write_free       = !fill_valid || fill_grant;
  assign skid_to_write    = skid_valid && write_free;
  assign arrival_to_write = arrival && write_free && !skid_valid;
  assign arrival_to_skid  = arrival && !arrival_to_write;
  assign pad_push         = state == PAD && write_free && !skid_valid && !arrival && !fill_wait;
  assign write_load       = skid_to_write || arrival_to_write || pad_push;

  assign fill_valid_next = (fill_valid && !fill_grant) || write_load;
  assign skid_valid_next = (skid_valid && !skid_to_write) || arrival_to_skid;

  // A halo read is made only when its data will find a free register even if
  // the write waits in the next cycle.
  assign halo_issue = state == HALO && !fill_wait && !(fill_valid_next && skid_valid_next);

  always_ff @(posedge clk) begin
    if (!reset_n || block_start) begin
      fill_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else begin
      fill_valid <= fill_valid_next;
      skid_valid <= skid_valid_next;
    end
  end

  always_ff @(posedge clk) begin
    if (arrival_to_skid) begin
      skid_data     <= arrival_data;
      skid_position <= arrival_position;
    end
  end

  always_comb begin
    if (skid_to_write) begin
      load_data     = skid_data;
      load_position = skid_position;
    end else if (arrival_to_write) begin
      load_data     = arrival_data;
      load_position = arrival_position;
    end else begin
      load_data     = {8{zp_e}};
      load_position = {row, column, pad_group};
    end
  end

  assign {load_row, load_column, load_group} = load_position;

  // Bank address 128*slot + 40*(r div 4) + 4*c + g, halo address 40*(c-8) + 4*r + g.
  always_ff @(posedge clk) begin
    if (write_load) begin
      fill_data          <= load_data;
      fill_bank          <= load_row[1:0];
      fill_address       <= {fill_slot,
                             {load_row[3:2], 5'd0}
                             + {2'd0, load_row[3:2], 3'd0}
                             + {1'b0, load_column, load_group}};
      fill_halo          <= load_column[3];
      halo_write_address <= (load_column[0] ? 7'd40 : 7'd0) + {1'b0, load_row, load_group};
    end
  end

  assign halo_write = fill_grant & fill_halo;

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
    if (reset_seen && reset_n)
      assert (!(arrival_to_skid && skid_valid && !skid_to_write))
        else $error("ire_fill_control: fill word lost, write and skid registers both occupied");
  end

  // TILE COMPLETION
  // A tile is complete once TEND is taken and every word of it has been written.
  logic [2:0] words_pending;
  logic       drained;
  logic       tile_filled;

  always_ff @(posedge clk) begin
    if (!reset_n || block_start) begin
      words_pending <= '0;
    end else begin
      case ({issue_last, word_valid})
        2'b10:   words_pending <= words_pending + 3'd1;
        2'b01:   words_pending <= words_pending - 3'd1;
        default: words_pending <= words_pending;
      endcase
    end
  end

  assign drained     = state == IDLE && words_pending == '0 && !fill_valid && !skid_valid
                     && !halo_inflight;
  assign tile_filled = tend_pending && drained;

  always_ff @(posedge clk) begin
    if (!reset_n || block_start) begin
      tile_open    <= 1'b0;
      tend_pending <= 1'b0;
      fill_slot    <= 1'b1;
      slot_full    <= '0;
    end else begin
      if (take_tile) begin
        tile_open <= 1'b1;
        fill_slot <= !fill_slot;
      end
      if (take_tend) begin
        tile_open    <= 1'b0;
        tend_pending <= 1'b1;
      end
      if (tile_filled) begin
        tend_pending         <= 1'b0;
        slot_full[fill_slot] <= 1'b1;
      end
      if (release_slot)
        slot_full[release_index] <= 1'b0;
    end
  end

  assign slot_busy = tile_open & slot_full[fill_slot];

endmodule
