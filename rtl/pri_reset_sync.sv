// ---------------------------------------------------------------------------
// pri_reset_sync.sv   Reset synchronizer for the core clock
// ---------------------------------------------------------------------------

module pri_reset_sync (
  input  logic clk,
  input  logic rst_n,
  output logic rst
);

  logic stage1;
  logic stage2;

  // Both edges of rst_n are synchronized because the scan flops have no
  // asynchronous reset. The clock must run while rst_n is low.
  always_ff @(posedge clk) begin
    stage1 <= rst_n;
    stage2 <= stage1;
  end

  assign rst = ~stage2;

endmodule
