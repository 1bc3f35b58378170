// Reset synchronizer with asynchronous assertion and a registered output.
module rha_reset_sync (
  input  logic clk,
  input  logic arst_n,      // asynchronous, active low
  input  logic test_mode,
  output logic rst_n,       // asserted and released on a clk edge
  output logic running);    // cleared at once by arst_n, set one edge after rst_n releases

  logic reset_stage1;
  logic reset_stage2;
  logic reset_q;
  logic running_q;

  // ASYNCHRONOUS CHAIN
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      reset_stage1 <= 1'b0;
      reset_stage2 <= 1'b0;
    end else begin
      reset_stage1 <= 1'b1;
      reset_stage2 <= reset_stage1;
    end
  end

  // The output flop has no asynchronous clear, so registers behind it see
  // assertion and release on the same clk edge.
  always_ff @(posedge clk) begin
    reset_q <= reset_stage2;
  end

  assign rst_n = reset_q | test_mode;

  // While clk is stopped reset_q keeps a stale release. running is cleared
  // with the chain and also waits for reset_stage2, so after a reset it rises
  // only on the first edge on which the registers behind rst_n run.
  always_ff @(posedge clk or negedge arst_n) begin
    if (!arst_n) begin
      running_q <= 1'b0;
    end else begin
      running_q <= reset_stage2 & reset_q;
    end
  end

  assign running = running_q;

endmodule
