// Input buffer fill: slot write enables and the release flags of the three slots.
module ire_fill (
  input  logic       clk,
  input  logic       rst_n,
  input  logic       block_start,
  input  logic       fill_valid,
  input  logic [1:0] fill_slot,
  input  logic       fill_first,
  input  logic       fill_last,
  input  logic [2:0] release_set,        // last residual read of the slot's tile
  output logic [2:0] slot_write,
  output logic [2:0] slot_released,
  output logic       tile_filled
);

  always_comb begin
    slot_write = 3'd0;
    case (fill_slot)
      2'd0:    slot_write[0] = fill_valid;
      2'd1:    slot_write[1] = fill_valid;
      default: slot_write[2] = fill_valid;
    endcase
  end

  // RELEASE FLAGS
  // The fill takes a slot with the first write of a window.
  logic [2:0] slot_taken;

  assign slot_taken = slot_write & {3{fill_first}};

  always_ff @(posedge clk) begin
    if (!rst_n || block_start) begin
      slot_released <= 3'b111;
      tile_filled   <= 1'b0;
    end else begin
      slot_released <= (slot_released & ~slot_taken) | release_set;
      tile_filled   <= fill_valid & fill_last;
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
    if (reset_seen && rst_n && (slot_taken != 3'd0))
      assert ((slot_taken & ~slot_released) == 3'd0)
        else $error("input buffer slot %0d filled before its residual reads ended", fill_slot);
  end

endmodule
