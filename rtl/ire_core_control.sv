// Block control of the core: START crossing, configuration copy, shape check and result count.
module ire_core_control (
  input  logic       clk,
  input  logic       rst_n,              // core reset, pipelined
  input  logic       hresetn,            // AHB reset pin
  input  logic       start_toggle,       // hclk domain
  output logic       ack_toggle,
  output logic       finish_toggle,
  output logic       done_toggle,
  output logic       tile_toggle,
  output logic       shape_error,
  input  logic [5:0] cfg_cin,            // hclk domain, held while START is pending
  input  logic [7:0] cfg_ce,
  input  logic [7:0] cfg_width_tiles,
  input  logic [7:0] cfg_height_tiles,
  input  logic [7:0] cfg_zp_in,
  input  logic [7:0] cfg_zp_e,
  input  logic [7:0] cfg_zp_d,
  input  logic [7:0] cfg_zp_out,
  input  logic [7:0] cfg_lo_e,
  input  logic [7:0] cfg_hi_e,
  input  logic [7:0] cfg_lo_d,
  input  logic [7:0] cfg_hi_d,
  input  logic [7:0] cfg_lo_p,
  input  logic [7:0] cfg_hi_p,
  output logic [5:0] shadow_cin,
  output logic [7:0] shadow_ce,
  output logic [7:0] shadow_width_tiles,
  output logic [7:0] shadow_height_tiles,
  output logic [7:0] shadow_zp_in,
  output logic [7:0] shadow_zp_e,
  output logic [7:0] shadow_zp_d,
  output logic [7:0] shadow_zp_out,
  output logic [7:0] shadow_lo_e,
  output logic [7:0] shadow_hi_e,
  output logic [7:0] shadow_lo_d,
  output logic [7:0] shadow_hi_d,
  output logic [7:0] shadow_lo_p,
  output logic [7:0] shadow_hi_p,
  output logic       block_start,
  input  logic       beat_taken
);

  typedef enum logic [2:0] {
    IDLE,
    CHECK,
    SETTLE,
    RUN,
    REJECT,
    FINISH
  } state_t;

  // Last settle cycle. The partition cfg_ inputs then stand eight cycles
  // ahead of ctl_block_start, where four are required.
  localparam logic [2:0] SETTLE_LAST = 3'd6;

  // Toggles that hclk must see in order are flipped five clk cycles apart,
  // which is longer than one hclk period.
  localparam logic [2:0] GAP_LAST = 3'd4;

  // CROSSINGS
  logic start_sync;
  logic ahb_reset_n;

  ire_sync2 #(
    .WIDTH (1)
  ) u_start_sync (
    .clk      (clk),
    .async_in (start_toggle),
    .sync_out (start_sync)
  );

  // The AHB reset level passes a plain two-flop synchronizer, so its
  // assertion, like its release, reaches the core on a clk edge.
  ire_sync2 #(
    .WIDTH (1)
  ) u_ahb_reset_sync (
    .clk      (clk),
    .async_in (hresetn),
    .sync_out (ahb_reset_n)
  );

  // SETTLING WINDOW
  // The AHB block clears the START toggle only while it sees both domains in
  // reset. Its view of the core reset lags by up to three hclk edges, so the
  // change can reach the core up to ten clk cycles after the core leaves
  // reset. A START edge is discarded while the core is within twelve cycles
  // of its own reset and the AHB reset is seen, or was within three cycles.
  // A START written after an AHB reset alone is not discarded.
  logic [3:0] own_settle;
  logic [1:0] ahb_settle;
  logic       discard;

  always_ff @(posedge clk) begin
    if (!rst_n)
      own_settle <= 4'd12;
    else if (own_settle != 4'd0)
      own_settle <= own_settle - 4'd1;
    if (!ahb_reset_n)
      ahb_settle <= 2'd3;
    else if (ahb_settle != 2'd0)
      ahb_settle <= ahb_settle - 2'd1;
  end

  assign discard = (own_settle != 4'd0) & (!ahb_reset_n | (ahb_settle != 2'd0));

  // The ack toggle is the edge flop of the START toggle: it takes the new
  // value when the configuration is copied, or at once when the edge is
  // discarded.
  logic start_request;
  logic start_edge;

  assign start_edge    = start_sync ^ ack_toggle;
  assign start_request = start_edge & !discard;

  // SHAPE CHECK
  logic shape_ok;

  assign shape_ok = (shadow_cin[2:0] == 3'd0) & (shadow_cin[5:3] != 3'd0) & (shadow_cin[5:3] <= 3'd4)
                  & (shadow_ce[4:0] == 5'd0) & (shadow_ce[7:5] != 3'd0) & (shadow_ce[7:5] <= 3'd4)
                  & (shadow_width_tiles != 8'd0) & (shadow_height_tiles != 8'd0);

  // RESULT COUNT
  logic [5:0] out_beat;
  logic [7:0] out_tx;
  logic [7:0] out_ty;
  logic       tile_end;
  logic       row_end;
  logic       block_end;

  assign tile_end  = beat_taken & (out_beat == 6'd63);
  assign row_end   = (out_tx == shadow_width_tiles - 8'd1);
  assign block_end = tile_end & row_end & (out_ty == shadow_height_tiles - 8'd1);

  always_ff @(posedge clk) begin
    if (block_start) begin
      out_beat <= 6'd0;
      out_tx   <= 8'd0;
      out_ty   <= 8'd0;
    end else if (beat_taken) begin
      out_beat <= out_beat + 6'd1;
      if (tile_end) begin
        if (row_end) begin
          out_tx <= 8'd0;
          out_ty <= out_ty + 8'd1;
        end else begin
          out_tx <= out_tx + 8'd1;
        end
      end
    end
  end

  // SEQUENCE
  state_t     state;
  logic [2:0] wait_count;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state         <= IDLE;
      wait_count    <= 3'd0;
      block_start   <= 1'b0;
      ack_toggle    <= start_sync;
      finish_toggle <= start_sync;
      if (!ahb_reset_n) begin
        done_toggle <= 1'b0;
        tile_toggle <= 1'b0;
        shape_error <= 1'b0;
      end
    end else begin
      block_start <= 1'b0;
      wait_count  <= wait_count + 3'd1;
      case (state)
        IDLE: begin
          if (start_edge && discard) begin
            ack_toggle    <= start_sync;
            finish_toggle <= start_sync;
          end else if (start_request) begin
            ack_toggle  <= start_sync;
            shape_error <= 1'b0;
            state       <= CHECK;
          end
        end
        CHECK: begin
          wait_count <= 3'd0;
          if (shape_ok) begin
            state <= SETTLE;
          end else begin
            shape_error <= 1'b1;
            state       <= REJECT;
          end
        end
        SETTLE: begin
          if (wait_count == SETTLE_LAST) begin
            block_start <= 1'b1;
            state       <= RUN;
          end
        end
        RUN: begin
          if (tile_end)
            tile_toggle <= !tile_toggle;
          if (block_end) begin
            done_toggle <= !done_toggle;
            wait_count  <= 3'd0;
            state       <= FINISH;
          end
        end
        REJECT: begin
          if (wait_count == GAP_LAST) begin
            done_toggle <= !done_toggle;
            wait_count  <= 3'd0;
            state       <= FINISH;
          end
        end
        FINISH: begin
          if (wait_count == GAP_LAST) begin
            finish_toggle <= !finish_toggle;
            state         <= IDLE;
          end
        end
        default: begin
          state <= IDLE;
        end
      endcase
    end
  end

  // SHADOW REGISTERS
  // The AHB block refuses configuration writes while START is pending, so the
  // values are stable when the request is seen here.
  always_ff @(posedge clk) begin
    if (state == IDLE && start_request) begin
      shadow_cin          <= cfg_cin;
      shadow_ce           <= cfg_ce;
      shadow_width_tiles  <= cfg_width_tiles;
      shadow_height_tiles <= cfg_height_tiles;
      shadow_zp_in        <= cfg_zp_in;
      shadow_zp_e         <= cfg_zp_e;
      shadow_zp_d         <= cfg_zp_d;
      shadow_zp_out       <= cfg_zp_out;
      shadow_lo_e         <= cfg_lo_e;
      shadow_hi_e         <= cfg_hi_e;
      shadow_lo_d         <= cfg_lo_d;
      shadow_hi_d         <= cfg_hi_d;
      shadow_lo_p         <= cfg_lo_p;
      shadow_hi_p         <= cfg_hi_p;
    end
  end

endmodule
