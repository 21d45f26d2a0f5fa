// Reset synchroniser with test bypass
module sch_reset_sync
  import sch_pkg::*;
(
  input  logic clk,
  input  logic reset_n,
  input  logic test_mode,
  output logic reset_sync_n
);

  logic stage1;
  logic stage2;

  // Assert at once, release through two flops
  always_ff @(posedge clk or negedge reset_n) begin
    if (!reset_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The tester drives the reset pin straight through in test mode, so
  // scan capture and reset never wait on the synchroniser.
  assign reset_sync_n = test_mode ? reset_n : stage2;

endmodule
