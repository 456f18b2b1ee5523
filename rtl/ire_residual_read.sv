// Residual reader: both halves of every output pixel's window beat, from the input buffer to the project.
module ire_residual_read (
  input  logic              clk,
  input  logic              rst_n,
  input  logic              block_start,
  input  logic              tile_sent,          // last window command of a tile issued
  input  logic              st_rs_credit,
  input  logic [2:0][127:0] slot_read_data,
  output logic [2:0]        slot_read,
  output logic [7:0]        read_address,
  output logic [2:0]        release_set,
  output logic              rs_valid,
  output logic [127:0]      rs_data
);

  // Window beat of output pixel (0, 0).
  localparam logic [6:0] FIRST_BEAT = 7'd11;

  // CREDITS
  logic       credit_return;
  logic [1:0] credits;
  logic [1:0] tiles_ready;
  logic       high;
  logic       start;

  assign start = !high & (tiles_ready != 2'd0) & (credits != 2'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= st_rs_credit;
    end
  end

  // PIXEL SEQUENCE
  logic [1:0] slot;
  logic [2:0] y;
  logic [2:0] x;
  logic [6:0] beat;
  logic       tile_done;

  assign tile_done = high & (y == 3'd7) & (x == 3'd7);

  always_ff @(posedge clk) begin
    if (!rst_n || block_start) begin
      credits     <= 2'd2;
      tiles_ready <= 2'd0;
      high        <= 1'b0;
      slot        <= 2'd0;
      y           <= 3'd0;
      x           <= 3'd0;
      beat        <= FIRST_BEAT;
    end else begin
      credits     <= credits + {1'b0, credit_return} - {1'b0, start};
      tiles_ready <= tiles_ready + {1'b0, tile_sent} - {1'b0, tile_done};
      high        <= start;
      if (high) begin
        x <= x + 3'd1;
        if (x == 3'd7) begin
          y    <= y + 3'd1;
          beat <= beat + 7'd3;
        end else begin
          beat <= beat + 7'd1;
        end
        if (tile_done) begin
          beat <= FIRST_BEAT;
          slot <= (slot == 2'd2) ? 2'd0 : slot + 2'd1;
        end
      end
    end
  end

  assign read_address = {beat, high};

  always_comb begin
    slot_read   = 3'd0;
    release_set = 3'd0;
    case (slot)
      2'd0: begin
        slot_read[0]   = start | high;
        release_set[0] = tile_done;
      end
      2'd1: begin
        slot_read[1]   = start | high;
        release_set[1] = tile_done;
      end
      default: begin
        slot_read[2]   = start | high;
        release_set[2] = tile_done;
      end
    endcase
  end

  // BUFFER REGISTER AND PROJECT CHANNEL
  logic         read_valid;
  logic [1:0]   read_slot;
  logic         stage_valid;
  logic [127:0] stage_data;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_valid  <= 1'b0;
      stage_valid <= 1'b0;
      rs_valid    <= 1'b0;
    end else begin
      read_valid  <= start | high;
      stage_valid <= read_valid;
      rs_valid    <= stage_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_slot <= slot;
    if (read_valid) begin
      case (read_slot)
        2'd0:    stage_data <= slot_read_data[0];
        2'd1:    stage_data <= slot_read_data[1];
        default: stage_data <= slot_read_data[2];
      endcase
    end
    rs_data <= stage_data;
  end

endmodule
