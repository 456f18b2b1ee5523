// Input stream port: beat register, ready control, parameter forwarding and window fill requests.
module ire_stream_in (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,      // core reset synchronizer output
  input  logic         in_valid,
  output logic         in_ready,
  input  logic [255:0] in_data,
  input  logic         block_start,
  input  logic [2:0]   cin_units,        // Cin / 8
  input  logic [2:0]   ce_units,         // Ce / 32
  input  logic [7:0]   width_tiles,
  input  logic [7:0]   height_tiles,
  input  logic [2:0]   slot_released,
  output logic [127:0] half_data,
  output logic         param_valid,      // expand or depthwise parameter transfer
  output logic [1:0]   param_slice,
  output logic [2:0]   param_kind,
  output logic [7:0]   param_addr,
  output logic         fill_valid,
  output logic [1:0]   fill_slot,
  output logic [7:0]   fill_address,
  output logic         fill_first,
  output logic         fill_last,
  output logic         pw_valid,
  output logic         pw_kind,
  output logic [7:0]   pw_addr,
  output logic [127:0] pw_data
);

  localparam logic [2:0] SECTION_EW   = 3'd0;
  localparam logic [2:0] SECTION_EP   = 3'd1;
  localparam logic [2:0] SECTION_DP   = 3'd2;
  localparam logic [2:0] SECTION_PW   = 3'd3;
  localparam logic [2:0] SECTION_PP   = 3'd4;
  localparam logic [2:0] SECTION_TILE = 3'd5;
  localparam logic [2:0] SECTION_NONE = 3'd6;

  localparam logic [6:0] WINDOW_LAST = 7'd99;

  // SECTION LENGTHS
  // Last beat index of each section, held for the block. Every limit but the
  // window's is a multiple of 2, 4 or 32 less one, so only its upper bits are
  // stored and the low bits are supplied as ones where the limit is read.
  logic [5:0] units_product;
  logic [6:1] ew_last;
  logic [6:1] ep_last;
  logic [6:2] dp_last;
  logic [6:5] pw_last;
  logic [6:2] pp_last;
  logic [7:0] width_last;
  logic [7:0] height_last;

  assign units_product = cin_units * ce_units;

  always_ff @(posedge clk) begin
    if (block_start) begin
      ew_last     <= units_product - 6'd1;
      ep_last     <= {3'd0, ce_units} - 6'd1;
      dp_last     <= {2'd0, ce_units} - 5'd1;
      pw_last     <= ce_units[1:0] - 2'd1;           // Ce = 128 wraps to 0 and ends at 127
      pp_last     <= {2'd0, cin_units} - 5'd1;
      width_last  <= width_tiles - 8'd1;
      height_last <= height_tiles - 8'd1;
    end
  end

  // PORT REGISTER
  // The port drives only these flops, which load every cycle. The beat and
  // its handshake move on to the beat register in the next cycle.
  logic [255:0] port_data;
  logic         port_taken;                      // beat accepted at the port last cycle

  always_ff @(posedge clk) begin
    port_data  <= in_data;
    port_taken <= in_valid & in_ready;
  end

  // INTAKE POINTER
  // The pointer names the next beat to be taken. It moves as the beat leaves
  // the port register, so in that cycle it still names the arriving beat.
  logic [2:0] section;
  logic [1:0] slice;
  logic [6:0] beat;
  logic [1:0] slot;
  logic [7:0] tx;
  logic [7:0] ty;

  logic [6:0] section_last;
  logic       beat_last;
  logic       row_last;
  logic       tile_last;

  always_comb begin
    case (section)
      SECTION_EW: section_last = {ew_last, 1'b1};
      SECTION_EP: section_last = {ep_last, 1'b1};
      SECTION_DP: section_last = {dp_last, 2'b11};
      SECTION_PW: section_last = {pw_last, 5'b11111};
      SECTION_PP: section_last = {pp_last, 2'b11};
      default:    section_last = WINDOW_LAST;
    endcase
  end

  assign beat_last = (beat == section_last);
  assign row_last  = (tx == width_last);
  assign tile_last = row_last & (ty == height_last);

  logic [2:0] section_advanced;
  logic [1:0] slice_advanced;
  logic [6:0] beat_advanced;
  logic [1:0] slot_advanced;
  logic [7:0] tx_advanced;
  logic [7:0] ty_advanced;

  always_comb begin
    section_advanced = section;
    slice_advanced   = slice;
    beat_advanced    = beat + 7'd1;
    slot_advanced    = slot;
    tx_advanced      = tx;
    ty_advanced      = ty;
    if (beat_last) begin
      beat_advanced = 7'd0;
      case (section)
        SECTION_EW,
        SECTION_EP,
        SECTION_DP: begin
          slice_advanced = slice + 2'd1;
          if (slice == 2'd3)
            section_advanced = section + 3'd1;
        end
        SECTION_PW: begin
          section_advanced = SECTION_PP;
        end
        SECTION_PP: begin
          section_advanced = SECTION_TILE;
        end
        default: begin
          slot_advanced = (slot == 2'd2) ? 2'd0 : slot + 2'd1;
          if (tile_last) begin
            section_advanced = SECTION_NONE;
          end else if (row_last) begin
            tx_advanced = 8'd0;
            ty_advanced = ty + 8'd1;
          end else begin
            tx_advanced = tx + 8'd1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      section <= SECTION_NONE;
    end else if (block_start) begin
      section <= SECTION_EW;
    end else if (port_taken) begin
      section <= section_advanced;
    end
  end

  always_ff @(posedge clk) begin
    if (block_start) begin
      slice <= 2'd0;
      beat  <= 7'd0;
      slot  <= 2'd0;
      tx    <= 8'd0;
      ty    <= 8'd0;
    end else if (port_taken) begin
      slice <= slice_advanced;
      beat  <= beat_advanced;
      slot  <= slot_advanced;
      tx    <= tx_advanced;
      ty    <= ty_advanced;
    end
  end

  // The first beat of a window waits until its slot has been released.
  logic [3:0] released;
  logic       takeable_now;
  logic       takeable_advanced;
  logic       takeable;

  assign released          = {1'b0, slot_released};
  assign takeable_now      = (section <= SECTION_PP)
                           | ((section == SECTION_TILE) & ((beat != 7'd0) | released[slot]));
  assign takeable_advanced = (section_advanced <= SECTION_PP)
                           | ((section_advanced == SECTION_TILE) & ((beat_advanced != 7'd0) | released[slot_advanced]));
  assign takeable          = port_taken ? takeable_advanced : takeable_now;

  // BEAT REGISTER
  logic [255:0] beat_data;
  logic         tag_window;
  logic [2:0]   tag_section;
  logic [1:0]   tag_slice;
  logic [6:0]   tag_beat;
  logic [1:0]   tag_slot;
  logic         tag_first;
  logic         tag_last;

  always_ff @(posedge clk) begin
    if (port_taken) begin
      beat_data   <= port_data;
      tag_window  <= (section == SECTION_TILE);
      tag_section <= section;
      tag_slice   <= slice;
      tag_beat    <= beat;
      tag_slot    <= slot;
      tag_first   <= (beat == 7'd0);
      tag_last    <= beat_last;
    end
  end

  // BEAT SCHEDULE
  // A window beat is written as two halves in two cycles. A parameter beat
  // sends its halves two cycles apart and holds the register one cycle more,
  // so that transfers stay at least two cycles apart across beats.
  logic       beat_full;
  logic [1:0] phase;
  logic       half;
  logic       send;
  logic       pop;
  logic       free_ahead;
  logic       in_ready_q;

  assign send = beat_full & !tag_window & !phase[0];
  assign pop  = beat_full & (tag_window ? (phase == 2'd1) : (phase == 2'd3));

  // A beat accepted in the next cycle reaches the beat register one cycle
  // after that, so ready looks two cycles ahead. The register is then free
  // unless it will hold a parameter beat in its first two phases, either the
  // one in the port register now or one that has just entered.
  assign free_ahead = port_taken ? (section == SECTION_TILE)
                                 : (!beat_full | tag_window | (phase != 2'd0));

  // The half that the beat register presents is a register of its own, equal
  // to (tag_window ? phase[0] : phase[1]) in every cycle. It selects the 128
  // bits that go to the three slot memories, the slices and the project, and
  // the closure round's top missed setup by 19.8 ps at slot memory inputs on
  // the path from phase through that select.
  logic [1:0] phase_next;
  logic       window_next;

  assign phase_next  = (pop || !beat_full) ? 2'd0 : phase + 2'd1;
  assign window_next = port_taken ? (section == SECTION_TILE) : tag_window;

  always_ff @(posedge clk) begin
    if (!rst_n || block_start) begin
      beat_full  <= 1'b0;
      phase      <= 2'd0;
      half       <= 1'b0;
      in_ready_q <= 1'b0;
    end else begin
      beat_full  <= port_taken | (beat_full & !pop);
      phase      <= phase_next;
      half       <= window_next ? phase_next[0] : phase_next[1];
      in_ready_q <= takeable & free_ahead;
    end
  end

  // in_ready_q assumes that no beat was accepted at the last edge, and the
  // port register masks the cycle after an accepted beat.
  assign in_ready = in_ready_q & !port_taken & port_enable;

  // rst_n comes through flops without reset, which can read high over random
  // state at power-up. The check starts once rst_n has been low on four
  // edges in a row, the shortest reset.
  bit [1:0] reset_edges = '0;
  bit       reset_seen  = 1'b0;

  always @(posedge clk) begin
    reset_edges <= rst_n ? 2'd0 : reset_edges + 2'd1;
    if (!rst_n && reset_edges == 2'd3)
      reset_seen <= 1'b1;
  end

  always @(posedge clk) begin
    if (reset_seen && rst_n && !block_start && port_taken)
      assert (!beat_full || pop)
        else $error("input beat arrived at a full beat register");
  end

  always @(posedge clk) begin
    if (reset_seen && beat_full)
      assert (half == (tag_window ? phase[0] : phase[1]))
        else $error("half register differs from the beat schedule");
  end

  // CONSUMERS
  assign half_data = half ? beat_data[255:128] : beat_data[127:0];

  assign param_valid = send & (tag_section <= SECTION_DP);
  assign param_slice = tag_slice;
  assign param_kind  = tag_section;
  assign param_addr  = {tag_beat, half};

  assign fill_valid   = beat_full & tag_window & !phase[1];
  assign fill_slot    = tag_slot;
  assign fill_address = {tag_beat, half};
  assign fill_first   = tag_first & !half;
  assign fill_last    = tag_last & half;

  // PROJECT PARAMETER CHANNEL
  logic pw_send;

  assign pw_send = send & ((tag_section == SECTION_PW) | (tag_section == SECTION_PP));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pw_valid <= 1'b0;
    end else begin
      pw_valid <= pw_send;
    end
  end

  always_ff @(posedge clk) begin
    if (pw_send) begin
      pw_kind <= (tag_section == SECTION_PP);
      pw_addr <= {tag_beat, half};
      pw_data <= half_data;
    end
  end

endmodule
