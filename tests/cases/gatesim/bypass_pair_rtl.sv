// The two synchronisers on rst_n with sch_reset_sync's multiplexer bypass, the source of bypass_pair_mapped.v
module bypass_pair (
  input  logic clk,
  input  logic ring_clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic core_reset_n,
  output logic core_ready,
  output logic seen_reset_n
);

  sch_reset_sync u_core_reset (
    .clk(clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset_sync_n(core_reset_n)
  );

  sch_reset_sync u_core_reset_ring (
    .clk(ring_clk),
    .reset_n(rst_n),
    .test_mode(test_mode),
    .reset_sync_n(seen_reset_n)
  );

  always_ff @(posedge clk) core_ready <= core_reset_n;

endmodule
