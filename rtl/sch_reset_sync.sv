// Reset synchroniser with test bypass
module sch_reset_sync
  import sch_pkg::*;
#(
  parameter bit BYPASS_CELLS = 1'b0
) (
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
  // With BYPASS_CELLS the multiplexer is built from kit cells, as
  // (test_mode & reset_n) | (!test_mode & stage2): mapped from a ?:, the
  // ring reset's bypass became an OA222 whose redundant term
  // (reset_n | stage2) let the raw reset reach ring registers with
  // test_mode low, which the reset crossing rule forbids.
  if (BYPASS_CELLS) begin : g_cells
    logic test_mode_n;

    INVx1_ASAP7_75t_R u_bypass_inv (
      .A(test_mode),
      .Y(test_mode_n)
    );

    AO22x1_ASAP7_75t_R u_bypass (
      .A1(test_mode),
      .A2(reset_n),
      .B1(test_mode_n),
      .B2(stage2),
      .Y (reset_sync_n)
    );
  end else begin : g_mux
    assign reset_sync_n = test_mode ? reset_n : stage2;
  end

endmodule
