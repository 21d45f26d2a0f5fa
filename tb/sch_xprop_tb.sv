// Reset and idle run in four states: no handshake or status output of sch may be X or Z
module sch_xprop_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sch_ref_pkg::*;

  // Clocks and resets

  localparam real CLK_PERIOD = 0.952;
  localparam real RING_PERIOD = 10.0;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  initial forever #(CLK_PERIOD / 2.0) clk = ~clk;

  initial begin
    #3.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Links
  // Every data input is X while its valid is low, so that no control output
  // can lean on data that the sender has not offered.

  logic [CORES-1:0] rec_valid = '0;
  logic [CORES-1:0] rec_ready;
  logic [271:0] rec_data [CORES];
  logic [CORES-1:0] asg_valid;
  logic [CORES-1:0] asg_ready = '1;
  logic [127:0] asg_data [CORES];
  logic [CORES-1:0] evt_valid = '0;
  logic [CORES-1:0] evt_ready;
  logic [31:0] evt_data [CORES];
  logic [CORES-1:0] rsp_valid;
  logic [31:0] rsp_data [CORES];

  logic prs_desc_valid = 0;
  logic prs_desc_ready;
  logic [127:0] prs_desc_data = 'x;
  logic pf_task_valid;
  logic pf_task_ready = 1;
  logic [95:0] pf_task_data;

  logic ring_in_valid = 0;
  logic ring_in_ready;
  logic [47:0] ring_in_data = 'x;
  logic ring_out_valid;
  logic ring_out_ready = 1;
  logic [47:0] ring_out_data;

  logic [15:0] scan_out;
  logic scan_en = 0;
  logic test_mode = 0;

  initial
    for (int n = 0; n < CORES; n++) begin
      rec_data[n] = 'x;
      evt_data[n] = 'x;
    end

  sch dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n),
    .ring_rst_n(ring_rst_n),
    .core0_rec_valid(rec_valid[0]), .core0_rec_ready(rec_ready[0]), .core0_rec_data(rec_data[0]),
    .core0_asg_valid(asg_valid[0]), .core0_asg_ready(asg_ready[0]), .core0_asg_data(asg_data[0]),
    .core0_evt_valid(evt_valid[0]), .core0_evt_ready(evt_ready[0]), .core0_evt_data(evt_data[0]),
    .core0_rsp_valid(rsp_valid[0]), .core0_rsp_data(rsp_data[0]),
    .core1_rec_valid(rec_valid[1]), .core1_rec_ready(rec_ready[1]), .core1_rec_data(rec_data[1]),
    .core1_asg_valid(asg_valid[1]), .core1_asg_ready(asg_ready[1]), .core1_asg_data(asg_data[1]),
    .core1_evt_valid(evt_valid[1]), .core1_evt_ready(evt_ready[1]), .core1_evt_data(evt_data[1]),
    .core1_rsp_valid(rsp_valid[1]), .core1_rsp_data(rsp_data[1]),
    .core2_rec_valid(rec_valid[2]), .core2_rec_ready(rec_ready[2]), .core2_rec_data(rec_data[2]),
    .core2_asg_valid(asg_valid[2]), .core2_asg_ready(asg_ready[2]), .core2_asg_data(asg_data[2]),
    .core2_evt_valid(evt_valid[2]), .core2_evt_ready(evt_ready[2]), .core2_evt_data(evt_data[2]),
    .core2_rsp_valid(rsp_valid[2]), .core2_rsp_data(rsp_data[2]),
    .core3_rec_valid(rec_valid[3]), .core3_rec_ready(rec_ready[3]), .core3_rec_data(rec_data[3]),
    .core3_asg_valid(asg_valid[3]), .core3_asg_ready(asg_ready[3]), .core3_asg_data(asg_data[3]),
    .core3_evt_valid(evt_valid[3]), .core3_evt_ready(evt_ready[3]), .core3_evt_data(evt_data[3]),
    .core3_rsp_valid(rsp_valid[3]), .core3_rsp_data(rsp_data[3]),
    .core4_rec_valid(rec_valid[4]), .core4_rec_ready(rec_ready[4]), .core4_rec_data(rec_data[4]),
    .core4_asg_valid(asg_valid[4]), .core4_asg_ready(asg_ready[4]), .core4_asg_data(asg_data[4]),
    .core4_evt_valid(evt_valid[4]), .core4_evt_ready(evt_ready[4]), .core4_evt_data(evt_data[4]),
    .core4_rsp_valid(rsp_valid[4]), .core4_rsp_data(rsp_data[4]),
    .core5_rec_valid(rec_valid[5]), .core5_rec_ready(rec_ready[5]), .core5_rec_data(rec_data[5]),
    .core5_asg_valid(asg_valid[5]), .core5_asg_ready(asg_ready[5]), .core5_asg_data(asg_data[5]),
    .core5_evt_valid(evt_valid[5]), .core5_evt_ready(evt_ready[5]), .core5_evt_data(evt_data[5]),
    .core5_rsp_valid(rsp_valid[5]), .core5_rsp_data(rsp_data[5]),
    .core6_rec_valid(rec_valid[6]), .core6_rec_ready(rec_ready[6]), .core6_rec_data(rec_data[6]),
    .core6_asg_valid(asg_valid[6]), .core6_asg_ready(asg_ready[6]), .core6_asg_data(asg_data[6]),
    .core6_evt_valid(evt_valid[6]), .core6_evt_ready(evt_ready[6]), .core6_evt_data(evt_data[6]),
    .core6_rsp_valid(rsp_valid[6]), .core6_rsp_data(rsp_data[6]),
    .core7_rec_valid(rec_valid[7]), .core7_rec_ready(rec_ready[7]), .core7_rec_data(rec_data[7]),
    .core7_asg_valid(asg_valid[7]), .core7_asg_ready(asg_ready[7]), .core7_asg_data(asg_data[7]),
    .core7_evt_valid(evt_valid[7]), .core7_evt_ready(evt_ready[7]), .core7_evt_data(evt_data[7]),
    .core7_rsp_valid(rsp_valid[7]), .core7_rsp_data(rsp_data[7]),
    .prs_desc_valid(prs_desc_valid), .prs_desc_ready(prs_desc_ready), .prs_desc_data(prs_desc_data),
    .pf_task_valid(pf_task_valid), .pf_task_ready(pf_task_ready), .pf_task_data(pf_task_data),
    .ring_in_valid(ring_in_valid), .ring_in_ready(ring_in_ready), .ring_in_data(ring_in_data),
    .ring_out_valid(ring_out_valid), .ring_out_ready(ring_out_ready), .ring_out_data(ring_out_data),
    .scan_in(16'h0), .scan_out(scan_out), .scan_en(scan_en), .test_mode(test_mode)
  );

  // Control outputs
  // The core-domain outputs are sampled at every clk falling edge once rst_n
  // has risen, the ring outputs at every ring_clk falling edge once
  // ring_rst_n has risen.

  localparam int CORE_OUTPUTS = 4 * CORES + 2 + 16;
  localparam int RING_OUTPUTS = 2;

  logic [CORE_OUTPUTS-1:0] core_outputs;
  logic [RING_OUTPUTS-1:0] ring_outputs;
  string core_names [CORE_OUTPUTS];
  string ring_names [RING_OUTPUTS] = '{"ring_in_ready", "ring_out_valid"};

  assign core_outputs = {scan_out, pf_task_valid, prs_desc_ready, rsp_valid, evt_ready, asg_valid, rec_ready};
  assign ring_outputs = {ring_out_valid, ring_in_ready};

  initial begin
    for (int n = 0; n < CORES; n++) begin
      core_names[n] = $sformatf("core%0d_rec_ready", n);
      core_names[CORES + n] = $sformatf("core%0d_asg_valid", n);
      core_names[2 * CORES + n] = $sformatf("core%0d_evt_ready", n);
      core_names[3 * CORES + n] = $sformatf("core%0d_rsp_valid", n);
    end
    core_names[4 * CORES] = "prs_desc_ready";
    core_names[4 * CORES + 1] = "pf_task_valid";
    for (int i = 0; i < 16; i++)
      core_names[4 * CORES + 2 + i] = $sformatf("scan_out[%0d]", i);
  end

  bit checking = 0;
  int unknowns = 0;
  longint core_samples = 0;
  longint ring_samples = 0;
  bit [CORE_OUTPUTS-1:0] core_reported = '0;
  bit [RING_OUTPUTS-1:0] ring_reported = '0;

  always @(negedge clk)
    if (checking && rst_n === 1'b1) begin
      core_samples++;
      for (int i = 0; i < CORE_OUTPUTS; i++)
        if ($isunknown(core_outputs[i])) begin
          unknowns++;
          if (!core_reported[i])
            $error("XPROP %s is %b at %0.3f ns", core_names[i], core_outputs[i], $realtime);
          core_reported[i] = 1;
        end
    end

  always @(negedge ring_clk)
    if (checking && ring_rst_n === 1'b1) begin
      ring_samples++;
      for (int i = 0; i < RING_OUTPUTS; i++)
        if ($isunknown(ring_outputs[i])) begin
          unknowns++;
          if (!ring_reported[i])
            $error("XPROP %s is %b at %0.3f ns", ring_names[i], ring_outputs[i], $realtime);
          ring_reported[i] = 1;
        end
    end

  // Traffic, counted at the falling edge before each transfer
  int assignments = 0;
  int answers = 0;
  int tasks = 0;

  always @(negedge clk)
    if (rst_n === 1'b1) begin
      for (int n = 0; n < CORES; n++) begin
        if (asg_valid[n] === 1'b1 && asg_ready[n] === 1'b1) assignments++;
        if (rsp_valid[n] === 1'b1) answers++;
      end
      if (pf_task_valid === 1'b1 && pf_task_ready === 1'b1) tasks++;
    end

  // Link drivers
  // Each offer is made at a falling edge and held until the ready seen at a
  // falling edge shows that the next rising edge takes it.

  localparam int OFFER_LIMIT = 400;

  task automatic offer_record(int n, logic [271:0] data);
    int waited = 0;
    @(negedge clk);
    rec_valid[n] = 1;
    rec_data[n] = data;
    while (rec_ready[n] !== 1'b1 && waited < OFFER_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    rec_valid[n] = 0;
    rec_data[n] = 'x;
    if (waited == OFFER_LIMIT) fail($sformatf("core%0d record not taken in %0d cycles", n, OFFER_LIMIT));
  endtask

  task automatic offer_event(int n, logic [31:0] data);
    int waited = 0;
    @(negedge clk);
    evt_valid[n] = 1;
    evt_data[n] = data;
    while (evt_ready[n] !== 1'b1 && waited < OFFER_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    evt_valid[n] = 0;
    evt_data[n] = 'x;
    if (waited == OFFER_LIMIT) fail($sformatf("core%0d event not taken in %0d cycles", n, OFFER_LIMIT));
  endtask

  task automatic offer_descriptor(logic [127:0] data);
    int waited = 0;
    @(negedge clk);
    prs_desc_valid = 1;
    prs_desc_data = data;
    while (prs_desc_ready !== 1'b1 && waited < OFFER_LIMIT) begin
      @(negedge clk);
      waited++;
    end
    @(negedge clk);
    prs_desc_valid = 0;
    prs_desc_data = 'x;
    if (waited == OFFER_LIMIT) fail($sformatf("descriptor not taken in %0d cycles", OFFER_LIMIT));
  endtask

  // One frame in, its answer out, on ring_clk
  task automatic ring_access(bit write, logic [7:0] address, logic [31:0] data, output logic [47:0] answer);
    int waited = 0;
    answer = 'x;
    @(negedge ring_clk);
    ring_in_valid = 1;
    ring_in_data = make_frame(0, write, 0, address, data);
    while (ring_in_ready !== 1'b1 && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    @(negedge ring_clk);
    ring_in_valid = 0;
    ring_in_data = 'x;
    waited = 0;
    while (ring_out_valid !== 1'b1 && waited < 40) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_out_valid === 1'b1) answer = ring_out_data;
    else fail($sformatf("ring access to %h not answered", address));
    @(negedge ring_clk);
  endtask

  task automatic wait_assigned(int n);
    int waited = 0;
    while (asg_valid[n] !== 1'b1 && waited < 2000) begin
      @(negedge clk);
      waited++;
    end
    if (asg_valid[n] !== 1'b1) fail($sformatf("core%0d got no slice", n));
  endtask

  // Run
  // Core 0 takes rows 0 and 1, core 1 the rest of the picture. Core 0's
  // upper halves of the edges below row 1 pair with core 1's lower halves,
  // so four tasks leave. Core 0 also completes and queries one macroblock.

  localparam int IDLE_CYCLES = 400;
  localparam int EDGES = 4;

  initial begin
    logic [47:0] answer;

    repeat (40) @(negedge clk);
    checking = 1;
    @(negedge ring_clk);
    ring_rst_n = 1;
    @(negedge clk);
    rst_n = 1;

    // idle through the map clear
    repeat (IDLE_CYCLES) @(negedge clk);

    ring_access(1, REG_CONFIG, 32'h1, answer);
    ring_access(0, REG_STATUS, '0, answer);
    if (answer[0] !== 1'b0) fail($sformatf("STATUS reads %h after reset", answer[31:0]));

    offer_descriptor(make_descriptor(0, 2 * COLUMNS, 0, 8'h01, 64'h0));
    offer_descriptor(make_descriptor(2 * COLUMNS, MACROBLOCKS - 2 * COLUMNS, 1, 8'h01, 64'h0));
    wait_assigned(0);
    wait_assigned(1);

    fork
      for (int pos = 0; pos < EDGES; pos++)
        offer_record(0, make_record(KIND_UPPER, pos, '0));
      for (int pos = 0; pos < EDGES; pos++)
        offer_record(1, make_record(KIND_LOWER, pos, '0));
      begin
        offer_event(0, make_event(EVT_COMPLETE, 0, 0));
        offer_event(0, make_event(EVT_QUERY, 1, 0));
      end
    join

    repeat (IDLE_CYCLES) @(negedge clk);
    ring_access(0, REG_OCCUPANCY, '0, answer);

    if (assignments < 2) fail($sformatf("%0d assignments, expected 2", assignments));
    if (tasks < EDGES) fail($sformatf("%0d tasks, expected %0d", tasks, EDGES));
    if (answers < 1) fail("no query answer");

    if (unknowns != 0 || failures != 0) begin
      $display("XPROP FAIL: %0d unknown samples, %0d other failures", unknowns, failures);
      $fatal(1, "unknown control outputs");
    end
    $display("XPROP PASS: %0d core and %0d ring outputs known at %0d clk and %0d ring_clk edges, with %0d assignments, %0d tasks and %0d query answers",
             CORE_OUTPUTS, RING_OUTPUTS, core_samples, ring_samples, assignments, tasks, answers);
    $finish;
  end

  // A run that hangs fails
  initial begin
    #100us;
    $fatal(1, "XPROP FAIL: run did not finish");
  end

endmodule
