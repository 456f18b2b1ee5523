// Reset synchronizer: the reset level is taken on clk edges for its
// assertion as well as its release, so a reset never changes a running
// flop's inputs between edges. The caller closes its ports from the output
// and applies the internal reset one or more flops later.
module ire_reset_sync (
  input  logic clk,
  input  logic async_rst_n,
  output logic sync_rst_n
);

  // No reset on these flops: they are the reset.
  logic stage1;

  always_ff @(posedge clk) begin
    stage1     <= async_rst_n;
    sync_rst_n <= stage1;
  end

endmodule
