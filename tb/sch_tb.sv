module sch_tb;

  timeunit 1ns;
  timeprecision 1ps;

  import sch_ref_pkg::*;

  // Clocks and resets

  real clk_period = 0.952;
  localparam real RING_PERIOD = 10.0;

  logic clk = 0;
  logic ring_clk = 0;
  logic rst_n = 0;
  logic ring_rst_n = 0;

  initial begin
    void'($value$plusargs("period_ns=%f", clk_period));
    forever #(clk_period / 2.0) clk = ~clk;
  end

  // The ring clock starts off phase so its edges never meet the core clock's
  initial begin
    #3.3;
    forever #(RING_PERIOD / 2.0) ring_clk = ~ring_clk;
  end

  // Links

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
  logic [127:0] prs_desc_data = '0;
  logic pf_task_valid;
  logic pf_task_ready = 1;
  logic [95:0] pf_task_data;

  logic ring_in_valid = 0;
  logic ring_in_ready;
  logic [47:0] ring_in_data = '0;
  logic ring_out_valid;
  logic ring_out_ready = 1;
  logic [47:0] ring_out_data;

  logic [15:0] scan_out;
  logic scan_en = 0;
  logic test_mode = 0;

  // The steps set rst_n, ring_rst_n and test_mode and then trigger
  // pins_set, which copies them onto the pins. The simulator does not see a
  // class method's write as a change, so on a netlist, gates fed from those
  // variables directly could keep their start values.
  logic rst_n_pin = 0;
  logic ring_rst_n_pin = 0;
  logic test_mode_pin = 0;
  event pins_set;

  // Reset edge at start
  // A netlist run starts the reset synchronisers in any state, and a level
  // held low from time 0 gives them no edge, so the checks of the first clock
  // edge could see a released reset. The pins rise and fall again within the
  // first picoseconds, before any clock edge.
  // A run whose first test is test_mode_power_up starts in test mode
  // instead, with the pins low from time 0 and no edge: the bypass alone
  // must then hold both domains in reset.
  bit power_up_test_mode = 0;

  initial begin
    string tests;
    void'($value$plusargs("test=%s", tests));
    if (tests.len() >= 18 && tests.substr(0, 17) == "test_mode_power_up") begin
      power_up_test_mode = 1;
      test_mode = 1;
      test_mode_pin = 1'b1;
    end else begin
      #1ps;
      rst_n_pin = 1'b1;
      ring_rst_n_pin = 1'b1;
      #1ps;
      rst_n_pin = 1'b0;
      ring_rst_n_pin = 1'b0;
    end
  end

  always @(pins_set) begin
    rst_n_pin = rst_n;
    ring_rst_n_pin = ring_rst_n;
    test_mode_pin = test_mode;
  end

  initial
    for (int n = 0; n < CORES; n++) begin
      rec_data[n] = '0;
      evt_data[n] = '0;
    end

  sch dut (
    .clk(clk),
    .ring_clk(ring_clk),
    .rst_n(rst_n_pin),
    .ring_rst_n(ring_rst_n_pin),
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
    .scan_in(16'h0), .scan_out(scan_out), .scan_en(scan_en), .test_mode(test_mode_pin)
  );

  // Traffic items and per-slice plans

  typedef struct {
    logic [271:0] data;
    int gap;
    bit pause;
  } rec_item_t;

  typedef struct {
    logic [31:0] data;
    int gap;
    bit pause;
    bit after_records;
  } evt_item_t;

  typedef struct {
    logic [127:0] data;
    bit pause;
  } desc_item_t;

  typedef struct {
    bit skip_records;
    bit interleave;
    bit upper_first;
    bit hold_start;
    bit hold_upper;
    bit hold_left;
    bit hold_done;
    bit skip_done;
    int pause_index;
    int gap;
    int repeat_index;
    int regress_index;
    bit repeat_left;
    int tail_lower;
    int tail_upper;
    bit hold_last_lower;
  } plan_t;

  sch_model model = new();

  rec_item_t rec_items [CORES][$];
  evt_item_t evt_items [CORES][$];
  desc_item_t desc_items [$];
  plan_t plans [int];
  bit [CORES-1:0] rec_hold = '0;
  bit [CORES-1:0] evt_hold = '0;
  bit desc_hold = 0;

  // What the next clock edge sees of the block's outputs
  logic [CORES-1:0] rec_ready_seen = '0;
  logic [CORES-1:0] evt_ready_seen = '0;
  logic [CORES-1:0] asg_valid_seen = '0;
  logic [127:0] asg_data_seen [CORES];
  logic prs_ready_seen = 0;
  logic pf_valid_seen = 0;
  logic [95:0] pf_data_seen = '0;

  longint cycle = 0;
  longint activity_cycle = 0;
  int descriptors_sent = 0;
  int boundary_banks = 0;
  string test_name = "workload";
  event tick;

  // Post-filter: 0 always ready, 1 stalled, 2 random
  int pf_mode = 0;

  // Assignment links: cores in asg_stall hold asg_ready low, and with
  // asg_random set the others take an offer in three cycles of four
  bit [CORES-1:0] asg_stall = '0;
  bit asg_random = 0;
  bit [CORES-1:0] asg_pending = '0;
  logic [127:0] asg_pending_data [CORES];

  // Record pacing: with a period above one, link n offers only in cycles
  // whose distance from pace_start modulo the period is pace_phase[n]
  int pace_period = 1;
  longint pace_start = 0;
  int pace_phase [CORES];

  // Observation for the tests
  bit [CORES-1:0] watch_upper = '0;
  int upper_transfers = 0;
  longint upper_first = -1;
  longint upper_last = -1;
  int pairing_tasks = 0;
  longint pairing_first = -1;
  longint pairing_last = -1;
  longint rec_stalls [CORES];
  longint evt_stalls [CORES];
  longint rec_first_after_reset [CORES];
  longint evt_first_after_reset [CORES];
  longint desc_first_after_reset = -1;
  longint assign_cycle [CORES];
  int assign_slice [CORES];
  int assign_count = 0;
  longint window_start = 0;
  bit [CORES-1:0] window_cores = '0;
  int window_peak = 0;
  longint window_sum = 0;
  int window_count = 0;
  bit window_enable = 0;

  // Event transfers and query answers, kept while log_links is set
  typedef struct {
    int core;
    logic [31:0] data;
    longint cycle;
  } link_word_t;

  bit log_links = 0;
  link_word_t event_log [$];
  link_word_t answer_log [$];

  // Records a port holds once its queue head waits: the head, three more in
  // the central queue, one in the check stage and two in the buffer behind
  // the pin register
  localparam int PORT_RECORDS = 7;

  // Tasks a bank's queue holds
  localparam int TASK_QUEUE = 4;

  // Record transfers, kept while log_records is set. A transfer after at
  // least RESUME_STALL cycles with rec_ready low is also kept as a resume.
  localparam int RESUME_STALL = 16;

  // Queries a core sends in the map update run
  localparam int UPDATE_QUERIES = 400;

  typedef struct {
    int core;
    int slice;
    int kind;
    longint cycle;
  } resume_t;

  bit log_records = 0;
  longint record_cycles [CORES][$];
  logic [271:0] record_words [CORES][$];
  resume_t resume_log [$];
  longint stall_since [CORES];

  // Payloads that a run fixes, by kind * 512 + position, and the strengths
  // it expects, by the linear address of a top edge's q. Other records take
  // random payloads, and other tasks are checked against the model alone.
  logic [255:0] fixed_payloads [int];
  logic [11:0] strength_expected [int];

  // Post-filter offer not taken at the last edge
  bit pf_offered = 0;
  logic [95:0] pf_offered_data;

  // Reset tracking, in edges seen with the reset low
  int core_reset_edges = 0;
  int ring_reset_edges = 0;

  always @(posedge clk) core_reset_edges <= rst_n ? 0 : core_reset_edges + 1;
  always @(posedge ring_clk) ring_reset_edges <= ring_rst_n ? 0 : ring_reset_edges + 1;

  function automatic plan_t plan_default();
    plan_t plan = '{default: 0, pause_index: -1, repeat_index: -1, regress_index: -1,
                    tail_lower: -1, tail_upper: -1};
    return plan;
  endfunction

  function automatic plan_t plan_for(int g);
    if (plans.exists(g)) return plans[g];
    return plan_default();
  endfunction

  function automatic bit core_in_reset();
    return !rst_n || core_reset_edges != 0;
  endfunction

  function automatic void queue_record(int n, int kind, int pos, int gap, bit pause);
    rec_item_t item;
    int key = kind * 512 + pos;
    logic [255:0] payload;
    // An if, not a ?:, around the associative array: a simulator may read
    // fixed_payloads[key] before it tests exists(), which adds the key with
    // its start value, and every record then takes that one payload.
    if (fixed_payloads.exists(key)) payload = fixed_payloads[key];
    else payload = random_payload();
    item.data = make_record(kind, pos, payload);
    item.gap = gap;
    item.pause = pause;
    rec_items[n].push_back(item);
  endfunction

  // Slice start: queue the slice's records, the repeats its plan asks for, and its done event
  function automatic void start_slice(int n, int g);
    plan_t plan = plan_for(g);
    record_place_t places[$];
    evt_item_t done;
    bit upper_seen = 0;
    bit pause;
    int last_lower = -1;
    if (!plan.skip_records) begin
      model.slice_records(g, plan.interleave, places);

      // Every kind 1 record ahead of the kind 0 records. Only a slice whose
      // first k macroblocks all lie in row 0, so that it has no kind 0
      // record, keeps the record order this way; in any other slice the
      // port drops the kind 1 records that come too early.
      if (plan.upper_first) begin
        int order[4] = '{KIND_RIGHT, KIND_UPPER, KIND_LOWER, KIND_LEFT};
        record_place_t ordered[$];
        foreach (order[o])
          foreach (places[i])
            if (places[i].kind == order[o]) ordered.push_back(places[i]);
        places = ordered;
      end

      foreach (places[i])
        if (places[i].kind == KIND_LOWER) last_lower = i;

      foreach (places[i]) begin
        pause = (i == 0 && plan.hold_start) || i == plan.pause_index ||
                (plan.hold_last_lower && i == last_lower) ||
                (places[i].kind == KIND_UPPER && !upper_seen && plan.hold_upper) ||
                (places[i].kind == KIND_LEFT && plan.hold_left);
        queue_record(n, places[i].kind, places[i].pos, i == 0 ? 0 : plan.gap, pause);
        if (places[i].kind == KIND_UPPER) upper_seen = 1;

        // repeats that the port must drop
        if (i == plan.repeat_index) queue_record(n, places[i].kind, places[i].pos, 0, 0);
        if (i == plan.regress_index) queue_record(n, places[i].kind, places[i].pos - 3, 0, 0);
        if (plan.repeat_left && places[i].kind inside {KIND_RIGHT, KIND_LEFT})
          queue_record(n, places[i].kind, places[i].pos, 0, 0);
      end

      // late repeats, held until the test lets them go
      if (plan.tail_lower >= 0) queue_record(n, KIND_LOWER, plan.tail_lower, 0, 1);
      if (plan.tail_upper >= 0) queue_record(n, KIND_UPPER, plan.tail_upper, 0, plan.tail_lower < 0);
    end
    if (!plan.skip_done) begin
      done.data = make_event(EVT_DONE, 0, 0);
      done.gap = 0;
      done.pause = plan.hold_done;
      done.after_records = 1;
      evt_items[n].push_back(done);
    end
  endfunction

  // Transfers seen at the edge just passed

  function automatic void record_taken(int n);
    outcome_e outcome;
    longint stalled = stall_since[n] < 0 ? 0 : cycle - stall_since[n];
    stall_since[n] = -1;
    activity_cycle = cycle;
    window_cores[n] = 1;
    if (core_reset_edges >= 2)
      fail($sformatf("core %0d: record accepted during the core reset", n));
    if (rec_first_after_reset[n] < 0) rec_first_after_reset[n] = cycle;
    if (core_in_reset()) return;
    if (log_records) begin
      record_cycles[n].push_back(cycle);
      record_words[n].push_back(rec_data[n]);
      if (stalled >= RESUME_STALL)
        resume_log.push_back('{n, model.core_slice[n], int'(rec_data[n][257:256]), cycle});
    end
    if (watch_upper[n] && rec_data[n][257:256] == 2'(KIND_UPPER)) begin
      upper_transfers++;
      if (upper_first < 0) upper_first = cycle;
      upper_last = cycle;
    end
    outcome = model.record(n, rec_data[n], cycle);
  endfunction

  function automatic void event_taken(int n);
    activity_cycle = cycle;
    if (core_reset_edges >= 2)
      fail($sformatf("core %0d: event accepted during the core reset", n));
    if (evt_first_after_reset[n] < 0) evt_first_after_reset[n] = cycle;
    if (core_in_reset()) return;
    if (log_links) event_log.push_back('{n, evt_data[n], cycle});
    model.event_in(n, evt_data[n], cycle);
  endfunction

  // An offer is checked against the model when it first appears, and must
  // then hold its word until the core takes it
  function automatic void assignment_seen(int n);
    activity_cycle = cycle;
    if (core_in_reset()) return;
    if (!asg_pending[n]) begin
      void'(model.assignment(n, asg_data_seen[n], cycle));
      asg_pending[n] = 1;
      asg_pending_data[n] = asg_data_seen[n];
    end else if (asg_data_seen[n] !== asg_pending_data[n]) begin
      fail($sformatf("core %0d: assignment word changed from %h to %h before it was taken",
                     n, asg_pending_data[n], asg_data_seen[n]));
      asg_pending_data[n] = asg_data_seen[n];
    end
  endfunction

  function automatic void assignment_taken(int n);
    int g;
    activity_cycle = cycle;
    if (core_in_reset()) return;
    asg_pending[n] = 0;
    g = model.assignment_taken(n);
    assign_cycle[n] = cycle;
    assign_slice[n] = g;
    assign_count++;
    if (g >= 0) start_slice(n, g);
  endfunction

  function automatic void descriptor_taken();
    activity_cycle = cycle;
    if (core_reset_edges >= 2)
      fail("descriptor accepted during the core reset");
    if (desc_first_after_reset < 0) desc_first_after_reset = cycle;
    if (core_in_reset()) return;
    model.descriptor(prs_desc_data, cycle);
  endfunction

  function automatic void task_taken();
    int q_mb = int'(pf_data_seen[17:9]) * COLUMNS + int'(pf_data_seen[8:0]);
    activity_cycle = cycle;
    if (core_in_reset()) return;
    if (!pf_data_seen[18] && strength_expected.exists(q_mb)) begin
      if (pf_data_seen[30:19] != strength_expected[q_mb])
        fail($sformatf("task %s, strengths %h expected", task_text(pf_data_seen), strength_expected[q_mb]));
      strength_expected.delete(q_mb);
    end
    if (pf_data_seen[17:9] == 9'd269 && !pf_data_seen[18]) begin
      pairing_tasks++;
      if (pairing_first < 0) pairing_first = cycle;
      pairing_last = cycle;
    end
    model.task_out(pf_data_seen, cycle);
  endfunction

  // Next values on the input links

  function automatic void drive_records(int n);
    if (rec_valid[n] || rec_hold[n] || rec_items[n].size() == 0) return;
    if (rec_items[n][0].pause) begin
      rec_items[n][0].pause = 0;
      rec_hold[n] = 1;
      return;
    end
    if (rec_items[n][0].gap > 0) begin
      rec_items[n][0].gap--;
      return;
    end
    if (pace_period > 1 && (cycle + 1 - pace_start) % pace_period != pace_phase[n]) return;
    rec_data[n] = rec_items[n][0].data;
    rec_valid[n] = 1;
    void'(rec_items[n].pop_front());
  endfunction

  function automatic void drive_events(int n);
    if (evt_valid[n] || evt_hold[n] || evt_items[n].size() == 0) return;
    if (evt_items[n][0].after_records && (rec_valid[n] || rec_items[n].size() != 0)) return;
    if (evt_items[n][0].pause) begin
      evt_items[n][0].pause = 0;
      evt_hold[n] = 1;
      return;
    end
    if (evt_items[n][0].gap > 0) begin
      evt_items[n][0].gap--;
      return;
    end
    evt_data[n] = evt_items[n][0].data;
    evt_valid[n] = 1;
    void'(evt_items[n].pop_front());
  endfunction

  function automatic void drive_descriptors();
    if (prs_desc_valid || desc_hold || desc_items.size() == 0) return;
    if (desc_items[0].pause) begin
      desc_items[0].pause = 0;
      desc_hold = 1;
      return;
    end
    prs_desc_data = desc_items[0].data;
    prs_desc_valid = 1;
    void'(desc_items.pop_front());
  endfunction

  // Checks while a domain is in reset
  function automatic void core_reset_checks();
    if (core_reset_edges < 2) return;
    if (rec_ready != 0 || evt_ready != 0 || asg_valid != 0 || rsp_valid != 0 || prs_desc_ready || pf_task_valid)
      fail($sformatf("core-domain outputs not low in reset: rec_ready %b evt_ready %b asg_valid %b rsp_valid %b prs_ready %b pf_valid %b",
                     rec_ready, evt_ready, asg_valid, rsp_valid, prs_desc_ready, pf_task_valid));
  endfunction

  // Progress window: cores with a record transfer in each 64 cycles
  function automatic void window_update();
    int cores;
    if (!window_enable) return;
    if (cycle - window_start < 64) return;
    cores = $countones(window_cores);
    if (cores > 0) begin
      window_sum += cores;
      window_count++;
      if (cores > window_peak) window_peak = cores;
    end
    window_cores = '0;
    window_start = cycle;
  endfunction

  // Core clock: everything happens on the falling edge
  always @(negedge clk) begin
    cycle++;

    // transfers at the last rising edge
    for (int n = 0; n < CORES; n++) begin
      if (rec_valid[n] && rec_ready_seen[n]) begin
        record_taken(n);
        rec_valid[n] = 0;
      end
      if (evt_valid[n] && evt_ready_seen[n]) begin
        event_taken(n);
        evt_valid[n] = 0;
      end
      if (asg_valid_seen[n]) assignment_seen(n);
      else if (asg_pending[n] && !core_in_reset())
        fail($sformatf("core %0d: asg_valid fell with the assignment %h not taken", n, asg_pending_data[n]));
      if (asg_valid_seen[n] && asg_ready[n]) assignment_taken(n);
      if (rsp_valid[n] && !core_in_reset()) begin
        activity_cycle = cycle;
        if (log_links) answer_log.push_back('{n, rsp_data[n], cycle});
        model.response(n, rsp_data[n], cycle);
      end
    end
    if (prs_desc_valid && prs_ready_seen) begin
      descriptor_taken();
      prs_desc_valid = 0;
    end
    if (pf_valid_seen && pf_task_ready) task_taken();
    if (pf_offered && !core_in_reset() && (!pf_valid_seen || pf_data_seen !== pf_offered_data))
      fail($sformatf("post-filter: task %h withdrawn or changed to %h (valid %b) before it was taken",
                     pf_offered_data, pf_data_seen, pf_valid_seen));
    pf_offered = pf_valid_seen && !pf_task_ready && !core_in_reset();
    pf_offered_data = pf_data_seen;
    model.check_queries(cycle);
    core_reset_checks();
    window_update();

    // next values
    for (int n = 0; n < CORES; n++) begin
      drive_records(n);
      drive_events(n);
      if (!rec_valid[n]) stall_since[n] = -1;
      else if (!rec_ready[n] && stall_since[n] < 0) stall_since[n] = cycle;
      if (rec_valid[n] && !rec_ready[n]) begin
        rec_stalls[n]++;
        if (watch_upper[n] && rec_data[n][257:256] == 2'(KIND_UPPER) && !core_in_reset())
          fail($sformatf("core %0d: rec_ready low in cycle %0d with an upper-side record offered during the edge",
                         n, cycle));
      end
      if (evt_valid[n] && !evt_ready[n]) evt_stalls[n]++;
      asg_ready[n] = asg_stall[n] ? 1'b0 : asg_random ? $urandom_range(0, 3) != 0 : 1'b1;
    end
    drive_descriptors();
    case (pf_mode)
      0: pf_task_ready = 1;
      1: pf_task_ready = 0;
      default: pf_task_ready = $urandom_range(0, 3) != 0;
    endcase

    rec_ready_seen = rec_ready;
    evt_ready_seen = evt_ready;
    asg_valid_seen = asg_valid;
    for (int n = 0; n < CORES; n++) asg_data_seen[n] = asg_data[n];
    prs_ready_seen = prs_desc_ready;
    pf_valid_seen = pf_task_valid;
    pf_data_seen = pf_task_data;
    -> tick;
  end

  // Register ring master: the previous node drives ring_in, the next takes ring_out

  // The next node: 0 always ready, 1 random, 2 stalled
  int ring_out_mode = 0;
  logic [47:0] ring_out_frames [$];
  longint ring_out_cycles [$];
  longint ring_cycle = 0;
  bit ring_out_waiting = 0;
  logic [47:0] ring_out_held;
  event ring_tick;

  // A frame is logged at the falling edge before the rising edge that takes it
  always @(negedge ring_clk) begin
    ring_cycle++;
    if (ring_rst_n && ring_out_waiting && (!ring_out_valid || ring_out_data !== ring_out_held))
      fail($sformatf("ring: output frame %h changed to %h (valid %b) before it was taken",
                     ring_out_held, ring_out_data, ring_out_valid));
    case (ring_out_mode)
      0: ring_out_ready = 1;
      1: ring_out_ready = $urandom_range(0, 2) != 0;
      default: ring_out_ready = 0;
    endcase
    if (ring_reset_edges >= 2 && (ring_in_ready || ring_out_valid))
      fail($sformatf("ring outputs not low in ring reset: ring_in_ready %b ring_out_valid %b", ring_in_ready, ring_out_valid));
    if (ring_rst_n && ring_out_valid && ring_out_ready) begin
      ring_out_frames.push_back(ring_out_data);
      ring_out_cycles.push_back(ring_cycle);
    end
    ring_out_waiting = ring_rst_n && ring_out_valid && !ring_out_ready;
    ring_out_held = ring_out_data;
    -> ring_tick;
  end

  // One frame in, one frame back. A single process owns ring_in, so the
  // tests queue their frames and wait for the answer by ticket.
  logic [47:0] ring_requests [$];
  int ring_take_limits [$];
  logic [47:0] ring_answers [int];
  int ring_latencies [int];
  int ring_issued = 0;
  int ring_completed = 0;

  initial begin
    logic [47:0] frame;
    int take_limit;
    int waited;
    int latency;
    bit taken;
    forever begin
      while (ring_requests.size() == 0) @(ring_tick);
      frame = ring_requests.pop_front();
      take_limit = ring_take_limits.pop_front();
      if (ring_out_frames.size() != 0)
        fail($sformatf("ring: frame %h came out with no request", ring_out_frames[0]));
      ring_out_frames.delete();
      ring_out_cycles.delete();
      ring_in_data = frame;
      ring_in_valid = 1;
      waited = 0;
      forever begin
        taken = ring_in_ready;
        @(ring_tick);
        if (taken) break;
        if (++waited >= take_limit) begin
          fail($sformatf("ring: frame %h not taken within %0d ring cycles", frame, take_limit));
          break;
        end
      end
      ring_in_valid = 0;
      latency = 0;
      while (ring_out_frames.size() == 0 && latency < 40) begin
        @(ring_tick);
        latency++;
      end
      if (ring_out_frames.size() == 0) begin
        fail($sformatf("ring: no frame back for %h", frame));
        ring_answers[ring_completed] = '0;
      end else begin
        ring_answers[ring_completed] = ring_out_frames.pop_front();
        void'(ring_out_cycles.pop_front());
      end
      ring_latencies[ring_completed] = latency;
      ring_completed++;
    end
  end

  // Run steps. They live in a class so that each task is compiled once, as
  // its own function, rather than inlined into the run's process.
  class bench_runs;

    // Query offset from a completion that lands between the read and the
    // write-back of its update, per map bank, as map_pending_query finds it
    int between_offset [MAP_BANKS];

    // Probes still in their lookup when the other half of their slot was
    // granted, over the credit race trials
    int credit_races = 0;

    // Ring accesses

    task ring_frame(input logic [47:0] frame, output logic [47:0] answer, output int latency,
                    input int take_limit = 40);
      int ticket = ring_issued++;
      ring_requests.push_back(frame);
      ring_take_limits.push_back(take_limit);
      while (ring_completed <= ticket) @(ring_tick);
      answer = ring_answers[ticket];
      latency = ring_latencies[ticket];
    endtask

    task ring_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                     output logic [31:0] value, input int take_limit = 40);
      logic [47:0] answer;
      int latency;
      ring_frame(make_frame(0, write, 0, address, data), answer, latency, take_limit);
      if (answer[47] !== 1'b1 || answer[46] !== write || answer[45:40] !== 6'd0 || answer[39:32] !== address)
        fail($sformatf("ring: %s of %h answered with frame %h", write ? "write" : "read", address, answer));
      if (write && answer[31:0] !== data)
        fail($sformatf("ring: write of %h to %h came back with data %h", data, address, answer[31:0]));
      value = answer[31:0];
    endtask

    task ring_read(input logic [7:0] address, output logic [31:0] value);
      ring_access(0, address, '0, value);
    endtask

    task ring_write(input logic [7:0] address, input logic [31:0] data);
      logic [31:0] value;
      ring_access(1, address, data, value);
    endtask

    task ring_expect(input logic [7:0] address, input logic [31:0] mask, input logic [31:0] want,
                     input string where);
      logic [31:0] value;
      ring_read(address, value);
      if ((value & mask) !== (want & mask))
        fail($sformatf("%s: register %h reads %h, expected %h (mask %h)", where, address, value, want, mask));
    endtask

    // Frames for other nodes pass through
    task check_pass_through();
      logic [47:0] frame;
      logic [47:0] answer;
      int latency;
      frame = make_frame(0, 1, 3, REG_CONFIG, 32'h0000_0000);
      ring_frame(frame, answer, latency);
      if (answer !== make_frame(0, 1, 2, REG_CONFIG, 32'h0000_0000))
        fail($sformatf("ring: request with hop count 3 came out as %h", answer));
      frame = make_frame(1, 0, 0, REG_ID, 32'h1234_5678);
      ring_frame(frame, answer, latency);
      if (answer !== frame)
        fail($sformatf("ring: response frame %h came out as %h", frame, answer));
    endtask

    // Waits and checks

    task wait_cycles(int count);
      repeat (count) @(tick);
    endtask

    task wait_ring_cycles(int count);
      repeat (count) @(ring_tick);
    endtask

    task finish_run();
      if (model.tasks_pending() != 0) model.report_missing_tasks();
      if (model.queries_pending() != 0) fail($sformatf("%0d queries never answered", model.queries_pending()));
      $display("FIGURE cycles %0d", cycle);
      if (failures == 0) $display("BENCH PASS");
      else begin
        $display("%0d mismatches", failures);
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // Link and model state for a run that stops early
    function void show_state();
      $display("STATE cycle %0d tasks expected %0d seen %0d occupancy %0d released %0d errors %b, %0d records waiting",
               cycle, model.tasks_expected, model.tasks_seen, model.occupancy, model.released, model.errors,
               model.records_waiting());
      for (int n = 0; n < CORES; n++)
        $display("STATE core %0d slice %0d rec %0d items hold %b valid %b ready %b kind %0d pos %0d, evt %0d items hold %b valid %b ready %b",
                 n, model.core_slice[n], rec_items[n].size(), rec_hold[n], rec_valid[n], rec_ready[n],
                 rec_data[n][257:256], rec_data[n][266:258], evt_items[n].size(), evt_hold[n], evt_valid[n], evt_ready[n]);
      foreach (model.slices[g])
        if (!model.slices[g].done || !model.slices[g].set_closed)
          $display("STATE slice %0d seq %0d core %0d done %b waiting %0d set %0d of %0d held %0d", g,
                   model.slices[g].seq, model.slices[g].core, model.slices[g].done, model.slices[g].waiting,
                   model.slices[g].set_paired, model.slices[g].set_expected, model.slices[g].set_held);
      $display("STATE parser %0d items valid %b ready %b, post-filter valid %b ready %b",
               desc_items.size(), prs_desc_valid, prs_desc_ready, pf_task_valid, pf_task_ready);
    endfunction

    task abort(string message);
      fail(message);
      show_state();
      finish_run();
    endtask

    function bit links_idle();
      for (int n = 0; n < CORES; n++) begin
        if (rec_valid[n] || evt_valid[n]) return 0;
        if (rec_items[n].size() != 0 && !rec_hold[n]) return 0;
        if (evt_items[n].size() != 0 && !evt_hold[n] && !(evt_items[n][0].after_records && rec_hold[n])) return 0;
      end
      return !prs_desc_valid && (desc_items.size() == 0 || desc_hold);
    endfunction

    // Waits until no link has moved for the given cycles
    task wait_quiet(int idle, int limit, string where);
      longint start = cycle;
      while (!(links_idle() && cycle - activity_cycle >= idle && model.queries_pending() == 0)) begin
        @(tick);
        if (cycle - start > limit) abort($sformatf("%s: traffic did not settle within %0d cycles", where, limit));
      end
    endtask

    // Waits until nothing has moved for the given cycles, records held back included
    task wait_still(int idle, int limit, string where);
      longint start = cycle;
      while (cycle - activity_cycle < idle) begin
        @(tick);
        if (cycle - start > limit) abort($sformatf("%s: traffic still moving after %0d cycles", where, limit));
      end
    endtask

    // Registers that follow from the traffic, read at a quiet point
    task check_registers(string where);
      wait_ring_cycles(8);
      ring_expect(REG_OCCUPANCY, 32'h0000_0fff, model.occupancy, {where, ", OCCUPANCY"});
      ring_expect(REG_ERRORS, 32'h0000_001f, model.errors, {where, ", ERRORS"});
      ring_expect(REG_PICTURES, 32'h0000_ffff, model.released, {where, ", PICTURES"});
      ring_expect(REG_STATUS, 32'h0000_000f, model.status_word(), {where, ", STATUS"});
    endtask

    task check_oldest(string where);
      logic [31:0] want = '0;
      logic [31:0] mask = 32'h0000_000f;
      int g = model.oldest_unfinished();
      int s = model.oldest_open_set();
      if (g >= 0 && model.slices[g].assigned && !model.slices[g].done) begin
        want[3] = 1;
        want[2:0] = 3'(model.slices[g].core);
      end
      if (s >= 0) begin
        want[15:8] = 8'(model.slices[s].seq);
        mask[15:8] = 8'hff;
      end
      ring_expect(REG_OLDEST, mask, want, {where, ", OLDEST"});
    endtask

    task clear_errors();
      ring_write(REG_CONFIG, 32'h0000_0101);
      model.clear_errors();
      wait_ring_cycles(12);
    endtask

    function void clear_links();
      for (int n = 0; n < CORES; n++) begin
        rec_items[n].delete();
        evt_items[n].delete();
        rec_valid[n] = 0;
        evt_valid[n] = 0;
        rec_first_after_reset[n] = -1;
        evt_first_after_reset[n] = -1;
        assign_slice[n] = -1;
      end
      asg_pending = '0;
      asg_stall = '0;
      asg_random = 0;
      desc_items.delete();
      prs_desc_valid = 0;
      desc_first_after_reset = -1;
      rec_hold = '0;
      evt_hold = '0;
      desc_hold = 0;
      watch_upper = '0;
      pace_period = 1;
      plans.delete();
      fixed_payloads.delete();
      strength_expected.delete();
      descriptors_sent = 0;
    endfunction

    function bit [CORES-1:0] core_mask(int n);
      bit [CORES-1:0] mask = '0;
      mask[n] = 1;
      return mask;
    endfunction

    // Lets the given cores go on, including the holds still queued behind their links
    function void release_holds(bit [CORES-1:0] cores);
      for (int n = 0; n < CORES; n++) begin
        if (!cores[n]) continue;
        foreach (rec_items[n][i]) rec_items[n][i].pause = 0;
        foreach (evt_items[n][i]) evt_items[n][i].pause = 0;
        rec_hold[n] = 0;
        evt_hold[n] = 0;
      end
    endfunction

    // Both domains reset, then the ring reads ID and enables dispatch
    task reset_all();
      logic [31:0] id;
      rst_n = 0;
      ring_rst_n = 0;
      test_mode = 0;
      -> pins_set;
      clear_links();
      pf_mode = 0;
      wait_ring_cycles(4);
      ring_rst_n = 1;
      -> pins_set;
      @(tick);
      rst_n = 1;
      -> pins_set;
      model.reset(cycle + 1);
      wait_ring_cycles(4);
      ring_read(REG_ID, id);
      if (id[31:16] !== 16'h5c48 || id[15:8] !== 8'h01 || !(id[7:0] inside {8'd2, 8'd4, 8'd8}))
        fail($sformatf("ID reads %h", id));
      boundary_banks = int'(id[7:0]);
      ring_write(REG_CONFIG, 32'h1);
      ring_expect(REG_CONFIG, 32'hffff_ffff, 32'h1, "CONFIG after the write");
    endtask

    // Slices side by side from the counts; returns the first slice's index
    function int add_picture(int counts[$], logic [7:0] picture_id = 8'h00);
      int first = 0;
      int index = descriptors_sent;
      desc_item_t item;
      foreach (counts[i]) begin
        logic [63:0] params = {$urandom, $urandom};
        item.data = make_descriptor(first, counts[i], i == counts.size() - 1, picture_id, params);
        item.pause = 0;
        desc_items.push_back(item);
        first += counts[i];
        descriptors_sent++;
      end
      return index;
    endfunction

    function void add_descriptor(logic [127:0] data);
      desc_item_t item;
      item.data = data;
      item.pause = 0;
      desc_items.push_back(item);
      descriptors_sent++;
    endfunction

    function void push_event(int n, int kind, int x, int y, int gap = 0, bit pause = 0);
      evt_item_t item;
      int at = evt_items[n].size();
      item.data = make_event(kind, x, y);
      item.gap = gap;
      item.pause = pause;
      item.after_records = 0;
      if (at > 0 && evt_items[n][at - 1].after_records) at--;
      evt_items[n].insert(at, item);
    endfunction

    // A record put ahead of whatever the core is holding back
    function void inject_record(int n, logic [271:0] data);
      rec_item_t item;
      item.data = data;
      item.gap = 0;
      item.pause = 0;
      if (rec_hold[n] && rec_items[n].size() != 0) rec_items[n][0].pause = 1;
      rec_hold[n] = 0;
      rec_items[n].push_front(item);
    endfunction

    function int core_of(int g);
      if (g >= model.slices.size() || !model.slices[g].assigned) return -1;
      return model.slices[g].core;
    endfunction

    task wait_assigned(int g, int limit, string where);
      longint start = cycle;
      while (core_of(g) < 0) begin
        @(tick);
        if (cycle - start > limit) abort($sformatf("%s: slice %0d not assigned within %0d cycles", where, g, limit));
      end
    endtask

    task wait_released(int count, int limit, string where);
      longint start = cycle;
      while (model.released < count || model.tasks_pending() != 0) begin
        @(tick);
        if (cycle - start > limit)
          abort($sformatf("%s: %0d pictures released and %0d tasks pending after %0d cycles, expected %0d pictures",
                          where, model.released, model.tasks_pending(), limit, count));
      end
    endtask

    task wait_rec_held(int n, int limit, string where);
      longint start = cycle;
      while (!(rec_hold[n] && !rec_valid[n])) begin
        @(tick);
        if (cycle - start > limit) abort($sformatf("%s: core %0d did not reach its hold point", where, n));
      end
    endtask

    task wait_evt_held(int n, int limit, string where);
      longint start = cycle;
      while (!evt_hold[n]) begin
        @(tick);
        if (cycle - start > limit) abort($sformatf("%s: core %0d did not reach its done", where, n));
      end
    endtask

    task wait_slice_done(int g, int limit, string where);
      longint start = cycle;
      while (!model.slices[g].done) begin
        @(tick);
        if (cycle - start > limit) abort($sformatf("%s: slice %0d not done within %0d cycles", where, g, limit));
      end
    endtask

    // Sustained workload and the edge drain figure
    task test_workload();
      int counts[$];
      int first;
      plan_t plan;
      int drain;
      longint start;
      reset_all();
      check_pass_through();
      counts.push_back(128640);
      for (int i = 0; i < 8; i++) counts.push_back(60);
      counts.push_back(480);
      first = add_picture(counts, 8'h11);
      for (int i = 1; i <= 8; i++) begin
        plan = plan_default();
        plan.hold_upper = 1;
        plan.hold_left = 1;
        plan.hold_done = 1;
        plans[first + i] = plan;
      end

      // lower halves of row 268 close slice 0's set
      start = cycle;
      while (!(rec_hold == 8'hff && model.tasks_seen >= 480 && model.tasks_pending() == 0)) begin
        @(tick);
        if (cycle - start > 20000) abort("workload: row 268 slices did not reach their upper records");
      end
      wait_quiet(64, 5000, "workload before the edge");
      check_registers("workload before the edge");

      // The edge is offered at exactly the banks' capacity. The slice at
      // columns 60 c to 60 c + 59 sends its record t to bank (t + 61 c) mod B,
      // so links whose c share c div B reach B different banks when they offer
      // together, and each group offers once in 8 / B cycles. Each record then
      // reaches its bank a fixed number of cycles after its link transfer, and
      // the drain N is counted over the 480 transfers, first to last inclusive.
      pace_period = 8 / boundary_banks;
      for (int n = 0; n < CORES; n++)
        pace_phase[n] = (mb_x(model.slices[model.core_slice[n]].first) / 60) / boundary_banks;
      @(tick);
      pace_start = cycle + 2;
      watch_upper = '1;
      rec_hold = '0;
      start = cycle;
      while (upper_transfers < 480) begin
        @(tick);
        if (cycle - start > 5000) abort($sformatf("workload: %0d of 480 upper records sent", upper_transfers));
      end
      watch_upper = '0;
      pace_period = 1;
      drain = int'(upper_last - upper_first + 1);
      $display("FIGURE edge_drain_cycles %0d", drain);
      $display("FIGURE boundary_banks %0d", boundary_banks);
      if (upper_first != pace_start)
        fail($sformatf("workload: first upper record taken in cycle %0d, offered from cycle %0d", upper_first, pace_start));
      if (drain != 480 / boundary_banks)
        fail($sformatf("workload: edge drained in %0d cycles at %0d banks, expected %0d", drain, boundary_banks,
                       480 / boundary_banks));
      wait_quiet(64, 5000, "workload after the edge");
      check_registers("workload after the edge");

      // the last slice closes the 480 halves
      pairing_tasks = 0;
      pairing_first = -1;
      release_holds('1);
      wait_released(1, 20000, "workload");
      if (pairing_tasks != 480) fail($sformatf("workload: %0d tasks in row 269, expected 480", pairing_tasks));
      else $display("FIGURE pairing_rate_pct %0d", 100 * 480 / int'(pairing_last - pairing_first + 1));
      wait_quiet(64, 5000, "workload end");
      check_registers("workload end");
    endtask

    // A full picture of 64 slices of 2,025 macroblocks
    task test_slices64();
      int counts[$];
      int peak = 0;
      bit polling = 1;
      logic [31:0] value;
      reset_all();
      for (int i = 0; i < 64; i++) counts.push_back(2025);
      void'(add_picture(counts, 8'h40));
      for (int n = 0; n < CORES; n++) begin
        rec_stalls[n] = 0;
        evt_stalls[n] = 0;
      end
      window_enable = 1;
      window_start = cycle;
      fork
        while (polling) begin
          ring_read(REG_OCCUPANCY, value);
          if (value[11:0] > peak) peak = value[11:0];
          if (value[11:0] > 2048) fail($sformatf("OCCUPANCY reads %0d", value[11:0]));
        end
      join_none
      wait_released(1, 150000, "slices64");
      polling = 0;
      window_enable = 0;
      wait_quiet(64, 5000, "slices64 end");
      check_registers("slices64 end");
      for (int n = 0; n < CORES; n++)
        $display("FIGURE stall_cycles_core%0d %0d", n, rec_stalls[n] + evt_stalls[n]);
      $display("FIGURE peak_occupancy %0d", peak);
      $display("FIGURE cores_progressing_peak %0d", window_peak);
      if (window_count > 0)
        $display("FIGURE cores_progressing_mean %0.2f", real'(window_sum) / window_count);
      if (window_peak < 5)
        fail($sformatf("slices64: at most %0d cores sent records in any 64 cycles, expected five", window_peak));
    endtask

    // Map queries: latency, contention, slice edges, picture edges
    task queries_sync(bit [CORES-1:0] cores);
      longint start = cycle;
      while ((evt_hold & cores) != cores) begin
        @(tick);
        if (cycle - start > 2000) abort("queries: events did not reach their sync point");
      end
      evt_hold = evt_hold & ~cores;
    endtask

    task test_queries();
      int counts[$];
      int first;
      int alone;
      plan_t plan;
      reset_all();
      counts = '{960, 240, 240, 480, 480, 480, 480, 126240};
      first = add_picture(counts, 8'h51);
      plan = plan_default();
      plan.skip_records = 1;
      plan.skip_done = 1;
      for (int i = 0; i < 8; i++) plans[first + i] = plan;
      wait_assigned(first + 7, 3000, "queries");
      for (int n = 0; n < CORES; n++)
        if (core_of(first + n) != n) fail($sformatf("queries: slice %0d went to core %0d", n, core_of(first + n)));

      // Strictly uncontended: one core at a time, every other core quiet and
      // no completion before. Each must be answered in exactly 6 cycles.
      wait_quiet(64, 3000, "queries before the strict case");
      alone = model.answers_uncontended;
      for (int i = 0; i < 8; i++) push_event(i, EVT_QUERY, 61 * i + 3, i % 2, 24);
      for (int i = 0; i < 8; i++) push_event(0, EVT_QUERY, 37 * i + 11, i % 2, 24);
      for (int n = 1; n < CORES; n++) evt_hold[n] = 1;
      for (int n = 0; n < CORES; n++) begin
        evt_hold[n] = 0;
        wait_quiet(24, 3000, "queries strict case");
      end
      if (model.answers_uncontended - alone != 16)
        fail($sformatf("queries: %0d of 16 queries sent alone counted as uncontended",
                       model.answers_uncontended - alone));

      // one core alone, completions between the queries
      push_event(0, EVT_QUERY, 0, 0, 2);
      push_event(0, EVT_COMPLETE, 0, 0, 12);
      push_event(0, EVT_QUERY, 1, 0, 20);
      push_event(0, EVT_COMPLETE, 1, 0, 12);
      push_event(0, EVT_COMPLETE, 2, 0, 1);
      push_event(0, EVT_QUERY, 1, 1, 20);
      push_event(0, EVT_QUERY, 0, 1, 12);
      push_event(0, EVT_COMPLETE, 478, 0, 3);
      push_event(0, EVT_COMPLETE, 479, 0, 1);
      push_event(0, EVT_COMPLETE, 478, 1, 1);
      push_event(0, EVT_QUERY, 479, 1, 20);
      push_event(0, EVT_QUERY, 479, 0, 12);
      push_event(0, EVT_QUERY, 2, 1, 12);
      wait_quiet(32, 3000, "queries alone");

      // neighbours in the slice before are reconstructed but not available
      push_event(0, EVT_COMPLETE, 0, 1, 1);
      push_event(0, EVT_COMPLETE, 1, 1, 1);
      push_event(0, EVT_COMPLETE, 239, 1, 1);
      push_event(0, EVT_COMPLETE, 240, 1, 1);
      push_event(0, EVT_COMPLETE, 241, 1, 1);
      push_event(1, EVT_COMPLETE, 0, 2, 1);
      push_event(1, EVT_COMPLETE, 239, 2, 1);
      push_event(1, EVT_QUERY, 1, 2, 30);
      push_event(1, EVT_QUERY, 0, 2, 12);
      push_event(2, EVT_QUERY, 240, 2, 40);
      push_event(2, EVT_QUERY, 241, 2, 12);
      push_event(3, EVT_QUERY, 0, 3, 50);
      push_event(3, EVT_QUERY, 1, 3, 12);
      wait_quiet(32, 3000, "queries at slice edges");

      // eight queries to one map bank in one cycle, then eight to one macroblock
      for (int i = 0; i < 8; i++) begin
        push_event(0, EVT_COMPLETE, 16 * i + 4, 0, 1);
        if (i % 2 == 0) push_event(0, EVT_COMPLETE, 16 * i + 5, 0, 1);
        if (i % 3 == 0) push_event(0, EVT_COMPLETE, 16 * i + 4, 1, 1);
      end
      wait_quiet(32, 3000, "queries before contention");
      for (int n = 0; n < CORES; n++) push_event(n, EVT_QUERY, 16 * n + 5, 1, 0, 1);
      queries_sync('1);
      wait_quiet(32, 3000, "queries under contention");
      for (int n = 0; n < CORES; n++) push_event(n, EVT_QUERY, 5, 1, 0, 1);
      queries_sync('1);
      wait_quiet(32, 3000, "queries to one macroblock");

      // a query and a completion on one map word in one cycle: the query goes first
      push_event(1, EVT_COMPLETE, 10, 2, 0, 1);
      push_event(2, EVT_QUERY, 11, 2, 0, 1);
      queries_sync(8'b0000_0110);
      push_event(2, EVT_QUERY, 11, 2, 30);
      wait_quiet(32, 3000, "query meets completion");

      // two completions on one map word in one cycle, one entry and two entries
      push_event(1, EVT_COMPLETE, 20, 2, 0, 1);
      push_event(0, EVT_COMPLETE, 21, 1, 0, 1);
      queries_sync(8'b0000_0011);
      push_event(1, EVT_COMPLETE, 15, 2, 0, 1);
      push_event(0, EVT_COMPLETE, 31, 1, 0, 1);
      queries_sync(8'b0000_0011);
      push_event(1, EVT_QUERY, 21, 2, 30);
      push_event(1, EVT_QUERY, 16, 2, 12);
      push_event(1, EVT_QUERY, 32, 2, 12);
      push_event(0, EVT_QUERY, 22, 2, 30);
      wait_quiet(32, 3000, "two completions");

      // A query right behind two of its own port's completions, whose
      // updates wait behind other cores' queries at banks 2 to 4. Nothing
      // else reaches the query's bank 8, so it is answered in 6 cycles.
      for (int n = 1; n < CORES; n++)
        for (int i = 0; i < 12; i++) push_event(n, EVT_QUERY, 16 * ((n + i) % 30) + 3, n, 0, i == 0);
      push_event(0, EVT_COMPLETE, 3, 1, 0, 1);
      push_event(0, EVT_COMPLETE, 19, 1);
      push_event(0, EVT_QUERY, 200, 0);
      alone = model.answers_uncontended;
      queries_sync('1);
      wait_quiet(32, 3000, "query behind its own completions");
      if (model.answers_uncontended == alone)
        fail("queries: the query behind its own completions was not counted as uncontended");

      // the last macroblock of the picture, completed twice
      push_event(7, EVT_COMPLETE, 478, 269, 1);
      push_event(7, EVT_COMPLETE, 479, 269, 1);
      push_event(7, EVT_COMPLETE, 479, 269, 12);
      push_event(7, EVT_QUERY, 479, 269, 30);
      push_event(7, EVT_QUERY, 463, 269, 12);
      push_event(7, EVT_QUERY, 0, 269, 12);
      push_event(7, EVT_COMPLETE, 479, 268, 12);
      push_event(7, EVT_QUERY, 479, 269, 30);
      wait_quiet(32, 3000, "last macroblock");
      check_registers("queries directed");

      // every core completes and asks around its own rows
      for (int n = 0; n < CORES; n++) begin
        int g = first + n;
        int base = model.slices[g].first;
        int span = min_int(700, model.slices[g].count - 1);
        for (int i = 0; i < 60; i++) begin
          int m = base + $urandom_range(0, span);
          if ($urandom_range(0, 1) == 0)
            push_event(n, EVT_COMPLETE, mb_x(m), mb_y(m), $urandom_range(0, 6));
          else
            push_event(n, EVT_QUERY, mb_x(m), mb_y(m), $urandom_range(0, 6));
        end
      end
      wait_quiet(32, 10000, "queries mixed");
      check_registers("queries end");
      $display("FIGURE query_answers %0d", model.answers);
      $display("FIGURE query_answers_uncontended %0d", model.answers_uncontended);
      $display("FIGURE query_latency_worst %0d", model.latency_worst);
    endtask

    task test_resets();
      int counts[$];
      int first;
      plan_t plan;
      logic [31:0] value;
      logic [47:0] answer;
      int latency;
      longint release_edge;
      int held;
      bit ring_done;

      // core reset with records, tasks and queries in flight
      reset_all();
      counts = '{};
      for (int i = 0; i < 10; i++) counts.push_back(960);
      counts.push_back(129600 - 9600);
      first = add_picture(counts, 8'h71);
      pf_mode = 2;

      // Events go only to cores that hold their slice. One sent in the cycle
      // that the assignment is taken may or may not count as from a core
      // with no slice, and the interface leaves that open.
      wait_assigned(first + CORES - 1, 3000, "resets before the core reset");
      for (int n = 0; n < CORES; n++)
        for (int i = 0; i < 30; i++)
          push_event(n, i % 3 == 0 ? EVT_QUERY : EVT_COMPLETE, $urandom_range(0, 479), $urandom_range(0, 20), 5);
      wait_cycles(2500);
      if (model.tasks_seen == 0) fail("resets: no task before the core reset");

      @(tick);
      rst_n = 0;
      -> pins_set;
      clear_links();
      model.reset(cycle);
      ring_done = 0;
      fork
        begin
          wait_ring_cycles(1);
          ring_frame(make_frame(0, 0, 0, REG_STATUS, 0), answer, latency);
          if (latency > 6) fail($sformatf("resets: STATUS read at the core reset answered after %0d ring cycles", latency));
          wait_ring_cycles(3);
          ring_frame(make_frame(0, 0, 0, REG_STATUS, 0), answer, latency);
          if (latency > 6) fail($sformatf("resets: STATUS read in the core reset answered after %0d ring cycles", latency));
          if (answer[31:0] !== 32'h1) fail($sformatf("resets: STATUS in the core reset reads %h", answer[31:0]));
          ring_expect(REG_OCCUPANCY, '1, 0, "resets in the core reset");
          ring_expect(REG_ERRORS, '1, 0, "resets in the core reset");
          ring_expect(REG_OLDEST, '1, 0, "resets in the core reset");
          ring_expect(REG_PICTURES, '1, 0, "resets in the core reset");
          ring_expect(REG_CONFIG, '1, 1, "resets in the core reset");
          ring_expect(REG_ID, 32'hffff_ff00, 32'h5c48_0100, "resets in the core reset");
          ring_done = 1;
        end
      join_none

      // accesses on every input port, presented through the reset
      for (int n = 0; n < CORES; n++) begin
        rec_item_t item;
        item.data = make_record(KIND_UPPER, 0, random_payload());
        item.gap = 0;
        item.pause = 0;
        rec_items[n].push_back(item);
        push_event(n, n < 2 ? EVT_QUERY : n < 4 ? EVT_COMPLETE : n < 6 ? EVT_DONE : EVT_RESERVED, 5, 5);
      end
      first = add_picture('{129600}, 8'h72);
      while (!ring_done) @(tick);
      wait_cycles(3);
      for (int n = 0; n < CORES; n++) begin
        rec_first_after_reset[n] = -1;
        evt_first_after_reset[n] = -1;
      end
      desc_first_after_reset = -1;
      @(tick);
      rst_n = 1;
      -> pins_set;
      release_edge = cycle + 1;
      model.reset(release_edge);
      fork
        begin
          ring_frame(make_frame(0, 0, 0, REG_STATUS, 0), answer, latency, 3);
          if (!(answer[31:0] inside {32'h1, 32'h2, 32'h6}))
            fail($sformatf("resets: STATUS read as the core reset ends reads %h", answer[31:0]));
        end
      join_none
      wait_cycles(8);
      for (int n = 0; n < CORES; n++) begin
        if (rec_first_after_reset[n] < 0 || rec_first_after_reset[n] > release_edge + 3)
          fail($sformatf("resets: core %0d record taken in cycle %0d, reset ended in cycle %0d",
                         n, rec_first_after_reset[n], release_edge));
        if (evt_first_after_reset[n] < 0 || evt_first_after_reset[n] > release_edge + 3)
          fail($sformatf("resets: core %0d event taken in cycle %0d, reset ended in cycle %0d",
                         n, evt_first_after_reset[n], release_edge));
      end
      if (desc_first_after_reset < 0 || desc_first_after_reset > release_edge + 3)
        fail($sformatf("resets: descriptor taken in cycle %0d, reset ended in cycle %0d", desc_first_after_reset, release_edge));
      pf_mode = 0;
      wait_released(1, 4000, "resets after the core reset");
      wait_quiet(64, 3000, "resets after the core reset");
      check_registers("resets after the core reset");

      // Five-cycle core reset between two ring clock edges, 2 ns after the
      // edge that takes the first of three STATUS reads offered back to back.
      // The first two may be answered from the sample taken before the reset
      // or as in reset, but the third, taken two ring cycles later, must
      // show the core reset. The status handshake must then bring a fresh
      // sample within the six reads that follow.
      ring_done = 0;
      fork
        begin
          int ticket = ring_issued;
          for (int i = 0; i < 3; i++) begin
            ring_requests.push_back(make_frame(0, 0, 0, REG_STATUS, 0));
            ring_take_limits.push_back(40);
            ring_issued++;
          end
          while (ring_completed < ticket + 3) @(ring_tick);
          for (int i = 0; i < 3; i++) begin
            logic [31:0] status = ring_answers[ticket + i][31:0];
            if (ring_latencies[ticket + i] > 6 || !(status inside {32'h1, 32'h2}) || (i == 2 && status !== 32'h1))
              fail($sformatf("resets: STATUS read %0d over the short core reset reads %h after %0d ring cycles",
                             i, status, ring_latencies[ticket + i]));
          end
          ring_done = 1;
        end
      join_none
      wait (ring_in_valid);
      if (!ring_in_ready) fail("resets: STATUS read not taken ahead of the short core reset");
      @(posedge ring_clk);
      #2.0;
      rst_n = 0;
      -> pins_set;
      clear_links();
      model.reset(cycle);
      #(5 * clk_period);
      rst_n = 1;
      -> pins_set;
      @(tick);
      model.reset(cycle);
      while (!ring_done) @(ring_tick);
      for (int i = 0; i < 6; i++) begin
        ring_read(REG_PICTURES, value);
        if (value !== 32'h0) fail($sformatf("resets: PICTURES reads %h after the short core reset", value));
      end
      ring_read(REG_STATUS, value);
      if (value !== 32'h2) fail($sformatf("resets: STATUS reads %h after the short core reset", value));
      first = add_picture('{129600}, 8'h73);
      wait_assigned(first, 4000, "resets after the short core reset");
      wait_released(1, 4000, "resets after the short core reset");
      wait_quiet(64, 3000, "resets after the short core reset");
      check_registers("resets after the short core reset");

      // ring reset while slices are assigned
      reset_all();
      counts = '{};
      for (int i = 0; i < 11; i++) counts.push_back(960);
      counts.push_back(129600 - 10560);
      first = add_picture(counts, 8'h74);
      plan = plan_default();
      plan.hold_done = 1;
      for (int i = 0; i < 8; i++) plans[first + i] = plan;
      for (int n = 0; n < CORES; n++) wait_evt_held(n, 20000, "resets before the ring reset");
      wait_quiet(64, 3000, "resets before the ring reset");
      @(ring_tick);
      ring_rst_n = 0;
      -> pins_set;
      wait_ring_cycles(2);
      held = assign_count;
      evt_hold[3] = 0;
      wait_ring_cycles(40);
      if (assign_count == held) fail("resets: no assignment while the ring domain was in reset");
      ring_rst_n = 1;
      -> pins_set;
      ring_access(0, REG_CONFIG, 0, value, 3);
      if (value !== 32'h0) fail($sformatf("resets: CONFIG reads %h after the ring reset", value));
      wait_ring_cycles(12);
      held = assign_count;
      evt_hold[4] = 0;
      wait_cycles(1500);
      if (assign_count != held) fail("resets: assignment with dispatch_enable cleared by the ring reset");
      ring_write(REG_CONFIG, 32'h1);
      begin
        longint start = cycle;
        while (assign_count == held) begin
          @(tick);
          if (cycle - start > 2000) abort("resets: no assignment after dispatch_enable was set again");
        end
      end
      evt_hold = '0;
      check_pass_through();
      wait_released(1, 30000, "resets after the ring reset");
      wait_quiet(64, 3000, "resets end");
      check_registers("resets end");
    endtask

    task review_held_record();
      int counts[$];
      int first;
      plan_t plan;
      longint start;
      reset_all();
      counts = '{960, 2, 58, 60, 60, 60, 60, 60, 60, 60, 128160};
      first = add_picture(counts, 8'h21);
      desc_items[8].pause = 1;
      plan = plan_default();
      plan.pause_index = 120;
      plans[first] = plan;
      plan = plan_default();
      plan.hold_start = 1;
      for (int i = 1; i <= 7; i++) if (i != 3) plans[first + i] = plan;
      wait_assigned(first + 7, 3000, "review R2");
      wait_rec_held(0, 3000, "review R2");
      wait_quiet(100, 5000, "review R2 before the stall");
      if (evt_items[3].size() != 0 || evt_valid[3]) abort("review R2: core 3 did not finish its slice");

      // core 2 fills every task queue, then core 1 sends its few records and its done
      assign_slice[1] = -1;
      pf_mode = 1;
      rec_hold[2] = 0;
      wait_cycles(300);
      rec_hold[1] = 0;
      wait_cycles(60);
      if (rec_items[1].size() != 0 || rec_valid[1] || evt_items[1].size() != 0 || evt_valid[1])
        fail("review R2: core 1's records and done were not all accepted with its queue blocked");
      desc_hold = 0;
      wait_assigned(first + 8, 600, "review R2");
      if (core_of(first + 8) != 3)
        fail($sformatf("review R2: slice 8 went to core %0d, expected idle core 3 while core 1's records wait",
                       core_of(first + 8)));

      // writes from cores 4 to 7 pass the full task queues
      rec_hold[4] = 0;
      rec_hold[5] = 0;
      rec_hold[6] = 0;
      rec_hold[7] = 0;
      start = cycle;
      while (rec_items[5].size() != 0 || rec_items[6].size() != 0 || rec_items[7].size() != 0 ||
             rec_valid[5] || rec_valid[6] || rec_valid[7]) begin
        @(tick);
        if (cycle - start > 3000) begin
          fail("review R3: writes of cores 5 to 7 did not pass the stalled post-filter");
          break;
        end
      end
      wait_cycles(3000);
      if (assign_slice[1] >= 0) fail("review R2: core 1 was given a slice while its records waited");

      release_post_filter("review R3");
      rec_hold[0] = 0;
      wait_released(1, 30000, "review R2");
      wait_quiet(64, 3000, "review R2 end");
      check_registers("review R2 end");
    endtask

    task review_parser_stall();
      int counts[$];
      int first;
      reset_all();
      counts = '{960, 960, 960, 960, 129600 - 3840};
      first = add_picture(counts, 8'h22);
      desc_items[4].pause = 1;
      void'(add_picture('{129600}, 8'h23));
      void'(add_picture('{129600}, 8'h24));
      wait_quiet(64, 20000, "review R4 with the parser stalled");
      wait_cycles(2000);
      check_registers("review R4 with the parser stalled");
      check_oldest("review R4 with the parser stalled");
      desc_hold = 0;
      wait_released(3, 30000, "review R4");
      wait_quiet(64, 3000, "review R4 end");
      check_registers("review R4 end");
    endtask

    task expect_error(int bit_index, string what);
      wait_quiet(40, 3000, what);
      wait_ring_cycles(8);
      ring_expect(REG_ERRORS, 32'h1f, 32'h1 << bit_index, what);
      ring_expect(REG_OCCUPANCY, 32'hfff, model.occupancy, what);
      clear_errors();
      ring_expect(REG_ERRORS, 32'h1f, 0, {what, " after the clear"});
    endtask

    task review_bad_traffic();
      int counts[$];
      int first;
      plan_t plan;
      logic [271:0] record;
      reset_all();
      counts = '{960, 960, 127680};
      first = add_picture(counts, 8'h25);
      plan = plan_default();
      plan.hold_start = 1;
      plan.hold_done = 1;
      for (int i = 0; i < 3; i++) plans[first + i] = plan;
      plans[first].pause_index = 10;
      plans[first].hold_start = 0;
      wait_assigned(first + 2, 3000, "review R6");
      wait_rec_held(0, 3000, "review R6");

      // records outside their slice
      inject_record(1, make_record(KIND_LOWER, 500, random_payload()));
      expect_error(ERR_RECORD, "review R6 position past the slice");
      inject_record(1, make_record(KIND_RIGHT, 0, random_payload()));
      expect_error(ERR_RECORD, "review R6 left edge at column 0");
      record = make_record(KIND_UPPER, 0, random_payload());
      record[267] = 1;
      inject_record(1, record);
      expect_error(ERR_RECORD, "review R6 reserved header bit");
      inject_record(2, make_record(KIND_LEFT, 0, random_payload()));
      expect_error(ERR_RECORD, "review R6 left edge after the last slice");
      inject_record(0, make_record(KIND_LOWER, 3, random_payload()));
      expect_error(ERR_RECORD, "review R6 lower side in row 0");
      inject_record(1, make_record(KIND_LEFT, 1, random_payload()));
      expect_error(ERR_RECORD, "review R6 left edge at position 1");
      inject_record(5, make_record(KIND_UPPER, 0, random_payload()));
      expect_error(ERR_RECORD, "review R6 record from a core with no slice");

      // own half already held
      inject_record(0, make_record(KIND_UPPER, 5, random_payload()));
      expect_error(ERR_DUPLICATE, "review R6 duplicate upper half");

      // bad events
      push_event(1, EVT_RESERVED, 0, 0);
      expect_error(ERR_EVENT, "review R6 reserved event");
      push_event(1, EVT_COMPLETE, 0, 0);
      expect_error(ERR_EVENT, "review R6 completion outside the slice");
      push_event(1, EVT_QUERY, 480, 0);
      expect_error(ERR_EVENT, "review R6 query past column 479");
      push_event(1, EVT_QUERY, 0, 270);
      expect_error(ERR_EVENT, "review R6 query past row 269");
      push_event(6, EVT_DONE, 0, 0);
      expect_error(ERR_EVENT, "review R6 done from a core with no slice");
      push_event(6, EVT_QUERY, 1, 1);
      expect_error(ERR_EVENT, "review R6 query from a core with no slice");

      release_holds('1);
      wait_released(1, 30000, "review R6");
      wait_quiet(64, 3000, "review R6 end");
      check_registers("review R6 end");

      // a first slice that does not start at macroblock 0 is stored as it came
      plan = plan_default();
      plan.skip_records = 1;
      plan.hold_done = 1;
      plans[descriptors_sent] = plan;
      add_descriptor(make_descriptor(5, 100, 0, 8'h26, 64'h0123_4567_89ab_cdef));
      wait_assigned(first + 3, 3000, "review R6 bad descriptor");
      wait_quiet(64, 3000, "review R6 bad descriptor");
      wait_ring_cycles(8);
      ring_expect(REG_ERRORS, 32'h1f, 32'h1 << ERR_DESCRIPTOR, "review R6 bad descriptor");
    endtask

    task review_picture_change();
      int first[3];
      plan_t plan;
      longint start;
      logic [31:0] value;
      reset_all();
      pf_mode = 1;
      for (int p = 0; p < 3; p++) begin
        first[p] = add_picture('{129594, 6}, 8'(8'h30 + p));
        plan = plan_default();
        plan.hold_done = 1;
        plans[first[p]] = plan;
      end
      wait_assigned(first[0] + 1, 3000, "review R7");
      push_event(0, EVT_COMPLETE, 100, 100);
      evt_hold[0] = 0;
      begin
        start = cycle;
        while (!evt_hold[0]) begin
          @(tick);
          if (cycle - start > 3000) break;
        end
        evt_hold[0] = 0;
      end

      // picture 1 starts while picture 0's tasks wait for the post-filter
      wait_assigned(first[1], 3000, "review R7 picture change with the post-filter stalled");
      if (model.tasks_seen != 0) fail("review R7: a task left with pf_task_ready low");
      ring_expect(REG_PICTURES, 32'hffff, 1, "review R7 with the post-filter stalled");
      push_event(core_of(first[1]), EVT_QUERY, 101, 100, 2);
      push_event(core_of(first[1]), EVT_COMPLETE, 100, 100, 12);
      push_event(core_of(first[1]), EVT_QUERY, 101, 100, 30);
      wait_cycles(400);
      evt_hold = '0;
      start = cycle;
      while (desc_items.size() != 0 || prs_desc_valid) begin
        @(tick);
        if (cycle - start > 3000) begin
          fail("review R7: picture 2's descriptors not taken after picture 0 was released");
          break;
        end
      end
      wait_cycles(500);
      release_post_filter("review R7");
      begin
        start = cycle;
        while (model.released < 3) begin
          @(tick);
          evt_hold = '0;
          if (cycle - start > 20000) abort("review R7: pictures not released");
        end
      end
      wait_released(3, 3000, "review R7");
      wait_quiet(64, 3000, "review R7 end");
      check_registers("review R7 end");
    endtask

    // Second review

    task review2_slow_slice();
      int counts[$];
      int first;
      plan_t plan;
      reset_all();
      counts = '{960, 960, 960, 960, 960, 960, 960, 960, 129600 - 7680};
      first = add_picture(counts, 8'h41);
      plan = plan_default();
      plan.hold_start = 1;
      plans[first] = plan;
      wait_rec_held(0, 3000, "review2 S1");
      wait_still(200, 30000, "review2 S1 with slice 0 held");
      if (!model.slices[first + 1].set_closed || model.set_tasks_pending(first + 1) != 0)
        fail("review2 S1: slice 1's set did not close ahead of slice 0's");
      check_oldest("review2 S1 with slice 0 held");
      rec_hold[0] = 0;
      wait_released(1, 30000, "review2 S1");
      wait_quiet(64, 3000, "review2 S1 end");
      check_registers("review2 S1 end");
    endtask

    // The plan's picture of 64 slices of 2,025 macroblocks with slice 0
    // held. Slice 1's top records give set 0 480 lower halves in plane 0,
    // and sets 1 to 3 close behind it. Set 4 shares plane 0 and all its
    // columns with the open set 0, so slice 4's kind 1 records must wait at
    // their queue head, as must slice 5's kind 0 records for set 4.
    task review2_plan_slices();
      int counts[$];
      int first;
      int core4;
      plan_t plan;
      reset_all();
      for (int i = 0; i < MAX_SLICES; i++) counts.push_back(2025);
      first = add_picture(counts, 8'h48);
      plan = plan_default();
      plan.hold_start = 1;
      plans[first] = plan;
      wait_assigned(first + 5, 5000, "review2 P1");
      wait_rec_held(core_of(first), 3000, "review2 P1");
      wait_still(300, 60000, "review2 P1 with slice 0 held");

      core4 = core_of(first + 4);
      if (model.slices[first].set_held != 481 || model.slices[first].set_closed)
        fail($sformatf("review2 P1: set 0 holds %0d halves, expected slice 1's 480 lower halves and its left edge",
                       model.slices[first].set_held));
      for (int u = 1; u <= 3; u++)
        if (!model.slices[first + u].set_closed) fail($sformatf("review2 P1: set %0d not closed in the model", u));
      if (!rec_valid[core4] || rec_ready[core4] || model.waiting[core4].size() != 7 ||
          model.waiting[core4][0].word[257:256] != 2'(KIND_UPPER) || model.waiting[core4][0].word[266:258] != 0)
        fail($sformatf("review2 P1: slice 4's kind 1 records do not wait at the queue head of core %0d (%0d waiting)",
                       core4, model.waiting[core4].size()));
      if (model.slices[first + 5].waiting == 0 || model.slices[first + 4].set_paired != 0)
        fail("review2 P1: slice 5's kind 0 records for set 4 did not wait");
      if (model.errors != 0) fail($sformatf("review2 P1: model error bits %b", model.errors));
      check_registers("review2 P1 with slice 0 held");
      check_oldest("review2 P1 with slice 0 held");

      rec_hold[core_of(first)] = 0;
      wait_released(1, 150000, "review2 P1");
      wait_quiet(64, 3000, "review2 P1 end");
      check_registers("review2 P1 end");
    endtask

    // Five slices of 96 fill row 0. Slices 0 to 3 finish first with their
    // sets open, then slice 4 sends its bottom records into plane 0 as the
    // oldest unfinished slice. Slice 5 then closes set 0 with its first 96
    // top records, which must leave slice 4's halves in the plane for its
    // records at columns 384 to 479.
    task review2_short_row();
      int first;
      plan_t plan;
      reset_all();
      first = add_picture('{96, 96, 96, 96, 96, 129120}, 8'h42);
      plan = plan_default();
      plan.hold_start = 1;
      plans[first + 4] = plan;
      plan.pause_index = 96;
      plans[first + 5] = plan;
      wait_assigned(first + 5, 3000, "review2 S2");
      for (int g = first; g < first + 4; g++) wait_slice_done(g, 5000, "review2 S2");
      wait_quiet(100, 10000, "review2 S2 before slice 4");
      if (model.oldest_unfinished() != first + 4) fail("review2 S2: slice 4 is not the oldest unfinished slice");
      check_oldest("review2 S2 before slice 4");

      rec_hold[core_of(first + 4)] = 0;
      wait_slice_done(first + 4, 5000, "review2 S2");
      wait_quiet(100, 10000, "review2 S2 before slice 5");
      for (int u = 0; u < 5; u++)
        if (model.slices[first + u].set_closed) fail($sformatf("review2 S2: set %0d closed before slice 5", u));
      if (model.slices[first + 4].set_held != 96)
        fail($sformatf("review2 S2: set 4 holds %0d halves, expected 96", model.slices[first + 4].set_held));
      check_registers("review2 S2 before slice 5");

      rec_hold[core_of(first + 5)] = 0;
      wait_rec_held(core_of(first + 5), 3000, "review2 S2");
      wait_quiet(100, 10000, "review2 S2 with set 0 closed");
      if (!model.slices[first].set_closed || model.slices[first + 4].set_held != 96)
        fail("review2 S2: set 0 open, or set 4's halves gone, after slice 5's first 96 records");
      check_registers("review2 S2 with set 0 closed");
      check_oldest("review2 S2 with set 0 closed");

      rec_hold = '0;
      wait_released(1, 10000, "review2 S2");
      wait_quiet(64, 3000, "review2 S2 end");
      check_registers("review2 S2 end");
    endtask

    task review2_tiny_slices();
      int counts[$];
      int first;
      plan_t plan;
      reset_all();
      counts = '{1, 1, 1, 1, 1, 1, 1, 1, 952, 128640};
      first = add_picture(counts, 8'h43);
      plan = plan_default();
      plan.hold_start = 1;
      for (int i = 0; i < 8; i++) if (i != 4) plans[first + i] = plan;
      wait_assigned(first + 8, 5000, "review2 S3");
      wait_cycles(2000);
      rec_hold = '0;
      wait_released(1, 20000, "review2 S3");
      wait_quiet(64, 3000, "review2 S3 end");
      check_registers("review2 S3 end");
    endtask

    // One-macroblock slices in row 0 have disjoint columns, so none of their
    // records waits. Here slices 1 to 7 have one macroblock each in row 1
    // under the full row of the held slice 0, so set 4 overlaps set 0 in
    // plane 0 and slice 4's bottom and left-side records wait at the queue
    // head of core 4 after its done event. Core 4 must not be idle until
    // they leave, and slice 8 must go to another core once one is free.
    task review2_waiting_record();
      int counts[$];
      int first;
      int core4;
      plan_t plan;
      reset_all();
      counts = '{480, 1, 1, 1, 1, 1, 1, 1, 953, 128160};
      first = add_picture(counts, 8'h49);
      plan = plan_default();
      plan.hold_start = 1;
      for (int i = 0; i < CORES; i++) if (i != 4) plans[first + i] = plan;
      wait_assigned(first + 7, 3000, "review2 S3b");
      core4 = core_of(first + 4);
      wait_slice_done(first + 4, 3000, "review2 S3b");
      wait_still(300, 5000, "review2 S3b with slice 4 done");
      if (model.waiting[core4].size() != 2 || !model.slices[first + 4].done)
        fail($sformatf("review2 S3b: %0d records of slice 4 wait at core %0d, expected its kind 1 and kind 3",
                       model.waiting[core4].size(), core4));
      if (core_of(first + 8) >= 0)
        fail($sformatf("review2 S3b: slice 8 went to core %0d while every other core held its slice", core_of(first + 8)));
      check_registers("review2 S3b with slice 4 done");

      for (int i = 1; i < CORES; i++) if (i != 4) rec_hold[core_of(first + i)] = 0;
      wait_assigned(first + 9, 5000, "review2 S3b");
      if (core_of(first + 8) == core4 || core_of(first + 9) == core4)
        fail("review2 S3b: core 4 was given a slice while its records waited");
      wait_still(300, 10000, "review2 S3b with slice 0 held");
      if (model.waiting[core4].size() != 2)
        fail($sformatf("review2 S3b: %0d records of slice 4 wait with slice 0 held, expected 2", model.waiting[core4].size()));
      check_registers("review2 S3b with slice 0 held");

      rec_hold = '0;
      wait_released(1, 20000, "review2 S3b");
      wait_quiet(64, 3000, "review2 S3b end");
      check_registers("review2 S3b end");
    endtask

    // The upper half of slot (0, plane 0) from core 0 and its lower half
    // from core 2 reach bank 0 while it has no task credit. Whichever half
    // reaches its queue first is granted as a proven write. A probe of the
    // other half that is still in its lookup when that grant comes must be
    // voided, or the half would pair without a credit. The lower record's port
    // first steps its set tracker back two slices, so it reaches its queue
    // head well after a kind 1 record released with it. Neither arrival shows
    // at the pins, so credit_race_trial works both out from the link
    // transfers. Each trial releases the two cores with another offset
    // (core 2 first when negative), and the 27 offsets put the lower record at
    // its head from before the upper record's grant to after it.
    task review2_credit_race(int offset);
      int first;
      plan_t plan;
      string where = $sformatf("review2 S4 offset %0d", offset);
      reset_all();
      first = add_picture('{240, 240, 240, 240, 128640}, 8'h44);
      plan = plan_default();
      plan.hold_start = 1;
      plans[first] = plan;
      plans[first + 2] = plan;
      plans[first + 3] = plan;
      wait_assigned(first + 4, 3000, where);
      wait_quiet(64, 5000, {where, " before the stall"});
      pf_mode = 1;
      clear_record_log();
      log_records = 1;
      rec_hold[3] = 0;
      wait_cycles(300);
      @(tick);
      rec_hold[offset < 0 ? 2 : 0] = 0;
      if (offset != 0) wait_cycles(offset < 0 ? -offset : offset);
      rec_hold[offset < 0 ? 0 : 2] = 0;
      wait_cycles(600);
      log_records = 0;
      credit_race_trial(first, where);
      release_post_filter(where);
      wait_released(1, 20000, where);
      wait_quiet(64, 3000, {where, " end"});
      check_registers({where, " end"});
    endtask

    function void clear_record_log();
      for (int n = 0; n < CORES; n++) begin
        record_cycles[n].delete();
        record_words[n].delete();
      end
      resume_log.delete();
    endfunction

    // Bank of the slot that a record of slice g goes to
    function int record_bank(int g, logic [271:0] word);
      int kind = int'(word[257:256]);
      int x;
      if (kind == KIND_RIGHT) return model.slices[g].tidx % boundary_banks;
      if (kind == KIND_LEFT) return model.slices[g + 1].tidx % boundary_banks;
      x = mb_x(model.record_mb(g, kind, int'(word[266:258])));
      return (x + x / 60) % boundary_banks;
    endfunction

    // Probe order at bank 0 for the two halves of slot (0, plane 0), from
    // ports 0 (upper) and 2 (lower). Each half is a probe candidate from the
    // cycle after it reaches its queue, round robin with port 3 when core 3's
    // waiting record is for bank 0, starting above last_pick. A half picked
    // in cycle p is granted in p + 3 unless the other half was granted by
    // p + 2. Returns the picks that the other half's grant met in p + 1 or
    // p + 2, with the half granted first and its cycle.
    function int credit_race_model(longint queued[2], bit core3_waiting, int last_pick,
                                   output int first_half, output longint first_grant);
      int ports[2] = '{0, 2};
      longint picks[2][$];
      longint granted[2] = '{-1, -1};
      int last = last_pick;
      int races = 0;
      longint start = (queued[0] < queued[1] ? queued[0] : queued[1]) + 1;
      first_half = -1;
      first_grant = -1;
      for (longint c = start; c < start + 64 && (first_grant < 0 || c <= first_grant); c++) begin
        int pick = -1;

        // grants from the answers of the picks three cycles back
        for (int h = 0; h < 2; h++)
          if (granted[h] < 0 && (c - 3) inside {picks[h]} && !(granted[1 - h] >= 0 && granted[1 - h] < c)) begin
            granted[h] = c;
            if (first_half < 0) begin
              first_half = h;
              first_grant = c;
            end
          end

        // round robin over the candidates, ports above the last pick first
        for (int round = 0; round < 2 && pick < 0; round++)
          for (int port = 0; port < CORES && pick < 0; port++) begin
            bit request = port == 3 && core3_waiting;
            for (int h = 0; h < 2; h++)
              if (port == ports[h] && c > queued[h] && (granted[h] < 0 || granted[h] == c)) request = 1;
            if (request && (round == 1 || port > last)) pick = port;
          end
        if (pick >= 0) last = pick;
        for (int h = 0; h < 2; h++)
          if (pick == ports[h]) picks[h].push_back(c);
      end

      for (int h = 0; h < 2; h++)
        foreach (picks[h][i])
          if (granted[1 - h] >= 0 && (granted[1 - h] - picks[h][i]) inside {[1 : 2]}) races++;
      return races;
    endfunction

    // The trial from its link transfers. The upper record enters its queue
    // three cycles after its transfer, through the pin register, the check
    // stage and the transport register. The lower record waits in the check
    // stage while the tracker steps, with two records behind it in the
    // buffer, and enters its queue in the cycle that core 2's fourth record
    // is taken. The half granted first frees its port, whose eighth record
    // is then taken three cycles after the grant, so the links show the
    // model's first grant. The model is checked against that before its
    // races count.
    function void credit_race_trial(int first, string where);
      localparam int UPPER_TO_QUEUE = 3;
      localparam int GRANT_TO_TRANSFER = 3;
      longint queued[2];
      bit core3_waiting;
      int lasts[$];
      int races = -1;
      int half;
      longint grant;
      longint seen_grant;
      int seen_half;
      if (record_cycles[0].size() < PORT_RECORDS || record_cycles[2].size() < PORT_RECORDS ||
          (record_cycles[0].size() > PORT_RECORDS) == (record_cycles[2].size() > PORT_RECORDS) ||
          record_cycles[2][3] - record_cycles[2][2] < 8 || record_cycles[3].size() < PORT_RECORDS) begin
        fail($sformatf("%s: links do not show the race set-up (%0d, %0d and %0d records from cores 0, 2 and 3)",
                       where, record_cycles[0].size(), record_cycles[2].size(), record_cycles[3].size()));
        return;
      end
      queued[0] = record_cycles[0][0] + UPPER_TO_QUEUE;
      queued[1] = record_cycles[2][3];
      core3_waiting = rec_valid[3] && !rec_ready[3] &&
                      record_bank(first + 3, record_words[3][record_words[3].size() - PORT_RECORDS]) == 0;

      // Port 3's waiting record was the only candidate before the halves, so
      // the order starts above it. Without it the last pick is not known,
      // and the trial counts the fewest races among the orders that agree
      // with the links.
      if (core3_waiting) lasts = '{3};
      else lasts = '{0, 2};
      seen_half = record_cycles[0].size() > PORT_RECORDS ? 0 : 1;
      seen_grant = (seen_half == 0 ? record_cycles[0][PORT_RECORDS] : record_cycles[2][PORT_RECORDS]) - GRANT_TO_TRANSFER;
      foreach (lasts[i]) begin
        int count = credit_race_model(queued, core3_waiting, lasts[i], half, grant);
        if (half == seen_half && grant == seen_grant && (races < 0 || count < races)) races = count;
      end
      if (races < 0) begin
        fail($sformatf("%s: model grants the %s half first in cycle %0d, the links show the %s half in cycle %0d",
                       where, half == 0 ? "upper" : "lower", grant, seen_half == 0 ? "upper" : "lower", seen_grant));
        return;
      end
      credit_races += races;
    endfunction

    function void report_credit_races();
      $display("COVER credit_race %0d", credit_races);
      if (credit_races == 0) fail("credit race: no trial put a probe in its lookup as the other half was granted");
    endfunction

    // The post-filter goes on after a stall. The tasks held for it in the
    // bank queues, the merge and the pin slice must then leave back to back
    // from the first edge with pf_task_ready high.
    task release_post_filter(string where);
      int held = min_int(model.tasks_pending(), TASK_QUEUE * boundary_banks + 4);
      int seen = model.tasks_seen;
      int run = 0;
      pf_mode = 0;
      @(tick);
      repeat (held) begin
        @(tick);
        if (model.tasks_seen != seen + run + 1) break;
        run++;
      end
      if (run < held)
        fail($sformatf("%s: %0d of %0d held tasks left back to back after the post-filter stall", where, run, held));
    endtask

    // Repeated records: the same kind and position again, a lower position
    // than the last of its kind, a second left-edge record, and late copies
    // after the set has closed. All are dropped at the port, so sets 9 and 17,
    // which share set 1's plane and slots, still pair their own halves.
    task review2_repeated_records();
      int counts[$];
      int first;
      int upper_core;
      int lower_core;
      plan_t plan;
      longint start;
      reset_all();
      counts.push_back(240);
      for (int i = 0; i < 19; i++) counts.push_back(480);
      counts.push_back(129600 - 240 - 19 * 480);
      first = add_picture(counts, 8'h45);

      // slice 1: kind 2, kind 0 at 1 to 240, kind 1 at 241 to 720, kind 3
      plan = plan_default();
      plan.repeat_left = 1;
      plan.repeat_index = 245;
      plan.regress_index = 260;
      plan.tail_upper = 5;
      plans[first + 1] = plan;

      // slice 2: kind 2, then the kind 0 records of set 1
      plan = plan_default();
      plan.repeat_index = 10;
      plan.regress_index = 50;
      plan.tail_lower = 30;
      plans[first + 2] = plan;

      wait_assigned(first + 2, 3000, "review2 D1");
      upper_core = core_of(first + 1);
      lower_core = core_of(first + 2);
      wait_rec_held(upper_core, 20000, "review2 D1");
      wait_rec_held(lower_core, 20000, "review2 D1");
      start = cycle;
      while (!model.slices[first + 1].set_closed || model.set_tasks_pending(first + 1) != 0) begin
        @(tick);
        if (cycle - start > 20000) abort("review2 D1: set 1 did not close");
      end
      release_holds(core_mask(upper_core) | core_mask(lower_core));
      wait_released(1, 60000, "review2 D1");
      wait_quiet(64, 3000, "review2 D1 end");
      if (model.slices[first + 1].duplicates != 5 || model.slices[first + 2].duplicates != 3)
        fail($sformatf("review2 D1: %0d and %0d repeats reached the ports, expected 5 and 3",
                       model.slices[first + 1].duplicates, model.slices[first + 2].duplicates));
      if (!model.errors[ERR_DUPLICATE] || model.errors[ERR_STALE])
        fail($sformatf("review2 D1: model error bits %b", model.errors));
      check_registers("review2 D1 end");
    endtask

    // Fifteen slices start in row 1 under the full-row slice 0, the most that
    // the interface allows in 480 macroblocks, so set 0 waits on all of them
    // and the table holds sets 0 to 15. Slice 15 is held back, so set 16 cannot
    // open, and slice 17's records for it wait at their queue head. Once slice
    // 15 goes on as the oldest unfinished slice, its records for set 15 are
    // admitted although set 15 lies outside the eight-set window, while slice
    // 17's still wait behind slice 16.
    task review2_crowded_row();
      int counts[$];
      int first;
      int held_core;
      int crowd_core;
      int young_core;
      plan_t plan;
      logic [31:0] value;
      reset_all();
      counts.push_back(480);
      for (int i = 0; i < 15; i++) counts.push_back(32);
      counts.push_back(480);
      counts.push_back(129600 - 3 * 480);
      first = add_picture(counts, 8'h46);
      plan = plan_default();
      plan.hold_start = 1;
      plans[first + 15] = plan;
      plan = plan_default();
      plan.pause_index = 96;
      plans[first + 16] = plan;

      wait_assigned(first + 17, 20000, "review2 C1");
      held_core = core_of(first + 15);
      crowd_core = core_of(first + 16);
      young_core = core_of(first + 17);
      wait_rec_held(held_core, 20000, "review2 C1");
      wait_rec_held(crowd_core, 20000, "review2 C1");
      wait_still(300, 30000, "review2 C1 with slice 15 held");
      for (int g = first; g < first + 15; g++)
        if (!model.slices[g].done) fail($sformatf("review2 C1: slice %0d not finished ahead of slice 15", g - first));
      if (!rec_valid[young_core] || rec_ready[young_core] || model.slices[first + 17].done ||
          model.slices[first + 17].waiting != model.slices[first + 17].records)
        fail("review2 C1: slice 17's records for the unopened set 16 did not wait");
      ring_expect(REG_OCCUPANCY, 32'hfff, model.occupancy, "review2 C1 with slice 15 held");
      check_oldest("review2 C1 with slice 15 held");

      release_holds(core_mask(held_core));
      wait_slice_done(first + 15, 5000, "review2 C1 oldest slice's records outside the eight-set window");
      wait_still(300, 30000, "review2 C1 with slice 16 held");
      if (!rec_valid[young_core] || rec_ready[young_core] || model.slices[first + 17].done ||
          model.slices[first + 17].waiting != model.slices[first + 17].records)
        fail("review2 C1: slice 17's records went ahead of the oldest unfinished slice 16");
      ring_expect(REG_OCCUPANCY, 32'hfff, model.occupancy, "review2 C1 with slice 16 held");
      check_oldest("review2 C1 with slice 16 held");

      release_holds(core_mask(crowd_core));
      wait_released(1, 60000, "review2 C1");
      wait_quiet(64, 3000, "review2 C1 end");
      check_registers("review2 C1 end");
    endtask

    // As in the crowded row, set 0 waits on the held slice 15 and the table
    // holds sets 0 to 15. Slice 17 fills row 3 and slice 18, from row 4 on,
    // starts with its kind 0 records for set 17. Set 17 lies past the
    // sixteen tracked sets, and set 1, sixteen places before it in the same
    // plane with the same generation bit, has already closed. The records
    // must wait at their queue head like any record of an untracked set, and
    // pair once slice 15 goes on.
    task review2_young_set();
      int counts[$];
      int first;
      int young_core;
      plan_t plan;
      reset_all();
      counts.push_back(480);
      for (int i = 0; i < 15; i++) counts.push_back(32);
      counts.push_back(480);
      counts.push_back(480);
      counts.push_back(129600 - 4 * 480);
      first = add_picture(counts, 8'h47);
      plan = plan_default();
      plan.hold_start = 1;
      plans[first + 15] = plan;
      plan = plan_default();
      plan.pause_index = 96;
      plans[first + 16] = plan;

      wait_assigned(first + 18, 20000, "review2 C2");
      young_core = core_of(first + 18);
      wait_rec_held(core_of(first + 15), 20000, "review2 C2");
      wait_rec_held(core_of(first + 16), 20000, "review2 C2");
      wait_still(300, 30000, "review2 C2 with slice 15 held");
      if (!model.slices[first + 1].set_closed || model.slices[first].set_closed)
        fail("review2 C2: set 1 not closed, or set 0 closed, with slice 15 held");
      if (!rec_valid[young_core] || rec_ready[young_core] || model.slices[first + 18].waiting == 0 ||
          model.slices[first + 18].waiting != model.slices[first + 18].records ||
          model.record_owner(first + 18, KIND_LOWER, 0) != first + 17)
        fail("review2 C2: slice 18's records for the untracked set 17 did not wait");
      if (model.slices[first + 17].waiting != model.slices[first + 17].records)
        fail("review2 C2: slice 17's records for the untracked set 16 did not wait");
      wait_ring_cycles(8);
      ring_expect(REG_OCCUPANCY, 32'hfff, model.occupancy, "review2 C2 with slice 15 held");
      ring_expect(REG_ERRORS, 32'h1f, model.errors, "review2 C2 with slice 15 held");
      check_oldest("review2 C2 with slice 15 held");

      release_holds('1);
      wait_released(1, 60000, "review2 C2");
      wait_quiet(64, 3000, "review2 C2 end");
      check_registers("review2 C2 end");
    endtask

    // Interface details

    // Frames offered back to back on ring_in while the master is idle. The
    // time of each transfer edge is returned.
    task ring_offer(input logic [47:0] frames[$], output realtime taken[$], input int limit = 400);
      longint start;
      bit ready;
      int i = 0;
      do @(ring_tick);
      while (ring_requests.size() != 0 || ring_issued != ring_completed);
      start = ring_cycle;
      taken.delete();
      while (i < frames.size()) begin
        ring_in_data = frames[i];
        ring_in_valid = 1;
        ready = ring_in_ready;
        @(ring_tick);
        if (ready) begin
          taken.push_back($realtime - RING_PERIOD / 2.0);
          i++;
        end
        if (ring_cycle - start > limit) begin
          fail($sformatf("ring: %0d of %0d frames taken in %0d ring cycles", i, frames.size(), limit));
          break;
        end
      end
      ring_in_valid = 0;
    endtask

    // Answers that leave ring_out, in order
    task ring_collect(input int count, output logic [47:0] frames[$], output longint cycles[$], input int limit = 400);
      longint start = ring_cycle;
      while (ring_out_frames.size() < count && ring_cycle - start <= limit) @(ring_tick);
      wait_ring_cycles(4);
      if (ring_out_frames.size() != count)
        fail($sformatf("ring: %0d frames came out, expected %0d", ring_out_frames.size(), count));
      frames = ring_out_frames;
      cycles = ring_out_cycles;
      ring_out_frames.delete();
      ring_out_cycles.delete();
    endtask

    // Registers with a fixed value while the stream runs
    function logic [47:0] ring_reply(logic [47:0] frame);
      logic [47:0] reply = frame;
      if (frame[47]) return frame;
      if (frame[45:40] != 0) begin
        reply[45:40] = frame[45:40] - 1'b1;
        return reply;
      end
      reply[47] = 1;
      if (!frame[46])
        case (frame[39:32])
          REG_ID: reply[31:0] = {16'h5c48, 8'h01, 8'(boundary_banks)};
          REG_CONFIG: reply[31:0] = 32'h1;
          default: reply[31:0] = '0;
        endcase
      return reply;
    endfunction

    function logic [47:0] random_frame();
      logic [7:0] unused = 8'($urandom_range(7, 255));
      case ($urandom_range(0, 6))
        0: return make_frame(1, $urandom_range(0, 1), $urandom_range(0, 63), 8'($urandom), $urandom);
        1: return make_frame(0, $urandom_range(0, 1), $urandom_range(1, 63), 8'($urandom), $urandom);
        2: return make_frame(0, 0, 0, REG_ID, $urandom);
        3: return make_frame(0, 0, 0, REG_CONFIG, $urandom);
        4: return make_frame(0, 1, 0, REG_CONFIG, 32'h1);
        5: return make_frame(0, 1, 0, $urandom_range(0, 1) ? unused : REG_ID, $urandom);
        default: return make_frame(0, 0, 0, unused, $urandom);
      endcase
    endfunction

    function void check_replies(logic [47:0] sent[$], logic [47:0] seen[$], string where);
      for (int i = 0; i < sent.size() && i < seen.size(); i++)
        if (seen[i] !== ring_reply(sent[i]))
          fail($sformatf("%s: frame %0d %h came out as %h, expected %h", where, i, sent[i], seen[i],
                         ring_reply(sent[i])));
    endfunction

    // The output register has a second entry behind it: with the output
    // stalled the node takes exactly one more frame, then holds ring_in_ready
    // low until the output moves. It forwards one frame a cycle otherwise.
    task interface_ring();
      logic [47:0] sent[$];
      logic [47:0] seen[$];
      realtime taken[$];
      longint out_cycles[$];
      longint start;
      bit ready;
      reset_all();

      // output register full and not taken
      ring_out_mode = 2;
      sent = '{make_frame(0, 0, 0, REG_ID, 32'h0), make_frame(0, 0, 5, REG_STATUS, 32'h0)};
      ring_offer(sent[0:0], taken);
      wait_ring_cycles(8);
      if (!ring_out_valid) fail("ring: no frame in the output register with ring_out_ready low");
      if (!ring_in_ready) fail("ring: ring_in_ready low with only the output register full");

      // one frame into the second entry, then no more
      ring_offer(sent[1:1], taken, 1);
      ring_in_data = make_frame(0, 0, 0, REG_CONFIG, 32'h0);
      ring_in_valid = 1;
      for (int i = 0; i < 12; i++) begin
        if (ring_in_ready) begin
          fail($sformatf("ring: ring_in_ready high %0d ring cycles after both entries filled", i));
          break;
        end
        @(ring_tick);
      end
      ring_in_valid = 0;
      sent.push_back(ring_in_data);

      // the output moves, and the waiting frame is taken at once
      ring_out_mode = 0;
      start = ring_cycle;
      ring_in_valid = 1;
      forever begin
        ready = ring_in_ready;
        @(ring_tick);
        if (ready) break;
        if (ring_cycle - start > 4) begin
          fail("ring: third frame not taken within 4 ring cycles of the output moving");
          break;
        end
      end
      ring_in_valid = 0;
      ring_collect(3, seen, out_cycles);
      check_replies(sent, seen, "ring after the stall");
      if (seen.size() == 3 && out_cycles[1] != out_cycles[0] + 1)
        fail($sformatf("ring: second entry left %0d ring cycles after the first", out_cycles[1] - out_cycles[0]));

      // sixteen frames back to back: one in and one out each cycle
      sent.delete();
      for (int i = 0; i < 16; i++) sent.push_back(random_frame());
      ring_offer(sent, taken);
      ring_collect(16, seen, out_cycles);
      check_replies(sent, seen, "ring back to back");
      if (taken.size() == 16 && taken[15] - taken[0] > 15.5 * RING_PERIOD)
        fail($sformatf("ring: 16 frames offered back to back took %0.1f ring cycles", (taken[15] - taken[0]) / RING_PERIOD + 1));
      if (seen.size() == 16 && out_cycles[15] - out_cycles[0] != 15)
        fail($sformatf("ring: 16 frames left over %0d ring cycles", out_cycles[15] - out_cycles[0] + 1));

      // the next node stalls at random
      ring_out_mode = 1;
      sent.delete();
      for (int i = 0; i < 80; i++) sent.push_back(random_frame());
      ring_offer(sent, taken);
      ring_collect(80, seen, out_cycles);
      check_replies(sent, seen, "ring with ring_out_ready stalling");
      ring_out_mode = 0;
      check_pass_through();
      ring_expect(REG_CONFIG, 32'hffff_ffff, 32'h1, "ring after the stalls");
    endtask

    // A read whose frame is taken six ring cycles after a change in the core
    // domain sees it. The error bit is allowed four core cycles from the
    // record's transfer to reach its register.
    task interface_status_age();
      logic [47:0] sent[$];
      logic [47:0] seen[$];
      realtime taken[$];
      longint out_cycles[$];
      realtime changed = 0;
      realtime first_seen = -1;
      reset_all();
      void'(add_picture('{960, 128640}, 8'h62));
      wait_released(1, 5000, "status age");
      wait_quiet(64, 3000, "status age");
      for (int i = 0; i < 48; i++) sent.push_back(make_frame(0, 0, 0, REG_ERRORS, 32'h0));
      fork
        ring_offer(sent, taken);
        begin
          wait_ring_cycles(16);
          inject_record(5, make_record(KIND_UPPER, 0, random_payload()));
          while (rec_valid[5] || rec_items[5].size() != 0) @(tick);
          changed = $realtime - clk_period / 2.0 + 4 * clk_period;
        end
      join
      ring_collect(48, seen, out_cycles);
      for (int i = 0; i < seen.size() && i < taken.size(); i++) begin
        if (seen[i][31:0] & ~32'h1) fail($sformatf("status age: ERRORS reads %h", seen[i][31:0]));
        if (seen[i][0] && first_seen < 0) first_seen = taken[i];
        if (!seen[i][0] && taken[i] >= changed + 6 * RING_PERIOD)
          fail($sformatf("status age: ERRORS read taken %0.1f ns after the error misses it", taken[i] - changed));
      end
      if (first_seen < 0) fail("status age: the error never showed");
      else $display("status age: error first seen by a read taken %0.1f ns after it was set", first_seen - changed);
      wait_quiet(64, 3000, "status age end");
      check_registers("status age end");
    endtask

    // OLDEST names the core of the oldest unfinished slice, whichever of
    // the eight it is, and the seq of the oldest open set
    task interface_oldest();
      int counts[$];
      int first;
      plan_t plan;
      reset_all();
      for (int i = 0; i < 16; i++) counts.push_back(480);
      counts.push_back(129600 - 16 * 480);
      first = add_picture(counts, 8'h61);
      plan = plan_default();
      plan.hold_done = 1;
      for (int i = 0; i < 16; i++) plans[first + i] = plan;
      for (int n = 0; n < CORES; n++) wait_evt_held(n, 20000, "OLDEST");
      wait_quiet(64, 5000, "OLDEST with eight slices held");
      check_oldest("OLDEST with eight slices held");
      for (int i = 0; i < 16; i++) begin
        int n = core_of(first + i);
        if (n != i % CORES) fail($sformatf("OLDEST: slice %0d went to core %0d", i, n));
        evt_hold[n] = 0;
        wait_slice_done(first + i, 5000, "OLDEST");
        if (i + CORES < 16) wait_evt_held(n, 20000, "OLDEST");
        wait_quiet(64, 20000, "OLDEST");
        check_oldest($sformatf("OLDEST after slice %0d", i));
      end
      wait_released(1, 20000, "OLDEST");
      wait_quiet(64, 3000, "OLDEST end");
      check_registers("OLDEST end");
      check_oldest("OLDEST end");
    endtask

    // OLDEST as the model has it, with the oldest unfinished slice, in every
    // cycle that it changes
    typedef struct {
      longint cycle;
      int slice;
      logic [15:0] value;
    } oldest_note_t;

    typedef struct {
      longint sent;
      longint answered;
      logic [15:0] value;
    } oldest_read_t;

    // These live in the object rather than in the task, because a process
    // forked from a task works on its own copy of the task's variables here.
    oldest_note_t oldest_notes [$];
    oldest_read_t oldest_reads [$];
    bit oldest_noting = 0;
    bit oldest_polling = 0;

    function logic [15:0] oldest_word(int g, int s);
      logic [15:0] want = '0;
      if (g >= 0 && model.slices[g].assigned && !model.slices[g].done) begin
        want[3] = 1;
        want[2:0] = 3'(model.slices[g].core);
      end
      if (s >= 0) want[15:8] = 8'(model.slices[s].seq);
      return want;
    endfunction

    // The dispatcher steps one seq a cycle over finished slices, and names
    // no core on the way, so a change of slice is noted with a step first.
    function void note_oldest();
      int g = model.oldest_unfinished();
      logic [15:0] value = oldest_word(g, model.oldest_open_set());
      int last = oldest_notes.size() - 1;
      if (last >= 0 && oldest_notes[last].slice != g)
        oldest_notes.push_back('{cycle, -1, {value[15:4], 4'h0}});
      if (last < 0 || oldest_notes[last].slice != g || oldest_notes[last].value !== value)
        oldest_notes.push_back('{cycle, g, value});
    endfunction

    // A read matches when the model held its value at some point from age
    // cycles before it was sent until its answer. The sample may be six ring
    // cycles old, and the block trails the model by a few cycles while a
    // finished slice's port drains and the dispatcher steps to the next seq.
    function bit oldest_matches(oldest_read_t read, int age);
      longint from = read.sent - age;
      foreach (oldest_notes[i]) begin
        bit last = i == oldest_notes.size() - 1;
        if (oldest_notes[i].cycle > read.answered) break;
        if (!last && oldest_notes[i + 1].cycle <= from) continue;
        if (oldest_notes[i].value === read.value) return 1;
      end
      return 0;
    endfunction

    // The store admits a waiting record of the oldest unfinished slice by
    // comparing its sender's seq with the dispatcher's oldest seq, and OLDEST
    // names the core that holds that slice. This shows at the pins that the
    // two agree, for a core that has just taken a new slice too. Row 0 is
    // one slice and slices 1 to 15 share row 1, with slice 15 held, so set 0
    // stays open and the eight admitted sets stay 0 to 7. Set 4 shares plane
    // 0 and its columns with set 0, and the sets of slices 8 to 14 lie past
    // the admitted eight, so the kind 1 records of those slices wait at
    // their queue heads until their own slice is the oldest unfinished one.
    // Core 1 holds slice 1's done. Core 2 holds slice 2's done until every
    // core is busy, then finishes and at once takes the next slice N, whose
    // kind 1 records must wait behind core 1's slice. Once core 1 lets go,
    // the oldest slice steps from core to core up to N, whose done core 2
    // then holds, and on to slice 15 when it lets go. Each waiting core must
    // go on as its slice becomes the oldest, not before, and OLDEST is read
    // back to back throughout.
    task interface_oldest_handover();
      localparam int OLDEST_LAG = 16;
      localparam int RESUME_LIMIT = 24;
      localparam int TAKE_LIMIT = 16;
      string where = "OLDEST handover";
      int counts[$];
      int first;
      int next;
      int age = int'($ceil(6 * RING_PERIOD / clk_period)) + OLDEST_LAG;
      int named[CORES];
      int waited[$];
      int went_on = 0;
      plan_t plan;
      reset_all();
      counts.push_back(COLUMNS);
      for (int i = 0; i < 15; i++) counts.push_back(32);
      counts.push_back(COLUMNS);
      counts.push_back(MACROBLOCKS - 3 * COLUMNS);
      first = add_picture(counts, 8'h6d);
      plan = plan_default();
      plan.hold_done = 1;
      plans[first + 1] = plan;
      plans[first + 2] = plan;
      plan = plan_default();
      plan.hold_start = 1;
      plans[first + 15] = plan;

      // every core busy, the next slice waiting for one
      wait_evt_held(1, 20000, where);
      wait_evt_held(2, 20000, where);
      wait_still(300, 20000, {where, " with slices 1 and 2 held"});
      next = model.next_assign;
      for (int n = 0; n < CORES; n++)
        if (model.core_slice[n] < 0) fail($sformatf("%s: core %0d holds no slice", where, n));
      if (core_of(first + 1) != 1 || core_of(first + 2) != 2 || model.oldest_unfinished() != first + 1 ||
          next < first + 8 || next > first + 14)
        abort($sformatf("%s: slices 1 and 2 on cores %0d and %0d, slice %0d the oldest, slice %0d next",
                        where, core_of(first + 1), core_of(first + 2), model.oldest_unfinished() - first, next - first));
      check_oldest({where, " with slices 1 and 2 held"});
      plan = plan_default();
      plan.hold_done = 1;
      plans[next] = plan;

      oldest_notes.delete();
      oldest_reads.delete();
      oldest_noting = 1;
      oldest_polling = 1;
      clear_record_log();
      log_records = 1;
      fork
        while (oldest_noting) begin
          note_oldest();
          @(tick);
        end
        while (oldest_polling) begin
          oldest_read_t read;
          logic [31:0] value;
          read.sent = cycle;
          ring_read(REG_OLDEST, value);
          read.answered = cycle;
          read.value = value[15:0];
          oldest_reads.push_back(read);
        end
      join_none

      // core 2 finishes and takes slice N behind core 1's slice
      evt_hold[2] = 0;
      wait_assigned(next, 2000, where);
      if (core_of(next) != 2 || model.slices[next].assign_cycle - model.slices[first + 2].done_cycle > TAKE_LIMIT)
        fail($sformatf("%s: slice %0d went to core %0d %0d cycles after slice 2's done, expected core 2 within %0d",
                       where, next - first, core_of(next), model.slices[next].assign_cycle - model.slices[first + 2].done_cycle,
                       TAKE_LIMIT));
      wait_still(300, 20000, {where, " with slice N waiting"});
      if (model.oldest_unfinished() != first + 1 || model.slices[next].waiting != PORT_RECORDS ||
          !rec_valid[2] || rec_ready[2] || model.waiting[2][0].word[257:256] != 2'(KIND_UPPER))
        fail($sformatf("%s: %0d records of slice %0d wait at core 2 (ready %b) with slice %0d the oldest, expected %0d behind slice 1",
                       where, model.slices[next].waiting, next - first, rec_ready[2], model.oldest_unfinished() - first,
                       PORT_RECORDS));
      check_oldest({where, " with slice N waiting"});
      foreach (model.slices[g]) if (model.slices[g].waiting != 0) waited.push_back(g);

      // the oldest slice steps from core to core up to N
      evt_hold[1] = 0;
      wait_evt_held(2, 20000, where);
      wait_still(300, 20000, {where, " with slice N the oldest"});
      if (model.oldest_unfinished() != next || model.slices[next].waiting != 0)
        fail($sformatf("%s: slice %0d the oldest and %0d records of slice %0d waiting, expected slice %0d and none",
                       where, model.oldest_unfinished() - first, model.slices[next].waiting, next - first, next - first));
      check_oldest({where, " with slice N the oldest"});
      foreach (model.slices[g]) if (model.slices[g].waiting != 0 && g < first + 15) waited.push_back(g);

      // and on to the held slice 15
      evt_hold[2] = 0;
      for (int g = next; g < first + 15; g++) wait_slice_done(g, 20000, where);
      wait_still(300, 20000, {where, " with slice 15 the oldest"});
      check_oldest({where, " with slice 15 the oldest"});
      log_records = 0;
      oldest_polling = 0;
      while (ring_completed != ring_issued) @(tick);
      oldest_noting = 0;

      // every read against the model, and every waiting head that went on
      foreach (named[n]) named[n] = 0;
      foreach (oldest_reads[i]) begin
        oldest_read_t read = oldest_reads[i];
        if (!oldest_matches(read, age))
          fail($sformatf("%s: OLDEST read %h, sent in cycle %0d and answered in %0d, was never the model's since cycle %0d",
                         where, read.value, read.sent, read.answered, read.sent - age));
        if (read.value[3]) named[read.value[2:0]]++;
      end
      // A kind 0 record also stalls its link while the set tracker steps,
      // so only kind 1 transfers count as a waiting head going on.
      foreach (resume_log[i]) begin
        longint became = -1;
        if (resume_log[i].kind != KIND_UPPER) continue;
        went_on++;
        foreach (oldest_notes[j])
          if (became < 0 && oldest_notes[j].slice == resume_log[i].slice) became = oldest_notes[j].cycle;
        if (became < 0 || became > resume_log[i].cycle || resume_log[i].cycle - became > RESUME_LIMIT)
          fail($sformatf("%s: core %0d went on with slice %0d in cycle %0d, which became the oldest in cycle %0d",
                         where, resume_log[i].core, resume_log[i].slice - first, resume_log[i].cycle, became));
      end
      foreach (waited[i]) begin
        bit found = 0;
        foreach (resume_log[j]) if (resume_log[j].slice == waited[i] && resume_log[j].kind == KIND_UPPER) found = 1;
        if (!found) fail($sformatf("%s: the waiting head of slice %0d never went on", where, waited[i] - first));
      end
      $display("%s: slice %0d taken by core 2 %0d cycles after slice 2's done; %0d OLDEST reads, naming cores %p; %0d waiting heads went on",
               where, next - first, model.slices[next].assign_cycle - model.slices[first + 2].done_cycle,
               oldest_reads.size(), named, went_on);

      release_holds('1);
      wait_released(1, 60000, where);
      wait_quiet(64, 3000, {where, " end"});
      check_registers({where, " end"});
    endtask

    // Cores that stall asg_ready keep their offer, and a core holds its
    // slice only from the handshake, so a record that it sends before is
    // dropped with error bit 0
    task interface_assignment_stalls();
      int counts[$];
      int first;
      longint start;
      reset_all();
      asg_stall = 8'b0010_0101;
      for (int i = 0; i < 23; i++) counts.push_back(2400);
      counts.push_back(129600 - 23 * 2400);
      first = add_picture(counts, 8'h65);
      wait_assigned(first + 7, 3000, "assignment stalls");
      wait_cycles(300);
      for (int n = 0; n < CORES; n++) begin
        if (core_of(first + n) != n) fail($sformatf("assignment stalls: slice %0d went to core %0d", n, core_of(first + n)));
        if (asg_stall[n] && !asg_valid[n]) fail($sformatf("assignment stalls: core %0d's offer withdrawn", n));
      end
      inject_record(0, make_record(KIND_UPPER, 0, random_payload()));
      start = cycle;
      while (rec_valid[0] || rec_items[0].size() != 0) begin
        @(tick);
        if (cycle - start > 200) abort("assignment stalls: record from core 0 not taken");
      end
      wait_cycles(100);
      wait_ring_cycles(8);
      if (!model.errors[ERR_RECORD]) fail("assignment stalls: model took the record before the handshake");
      ring_expect(REG_ERRORS, 32'h1f, model.errors, "assignment stalls, record before the handshake");
      asg_stall = '0;
      asg_random = 1;
      wait_released(1, 100000, "assignment stalls");
      asg_random = 0;
      wait_quiet(64, 3000, "assignment stalls end");
      check_registers("assignment stalls end");
    endtask

    // A picture's 65th and 66th descriptors are taken and dropped with error
    // bit 4, the first of them not flagged last. They get no seq and no core,
    // and the picture then has no last slice.
    task interface_descriptor_limit();
      longint start;
      reset_all();
      for (int i = 0; i <= MAX_SLICES; i++)
        add_descriptor(make_descriptor(60 * i, 60, 0, 8'h66, {$urandom, $urandom}));
      add_descriptor(make_descriptor(60 * (MAX_SLICES + 1), 129600 - 60 * (MAX_SLICES + 1), 1, 8'h66,
                                     {$urandom, $urandom}));
      start = cycle;
      while (desc_items.size() != 0 || prs_desc_valid) begin
        @(tick);
        if (cycle - start > 20000) abort("descriptor limit: 65th and 66th descriptors not taken");
      end
      wait_quiet(100, 20000, "descriptor limit");
      if (model.next_assign != MAX_SLICES || !model.errors[ERR_DESCRIPTOR])
        fail($sformatf("descriptor limit: model assigned %0d slices, errors %b", model.next_assign, model.errors));
      check_registers("descriptor limit");
      check_oldest("descriptor limit");
    endtask

    // Eight 60-macroblock slices fill row 0, then seven 960-macroblock slices
    // from row 1 on send their kind 1 records ahead of their kind 0 records.
    // Each of those kind 1 records needs kind 0 record 479 first, so the port
    // drops all 480 with error bit 0, and sets 8 to 14 can never close.
    // Slices 13 to 15 then enter planes 0 to 2 as the oldest unfinished
    // slice and replace the lower halves of sets 8 to 10 there, which sets
    // error bit 2. Nothing may be lost or paired wrongly otherwise.
    task plane_share();
      int counts[$];
      int first;
      int replaced = 0;
      plan_t plan;
      reset_all();
      for (int i = 0; i < CORES; i++) counts.push_back(60);
      for (int i = 0; i < CORES - 1; i++) counts.push_back(960);
      counts.push_back(129600 - 8 * 60 - 7 * 960);
      first = add_picture(counts, 8'h69);
      plan = plan_default();
      plan.upper_first = 1;
      for (int i = CORES; i < 2 * CORES - 1; i++) plans[first + i] = plan;
      wait_quiet(500, 60000, "plane share");

      for (int g = first; g < first + 2 * CORES; g++) begin
        bit open = g >= first + CORES && g < first + 2 * CORES - 1;
        int early = open ? COLUMNS : 0;
        if (model.slices[g].early != early || model.slices[g].duplicates != 0)
          fail($sformatf("plane share: slice %0d had %0d kind 1 records dropped early and %0d repeats, expected %0d and 0",
                         g - first, model.slices[g].early, model.slices[g].duplicates, early));
        if (model.slices[g].set_closed == open || !model.slice_finished(g))
          fail($sformatf("plane share: slice %0d finished %b, set closed %b", g - first,
                         model.slice_finished(g), model.slices[g].set_closed));
        replaced += model.slices[g].replaced;
        if (model.slices[g].replaced != (g >= first + CORES && g < first + CORES + 3 ? COLUMNS : 0))
          fail($sformatf("plane share: %0d halves of set %0d replaced", model.slices[g].replaced, g - first));
      end
      if (model.errors != 5'b00101 || model.released != 0 || model.occupancy != 4 * COLUMNS)
        fail($sformatf("plane share: model error bits %b, %0d pictures released, occupancy %0d",
                       model.errors, model.released, model.occupancy));
      $display("plane_share: %0d tasks, %0d halves held, %0d replaced, errors %b",
               model.tasks_seen, model.occupancy, replaced, model.errors);
      check_registers("plane share");
      check_oldest("plane share");
    endtask

    // The same picture with every core in macroblock order. Slice 8 is held
    // until slices 0 to 7 have finished, when it is the oldest unfinished
    // slice, its own set 8 lies outside the eight admitted sets, and sets 0
    // and 4 in its plane wait for its kind 0 records. Its first 30 records
    // must be taken and pair while those sets are still open.
    task plane_order();
      int counts[$];
      int first;
      int core8;
      plan_t plan;
      reset_all();
      for (int i = 0; i < CORES; i++) counts.push_back(60);
      for (int i = 0; i < CORES - 1; i++) counts.push_back(960);
      counts.push_back(129600 - 8 * 60 - 7 * 960);
      first = add_picture(counts, 8'h6a);
      plan = plan_default();
      plan.interleave = 1;
      foreach (counts[i]) plans[first + i] = plan;
      plans[first + CORES].hold_start = 1;
      plans[first + CORES].pause_index = 30;

      wait_assigned(first + CORES, 5000, "plane order");
      core8 = core_of(first + CORES);
      for (int g = first; g < first + CORES; g++) wait_slice_done(g, 5000, "plane order");
      wait_rec_held(core8, 3000, "plane order");
      wait_still(100, 5000, "plane order before slice 8");
      if (model.oldest_unfinished() != first + CORES || model.oldest_open_set() != first ||
          model.slices[first + 4].set_closed)
        fail("plane order: slice 8 not the oldest unfinished slice with sets 0 and 4 open");
      check_registers("plane order before slice 8");
      check_oldest("plane order before slice 8");

      rec_hold[core8] = 0;
      wait_rec_held(core8, 3000, "plane order");
      wait_still(100, 5000, "plane order with slice 8 paused");
      if (model.slices[first + CORES].records != 30 || model.slices[first + CORES].waiting != 0 ||
          model.slices[first].set_closed || model.slices[first + 4].set_closed || model.slices[first].set_paired != 31)
        fail($sformatf("plane order: slice 8 sent %0d records, %0d waiting, set 0 %0d of %0d paired, expected 30, none, 31 of 61",
                       model.slices[first + CORES].records, model.slices[first + CORES].waiting,
                       model.slices[first].set_paired, model.slices[first].set_expected));
      check_registers("plane order with slice 8 paused");
      check_oldest("plane order with slice 8 paused");

      rec_hold = '0;
      wait_released(1, 60000, "plane order");
      wait_quiet(64, 3000, "plane order end");
      if (model.errors != 0) fail($sformatf("plane order: model error bits %b", model.errors));
      check_registers("plane order end");
    endtask

    // Row 0 holds eight slices of 60 macroblocks, and the held one keeps
    // its set open, so the eight admitted sets stay those of row 0. Seven
    // one-row slices follow in macroblock order, each offering a record only
    // every third cycle. The first of them sends its kind 0 records into
    // row 0's sets, and every one of them then reaches a record for sets 8
    // to 14, which must wait at its queue head. Behind that head each port
    // takes exactly six more: three for the rest of its central queue, one
    // for the check stage and two for the buffer behind the pin register.
    task record_buffer_stall(int held, logic [7:0] picture_id);
      int counts[$];
      int first;
      bit [CORES-1:0] stalled = '0;
      string where = $sformatf("record buffer, slice %0d held", held);
      plan_t plan;
      for (int i = 0; i < CORES; i++) counts.push_back(60);
      for (int i = 0; i < CORES - 1; i++) counts.push_back(480);
      counts.push_back(129600 - 8 * 60 - 7 * 480);
      first = add_picture(counts, picture_id);
      plan = plan_default();
      plan.hold_start = 1;
      plans[first + held] = plan;
      plan = plan_default();
      plan.gap = 2;
      for (int i = CORES; i < 2 * CORES - 1; i++) plans[first + i] = plan;

      wait_assigned(first + 2 * CORES - 2, 20000, where);
      wait_still(200, 20000, where);
      for (int g = first + CORES; g < first + 2 * CORES - 1; g++) begin
        int n = core_of(g);
        int admitted = g == first + CORES ? COLUMNS : 0;
        stalled[n] = 1;
        if (model.slices[g].waiting != 7 || model.slices[g].records != admitted + 7 || !rec_valid[n] || rec_ready[n])
          fail($sformatf("%s: core %0d took %0d records of slice %0d, %0d from its waiting queue head on (ready %b), expected %0d and 7",
                         where, n, model.slices[g].records, g - first, model.slices[g].waiting, rec_ready[n],
                         admitted + 7));
      end
      if (stalled != ~core_mask(core_of(first + held)))
        fail($sformatf("%s: waiting slices on cores %b", where, stalled));
      check_registers({where, ", queue heads waiting"});

      for (int n = 0; n < CORES; n++) foreach (rec_items[n][i]) rec_items[n][i].gap = 0;
      release_holds('1);
    endtask

    // The second picture holds slice 1, so that core 0's port waits too
    task interface_record_buffer();
      reset_all();
      record_buffer_stall(0, 8'h6b);
      wait_released(1, 60000, "record buffer, first picture");
      record_buffer_stall(1, 8'h6c);
      wait_released(2, 60000, "record buffer, second picture");
      wait_quiet(64, 3000, "record buffer end");
      check_registers("record buffer end");
    endtask

    // Slice 8 runs from column 0 of row 1 for 480 macroblocks, so its kind 1
    // record at position p needs kind 0 record p first. After kind 0 records
    // 0 to 199, kind 1 record 250 is early and 150 is not. Both have bit 7
    // set, and 250 would pass as 122, so the order compare needs every bit.
    // The row 0 slices send no records and only core n's finishes, once all
    // eight are out, which puts slice 8 on core n.
    task interface_record_order();
      for (int n = 0; n < CORES; n++) begin
        string where = $sformatf("record order, core %0d", n);
        int counts[$];
        int first;
        int g;
        plan_t plan;
        reset_all();
        for (int i = 0; i < CORES; i++) counts.push_back(60);
        counts.push_back(COLUMNS);
        counts.push_back(129600 - CORES * 60 - COLUMNS);
        first = add_picture(counts, 8'hd0 + 8'(n));
        g = first + CORES;
        plan = plan_default();
        plan.skip_records = 1;
        plan.hold_done = 1;
        plans[first + n] = plan;
        plan.skip_done = 1;
        for (int i = 0; i <= CORES; i++) if (i != n) plans[first + i] = plan;

        wait_assigned(g - 1, 3000, where);
        release_holds(core_mask(n));
        wait_assigned(g, 3000, where);
        if (core_of(g) != n) abort($sformatf("%s: slice 8 went to core %0d", where, core_of(g)));

        send_records(n, KIND_LOWER, 0, 199, where);
        check_registers({where, ", kind 0 to 199"});

        send_records(n, KIND_UPPER, 250, 250, where);
        expect_record_error(ERR_RECORD, {where, ", kind 1 at 250"});

        send_records(n, KIND_UPPER, 150, 150, where);
        if (model.slices[g].early != 1 || model.slices[g].records != 201)
          fail($sformatf("%s: model took %0d records, %0d early, expected 201 and 1", where,
                         model.slices[g].records, model.slices[g].early));
        check_registers({where, ", kind 1 at 150"});
      end
    endtask

    function int transfer_delay(longint taken, longint release_edge);
      return taken < 0 ? -1 : int'(taken - release_edge);
    endfunction

    // Accesses presented on every input port across both resets' release.
    // Returns the cycles from release to transfer, core ports first, then
    // the parser, then the ring in ring cycles.
    task release_with_accesses(output int delays[$]);
      longint release_edge;
      longint ring_start;
      bit ready;
      int ring_delay = -1;
      rst_n = 0;
      ring_rst_n = 0;
      -> pins_set;
      clear_links();
      wait_ring_cycles(4);
      for (int n = 0; n < CORES; n++) begin
        rec_item_t item;
        item.data = make_record(KIND_UPPER, 0, random_payload());
        item.gap = 0;
        item.pause = 0;
        rec_items[n].push_back(item);
        push_event(n, EVT_RESERVED, 5, 5);
      end
      void'(add_picture('{129600}, 8'h67));
      wait_cycles(3);
      for (int n = 0; n < CORES; n++) begin
        rec_first_after_reset[n] = -1;
        evt_first_after_reset[n] = -1;
      end
      desc_first_after_reset = -1;

      // ring first, with a frame waiting
      ring_out_frames.delete();
      ring_out_cycles.delete();
      ring_in_data = make_frame(0, 0, 0, REG_ID, 32'h0);
      ring_in_valid = 1;
      @(ring_tick);
      ring_rst_n = 1;
      -> pins_set;
      ring_start = ring_cycle;
      for (int i = 0; i < 8 && ring_delay < 0; i++) begin
        ready = ring_in_ready;
        @(ring_tick);
        if (ready) ring_delay = int'(ring_cycle - 1 - ring_start);
      end
      ring_in_valid = 0;
      wait_ring_cycles(8);
      if (ring_out_frames.size() != 1 || ring_out_frames[0][47:8] !== ring_reply(make_frame(0, 0, 0, REG_ID, 32'h0))[47:8])
        fail($sformatf("release: %0d frames back after the ring reset, first %h", ring_out_frames.size(),
                       ring_out_frames.size() != 0 ? ring_out_frames[0] : 48'h0));
      ring_out_frames.delete();
      ring_out_cycles.delete();

      @(tick);
      rst_n = 1;
      -> pins_set;
      release_edge = cycle + 1;
      model.reset(release_edge);
      wait_cycles(10);
      delays.delete();
      for (int n = 0; n < CORES; n++) delays.push_back(transfer_delay(rec_first_after_reset[n], release_edge));
      for (int n = 0; n < CORES; n++) delays.push_back(transfer_delay(evt_first_after_reset[n], release_edge));
      delays.push_back(transfer_delay(desc_first_after_reset, release_edge));
      delays.push_back(ring_delay);
    endtask

    // Power-up in test mode. With test_mode high each reset synchroniser's
    // output follows its reset pin directly, whatever state its flops power
    // up in, so with both pins low from time 0 (no edge to clear the
    // synchronisers) both domains are in reset from their pins alone:
    // ring_in_ready is low before the first ring_clk edge, and ring_out_valid
    // too from that edge on; the core domain's ready and valid outputs are
    // low from the first clk edge. Then the ring pin rises and the ring
    // answers at once.
    task test_mode_power_up();
      logic [31:0] id;
      if (!power_up_test_mode || cycle != 0) begin
        fail("test_mode_power_up must be the first test of its run");
        return;
      end
      @(tick);
      if (ring_in_ready !== 1'b0)
        fail($sformatf("test mode power-up: ring_in_ready %b before the first ring_clk edge, with ring_rst_n low",
                       ring_in_ready));
      if (rec_ready !== '0 || evt_ready !== '0 || asg_valid !== '0 || rsp_valid !== '0 || prs_desc_ready !== 1'b0 ||
          pf_task_valid !== 1'b0)
        fail($sformatf("test mode power-up: core-domain outputs not low after the first clk edge: rec_ready %b evt_ready %b asg_valid %b rsp_valid %b prs_ready %b pf_valid %b",
                       rec_ready, evt_ready, asg_valid, rsp_valid, prs_desc_ready, pf_task_valid));
      repeat (3) begin
        @(ring_tick);
        if (ring_in_ready !== 1'b0 || ring_out_valid !== 1'b0)
          fail($sformatf("test mode power-up: ring_in_ready %b ring_out_valid %b after ring_clk edge %0d, with ring_rst_n low",
                         ring_in_ready, ring_out_valid, ring_reset_edges));
      end
      ring_rst_n = 1;
      -> pins_set;
      ring_read(REG_ID, id);
      if (id[31:16] !== 16'h5c48)
        fail($sformatf("test mode power-up: ID reads %h", id));
    endtask

    // With test_mode high the resets act straight from their pins, so every
    // port is ready sooner after its reset pin rises, and the block works as
    // usual
    task interface_test_mode();
      int normal[$];
      int bypass[$];
      int first;
      logic [31:0] value;
      release_with_accesses(normal);
      test_mode = 1;
      -> pins_set;
      release_with_accesses(bypass);
      $display("release to transfer, functional %p, test mode %p", normal, bypass);

      // The bypass saves both synchroniser cycles. Anything later means it
      // did not act at once.
      foreach (normal[i]) begin
        string port = i == normal.size() - 1 ? "ring input" : i == normal.size() - 2 ? "parser" :
                      $sformatf("core %0d %s", i % CORES, i < CORES ? "record" : "event");
        if (normal[i] < 0)
          fail($sformatf("release: %s access not taken after the reset", port));
        else if (bypass[i] < 0)
          fail($sformatf("test mode: %s access not taken after the reset pin rose", port));
        else if (bypass[i] >= normal[i] || bypass[i] > 1)
          fail($sformatf("test mode: %s access taken %0d cycles after its reset pin rose, %0d in functional mode",
                         port, bypass[i], normal[i]));
      end

      // a picture of three slices, with records, tasks, queries and ring reads
      ring_write(REG_CONFIG, 32'h1);
      wait_released(1, 4000, "test mode, one-slice picture");
      first = add_picture('{960, 960, 127680}, 8'h68);
      wait_assigned(first + 2, 3000, "test mode");
      push_event(core_of(first), EVT_COMPLETE, 0, 0, 4);
      push_event(core_of(first + 1), EVT_QUERY, 1, 2, 30);
      wait_released(2, 20000, "test mode");
      wait_quiet(64, 3000, "test mode");
      check_registers("test mode");

      // the ring domain sees the core reset at once
      @(tick);
      rst_n = 0;
      -> pins_set;
      clear_links();
      model.reset(cycle);
      wait_ring_cycles(2);
      ring_read(REG_STATUS, value);
      if (value !== 32'h1) fail($sformatf("test mode: STATUS reads %h in the core reset", value));
      @(tick);
      rst_n = 1;
      -> pins_set;
      model.reset(cycle + 1);
      wait_ring_cycles(10);
      check_registers("test mode after a core reset");
    endtask

    // Late repeats

    // One repeat offered at core n while the rest of the block is quiet. It
    // must be dropped at the port with error bit 1 alone, leave OCCUPANCY as
    // it was and bring no task.
    task late_repeat(int n, int kind, int pos, string where);
      logic [271:0] record = make_record(kind, pos, random_payload());
      int duplicates = model.slices[model.core_slice[n]].duplicates;
      inject_record(n, record);
      expect_error(ERR_DUPLICATE, $sformatf("%s, core %0d kind %0d position %0d", where, n, kind, pos));
      if (model.slices[model.core_slice[n]].duplicates != duplicates + 1)
        fail($sformatf("%s: core %0d kind %0d position %0d was not a repeat in the model", where, n, kind, pos));
    endtask

    // Slice 0 fills columns 0 to 239 of row 0 and the slices after it are
    // 480 long, so every edge of set i pairs with slice i + 1. Step i holds
    // slice i + 1 before its last kind 0 record, which keeps set i open with
    // every other edge paired, and repeats one record of each kind from both
    // sides. The slot of a paired edge is empty, so the store would take a
    // repeat that passed the port as a new half.
    task test_late_repeats();
      int counts[$];
      int first;
      int upper_core;
      int lower_core;
      int upper_pos;
      int lower_pos;
      string where;
      plan_t plan;
      reset_all();
      counts.push_back(240);
      for (int i = 0; i < 9; i++) counts.push_back(480);
      counts.push_back(129600 - 240 - 9 * 480);
      first = add_picture(counts, 8'h81);
      plan = plan_default();
      plan.hold_start = 1;
      plan.hold_last_lower = 1;
      plan.hold_done = 1;
      foreach (counts[i]) plans[first + i] = plan;

      wait_assigned(first + CORES - 1, 5000, "late repeats");
      wait_rec_held(core_of(first), 3000, "late repeats");
      rec_hold[core_of(first)] = 0;

      for (int i = 0; i < CORES; i++) begin
        where = $sformatf("late repeats into set %0d", i);
        wait_assigned(first + i + 1, 20000, where);
        upper_core = core_of(first + i);
        lower_core = core_of(first + i + 1);
        if (upper_core != i || lower_core != (i + 1) % CORES)
          fail($sformatf("%s: slices %0d and %0d went to cores %0d and %0d", where, i, i + 1, upper_core, lower_core));

        // set i paired but for its last top edge
        wait_rec_held(lower_core, 20000, where);
        rec_hold[lower_core] = 0;
        wait_rec_held(lower_core, 20000, where);
        wait_evt_held(upper_core, 20000, where);
        wait_quiet(64, 5000, where);
        if (model.slices[first + i].set_closed ||
            model.slices[first + i].set_paired != model.slices[first + i].set_expected - 1 ||
            model.set_tasks_pending(first + i) != 0)
          abort($sformatf("%s: %0d of %0d edges paired, %0d tasks pending, expected all but one sent",
                          where, model.slices[first + i].set_paired, model.slices[first + i].set_expected,
                          model.set_tasks_pending(first + i)));

        // A kind 0 repeat at the last accepted position in even steps and
        // below it in odd ones; the kind 1 repeat always lies below the
        // unpaired last edge.
        upper_pos = (53 * i + 17) % (model.slices[first + i].k - 1);
        lower_pos = model.slices[first + i + 1].last_lower - (i % 2 == 0 ? 0 : 31 * i);
        late_repeat(upper_core, KIND_UPPER, upper_pos, where);
        late_repeat(upper_core, KIND_LEFT, 0, where);
        late_repeat(lower_core, KIND_LOWER, lower_pos, where);
        late_repeat(lower_core, KIND_RIGHT, 0, where);

        // the last edge closes set i
        rec_hold[lower_core] = 0;
        evt_hold[upper_core] = 0;
        wait_slice_done(first + i, 5000, where);
      end

      release_holds('1);
      wait_released(1, 60000, "late repeats");
      wait_quiet(64, 3000, "late repeats end");
      check_registers("late repeats end");
    endtask

    // Set tracking

    // Each round puts eight 60-macroblock slices in one row and a full row
    // slice L under them, so the tracker of L's port steps back eight slices
    // for L's first kind 0 record and then forward through slice numbers that
    // cross a multiple of eight. The eight short slices hold their done events
    // on cores 0 to 7 until only the target core's is let go, so L goes to the
    // target core. Two pictures of four rounds give every core one L.
    task test_set_tracking();
      int counts[$];
      int first[2];
      int base;
      int short_first;
      int long_slice;
      int target;
      string where;
      plan_t plan;
      reset_all();

      // pictures, with the parser held before each round
      for (int p = 0; p < 2; p++) begin
        counts = '{480};
        for (int j = 0; j < 4; j++) begin
          for (int i = 0; i < CORES; i++) counts.push_back(60);
          counts.push_back(480);
        end
        counts.push_back(129600 - 9 * 480);
        base = desc_items.size();
        first[p] = add_picture(counts, 8'(8'h90 + p));
        plan = plan_default();
        plan.hold_done = 1;
        for (int j = 0; j < 4; j++) begin
          desc_items[base + 1 + 9 * j].pause = 1;
          for (int i = 0; i < CORES; i++) plans[first[p] + 1 + 9 * j + i] = plan;
        end
      end

      for (int p = 0; p < 2; p++) begin
        for (int j = 0; j < 4; j++) begin
          target = 4 * p + j;
          short_first = first[p] + 1 + 9 * j;
          long_slice = short_first + CORES;
          where = $sformatf("set tracking, picture %0d round %0d", p, j);

          // every earlier slice finished and every core idle
          while (!desc_hold) begin
            @(tick);
            if (model.slices.size() > short_first) abort($sformatf("%s: parser not held", where));
          end
          for (int g = 0; g < short_first; g++) wait_slice_done(g, 60000, where);
          wait_quiet(64, 5000, where);
          wait_cycles(IDLE_MARGIN);
          desc_hold = 0;

          // the short slices in core order, then L on the target core
          wait_assigned(short_first + CORES - 1, 5000, where);
          for (int i = 0; i < CORES; i++) begin
            if (core_of(short_first + i) != i)
              fail($sformatf("%s: short slice %0d went to core %0d", where, i, core_of(short_first + i)));
            wait_evt_held(i, 5000, where);
          end
          evt_hold[target] = 0;
          wait_assigned(long_slice, 5000, where);
          if (core_of(long_slice) != target)
            fail($sformatf("%s: the full row slice went to core %0d, expected %0d", where, core_of(long_slice), target));
          evt_hold = '0;
          wait_slice_done(long_slice, 20000, where);
        end
        wait_released(p + 1, 60000, $sformatf("set tracking, picture %0d", p));
      end
      wait_quiet(64, 3000, "set tracking end");
      check_registers("set tracking end");
    endtask

    // Map words

    // Lets the held events of the given cores go in the same cycle, once
    // their update queues and the map have drained
    task release_together(bit [CORES-1:0] cores, string where, int settle = 16);
      longint start = cycle;
      while ((evt_hold & cores) != cores) begin
        @(tick);
        if (cycle - start > 2000) abort($sformatf("%s: events did not reach their sync point", where));
      end
      wait_cycles(settle);
      evt_hold = evt_hold & ~cores;
    endtask

    // Queries of the four entries that a completion of (x, y) sets, from core n
    task query_targets(int n, int x, int y);
      int dx[4] = '{1, -1, 0, 1};
      int dy[4] = '{0, 1, 1, 1};
      for (int t = 0; t < 4; t++)
        if (x + dx[t] >= 0 && x + dx[t] < COLUMNS && y + dy[t] < ROWS)
          push_event(n, EVT_QUERY, x + dx[t], y + dy[t], 2);
    endtask

    // Slice n + 1 starts at column 32 w + 16 of row 2 n + 1, so cores n and
    // n + 1 complete (32 w + j, y) and (32 w + 16 + j, y) side by side. These
    // send their updates to the same banks in the same order, and the entries
    // of each bank lie in one map word. Core n + 1 follows core n by 0 to 3
    // cycles, so at every bank the two updates meet, come back to back, or
    // come with the first one's write-back between them. In the second pass
    // core n completes its macroblocks again, whose bits are all set, while
    // core n + 1 completes the row below. Afterwards every entry is queried.
    task map_word_pairs(int groups[CORES - 1]);
      string where;
      for (int pass = 0; pass < 2; pass++) begin
        for (int n = 0; n < CORES - 1; n++) begin
          int x = 32 * groups[n];
          int y = 2 * n + 1;
          where = $sformatf("map words, pass %0d, cores %0d and %0d", pass, n, n + 1);
          for (int j = 0; j < 16; j++) begin
            push_event(n, EVT_COMPLETE, x + j, y, 0, 1);
            push_event(n + 1, EVT_COMPLETE, x + 16 + j, y + pass, (j + n + pass) % 4, 1);
            release_together(core_mask(n) | core_mask(n + 1), where);
          end
          wait_quiet(32, 3000, where);
        end
        wait_cycles(64);
        for (int n = 0; n < CORES - 1; n++) begin
          int x = 32 * groups[n];
          int y = 2 * n + 1;
          for (int j = 0; j < 16; j++) begin
            query_targets(n, x + j, y);
            query_targets(n + 1, x + 16 + j, y + pass);
          end
        end
        wait_quiet(32, 10000, $sformatf("map words, queries after pass %0d", pass));
      end
    endtask

    // A query that reaches its bank in the cycle between an update's read and
    // its write-back must take the pending value. Core 7 completes (x, y) and
    // core 6 asks for (x, y + 1) 2 cycles before to 10 cycles after it, one
    // trial each. The completion sends one update to the queried bank, and
    // the bank takes no request in that update's write-back cycle, so the
    // query that arrives then is answered after more than 6 cycles. That
    // names the write-back cycle: the query one cycle earlier was granted
    // between read and write-back and must see the upper bit, and one
    // arriving two cycles earlier met the update and must not.
    task map_pending_query();
      string where;
      for (int b = 0; b < MAP_BANKS; b++) begin
        int y = 20 + 2 * b;
        int offsets[$];
        int latencies[$];
        bit seen[$];
        int write_back;
        int delayed = 0;
        bit between = 0;
        where = $sformatf("map pending query, bank %0d", b);
        between_offset[b] = -1;
        for (int t = 0; t < 13; t++) begin
          int d = t - 2;
          int x = b + 16 * t;
          longint completed = -1;
          longint asked = -1;
          longint answered = -1;
          logic [31:0] answer = '0;
          event_log.delete();
          answer_log.delete();
          log_links = 1;
          push_event(7, EVT_COMPLETE, x, y, d < 0 ? -d : 0, 1);
          push_event(6, EVT_QUERY, x, y + 1, d > 0 ? d : 0, 1);
          release_together(8'hc0, where);
          wait_quiet(24, 2000, where);
          log_links = 0;
          foreach (event_log[i]) begin
            if (event_log[i].core == 7) completed = event_log[i].cycle;
            if (event_log[i].core == 6) asked = event_log[i].cycle;
          end
          foreach (answer_log[i])
            if (answer_log[i].core == 6) begin
              answered = answer_log[i].cycle;
              answer = answer_log[i].data;
            end
          if (completed < 0 || asked < 0 || answered < 0) begin
            fail($sformatf("%s: trial at (%0d,%0d) lost its completion, query or answer", where, x, y));
            continue;
          end
          offsets.push_back(int'(asked - completed));
          latencies.push_back(int'(answered - asked) + 1);
          seen.push_back(answer[20]);
        end

        foreach (latencies[i])
          if (latencies[i] > QUERY_LATENCY) begin
            delayed++;
            write_back = offsets[i];
          end
        if (delayed != 1) begin
          fail($sformatf("%s: %0d queries delayed at offsets %p, latencies %p; expected one, in the write-back cycle",
                         where, delayed, offsets, latencies));
          continue;
        end
        foreach (offsets[i]) begin
          if (offsets[i] == write_back - 1) between = 1;
          if (offsets[i] >= write_back - 1 && !seen[i])
            fail($sformatf("%s: query %0d cycles after the completion, whose write-back delays the query at %0d, missed the upper bit",
                           where, offsets[i], write_back));
          if (offsets[i] <= write_back - 2 && seen[i])
            fail($sformatf("%s: query %0d cycles after the completion, whose write-back delays the query at %0d, saw the upper bit",
                           where, offsets[i], write_back));
        end
        if (!between) fail($sformatf("%s: no query arrived between read and write-back, offsets %p", where, offsets));
        else between_offset[b] = write_back - 1;
      end
    endtask

    // Every entry position of a map word at every bank, read once with all
    // four bits set and once with none. Core 7 completes columns 31 to 64 of
    // rows 63 to 79, so every entry of columns 32 to 63 in rows 64 to 79 has
    // all its neighbours reconstructed, while rows 96 to 111 stay untouched.
    task map_scan();
      for (int y = 63; y < 80; y++)
        for (int x = 31; x <= 64; x++)
          push_event(7, EVT_COMPLETE, x, y);
      wait_quiet(64, 20000, "map scan completions");
      for (int y = 64; y < 80; y++)
        for (int x = 32; x < 64; x++) begin
          push_event((x + y) % CORES, EVT_QUERY, x, y, 1);
          push_event((x + y + 1) % CORES, EVT_QUERY, x + 64, y + 32, 1);
        end
      wait_quiet(64, 20000, "map scan queries");
    endtask

    // Core 7 completes (x, y), whose upper update goes to row r of a map
    // word, and core 6 asks for another row of that word in the same column
    // at the bank's between offset. The answer must show exactly the bits
    // given.
    task map_forward_trial(int x, int y, int row, int r, logic [3:0] bits, string where);
      int b = x % MAP_BANKS;
      int d = between_offset[b];
      int qy = y + 1 + row - r;
      longint completed = -1;
      longint asked = -1;
      logic [31:0] answer = 'x;
      event_log.delete();
      answer_log.delete();
      log_links = 1;
      push_event(7, EVT_COMPLETE, x, y, d < 0 ? -d : 0, 1);
      push_event(6, EVT_QUERY, x, qy, d > 0 ? d : 0, 1);
      release_together(8'hc0, where, 1);
      wait_quiet(16, 2000, where);
      log_links = 0;
      foreach (event_log[i]) begin
        if (event_log[i].core == 7) completed = event_log[i].cycle;
        if (event_log[i].core == 6) asked = event_log[i].cycle;
      end
      foreach (answer_log[i])
        if (answer_log[i].core == 6) answer = answer_log[i].data;
      if (completed < 0 || asked < 0 || asked - completed != d)
        fail($sformatf("%s: query of (%0d,%0d) %0d cycles after the completion of (%0d,%0d), expected %0d",
                       where, x, qy, asked - completed, x, y, d));
      if (answer[21:18] !== bits)
        fail($sformatf("%s: query of (%0d,%0d) between read and write-back reads %b, expected %b",
                       where, x, qy, answer[21:18], bits));
    endtask

    // A query granted between an update's read and its write-back takes its
    // entry from the SRAM input register. Every entry position of such a word
    // is read so at every bank, once with all four bits set and once with
    // none. Core 7 first completes columns 31 to 64 of rows 127 to 143, which
    // sets every bit in word 121 (rows 128 to 143, columns 32 to 63) of each
    // bank. In the empty words 151 and 181 the trials run from the bottom row
    // up, right to left and from bank 15 down, so a trial's completion sets
    // bits only in entries already read. Row 15 is read in word 181, where
    // the completion's update goes to row 0.
    task map_forward();
      string where;
      for (int b = 0; b < MAP_BANKS; b++)
        if (between_offset[b] < 0) begin
          fail($sformatf("map forward: no between offset for bank %0d", b));
          return;
        end
      for (int y = 127; y < 144; y++)
        for (int x = 31; x <= 64; x++)
          push_event(7, EVT_COMPLETE, x, y);
      wait_quiet(64, 20000, "map forward completions");

      for (int b = 0; b < MAP_BANKS; b++)
        for (int e = 0; e < 32; e++) begin
          int r = (e + 8) % 16;
          where = $sformatf("map forward, bank %0d, entry %0d set", b, e);
          map_forward_trial(32 + 16 * (e / 16) + b, 127 + r, e % 16, r, 4'hf, where);
        end

      for (int h = 1; h >= 0; h--)
        for (int b = MAP_BANKS - 1; b >= 0; b--) begin
          where = $sformatf("map forward, bank %0d, entry %0d clear", b, 16 * h + 15);
          map_forward_trial(32 + 16 * h + b, 191, 15, 0, 4'h0, where);
        end
      for (int row = 14; row >= 0; row--)
        for (int h = 1; h >= 0; h--)
          for (int b = MAP_BANKS - 1; b >= 0; b--) begin
            where = $sformatf("map forward, bank %0d, entry %0d clear", b, 16 * h + row);
            map_forward_trial(32 + 16 * h + b, 160 + row, row, row + 1, 4'h0, where);
          end
    endtask

    task test_map_words();
      int groups[CORES - 1] = '{1, 4, 7, 10, 13, 1, 4};
      int counts[$];
      int start = 0;
      int first;
      plan_t plan;
      reset_all();
      for (int n = 0; n < CORES - 1; n++) begin
        int next = COLUMNS * (2 * n + 1) + 32 * groups[n] + 16;
        counts.push_back(next - start);
        start = next;
      end
      counts.push_back(MACROBLOCKS - start);
      first = add_picture(counts, 8'ha1);
      plan = plan_default();
      plan.skip_records = 1;
      plan.skip_done = 1;
      foreach (counts[i]) plans[first + i] = plan;
      wait_assigned(first + CORES - 1, 3000, "map words");
      for (int n = 0; n < CORES; n++)
        if (core_of(first + n) != n) fail($sformatf("map words: slice %0d went to core %0d", n, core_of(first + n)));
      wait_quiet(64, 3000, "map words before the pairs");
      map_word_pairs(groups);
      map_pending_query();
      map_scan();
      map_forward();
      check_registers("map words end");
    endtask

    // Completions seen by later queries

    // Queries paired with their answers, in transfer order per core
    typedef struct {
      int x;
      int y;
      longint cycle;
      logic [3:0] bits;
    } answered_t;

    answered_t answered [$];

    // Neighbours that a completion of (x, y) marks, in the order of its
    // updates, and the answer bit that shows each
    int target_dx [4] = '{1, -1, 0, 1};
    int target_dy [4] = '{0, 1, 1, 1};
    int target_bit [4] = '{0, 3, 2, 1};

    function void pair_answers(string where);
      link_word_t asked [CORES][$];
      int taken [CORES];
      answered.delete();
      foreach (event_log[i])
        if (event_log[i].data[1:0] == 2'(EVT_QUERY)) asked[event_log[i].core].push_back(event_log[i]);
      for (int n = 0; n < CORES; n++) taken[n] = 0;
      foreach (answer_log[i]) begin
        int n = answer_log[i].core;
        link_word_t query;
        if (taken[n] >= asked[n].size()) begin
          fail($sformatf("%s: core %0d has an answer %h with no query", where, n, answer_log[i].data));
          continue;
        end
        query = asked[n][taken[n]];
        taken[n]++;
        if (answer_log[i].data[17:0] !== query.data[19:2])
          fail($sformatf("%s: core %0d query %h answered out of order by %h", where, n, query.data, answer_log[i].data));
        answered.push_back('{int'(query.data[10:2]), int'(query.data[19:11]), query.cycle, answer_log[i].data[21:18]});
      end
      for (int n = 0; n < CORES; n++)
        if (taken[n] != asked[n].size())
          fail($sformatf("%s: core %0d has %0d queries unanswered", where, n, asked[n].size() - taken[n]));
    endfunction

    function longint completion_cycle(int n, int x, int y);
      foreach (event_log[i])
        if (event_log[i].core == n && event_log[i].data == make_event(EVT_COMPLETE, x, y)) return event_log[i].cycle;
      return -1;
    endfunction

    // Offsets from a completion to the last query of (x, y) that missed the
    // bit (-1 for none) and to the first one after it that shows the bit
    // (-1 for none)
    function void seen_offsets(int x, int y, int bit_index, longint completed, output int missed, output int shown);
      missed = -1;
      shown = -1;
      foreach (answered[i])
        if (answered[i].x == x && answered[i].y == y && !answered[i].bits[bit_index] && answered[i].cycle - completed > missed)
          missed = int'(answered[i].cycle - completed);
      foreach (answered[i])
        if (answered[i].x == x && answered[i].y == y && answered[i].bits[bit_index] && answered[i].cycle - completed > missed)
          if (shown < 0 || answered[i].cycle - completed < shown) shown = int'(answered[i].cycle - completed);
    endfunction

    // A query of neighbour k of core n's completion of (x, y) transferred
    // bound cycles after it or later must show it, and a later one must show
    // it at all. Returns the offset of the last query that missed it.
    function int check_seen(int n, int x, int y, int k, int bound, string where);
      longint completed = completion_cycle(n, x, y);
      int tx = x + target_dx[k];
      int ty = y + target_dy[k];
      int missed;
      int shown;
      if (completed < 0) begin
        fail($sformatf("%s: core %0d's completion of (%0d,%0d) was not logged", where, n, x, y));
        return -1;
      end
      seen_offsets(tx, ty, target_bit[k], completed, missed, shown);
      if (shown < 0)
        fail($sformatf("%s: no answer for (%0d,%0d) after the last that missed it shows core %0d's completion of (%0d,%0d)",
                       where, tx, ty, n, x, y));
      if (missed >= bound)
        fail($sformatf("%s: a query of (%0d,%0d) %0d cycles after core %0d's completion of (%0d,%0d) missed it, the bound is %0d",
                       where, tx, ty, missed, n, x, y, bound));
      return missed;
    endfunction

    // Core 0 completes (x, 0) and core 1 asks for one neighbour 0 to 7
    // cycles later, one trial each with nothing else in flight. Neighbour k
    // must be missed at offset k + 2 and seen from k + 3 on.
    task update_seen_alone();
      string where = "map updates alone";
      int figure = 0;
      for (int k = 0; k < 4; k++) begin
        int missed = -1;
        for (int d = 0; d <= 7; d++) begin
          int x = 2 + 4 * (8 * k + d);
          longint completed;
          event_log.delete();
          answer_log.delete();
          log_links = 1;
          push_event(0, EVT_COMPLETE, x, 0, 0, 1);
          push_event(1, EVT_QUERY, x + target_dx[k], target_dy[k], d, 1);
          release_together(8'h03, where);
          wait_quiet(24, 2000, where);
          log_links = 0;
          pair_answers(where);
          completed = completion_cycle(0, x, 0);
          if (completed < 0 || answered.size() != 1 || answered[0].cycle - completed != d) begin
            fail($sformatf("%s: trial at (%0d,0), offset %0d, lost its completion or query", where, x, d));
            continue;
          end
          if (!answered[0].bits[target_bit[k]]) missed = d;
        end
        if (missed != UPDATE_SEEN_FIRST + k - 1)
          fail($sformatf("%s: neighbour %0d missed up to %0d cycles after the completion, expected %0d",
                         where, k, missed, UPDATE_SEEN_FIRST + k - 1));
        if (missed + 1 > figure) figure = missed + 1;
      end
      $display("FIGURE update_seen_alone %0d", figure);
      if (figure != UPDATE_SEEN_ALONE)
        fail($sformatf("%s: a completion seen by every query from %0d cycles after it, expected %0d",
                       where, figure, UPDATE_SEEN_ALONE));
    endtask

    // Core 0 completes (200, 0), and from the next cycle core 1 asks bank 8
    // for a word as often as its ready allows, every fourth time for (200, 1)
    task update_seen_queries();
      string where = "map updates under one core's queries";
      int missed;
      event_log.delete();
      answer_log.delete();
      log_links = 1;
      push_event(0, EVT_COMPLETE, 200, 0, 0, 1);
      for (int i = 0; i < UPDATE_QUERIES; i++)
        if (i % 4 == 0) push_event(1, EVT_QUERY, 200, 1, i == 0, i == 0);
        else push_event(1, EVT_QUERY, 8 + 16 * (i % 30), 40 + i % 5);
      release_together(8'h03, where);
      wait_quiet(32, 10000, where);
      log_links = 0;
      pair_answers(where);
      missed = check_seen(0, 200, 0, 2, UPDATE_SEEN_WORST, where);
      $display("FIGURE update_missed_queries %0d", missed);
    endtask

    // Cores 0 to 3 complete four macroblocks of their slices in bank 5 and
    // cores 4 to 7 one each, back to back, so that the updates of
    // all eight cores wait at banks 4 to 6 together. Every core then asks
    // one of these banks for the completions' neighbours there as often as
    // its ready allows. A completion behind c earlier ones of its core must
    // be seen within the bound plus c times what each adds. The neighbour
    // (x + 1, y) is not asked for, because its update goes to bank 6 ahead
    // of the one for (x + 1, y + 1).
    task update_seen_crowded();
      string where = "map updates at crowded banks";
      int query_bank [4] = '{4, 5, 6, 6};
      int target_x [int][$];
      int target_y [int][$];
      int worst [4] = '{-1, -1, -1, -1};
      event_log.delete();
      answer_log.delete();
      log_links = 1;
      for (int n = 0; n < CORES; n++)
        for (int c = 0; c < (n < 4 ? 4 : 1); c++) begin
          int x = 325 + 16 * c;
          int y = 2 * n;
          push_event(n, EVT_COMPLETE, x, y, 0, c == 0);
          for (int k = 1; k < 4; k++) begin
            int b = (x + target_dx[k]) % MAP_BANKS;
            target_x[b].push_back(x + target_dx[k]);
            target_y[b].push_back(y + target_dy[k]);
          end
        end
      for (int n = 0; n < CORES; n++) begin
        int b = query_bank[n % 4];
        for (int i = 0; i < UPDATE_QUERIES / 2; i++) begin
          int t = (n + i) % target_x[b].size();
          push_event(n, EVT_QUERY, target_x[b][t], target_y[b][t]);
        end
      end
      release_together('1, where);
      wait_quiet(32, 20000, where);
      log_links = 0;
      pair_answers(where);
      for (int n = 0; n < CORES; n++)
        for (int c = 0; c < (n < 4 ? 4 : 1); c++)
          for (int k = 1; k < 4; k++) begin
            int missed = check_seen(n, 325 + 16 * c, 2 * n, k, UPDATE_SEEN_WORST + c * UPDATE_SEEN_EARLIER, where);
            if (missed > worst[c]) worst[c] = missed;
          end
      for (int c = 0; c < 4; c++) $display("FIGURE update_missed_crowded_behind%0d %0d", c, worst[c]);
    endtask

    task test_map_updates();
      int counts[$];
      int first;
      plan_t plan;
      reset_all();
      for (int n = 0; n < CORES - 1; n++) counts.push_back(2 * COLUMNS);
      counts.push_back(MACROBLOCKS - (CORES - 1) * 2 * COLUMNS);
      first = add_picture(counts, 8'hc1);
      plan = plan_default();
      plan.skip_records = 1;
      plan.skip_done = 1;
      foreach (counts[i]) plans[first + i] = plan;
      wait_assigned(first + CORES - 1, 3000, "map updates");
      for (int n = 0; n < CORES; n++)
        if (core_of(first + n) != n) fail($sformatf("map updates: slice %0d went to core %0d", n, core_of(first + n)));
      wait_quiet(64, 3000, "map updates before the trials");
      update_seen_alone();
      update_seen_queries();
      update_seen_crowded();
      check_registers("map updates end");
    endtask

    // Closed sets

    // Slice 1 claims row 2, slices 2 up to doubled - 1 the rows below it, and
    // slice doubled claims row 2 again by a descriptor that breaks the cover
    // rule and is stored as it came. The kind 0 records of slices 1 and
    // doubled belong to set 0 and share its slots, so slice doubled's can
    // meet slice 1's half in a slot, fill a slot again after its edge has
    // paired, or arrive after set 0 has closed. No record comes for the sets
    // of slices 1 to doubled.
    task start_doubled_row(logic [7:0] picture_id, string where, int doubled = 2);
      int first;
      plan_t plan;
      reset_all();
      first = descriptors_sent;
      plan = plan_default();
      plan.skip_records = 1;
      plan.skip_done = 1;
      for (int i = 0; i <= doubled; i++) plans[first + i] = plan;
      add_descriptor(make_descriptor(0, 960, 0, picture_id, {$urandom, $urandom}));
      for (int i = 1; i < doubled; i++)
        add_descriptor(make_descriptor(480 + 480 * i, 480, 0, picture_id, {$urandom, $urandom}));
      add_descriptor(make_descriptor(960, 480, 0, picture_id, {$urandom, $urandom}));
      wait_assigned(first + doubled, 3000, where);
      for (int i = 0; i <= doubled; i++)
        if (core_of(first + i) != i) fail($sformatf("%s: slice %0d went to core %0d", where, i, core_of(first + i)));
      expect_error(ERR_DESCRIPTOR, $sformatf("%s, slice %0d over slice 1", where, doubled));
    endtask

    // Records of one kind from core n at positions from to to, then quiet
    task send_records(int n, int kind, int from, int to, string where);
      for (int pos = from; pos <= to; pos++) queue_record(n, kind, pos, 0, 0);
      wait_quiet(64, 5000, where);
      if (model.tasks_pending() != 0) fail($sformatf("%s: %0d tasks not sent", where, model.tasks_pending()));
    endtask

    // The error bit of the last records and nothing else, in the model too
    task expect_record_error(int bit_index, string where);
      if (model.errors != 5'(1 << bit_index)) fail($sformatf("%s: model error bits %b", where, model.errors));
      expect_error(bit_index, where);
    endtask

    // Slice 2's halves meet slice 1's in five slots of the open set 0 and are
    // dropped at the bank. The set then pairs all 480 edges and closes with no
    // half held, and slice 2's later records for it are dropped at the bank.
    task closed_set_drops();
      string where = "closed sets, drops";
      start_doubled_row(8'hb1, where);
      send_records(1, KIND_LOWER, 0, 9, where);
      send_records(2, KIND_LOWER, 0, 4, where);
      expect_record_error(ERR_DUPLICATE, {where, ", lower half already held"});
      send_records(0, KIND_UPPER, 0, 479, where);
      send_records(1, KIND_LOWER, 10, 479, where);
      if (!model.slices[0].set_closed || model.tasks_seen != 480)
        fail($sformatf("%s: set 0 not closed in the model, %0d tasks", where, model.tasks_seen));
      check_registers({where, ", set 0 closed"});
      check_oldest({where, ", set 0 closed"});
      send_records(2, KIND_LOWER, 10, 14, where);
      expect_record_error(ERR_DUPLICATE, {where, ", records of the closed set 0"});
      check_registers({where, " end"});
    endtask

    // Slice 2's halves fill five slots of set 0 after their edges have paired,
    // so the set closes with five halves held and error bit 2, and they stay.
    task closed_set_stale();
      string where = "closed sets, halves held";
      start_doubled_row(8'hb2, where);
      send_records(0, KIND_UPPER, 0, 479, where);
      send_records(1, KIND_LOWER, 0, 9, where);
      send_records(2, KIND_LOWER, 0, 4, where);
      check_registers({where, ", five slots filled again"});
      send_records(1, KIND_LOWER, 10, 479, where);
      if (!model.slices[0].set_closed || model.slices[0].set_held != 5)
        fail($sformatf("%s: set 0 closed %b with %0d halves in the model", where, model.slices[0].set_closed,
                       model.slices[0].set_held));
      expect_record_error(ERR_STALE, {where, ", set 0 closed"});
      send_records(2, KIND_LOWER, 5, 9, where);
      expect_record_error(ERR_DUPLICATE, {where, ", records of the closed set 0"});
      check_registers({where, " end"});
      check_oldest({where, " end"});
    endtask

    // Core 4 holds the second claim on row 2. Its half for column 1, which
    // core 1 already holds, comes alone, so that bank 1 drops it with no
    // other error in flight. After set 0 has closed, four more of its records
    // take every entry of port 4's queue once and are dropped at the bank.
    task bank_drops();
      string where = "bank drops";
      start_doubled_row(8'hb3, where, 4);
      send_records(1, KIND_LOWER, 0, 9, where);
      send_records(4, KIND_LOWER, 1, 1, where);
      expect_record_error(ERR_DUPLICATE, {where, ", lower half already held in bank 1"});
      send_records(0, KIND_UPPER, 0, 479, where);
      send_records(1, KIND_LOWER, 10, 479, where);
      if (!model.slices[0].set_closed || model.tasks_seen != 480)
        fail($sformatf("%s: set 0 not closed in the model, %0d tasks", where, model.tasks_seen));
      send_records(4, KIND_LOWER, 10, 13, where);
      expect_record_error(ERR_DUPLICATE, {where, ", records of the closed set 0 in every queue entry of port 4"});
      check_registers({where, " end"});
    endtask

    // Full task queues

    // Slice 0 holds row 0 on core 0, slices 1 to 6 hold one macroblock each,
    // and slice 7 holds the rest of row 1 on core 7. Core 7's kind 0 record
    // at position p pairs core 0's kind 1 record at column p + 6, in set 0.
    task start_full_bank(logic [7:0] picture_id, string where);
      int first;
      plan_t plan;
      reset_all();
      first = descriptors_sent;
      plan = plan_default();
      plan.skip_records = 1;
      plan.skip_done = 1;
      for (int i = 0; i < CORES; i++) plans[first + i] = plan;
      add_descriptor(make_descriptor(0, COLUMNS, 0, picture_id, {$urandom, $urandom}));
      for (int i = 1; i < CORES - 1; i++)
        add_descriptor(make_descriptor(COLUMNS - 1 + i, 1, 0, picture_id, {$urandom, $urandom}));
      add_descriptor(make_descriptor(COLUMNS + CORES - 2, COLUMNS - CORES + 2, 0, picture_id, {$urandom, $urandom}));
      wait_assigned(first + CORES - 1, 3000, where);
      for (int i = 0; i < CORES; i++)
        if (core_of(first + i) != i) fail($sformatf("%s: slice %0d went to core %0d", where, i, core_of(first + i)));
    endtask

    // First column from the given one whose top edges go to the bank
    function int bank_column(int bank, int from);
      for (int x = from; x < COLUMNS; x++)
        if ((x + x / 60) % boundary_banks == bank) return x;
      return -1;
    endfunction

    // Core 0 writes the upper halves of the next TASK_QUEUE + 4 slots of
    // bank 1 after the given column, then the post-filter stalls and core 7
    // pairs them. Their tasks fill bank 1's queue, the merge and the pin
    // slice, so bank 1 is left with no task credit.
    task fill_bank1(inout int column, input string where);
      int columns[$];
      for (int i = 0; i < TASK_QUEUE + 4; i++) begin
        column = bank_column(1, column + 1);
        columns.push_back(column);
        queue_record(0, KIND_UPPER, column, 0, 0);
      end
      wait_quiet(64, 3000, {where, ", upper halves"});
      pf_mode = 1;
      foreach (columns[i]) queue_record(CORES - 1, KIND_LOWER, columns[i] - CORES + 2, 0, 0);
      wait_quiet(64, 3000, {where, ", bank 1 filled"});
    endtask

    // Writes still pass bank 1 once its task queue is full. Port 7 is then
    // the only port with a record for bank 1, and its probe was last given to
    // port 7, so the round robin must wrap to port 7 from a mask with no port.
    task full_bank_writes();
      string where = "full bank writes";
      int column = CORES - 2;
      start_full_bank(8'hc5, where);
      fill_bank1(column, where);
      for (int i = 0; i < 4; i++) begin
        column = bank_column(1, column + 1);
        queue_record(CORES - 1, KIND_LOWER, column - CORES + 2, 0, 0);
      end
      wait_quiet(64, 3000, {where, " with the post-filter stalled"});
      check_registers({where, " with the post-filter stalled"});
      release_post_filter(where);
      wait_quiet(64, 3000, {where, " end"});
      if (model.tasks_pending() != 0) fail($sformatf("%s: %0d tasks not sent", where, model.tasks_pending()));
      check_registers({where, " end"});
    endtask

    // Both halves of one slot of bank 1 reach their queues while bank 1 has
    // no task credit, core 7's first when the offset is negative. The half
    // granted first is a write. The other must wait for a credit, also when
    // its probe's first lookup level meets the write in the pending register.
    task full_bank_races();
      int column = CORES - 2;
      start_full_bank(8'hc6, "full bank races");
      for (int offset = -3; offset <= 3; offset++) begin
        string where = $sformatf("full bank races, offset %0d", offset);
        int first_core = offset < 0 ? CORES - 1 : 0;
        fill_bank1(column, where);
        column = bank_column(1, column + 1);
        queue_record(0, KIND_UPPER, column, 0, 1);
        queue_record(CORES - 1, KIND_LOWER, column - CORES + 2, 0, 1);
        wait_rec_held(0, 100, where);
        wait_rec_held(CORES - 1, 100, where);
        @(tick);
        rec_hold[first_core] = 0;
        wait_cycles(offset < 0 ? -offset : offset);
        rec_hold[CORES - 1 - first_core] = 0;
        wait_quiet(64, 3000, {where, " with the post-filter stalled"});
        pf_mode = 0;
        wait_released(0, 3000, {where, " end"});
        wait_quiet(64, 3000, {where, " end"});
      end
      check_registers("full bank races end");
    endtask

    // Boundary strength

    // An inter half with no coefficients, the same pictures in both
    // partitions and the list 0 and list 1 vectors (x0, y0, x1, y1) in
    // quarter samples, moved by (8 p, -p) in partition p so that partitions
    // differ
    function logic [255:0] inter_half(int picture0, int picture1, int vectors[4]);
      logic [255:0] word = '0;
      word[10:5] = 6'd30;
      for (int partition = 0; partition < 2; partition++) begin
        word = set_reference(word, partition, 0, picture0);
        word = set_reference(word, partition, 1, picture1);
      end
      for (int b = 0; b < 4; b++) begin
        word = set_vector(word, b, 0, vectors[0] + 8 * (b / 2), vectors[1] - b / 2);
        word = set_vector(word, b, 1, vectors[2] + 8 * (b / 2), vectors[3] - b / 2);
      end
      return word;
    endfunction

    // One picture of two slices, the second from the given row, so that the
    // 480 edges above that row pair the fixed payloads
    task strength_picture(logic [7:0] picture_id, string where, int row = 100);
      void'(add_picture('{row * COLUMNS, (ROWS - row) * COLUMNS}, picture_id));
      wait_released(1, 20000, where);
      wait_quiet(64, 5000, {where, " end"});
      check_registers({where, " end"});
      if (strength_expected.size() != 0)
        fail($sformatf("%s: %0d tasks above row %0d never checked", where, strength_expected.size(), row));
    endtask

    // Reference pictures are compared as pictures, whichever list names
    // them, and with one picture in both lists the vectors pass if either
    // the straight or the crossed comparison matches
    task strength_pictures();
      string where = "strength pictures";
      logic [255:0] upper;
      logic [255:0] lower;
      logic [11:0] strength;
      reset_all();
      for (int x = 0; x < COLUMNS; x++) begin
        strength = 12'h000;
        case (x % 6)
          // pictures 5 and 2 in crossed lists
          0: begin
            upper = inter_half(5, 2, '{12, -8, -36, 20});
            lower = inter_half(2, 5, '{-36, 20, 12, -8});
          end
          // picture 5 in list 0 above and list 1 below, the unused vectors far apart
          1: begin
            upper = inter_half(5, REFERENCE_UNUSED, '{12, -8, 100, 100});
            lower = inter_half(REFERENCE_UNUSED, 5, '{-100, -100, 12, -8});
          end
          // picture 5 in both lists, the crossed comparison matching
          2: begin
            upper = inter_half(5, 5, '{0, 0, 40, 40});
            lower = inter_half(5, 5, '{40, 40, 0, 0});
          end
          // picture 5 in both lists, both comparisons apart
          3: begin
            upper = inter_half(5, 5, '{0, 0, 40, 40});
            lower = inter_half(5, 5, '{40, 40, 8, 0});
            strength = 12'h249;
          end
          // crossed lists, partition 1's vector of picture 5 four quarter
          // samples apart, which both its blocks share
          4: begin
            upper = inter_half(5, 2, '{12, -8, -36, 20});
            lower = inter_half(2, 5, '{-36, 20, 12, -8});
            lower = set_vector(lower, 2, 1, 12 + 8 + 4, -8 - 1);
            strength = 12'h240;
          end
          // pictures 5 and 2 above, picture 2 twice below
          default: begin
            upper = inter_half(5, 2, '{12, -8, -36, 20});
            lower = inter_half(2, 2, '{-36, 20, 12, -8});
            strength = 12'h249;
          end
        endcase
        fixed_payloads[KIND_UPPER * 512 + x] = upper;
        fixed_payloads[KIND_LOWER * 512 + x] = lower;
        strength_expected[100 * COLUMNS + x] = strength;
      end
      strength_picture(8'h51, where);
    endtask

    // An inter half on picture 3 in list 0 alone, every block's list 0
    // vector (horizontal, vertical)
    function logic [255:0] range_half(int horizontal, int vertical = 0);
      logic [255:0] word = '0;
      word[10:5] = 6'd30;
      for (int partition = 0; partition < 2; partition++) begin
        word = set_reference(word, partition, 0, 3);
        word = set_reference(word, partition, 1, REFERENCE_UNUSED);
      end
      for (int b = 0; b < 4; b++)
        word = set_vector(word, b, 0, horizontal, vertical);
      return word;
    endfunction

    // Vectors far apart across the whole 16-bit range, and close at both of
    // its ends
    task vector_range();
      string where = "vector range";
      int upper[4] = '{-16384, 20000, -32768, 32767};
      int lower[4] = '{16384, 16800, -32765, 32764};
      logic [11:0] strength[4] = '{12'h249, 12'h249, 12'h000, 12'h000};
      reset_all();
      for (int x = 0; x < COLUMNS; x++) begin
        fixed_payloads[KIND_UPPER * 512 + x] = range_half(upper[x % 4]);
        fixed_payloads[KIND_LOWER * 512 + x] = range_half(lower[x % 4]);
        strength_expected[100 * COLUMNS + x] = strength[x % 4];
      end
      strength_picture(8'h52, where);
    endtask

    // Level 6 vectors (ITU-T H.264, Table A-1, MaxVmvR, and clause A.3.1):
    // components from -32768 to 32767 quarter samples. Slice 1 starts at row
    // 50; every top edge between rows 49 and 50 pairs two inter halves on
    // picture 3 in list 0 without coefficients, and by column modulo 4 the
    // vectors differ by 1,600 (horizontal), 12,768 (horizontal), 23,767
    // (vertical) and 100 (horizontal) quarter samples, so that every block
    // of every edge has strength 1 (clause 8.7.2.1).
    task level6_vectors();
      string where = "level 6 vectors";
      int upper[4][2] = '{'{10000, 0}, '{-20000, 0}, '{0, 32767}, '{8100, 0}};
      int lower[4][2] = '{'{8400, 0}, '{-32768, 0}, '{0, 9000}, '{8000, 0}};
      reset_all();
      for (int x = 0; x < COLUMNS; x++) begin
        fixed_payloads[KIND_UPPER * 512 + x] = range_half(upper[x % 4][0], upper[x % 4][1]);
        fixed_payloads[KIND_LOWER * 512 + x] = range_half(lower[x % 4][0], lower[x % 4][1]);
        strength_expected[50 * COLUMNS + x] = 12'h249;
      end
      strength_picture(8'h53, where, 50);
    endtask

  endclass

  // Watchdog and run selection

  initial begin
    bench_runs watch = new;
    longint limit = 400000;
    void'($value$plusargs("test=%s", test_name));
    while (cycle < limit) @(tick);
    watch.abort($sformatf("watchdog: run %s still going after %0d cycles", test_name, limit));
  end

  initial begin
    bench_runs runs = new;
    int seed = 1;
    string tests[$];
    string current = "";
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    for (int n = 0; n < CORES; n++) begin
      rec_stalls[n] = 0;
      evt_stalls[n] = 0;
      assign_slice[n] = -1;
      assign_cycle[n] = 0;
      asg_data_seen[n] = '0;
      pace_phase[n] = 0;
      stall_since[n] = -1;
    end
    void'($value$plusargs("test=%s", test_name));
    foreach (test_name[i]) begin
      if (test_name[i] == ",") begin
        tests.push_back(current);
        current = "";
      end else
        current = {current, test_name.substr(i, i)};
    end
    tests.push_back(current);
    foreach (tests[t]) case (tests[t])
      "workload": runs.test_workload();
      "slices64": runs.test_slices64();
      "queries": runs.test_queries();
      "resets": runs.test_resets();
      "test_mode_power_up": runs.test_mode_power_up();
      "review": begin
        runs.review_held_record();
        runs.review_parser_stall();
        runs.review_bad_traffic();
        runs.review_picture_change();
      end
      "review2": begin
        runs.review2_slow_slice();
        runs.review2_plan_slices();
        runs.review2_short_row();
        runs.review2_tiny_slices();
        runs.review2_waiting_record();
        for (int offset = -24; offset <= 2; offset++) runs.review2_credit_race(offset);
        runs.report_credit_races();
        runs.review2_repeated_records();
        runs.review2_crowded_row();
        runs.review2_young_set();
      end
      "interface": begin
        runs.interface_test_mode();
        runs.interface_ring();
        runs.interface_status_age();
        runs.interface_oldest();
        runs.interface_oldest_handover();
        runs.interface_assignment_stalls();
        runs.interface_descriptor_limit();
        runs.interface_record_buffer();
        runs.interface_record_order();
      end
      "strength_pictures": runs.strength_pictures();
      "vector_range": runs.vector_range();
      "level6_vectors": runs.level6_vectors();
      "plane_share": runs.plane_share();
      "plane_order": runs.plane_order();
      "late_repeats": runs.test_late_repeats();
      "set_tracking": runs.test_set_tracking();
      "map_words": runs.test_map_words();
      "map_updates": runs.test_map_updates();
      "closed_sets": begin
        runs.closed_set_drops();
        runs.closed_set_stale();
      end
      "bank_drops": runs.bank_drops();
      "full_bank_writes": runs.full_bank_writes();
      "full_bank_races": runs.full_bank_races();
      default: fail($sformatf("unknown test %s", tests[t]));
    endcase
    runs.finish_run();
  end

endmodule
