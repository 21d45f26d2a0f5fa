// Scan shift through all 16 chains of the sch netlist and its hardened block
module sch_scan_tb;

  timeunit 1ns;
  timeprecision 10ps;

  localparam int CHAINS = 16;
  localparam int COMPARED_BITS = 128;

  // Both clocks come from one 10 ns source in shift, in phase
  localparam real PERIOD = 10.0;

  logic clk = 0;
  initial forever #(PERIOD / 2.0) clk = ~clk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // Functional inputs are held low; only the chains move
  sch dut (
    .clk(clk),
    .ring_clk(clk),
    .rst_n(1'b1),
    .ring_rst_n(1'b1),
    .core0_rec_valid(1'b0), .core0_rec_data('0), .core0_asg_ready(1'b0), .core0_evt_valid(1'b0), .core0_evt_data('0),
    .core1_rec_valid(1'b0), .core1_rec_data('0), .core1_asg_ready(1'b0), .core1_evt_valid(1'b0), .core1_evt_data('0),
    .core2_rec_valid(1'b0), .core2_rec_data('0), .core2_asg_ready(1'b0), .core2_evt_valid(1'b0), .core2_evt_data('0),
    .core3_rec_valid(1'b0), .core3_rec_data('0), .core3_asg_ready(1'b0), .core3_evt_valid(1'b0), .core3_evt_data('0),
    .core4_rec_valid(1'b0), .core4_rec_data('0), .core4_asg_ready(1'b0), .core4_evt_valid(1'b0), .core4_evt_data('0),
    .core5_rec_valid(1'b0), .core5_rec_data('0), .core5_asg_ready(1'b0), .core5_evt_valid(1'b0), .core5_evt_data('0),
    .core6_rec_valid(1'b0), .core6_rec_data('0), .core6_asg_ready(1'b0), .core6_evt_valid(1'b0), .core6_evt_data('0),
    .core7_rec_valid(1'b0), .core7_rec_data('0), .core7_asg_ready(1'b0), .core7_evt_valid(1'b0), .core7_evt_data('0),
    .prs_desc_valid(1'b0), .prs_desc_data('0),
    .pf_task_ready(1'b0),
    .ring_in_valid(1'b0), .ring_in_data('0),
    .ring_out_ready(1'b0),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .scan_en(1'b1),
    .test_mode(1'b1)
  );

  // Chain lengths in flops, the block's segment and the top's together
  int length [CHAINS];
  int longest = 0;
  int shortest = 0;

  initial
    for (int i = 0; i < CHAINS; i++) begin
      if (!$value$plusargs($sformatf("length%0d=%%d", i), length[i]))
        $fatal(1, "SCAN no length for chain %0d", i);
      if (length[i] > longest) longest = length[i];
      if (i == 0 || length[i] < shortest) shortest = length[i];
    end

  // Each chain gets its own sequence, so a link crossed over to another
  // chain of the same length shows too. Every SDFH flop inverts (QN only),
  // so a chain of odd length returns the complement.
  function automatic bit pattern(int chain, int step);
    int unsigned word = (chain + 1) * 32'h9E37_79B9 ^ step * 32'h85EB_CA6B;
    word ^= word >> 15;
    word *= 32'h2C1B_3C6D;
    word ^= word >> 12;
    return word[7];
  endfunction

  logic [CHAINS-1:0] seen [$];

  // Where a chain's output comes from when it is wrong: the scan input and
  // lag within SEARCH cycles of its length whose pattern it repeats, in
  // either polarity, over the last COMPARED_BITS cycles.
  localparam int SEARCH = 16;

  function automatic string source_of(int chain, int cycles);
    for (int source = 0; source < CHAINS; source++)
      for (int lag = length[chain] - SEARCH; lag <= length[chain] + SEARCH; lag++)
        for (int invert = 0; invert < 2; invert++) begin
          bit same = 1;
          for (int t = cycles - COMPARED_BITS; t < cycles && same; t++)
            same = seen[t][chain] === (pattern(source, t - lag) ^ invert[0]);
          if (same)
            return $sformatf("it repeats scan_in[%0d] %0d cycles later%s", source, lag,
                             invert ? ", complemented" : "");
        end
    return $sformatf("it repeats no scan input within %0d cycles of its length", SEARCH);
  endfunction

  // The value on scan_in during cycle t is taken at the rising edge that
  // ends it; after a chain of n flops it is on scan_out during cycle t + n.
  initial begin
    automatic int failed = 0;
    automatic int cycles;
    #1;
    cycles = longest + SEARCH + COMPARED_BITS;
    for (int t = 0; t < cycles; t++) begin
      @(negedge clk);
      seen.push_back(scan_out);
      for (int i = 0; i < CHAINS; i++)
        scan_in[i] = pattern(i, t);
    end

    for (int i = 0; i < CHAINS; i++) begin
      automatic bit invert = length[i] % 2;
      automatic int compared = 0;
      automatic int wrong = 0;
      for (int t = length[i]; t < cycles; t++) begin
        compared++;
        if (seen[t][i] !== (pattern(i, t - length[i]) ^ invert)) wrong++;
      end
      if (wrong != 0) begin
        failed++;
        $error("SCAN chain %0d: %0d of %0d bits wrong after %0d flops; %s", i, wrong, compared, length[i],
               source_of(i, cycles));
      end else
        $display("SCAN chain %0d: %0d bits through %0d flops%s", i, compared, length[i],
                 invert ? ", complemented" : "");
    end

    if (failed != 0) $fatal(1, "SCAN FAIL: %0d of %0d chains broken", failed, CHAINS);
    $display("SCAN PASS: %0d chains of %0d to %0d flops, %0d shift cycles", CHAINS, shortest, longest, cycles);
    $finish;
  end

endmodule
