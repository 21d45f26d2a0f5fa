// Port queues and bank arbiters of the boundary store.
// Each port writes its records into a four-entry queue whose entries carry admission bits,
// recomputed every cycle from the window flags. A bank arbiter grants one admitted head that
// targets its bank, pops it in the same cycle and passes its slot fields through an 8:1 multiplexer
// into the bank input register. The payload follows one cycle later from the popped entry, which
// no push can reach before then. The arbiter also keeps the bank's task credits and runs the slot
// probe that lets known writes through without a credit.
module sch_xbar
  import sch_pkg::*;
#(
  parameter int BOUNDARY_BANKS = 8,
  localparam int ADDR_W = 8 + $clog2(8 / BOUNDARY_BANKS),
  localparam int BANK_W = $clog2(BOUNDARY_BANKS)
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [CORES-1:0] queue_push,
  input  queue_entry_t [CORES-1:0] queue_entry,
  output logic [CORES-1:0] queue_credit,
  // window
  input  logic [SEQ_W-1:0] base_seq,
  input  logic [SEQ_W-1:0] oldest_seq,
  input  logic [15:0] entry_valid,
  input  logic [15:0] entry_open,
  input  logic [15:0] entry_admit,
  // bank input registers, the payload one cycle after the grant
  output logic [BOUNDARY_BANKS-1:0] bank_active,
  output logic [BOUNDARY_BANKS-1:0] grant_valid,
  output logic [BOUNDARY_BANKS-1:0] grant_drop,
  output logic [BOUNDARY_BANKS-1:0] grant_reserved,
  output logic [BOUNDARY_BANKS-1:0][REC_W-1:0] grant_payload,
  output logic [BOUNDARY_BANKS-1:0] grant_side,
  output logic [BOUNDARY_BANKS-1:0] grant_left_edge,
  output logic [BOUNDARY_BANKS-1:0][SEQ_W-1:0] grant_set_seq,
  output logic [BOUNDARY_BANKS-1:0][ADDR_W-1:0] grant_addr,
  output logic [BOUNDARY_BANKS-1:0][COORD_W-1:0] grant_q_x,
  output logic [BOUNDARY_BANKS-1:0][COORD_W-1:0] grant_q_y,
  // slot probe
  output logic [BOUNDARY_BANKS-1:0] probe_valid,
  output logic [BOUNDARY_BANKS-1:0][ADDR_W-1:0] probe_addr,
  output logic [BOUNDARY_BANKS-1:0] probe_side,
  output logic [BOUNDARY_BANKS-1:0] probe_gen,
  input  logic [BOUNDARY_BANKS-1:0] probe_pair,
  // task credits
  input  logic [BOUNDARY_BANKS-1:0] credit_release,
  input  logic [BOUNDARY_BANKS-1:0] task_pop
);

  localparam int DEPTH = QUEUE_DEPTH;
  localparam int PTR_W = $clog2(QUEUE_DEPTH);
  localparam int PAYLOAD_SLICE_W = 32;
  localparam int PAYLOAD_SLICES = REC_W / PAYLOAD_SLICE_W;

  typedef struct packed {
    logic side;
    logic left_edge;
    logic [SEQ_W-1:0] set_seq;
    logic [SEQ_W-1:0] sender_seq;
    logic [BANK_W-1:0] bank;
    logic [ADDR_W-1:0] addr;
    logic [COORD_W-1:0] q_x;
    logic [COORD_W-1:0] q_y;
  } held_record_t;

  // Lowest set bit at or above the priority mask, else lowest set bit
  function automatic logic [CORES-1:0] round_robin(input logic [CORES-1:0] request, input logic [CORES-1:0] mask);
    logic [CORES-1:0] masked;
    logic [CORES-1:0] pick_masked;
    logic [CORES-1:0] pick_any;
    logic seen_masked;
    logic seen_any;
    masked = request & mask;
    seen_masked = 1'b0;
    seen_any = 1'b0;
    for (int n = 0; n < CORES; n++) begin
      pick_masked[n] = masked[n] && !seen_masked;
      pick_any[n] = request[n] && !seen_any;
      seen_masked = seen_masked || masked[n];
      seen_any = seen_any || request[n];
    end
    return seen_masked ? pick_masked : pick_any;
  endfunction

  // Ports above the granted one get priority next
  function automatic logic [CORES-1:0] mask_above(input logic [CORES-1:0] grant);
    logic seen;
    seen = 1'b0;
    for (int n = 0; n < CORES; n++) begin
      mask_above[n] = seen;
      seen = seen || grant[n];
    end
  endfunction

  held_record_t incoming [CORES];
  held_record_t head [CORES];
  logic [DEPTH-1:0][REC_W-1:0] queue_payload [CORES];
  logic [PTR_W-1:0] write_pointer [CORES];
  logic [PTR_W-1:0] read_pointer [CORES];
  logic [DEPTH-1:0] entry_full [CORES];
  logic [BOUNDARY_BANKS-1:0] entry_eligible [CORES][DEPTH];
  logic [DEPTH-1:0] entry_drop [CORES];
  logic [BOUNDARY_BANKS-1:0] head_eligible [CORES];
  logic [CORES-1:0] head_drop;
  logic [CORES-1:0] pop;
  logic [BOUNDARY_BANKS-1:0][CORES-1:0] grant;

  for (genvar n = 0; n < CORES; n++) begin : g_queue
    logic queue_clk;
    held_record_t storage [DEPTH];
    logic [DEPTH-1:0][REC_W-1:0] payload_storage;

    assign incoming[n].side = queue_entry[n].side;
    assign incoming[n].left_edge = queue_entry[n].left_edge;
    assign incoming[n].set_seq = queue_entry[n].set_seq;
    assign incoming[n].sender_seq = queue_entry[n].sender_seq;
    assign incoming[n].bank = queue_entry[n].bank[BANK_W-1:0];
    assign incoming[n].addr = queue_entry[n].addr[ADDR_W-1:0];
    assign incoming[n].q_x = queue_entry[n].q_x;
    assign incoming[n].q_y = queue_entry[n].q_y;

    // Storage
    sch_clock_gate u_gate (
      .clk(clk),
      .enable(queue_push[n]),
      .test_enable(scan_en),
      .gated_clk(queue_clk)
    );

    always_ff @(posedge queue_clk) begin
      for (int k = 0; k < DEPTH; k++) begin
        if (write_pointer[n] == PTR_W'(k)) begin
          storage[k] <= incoming[n];
          payload_storage[k] <= queue_entry[n].payload;
        end
      end
    end

    assign queue_payload[n] = payload_storage;
    assign head[n] = storage[read_pointer[n]];
    assign head_eligible[n] = entry_eligible[n][read_pointer[n]];
    assign head_drop[n] = entry_drop[n][read_pointer[n]];

    // Pointers and credit return
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        write_pointer[n] <= '0;
        read_pointer[n] <= '0;
        entry_full[n] <= '0;
        queue_credit[n] <= 1'b0;
      end else begin
        if (queue_push[n])
          write_pointer[n] <= write_pointer[n] + 1'b1;
        if (pop[n])
          read_pointer[n] <= read_pointer[n] + 1'b1;
        for (int k = 0; k < DEPTH; k++) begin
          if (queue_push[n] && write_pointer[n] == PTR_W'(k))
            entry_full[n][k] <= 1'b1;
          else if (pop[n] && read_pointer[n] == PTR_W'(k))
            entry_full[n][k] <= 1'b0;
        end
        queue_credit[n] <= pop[n];
      end
    end

    // Admission of every entry, registered. An entry popped this cycle keeps its bits for one more
    // cycle, which is harmless because the read pointer needs three more pops to come back to it.
    always_ff @(posedge clk) begin
      if (!rst_n) begin
        for (int k = 0; k < DEPTH; k++) begin
          entry_eligible[n][k] <= '0;
          entry_drop[n][k] <= 1'b0;
        end
      end else begin
        for (int k = 0; k < DEPTH; k++) begin
          logic written;
          logic present;
          logic [SEQ_W-1:0] set_seq;
          logic [SEQ_W-1:0] sender_seq;
          logic left_edge;
          logic [BANK_W-1:0] bank;
          logic [SEQ_W-1:0] distance;
          logic [3:0] index;
          logic in_window;
          logic older;
          logic drop;
          logic admit;
          written = queue_push[n] && write_pointer[n] == PTR_W'(k);
          present = written || entry_full[n][k];
          set_seq = written ? incoming[n].set_seq : storage[k].set_seq;
          sender_seq = written ? incoming[n].sender_seq : storage[k].sender_seq;
          left_edge = written ? incoming[n].left_edge : storage[k].left_edge;
          bank = written ? incoming[n].bank : storage[k].bank;
          distance = set_seq - base_seq;
          index = set_seq[3:0];
          in_window = distance < SEQ_W'(16) && entry_valid[index];
          older = distance[SEQ_W-1];
          drop = older || (in_window && !entry_open[index]);
          admit = drop || (in_window && (entry_admit[index] || sender_seq == oldest_seq || left_edge));
          for (int b = 0; b < BOUNDARY_BANKS; b++)
            entry_eligible[n][k][b] <= present && admit && bank == BANK_W'(b);
          entry_drop[n][k] <= present && drop;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (rst_n && queue_push[n])
        assert (!entry_full[n][write_pointer[n]]);
    end
  end

  always_comb begin
    for (int n = 0; n < CORES; n++) begin
      pop[n] = 1'b0;
      for (int b = 0; b < BOUNDARY_BANKS; b++)
        pop[n] = pop[n] || grant[b][n];
    end
  end

  for (genvar b = 0; b < BOUNDARY_BANKS; b++) begin : g_bank
    logic [CORES-1:0] request;
    logic [CORES-1:0] eligible;
    logic [CORES-1:0] priority_mask;
    logic [2:0] credits;
    logic credit_available;
    logic [CORES-1:0] known_write;
    logic reserve;
    held_record_t selected;
    logic [PAYLOAD_SLICES-1:0][CORES-1:0][DEPTH-1:0] payload_select;

    always_comb begin
      for (int n = 0; n < CORES; n++)
        eligible[n] = head_eligible[n][b];
    end

    assign bank_active[b] = |eligible;

    // Arbitration. A credit coming back this cycle may be spent at once. Both returns come from
    // registers, so this adds a gate to the grant path and takes a cycle off the credit loop.
    assign credit_available = credits != '0 || credit_release[b] || task_pop[b];
    assign request = eligible & ({CORES{credit_available}} | head_drop | known_write);
    assign grant[b] = round_robin(request, priority_mask);

    always_ff @(posedge clk) begin
      if (!rst_n)
        priority_mask <= '0;
      else if (|request)
        priority_mask <= mask_above(grant[b]);
    end

    always_comb begin
      selected = '0;
      for (int n = 0; n < CORES; n++) begin
        if (grant[b][n])
          selected = selected | head[n];
      end
    end

    assign reserve = |(grant[b] & ~head_drop & ~known_write);
    assign grant_valid[b] = |request;
    assign grant_drop[b] = |(grant[b] & head_drop);
    assign grant_reserved[b] = reserve;

    // Payload of the entry popped last cycle
    // The one-hot select is held once for each 32-bit slice of the payload. A single
    // copy drove 256 gates spread over the queues and missed the clock by 97 ps at placement.
    always_ff @(posedge clk) begin
      for (int s = 0; s < PAYLOAD_SLICES; s++) begin
        for (int n = 0; n < CORES; n++) begin
          for (int k = 0; k < DEPTH; k++)
            payload_select[s][n][k] <= grant[b][n] && read_pointer[n] == PTR_W'(k);
        end
      end
    end

    always_comb begin
      grant_payload[b] = '0;
      for (int s = 0; s < PAYLOAD_SLICES; s++) begin
        for (int n = 0; n < CORES; n++) begin
          for (int k = 0; k < DEPTH; k++) begin
            if (payload_select[s][n][k])
              grant_payload[b][s*PAYLOAD_SLICE_W +: PAYLOAD_SLICE_W] = grant_payload[b][s*PAYLOAD_SLICE_W +: PAYLOAD_SLICE_W] | queue_payload[n][k][s*PAYLOAD_SLICE_W +: PAYLOAD_SLICE_W];
          end
        end
      end
    end

    assign grant_side[b] = selected.side;
    assign grant_left_edge[b] = selected.left_edge;
    assign grant_set_seq[b] = selected.set_seq;
    assign grant_addr[b] = selected.addr;
    assign grant_q_x[b] = selected.q_x;
    assign grant_q_y[b] = selected.q_y;

    // Task credits
    always_ff @(posedge clk) begin
      if (!rst_n)
        credits <= 3'(TASK_CREDITS);
      else
        credits <= credits - 3'(reserve) + 3'(credit_release[b]) + 3'(task_pop[b]);
    end

    always_ff @(posedge clk) begin
      if (rst_n)
        assert (credits <= 3'(TASK_CREDITS));
    end

    // Slot probe: pick a head in cycle 1, the bank looks the slot up in cycles 2 and 3, and the
    // answer may let that head through without a credit in cycle 4. Any grant of the picked head,
    // or of another head for the same slot, in cycles 1 to 3 voids the answer.
    logic [CORES-1:0] probe_candidate;
    logic [CORES-1:0] probe_pick;
    logic [CORES-1:0] probe_mask;
    logic [CORES-1:0] probe_port;
    logic [CORES-1:0] check_port;
    logic [CORES-1:0] answer_port;
    logic [ADDR_W-1:0] check_addr;
    logic [CORES-1:0] probe_match;
    logic [CORES-1:0] check_match;
    logic check_valid;
    logic answer_valid;
    held_record_t probe_record;

    assign probe_candidate = eligible & ~head_drop;
    assign probe_pick = round_robin(probe_candidate, probe_mask);

    always_comb begin
      probe_record = '0;
      for (int n = 0; n < CORES; n++) begin
        if (probe_pick[n])
          probe_record = probe_record | head[n];
      end
    end

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        probe_mask <= '0;
        probe_valid[b] <= 1'b0;
        check_valid <= 1'b0;
        answer_valid <= 1'b0;
      end else begin
        if (|probe_candidate)
          probe_mask <= mask_above(probe_pick);
        probe_valid[b] <= |probe_candidate && !(|(probe_pick & grant[b]));
        check_valid <= probe_valid[b] && !(|(probe_match & grant[b]));
        answer_valid <= check_valid && !(|(check_match & grant[b]));
      end
    end

    always_ff @(posedge clk) begin
      probe_port <= probe_pick;
      probe_addr[b] <= probe_record.addr;
      probe_side[b] <= probe_record.side;
      probe_gen[b] <= probe_record.set_seq[2];
      check_port <= probe_port;
      check_addr <= probe_addr[b];
      answer_port <= check_port;
    end

    always_comb begin
      for (int n = 0; n < CORES; n++) begin
        probe_match[n] = head[n].addr == probe_addr[b];
        check_match[n] = head[n].addr == check_addr;
      end
    end

    assign known_write = answer_port & {CORES{answer_valid && !probe_pair[b]}};
  end

endmodule
