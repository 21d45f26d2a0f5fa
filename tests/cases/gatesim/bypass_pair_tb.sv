// Test-mode release of bypass_pair, with its pins set from a class as in sch_tb
module bypass_pair_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // Clocks

  real clk_period = 0.952;
  localparam real RING_PERIOD = 10.0;

  logic clk = 0;
  logic ring_clk = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  initial begin
    #3.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Pins

  logic rst_n = 0;
  logic test_mode = 0;
  event pins_set;

  wire core_reset_n;
  wire core_ready;
  wire seen_reset_n;

  // With PIN_PROCESS a module process copies the pins that the class sets,
  // as sch_tb does. Without it the class's writes reach the design directly.
`ifdef PIN_PROCESS
  logic rst_n_pin = 0;
  logic test_mode_pin = 0;

  always @(pins_set) begin
    rst_n_pin = rst_n;
    test_mode_pin = test_mode;
  end

  bypass_pair dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n_pin),
    .test_mode(test_mode_pin),
    .core_reset_n(core_reset_n),
    .core_ready(core_ready),
    .seen_reset_n(seen_reset_n)
  );
`else
  bypass_pair dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .test_mode(test_mode),
    .core_reset_n(core_reset_n),
    .core_ready(core_ready),
    .seen_reset_n(seen_reset_n)
  );
`endif

  // Checks on the falling edge

  event tick;
  bit ready_known = 0;
  logic ready_expected;
  int errors = 0;
  int checked = 0;

  function automatic void mismatch(string what);
    errors++;
    $display("MISMATCH %0.3f ns: %s (rst_n %b, test_mode %b, core_reset_n %b, seen_reset_n %b, core_ready %b)",
             $realtime, what, rst_n, test_mode, core_reset_n, seen_reset_n, core_ready);
  endfunction

  // In test mode both bypasses pass rst_n straight through, and the register
  // takes the pin's value at each rising edge
  always @(posedge clk) begin
    ready_known <= test_mode;
    ready_expected <= rst_n;
  end

  always @(negedge clk) begin
    if (test_mode) begin
      checked++;
      if (core_reset_n !== rst_n) mismatch("core bypass does not follow rst_n");
      if (seen_reset_n !== rst_n) mismatch("ring-side bypass does not follow rst_n");
      if (ready_known && core_ready !== ready_expected)
        mismatch("register did not take rst_n through the bypass at the last rising edge");
    end
    -> tick;
  end

  // Steps, in a class as in sch_tb

  class case_runs;

    task wait_cycles(int count);
      repeat (count) @(tick);
    endtask

    task test_mode_release();
      rst_n = 0;
      test_mode = 0;
      -> pins_set;

      // Wait in cycles, not with a delay: after a delay, Verilator's @(tick)
      // in a class method can return at once, on the fired state that the
      // last falling edge left.
      wait_cycles(40);
      test_mode = 1;
      -> pins_set;
      wait_cycles(3);

      @(tick);
      rst_n = 1;
      -> pins_set;
      wait_cycles(4);

      @(tick);
      rst_n = 0;
      -> pins_set;
      wait_cycles(2);
    endtask

  endclass

  case_runs runs = new;

  initial begin
    runs.test_mode_release();
    if (checked < 8) mismatch($sformatf("only %0d falling edges checked in test mode", checked));
    $display("%s: %0d falling edges checked in test mode, %0d mismatches", errors == 0 ? "CASE PASS" : "CASE FAIL",
             checked, errors);
    $finish;
  end

  // Watchdog

  initial begin
    #1000;
    $display("CASE FAIL: watchdog");
    $finish;
  end

endmodule
