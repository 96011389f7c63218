// ----------------------------------------------------------------------------
// idu_reset_sync.sv   Reset synchronizer with one distribution stage
// ----------------------------------------------------------------------------

module idu_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  output logic rst
);

  logic stage1_n;
  logic stage2_n;
  logic rst_q;

  // Synchronizer and its distribution register
  always_ff @(posedge clk) begin
    stage1_n <= rst_n_async;
    stage2_n <= stage1_n;
    rst_q    <= ~stage2_n;
  end

  assign rst = rst_q;

endmodule
