// Hierarchy of the hand-made scan test netlist, for the synchronizer look-up.
module demo_top (
  input  logic clk,
  input  logic hclk,
  input  logic rst_n
);

  logic core_rst_n;
  logic start;

  ire_reset_sync u_core_reset_sync (
    .clk         (clk),
    .async_rst_n (rst_n),
    .sync_rst_n  (core_rst_n)
  );

  ire_sync2 #(
    .WIDTH (1)
  ) u_start_sync (
    .clk      (hclk),
    .async_in (core_rst_n),
    .sync_out (start)
  );

endmodule
