// Two-stage reset synchronizer, held inactive in scan mode
module scc_reset_sync (
  input  logic clk,
  input  logic rst_n_async,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage0;
  logic stage1;

  // no reset on these flops: they are the reset
  always_ff @(posedge clk) begin
    stage0 <= rst_n_async;
    stage1 <= stage0;
  end

  assign rst_n = stage1 | scan_mode;

endmodule
