// Two-entry result buffer in front of the output stream register.
module ire_result_buffer (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         port_enable,      // core reset synchronizer output
  input  logic         res_valid,
  input  logic [255:0] res_data,
  input  logic         out_ready,
  output logic         out_valid,
  output logic [255:0] out_data,
  output logic         beat_taken,       // a beat left the port in the previous cycle
  output logic         ctl_res_credit
);

  // ENTRIES
  logic [1:0][255:0] entry;
  logic              write_pointer;
  logic              read_pointer;
  logic [1:0]        count;
  logic              out_valid_q;
  logic              out_taken;
  logic              move;

  assign out_valid = out_valid_q & port_enable;
  assign out_taken = out_valid & out_ready;
  assign move      = (count != 2'd0) & (!out_valid_q | out_taken);

  always_ff @(posedge clk) begin
    if (res_valid)
      entry[write_pointer] <= res_data;
    if (move)
      out_data <= entry[read_pointer];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer  <= 1'b0;
      read_pointer   <= 1'b0;
      count          <= 2'd0;
      out_valid_q    <= 1'b0;
      ctl_res_credit <= 1'b0;
      beat_taken     <= 1'b0;
    end else begin
      write_pointer  <= write_pointer ^ res_valid;
      read_pointer   <= read_pointer ^ move;
      count          <= count + {1'b0, res_valid} - {1'b0, move};
      out_valid_q    <= move | (out_valid_q & !out_taken);
      ctl_res_credit <= move;
      beat_taken     <= out_taken;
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
    if (reset_seen && rst_n && res_valid)
      assert (count != 2'd2 || move)
        else $error("result beat arrived with both buffer entries held");
  end

endmodule
