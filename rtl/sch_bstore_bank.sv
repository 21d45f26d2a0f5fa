// One boundary store bank: slot state, pairing, boundary strength and task queue.
// The slot state is read in two levels. From the bank input register, the low five address bits
// pick one state in every lane of 32 slots, and the slot stage picks the record's lane, forwards the
// update of the record just ahead, decides between write, pair, drop and replace, and drives the
// SRAM input registers. A pair reads the stored half one cycle after the SRAM access, and two strength
// stages turn it and the kept record into block flags for the four-entry task queue. The strengths
// are formed from the flags as a task leaves the queue.
module sch_bstore_bank
  import sch_pkg::*;
#(
  parameter int BOUNDARY_BANKS = 8,
  localparam int ADDR_W = 8 + $clog2(8 / BOUNDARY_BANKS),
  localparam int TASK_BITS = 57
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic active,
  // record granted by the arbiter, its payload one cycle later
  input  logic grant_valid,
  input  logic grant_drop,
  input  logic grant_reserved,
  input  logic [REC_W-1:0] grant_payload,
  input  logic grant_side,
  input  logic grant_left_edge,
  input  logic [SEQ_W-1:0] grant_set_seq,
  input  logic [ADDR_W-1:0] grant_addr,
  input  logic [COORD_W-1:0] grant_q_x,
  input  logic [COORD_W-1:0] grant_q_y,
  // slot probe
  input  logic probe_valid,
  input  logic [ADDR_W-1:0] probe_addr,
  input  logic probe_side,
  input  logic probe_gen,
  output logic probe_pair,
  // outcome
  output logic credit_release,
  output slot_event_t slot_event,
  output logic error_duplicate,
  output logic error_stale,
  // task queue head
  output logic task_valid,
  output logic [TASK_BITS-1:0] task_word,
  input  logic task_pop
);

  localparam int MACROS = 8 / BOUNDARY_BANKS;
  localparam int SLOTS = 256 * MACROS;
  localparam int MACRO_W = MACROS > 1 ? $clog2(MACROS) : 1;
  localparam int LANE_W = 5;
  localparam int LANES = SLOTS >> LANE_W;
  localparam int LANE_INDEX_W = ADDR_W - LANE_W;
  // Vectors: two slots of two 16-bit components for each 8x8 partition (doc/interface.rst, record layout)
  localparam int MOTION_LOW = 32;
  localparam int VECTOR_W = 16;
  localparam int MOTION_W = 8 * VECTOR_W;

  // Slot state: one bit per half (bit 0 lower or right, bit 1 upper or left) and a generation bit
  typedef struct packed {
    logic [1:0] half;
    logic gen;
  } slot_t;

  // One slot state of every lane of 32 slots
  typedef slot_t [LANES-1:0] lanes_t;

  // Task word bits 56:0, the rest of the word is zero
  typedef struct packed {
    logic [TIDX_W-1:0] tidx_p;
    logic [TIDX_W-1:0] tidx_q;
    logic [5:0] qp_q;
    logic [5:0] qp_p;
    logic [11:0] strength;
    logic left_edge;
    logic [COORD_W-1:0] q_y;
    logic [COORD_W-1:0] q_x;
  } task_t;

  // A task queue entry holds the flags, and the strengths are formed as it leaves
  typedef struct packed {
    logic [TIDX_W-1:0] tidx_p;
    logic [TIDX_W-1:0] tidx_q;
    logic [5:0] qp_q;
    logic [5:0] qp_p;
    logic intra;
    logic [3:0] coded;
    logic [3:0] motion;
    logic left_edge;
    logic [COORD_W-1:0] q_y;
    logic [COORD_W-1:0] q_x;
  } queued_task_t;

  logic bank_clk;
  logic pipeline_busy;
  logic [2:0] task_count;

  // Bank input register
  logic input_valid;
  logic input_drop;
  logic input_reserved;
  logic input_side;
  logic input_left_edge;
  logic [SEQ_W-1:0] input_set_seq;
  logic [ADDR_W-1:0] input_addr;
  logic [COORD_W-1:0] input_q_x;
  logic [COORD_W-1:0] input_q_y;

  // Lookup stage
  logic lookup_valid;
  logic lookup_drop;
  logic lookup_reserved;
  logic [REC_W-1:0] lookup_payload;
  logic lookup_side;
  logic lookup_left_edge;
  logic [SEQ_W-1:0] lookup_set_seq;
  logic [ADDR_W-1:0] lookup_addr;
  logic [COORD_W-1:0] lookup_q_x;
  logic [COORD_W-1:0] lookup_q_y;

  // SRAM stage
  logic [MACROS-1:0] sram_enable;
  logic sram_write;
  logic [7:0] sram_address;
  logic [REC_W-1:0] sram_write_data;
  logic [REC_W-1:0] read_data [MACROS];
  logic access_pair;
  logic access_side;
  logic access_left_edge;
  logic [COORD_W-1:0] access_q_x;
  logic [COORD_W-1:0] access_q_y;
  logic [MACRO_W-1:0] access_macro;

  // Strength stage 1 inputs
  logic read_pair;
  logic read_side;
  logic read_left_edge;
  logic [COORD_W-1:0] read_q_x;
  logic [COORD_W-1:0] read_q_y;
  logic [MACRO_W-1:0] read_macro;
  logic [REC_W-1:0] kept_record;

  // Strength stage 2 inputs
  logic compare_valid;
  logic compare_intra;
  logic [3:0] compare_coded;
  logic [1:0] compare_straight;
  logic [1:0] compare_crossed;
  logic [3:0] compare_used;
  logic [MOTION_W-1:0] compare_kept;
  logic [MOTION_W-1:0] compare_stored;
  logic compare_left_edge;
  logic [COORD_W-1:0] compare_q_x;
  logic [COORD_W-1:0] compare_q_y;
  logic [5:0] compare_qp_p;
  logic [5:0] compare_qp_q;
  logic [TIDX_W-1:0] compare_tidx_p;
  logic [TIDX_W-1:0] compare_tidx_q;

  // Slot table update
  logic pending_valid;
  logic [ADDR_W-1:0] pending_addr;

  // Probe
  logic probe_lookup_valid;
  logic [ADDR_W-1:0] probe_lookup_addr;
  logic probe_lookup_side;
  logic probe_lookup_gen;

  assign pipeline_busy = input_valid || lookup_valid || slot_event.valid || (|sram_enable) || read_pair || compare_valid || task_count != '0;

  // Keep the gate open through reset, so the synchronous reset reaches every register
  sch_clock_gate u_gate (
    .clk(clk),
    .enable(!rst_n || active || probe_valid || probe_lookup_valid || pipeline_busy || pending_valid),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

  // Bank input register
  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      input_drop <= 1'b0;
      input_reserved <= 1'b0;
    end else begin
      input_valid <= grant_valid;
      input_drop <= grant_drop;
      input_reserved <= grant_reserved;
    end
  end

  always_ff @(posedge bank_clk) begin
    input_side <= grant_side;
    input_left_edge <= grant_left_edge;
    input_set_seq <= grant_set_seq;
    input_addr <= grant_addr;
    input_q_x <= grant_q_x;
    input_q_y <= grant_q_y;
  end

  // Slot table. The update is written one cycle after the decision from a pending register,
  // which the lookups bypass. That keeps the late outcome off the wide write-enable fan-out.
  slot_t slot_table [SLOTS];
  slot_t pending_slot;

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      for (int s = 0; s < SLOTS; s++)
        slot_table[s].half <= 2'b00;
    end else if (pending_valid) begin
      slot_table[pending_addr] <= pending_slot;
    end
  end

  // First lookup level: one slot of every lane, by the low address bits, with the pending update
  function automatic lanes_t lane_lookup(input logic [LANE_W-1:0] low);
    for (int g = 0; g < LANES; g++) begin
      logic [ADDR_W-1:0] slot_addr;
      slot_addr = {LANE_INDEX_W'(g), low};
      if (pending_valid && pending_addr == slot_addr)
        lane_lookup[g] = pending_slot;
      else
        lane_lookup[g] = slot_table[slot_addr];
    end
  endfunction

  // Second lookup level, with the update of the record that left the slot stage last cycle
  function automatic slot_t lane_select(input lanes_t lanes, input logic [ADDR_W-1:0] addr);
    if (pending_valid && pending_addr == addr)
      return pending_slot;
    else
      return lanes[addr[ADDR_W-1:LANE_W]];
  endfunction

  // Lookup stage. The payload comes from the port queue one cycle after the grant.
  lanes_t lookup_lanes;

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      lookup_valid <= 1'b0;
      lookup_drop <= 1'b0;
      lookup_reserved <= 1'b0;
    end else begin
      lookup_valid <= input_valid;
      lookup_drop <= input_drop;
      lookup_reserved <= input_reserved;
    end
  end

  always_ff @(posedge bank_clk) begin
    lookup_lanes <= lane_lookup(input_addr[LANE_W-1:0]);
    lookup_payload <= grant_payload;
    lookup_side <= input_side;
    lookup_left_edge <= input_left_edge;
    lookup_set_seq <= input_set_seq;
    lookup_addr <= input_addr;
    lookup_q_x <= input_q_x;
    lookup_q_y <= input_q_y;
  end

  // Slot stage
  slot_t current;
  logic lookup_gen;
  logic holds_own;
  logic holds_other;
  logic [1:0] action;
  slot_t next_slot;

  assign current = lane_select(lookup_lanes, lookup_addr);
  assign lookup_gen = lookup_set_seq[2];
  assign holds_own = current.half[lookup_side];
  assign holds_other = current.half[!lookup_side];

  always_comb begin
    if (lookup_drop)
      action = SLOT_DROP;
    else if (!holds_own && !holds_other)
      action = SLOT_WRITE;
    else if (current.gen != lookup_gen)
      action = SLOT_REPLACE;
    else if (holds_other)
      action = SLOT_PAIR;
    else
      action = SLOT_DROP;
  end

  always_comb begin
    next_slot.gen = lookup_gen;
    next_slot.half = '0;
    if (action != SLOT_PAIR)
      next_slot.half[lookup_side] = 1'b1;
  end

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      pending_valid <= 1'b0;
      sram_enable <= '0;
      access_pair <= 1'b0;
      credit_release <= 1'b0;
      slot_event.valid <= 1'b0;
      error_duplicate <= 1'b0;
      error_stale <= 1'b0;
    end else begin
      pending_valid <= lookup_valid && action != SLOT_DROP;
      for (int m = 0; m < MACROS; m++)
        sram_enable[m] <= lookup_valid && action != SLOT_DROP && macro_of(lookup_addr) == MACRO_W'(m);
      access_pair <= lookup_valid && action == SLOT_PAIR;
      credit_release <= lookup_valid && lookup_reserved && action != SLOT_PAIR;
      slot_event.valid <= lookup_valid;
      error_duplicate <= lookup_valid && action == SLOT_DROP;
      error_stale <= lookup_valid && action == SLOT_REPLACE;
    end
  end

  function automatic logic [MACRO_W-1:0] macro_of(input logic [ADDR_W-1:0] addr);
    if (MACROS > 1)
      return MACRO_W'(addr >> 8);
    else
      return '0;
  endfunction

  always_ff @(posedge bank_clk) begin
    pending_addr <= lookup_addr;
    pending_slot <= next_slot;
    sram_write <= action != SLOT_PAIR;
    sram_address <= lookup_addr[7:0];
    sram_write_data <= lookup_payload;
    slot_event.action <= action;
    slot_event.set_seq <= lookup_set_seq;
    access_side <= lookup_side;
    access_left_edge <= lookup_left_edge;
    access_q_x <= lookup_q_x;
    access_q_y <= lookup_q_y;
    access_macro <= macro_of(lookup_addr);
  end

  always_ff @(posedge bank_clk) begin
    if (rst_n && lookup_valid && action == SLOT_PAIR)
      assert (lookup_reserved);
  end

  // Slot probe, in the same two levels. By the second level the record granted in the probe's
  // first cycle is in the slot stage. It leaves the slot empty or holding that record's half, and
  // the answer assumes the half, which is only wrong after a pair and then errs safe.
  lanes_t probe_lanes;
  slot_t probe_slot;
  logic probe_might_pair;

  always_ff @(posedge bank_clk) begin
    if (!rst_n)
      probe_lookup_valid <= 1'b0;
    else
      probe_lookup_valid <= probe_valid;
  end

  always_ff @(posedge bank_clk) begin
    probe_lanes <= lane_lookup(probe_addr[LANE_W-1:0]);
    probe_lookup_addr <= probe_addr;
    probe_lookup_side <= probe_side;
    probe_lookup_gen <= probe_gen;
  end

  assign probe_slot = lane_select(probe_lanes, probe_lookup_addr);

  always_comb begin
    if (lookup_valid && !lookup_drop && lookup_addr == probe_lookup_addr)
      probe_might_pair = probe_lookup_side != lookup_side && probe_lookup_gen == lookup_gen;
    else
      probe_might_pair = probe_slot.half[!probe_lookup_side] && probe_slot.gen == probe_lookup_gen;
  end

  always_ff @(posedge bank_clk) begin
    probe_pair <= probe_might_pair;
  end

  // Macros
  for (genvar m = 0; m < MACROS; m++) begin : g_macro
    sch_sram_256x256 u_sram (
      .clk(bank_clk),
      .enable(sram_enable[m]),
      .write(sram_write),
      .address(sram_address),
      .write_data(sram_write_data),
      .read_data(read_data[m])
    );
  end

  // SRAM access: keep the arriving record for the cycle the stored half comes out
  always_ff @(posedge bank_clk) begin
    if (!rst_n)
      read_pair <= 1'b0;
    else
      read_pair <= access_pair;
  end

  always_ff @(posedge bank_clk) begin
    kept_record <= sram_write_data;
    read_side <= access_side;
    read_left_edge <= access_left_edge;
    read_q_x <= access_q_x;
    read_q_y <= access_q_y;
    read_macro <= access_macro;
  end

  // Strength stage 1: macro select, reference compare, fields of p and q
  function automatic logic [2:0] reference(input logic [REC_W-1:0] record, input int partition, input int list);
    return record[18 + 3 * (2 * partition + list) +: 3];
  endfunction

  logic [REC_W-1:0] stored_record;
  logic [17:5] upper_fields;
  logic [17:5] lower_fields;
  logic [1:0] straight_match;
  logic [1:0] crossed_match;
  logic [3:0] reference_used;

  assign stored_record = read_data[MACROS > 1 ? read_macro : 0];
  assign upper_fields = read_side ? kept_record[17:5] : stored_record[17:5];
  assign lower_fields = read_side ? stored_record[17:5] : kept_record[17:5];

  // A partition's pictures match list for list (straight) or with the lists swapped (crossed), and an
  // unused list matches only an unused one, so a match also means the same number of vectors. The motion
  // test is symmetric in p and q, so it takes the two records before the swap. Reference r is partition
  // r / 2, list r % 2, and the kept record tells whether it is used.
  always_comb begin
    for (int partition = 0; partition < 2; partition++) begin
      straight_match[partition] = reference(kept_record, partition, 0) == reference(stored_record, partition, 0) &&
                                  reference(kept_record, partition, 1) == reference(stored_record, partition, 1);
      crossed_match[partition] = reference(kept_record, partition, 0) == reference(stored_record, partition, 1) &&
                                 reference(kept_record, partition, 1) == reference(stored_record, partition, 0);
    end
    for (int r = 0; r < 4; r++)
      reference_used[r] = reference(kept_record, r / 2, r % 2) != 3'd7;
  end

  always_ff @(posedge bank_clk) begin
    if (!rst_n)
      compare_valid <= 1'b0;
    else
      compare_valid <= read_pair;
  end

  always_ff @(posedge bank_clk) begin
    compare_intra <= kept_record[4] || stored_record[4];
    compare_coded <= kept_record[3:0] | stored_record[3:0];
    compare_straight <= straight_match;
    compare_crossed <= crossed_match;
    compare_used <= reference_used;
    compare_kept <= kept_record[MOTION_LOW +: MOTION_W];
    compare_stored <= stored_record[MOTION_LOW +: MOTION_W];
    compare_q_x <= read_q_x;
    compare_q_y <= read_q_y;
    compare_left_edge <= read_left_edge;
    compare_qp_p <= upper_fields[10:5];
    compare_qp_q <= lower_fields[10:5];
    compare_tidx_p <= upper_fields[17:11];
    compare_tidx_q <= lower_fields[17:11];
  end

  // Strength stage 2: motion compare
  function automatic logic [VECTOR_W-1:0] slot_component(input logic [MOTION_W-1:0] vectors, input int partition, input int slot, input int component);
    return vectors[VECTOR_W * (4 * partition + 2 * slot + component) +: VECTOR_W];
  endfunction

  // x equals y + 1, that is x + ~y is zero, which needs no carry chain to test
  function automatic logic one_above(input logic [VECTOR_W-2:0] x, input logic [VECTOR_W-2:0] y);
    logic [VECTOR_W-2:0] sum_bits;
    logic [VECTOR_W-2:0] carry_bits;
    sum_bits = x ^ ~y;
    carry_bits = (x | ~y) << 1;
    return sum_bits == carry_bits;
  endfunction

  // Four quarter samples or more apart. With each component split as 4 h + l, the two are closer
  // only when the h parts match, or differ by one with the l parts in the opposite order. That
  // keeps the subtraction and its carry chain out of the stage. The h parts are sign-extended by a
  // bit, so that h + 1 cannot wrap.
  function automatic logic far_apart(input logic [VECTOR_W-1:0] a, input logic [VECTOR_W-1:0] b);
    logic [VECTOR_W-2:0] a_high;
    logic [VECTOR_W-2:0] b_high;
    logic near;
    a_high = {a[VECTOR_W-1], a[VECTOR_W-1:2]};
    b_high = {b[VECTOR_W-1], b[VECTOR_W-1:2]};
    near = a_high == b_high;
    if (one_above(a_high, b_high) && a[1:0] < b[1:0])
      near = 1'b1;
    if (one_above(b_high, a_high) && b[1:0] < a[1:0])
      near = 1'b1;
    return !near;
  endfunction

  // Slot i of the kept record against slot j of the stored record, each partition
  logic [1:0][1:0][1:0] slots_apart;

  always_comb begin
    for (int partition = 0; partition < 2; partition++)
      for (int i = 0; i < 2; i++)
        for (int j = 0; j < 2; j++)
          slots_apart[partition][i][j] = far_apart(slot_component(compare_kept, partition, i, 0), slot_component(compare_stored, partition, j, 0)) ||
                                         far_apart(slot_component(compare_kept, partition, i, 1), slot_component(compare_stored, partition, j, 1));
  end

  // Vectors of the same picture are compared, the kept list l against the stored list l (straight)
  // or the stored other list (crossed). A block is flagged unless a matching order finds its vectors
  // close. With no match the pictures differ, and with one picture in both lists both orders match
  // and both comparisons must find a vector apart. A match also means that both records use the
  // same number of lists in the partition. With both lists, slot l holds list l's vector of both
  // blocks; with one list, slot s holds the vector of the partition's block s, whichever list it is;
  // with none, there is no vector to compare.
  logic [3:0] straight_apart;
  logic [3:0] crossed_apart;
  logic [3:0] motion_flags;
  queued_task_t new_task;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      if (compare_used[2 * (b / 2)] && compare_used[2 * (b / 2) + 1]) begin
        straight_apart[b] = slots_apart[b / 2][0][0] || slots_apart[b / 2][1][1];
        crossed_apart[b] = slots_apart[b / 2][0][1] || slots_apart[b / 2][1][0];
      end else if (compare_used[2 * (b / 2)] || compare_used[2 * (b / 2) + 1]) begin
        straight_apart[b] = slots_apart[b / 2][b % 2][b % 2];
        crossed_apart[b] = slots_apart[b / 2][b % 2][b % 2];
      end else begin
        straight_apart[b] = 1'b0;
        crossed_apart[b] = 1'b0;
      end
    end
  end

  always_comb begin
    for (int b = 0; b < 4; b++)
      motion_flags[b] = (!compare_straight[b / 2] || straight_apart[b]) && (!compare_crossed[b / 2] || crossed_apart[b]);
  end

  always_comb begin
    new_task.tidx_p = compare_tidx_p;
    new_task.tidx_q = compare_tidx_q;
    new_task.qp_q = compare_qp_q;
    new_task.qp_p = compare_qp_p;
    new_task.intra = compare_intra;
    new_task.coded = compare_coded;
    new_task.motion = motion_flags;
    new_task.left_edge = compare_left_edge;
    new_task.q_y = compare_q_y;
    new_task.q_x = compare_q_x;
  end

  // Task queue
  queued_task_t task_queue [TASK_CREDITS];
  logic [$clog2(TASK_CREDITS)-1:0] task_write_pointer;
  logic [$clog2(TASK_CREDITS)-1:0] task_read_pointer;

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      task_write_pointer <= '0;
      task_read_pointer <= '0;
      task_count <= '0;
    end else begin
      if (compare_valid)
        task_write_pointer <= task_write_pointer + 1'b1;
      if (task_pop)
        task_read_pointer <= task_read_pointer + 1'b1;
      task_count <= task_count + 3'(compare_valid) - 3'(task_pop);
    end
  end

  always_ff @(posedge bank_clk) begin
    if (compare_valid)
      task_queue[task_write_pointer] <= new_task;
  end

  // Strengths of the head task
  queued_task_t head_task;
  task_t out_task;

  assign head_task = task_queue[task_read_pointer];

  always_comb begin
    out_task.tidx_p = head_task.tidx_p;
    out_task.tidx_q = head_task.tidx_q;
    out_task.qp_q = head_task.qp_q;
    out_task.qp_p = head_task.qp_p;
    out_task.left_edge = head_task.left_edge;
    out_task.q_y = head_task.q_y;
    out_task.q_x = head_task.q_x;
    for (int b = 0; b < 4; b++) begin
      if (head_task.intra)
        out_task.strength[3 * b +: 3] = 3'd4;
      else if (head_task.coded[b])
        out_task.strength[3 * b +: 3] = 3'd2;
      else if (head_task.motion[b])
        out_task.strength[3 * b +: 3] = 3'd1;
      else
        out_task.strength[3 * b +: 3] = 3'd0;
    end
  end

  assign task_valid = task_count != '0;
  assign task_word = out_task;

  // Credits reserved at the arbiter cover every task in flight
  always_ff @(posedge bank_clk) begin
    if (rst_n && compare_valid)
      assert (task_count != 3'(TASK_CREDITS));
  end

endmodule
