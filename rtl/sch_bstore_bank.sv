// One boundary store bank: slot state, pairing, boundary strength and task queue.
// The slot stage looks up the slot of the record in the bank input register, decides between
// write, pair, drop and replace, and drives the SRAM input registers. A pair reads the stored
// half, which arrives one cycle after the SRAM access together with the record that was kept
// for it, and two strength stages turn the pair into a task for the four-entry task queue.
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
  // record granted by the arbiter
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

  // Slot state: one bit per half (bit 0 lower or right, bit 1 upper or left) and a generation bit
  typedef struct packed {
    logic [1:0] half;
    logic gen;
  } slot_t;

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

  logic bank_clk;
  logic pipeline_busy;
  logic [2:0] task_count;

  // Bank input register
  logic input_valid;
  logic input_drop;
  logic input_reserved;
  logic [REC_W-1:0] input_payload;
  logic input_side;
  logic input_left_edge;
  logic [SEQ_W-1:0] input_set_seq;
  logic [ADDR_W-1:0] input_addr;
  logic [COORD_W-1:0] input_q_x;
  logic [COORD_W-1:0] input_q_y;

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
  logic flags_valid;
  logic flags_intra;
  logic [3:0] flags_coded;
  logic [3:0] flags_motion;
  logic flags_left_edge;
  logic [COORD_W-1:0] flags_q_x;
  logic [COORD_W-1:0] flags_q_y;
  logic [5:0] flags_qp_p;
  logic [5:0] flags_qp_q;
  logic [TIDX_W-1:0] flags_tidx_p;
  logic [TIDX_W-1:0] flags_tidx_q;

  // Slot table update
  logic pending_valid;
  logic [ADDR_W-1:0] pending_addr;

  assign pipeline_busy = input_valid || slot_event.valid || (|sram_enable) || read_pair || flags_valid || task_count != '0;

  // Keep the gate open through reset, so the synchronous reset reaches every register
  sch_clock_gate u_gate (
    .clk(clk),
    .enable(!rst_n || active || probe_valid || pipeline_busy || pending_valid),
    .test_enable(scan_en),
    .gated_clk(bank_clk)
  );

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
    input_payload <= grant_payload;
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

  function automatic slot_t slot_lookup(input logic [ADDR_W-1:0] addr);
    if (pending_valid && pending_addr == addr)
      return pending_slot;
    else
      return slot_table[addr];
  endfunction

  // Slot stage
  slot_t current;
  logic input_gen;
  logic holds_own;
  logic holds_other;
  logic [1:0] action;
  slot_t next_slot;

  assign current = slot_lookup(input_addr);
  assign input_gen = input_set_seq[2];
  assign holds_own = current.half[input_side];
  assign holds_other = current.half[!input_side];

  always_comb begin
    if (input_drop)
      action = SLOT_DROP;
    else if (!holds_own && !holds_other)
      action = SLOT_WRITE;
    else if (current.gen != input_gen)
      action = SLOT_REPLACE;
    else if (holds_other)
      action = SLOT_PAIR;
    else
      action = SLOT_DROP;
  end

  always_comb begin
    next_slot.gen = input_gen;
    next_slot.half = '0;
    if (action != SLOT_PAIR)
      next_slot.half[input_side] = 1'b1;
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
      pending_valid <= input_valid && action != SLOT_DROP;
      for (int m = 0; m < MACROS; m++)
        sram_enable[m] <= input_valid && action != SLOT_DROP && macro_of(input_addr) == MACRO_W'(m);
      access_pair <= input_valid && action == SLOT_PAIR;
      credit_release <= input_valid && input_reserved && action != SLOT_PAIR;
      slot_event.valid <= input_valid;
      error_duplicate <= input_valid && action == SLOT_DROP;
      error_stale <= input_valid && action == SLOT_REPLACE;
    end
  end

  function automatic logic [MACRO_W-1:0] macro_of(input logic [ADDR_W-1:0] addr);
    if (MACROS > 1)
      return MACRO_W'(addr >> 8);
    else
      return '0;
  endfunction

  always_ff @(posedge bank_clk) begin
    pending_addr <= input_addr;
    pending_slot <= next_slot;
    sram_write <= action != SLOT_PAIR;
    sram_address <= input_addr[7:0];
    sram_write_data <= input_payload;
    slot_event.action <= action;
    slot_event.set_seq <= input_set_seq;
    access_side <= input_side;
    access_left_edge <= input_left_edge;
    access_q_x <= input_q_x;
    access_q_y <= input_q_y;
    access_macro <= macro_of(input_addr);
  end

  always_ff @(posedge bank_clk) begin
    if (rst_n && input_valid && action == SLOT_PAIR)
      assert (input_reserved);
  end

  // Slot probe. A record in the slot stage for the probed slot leaves it empty or holding that
  // record's half. The answer assumes the half, which is only wrong after a pair and then errs safe.
  logic probe_might_pair;
  slot_t probe_slot;

  assign probe_slot = slot_lookup(probe_addr);

  always_comb begin
    if (input_valid && !input_drop && input_addr == probe_addr)
      probe_might_pair = probe_side != input_side && probe_gen == input_gen;
    else
      probe_might_pair = probe_slot.half[!probe_side] && probe_slot.gen == probe_gen;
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

  // Strength stage 1
  function automatic logic [6:0] reference(input logic [REC_W-1:0] record, input int partition, input int list);
    return record[18 + 7 * (2 * partition + list) +: 7];
  endfunction

  function automatic logic signed [12:0] motion(input logic [REC_W-1:0] record, input int block, input int list, input int component);
    return record[48 + 13 * (4 * block + 2 * list + component) +: 13];
  endfunction

  // Four quarter samples or more apart
  function automatic logic far_apart(input logic signed [12:0] a, input logic signed [12:0] b);
    logic signed [13:0] difference;
    difference = 14'(a) - 14'(b);
    return difference > 14'sd3 || difference < -14'sd3;
  endfunction

  logic [REC_W-1:0] stored_record;
  logic [17:5] upper_fields;
  logic [17:5] lower_fields;
  logic [3:0] motion_flags;

  assign stored_record = read_data[MACROS > 1 ? read_macro : 0];
  assign upper_fields = read_side ? kept_record[17:5] : stored_record[17:5];
  assign lower_fields = read_side ? stored_record[17:5] : kept_record[17:5];

  // The motion test is symmetric in p and q, so it takes the two records before the swap
  always_comb begin
    for (int b = 0; b < 4; b++) begin
      motion_flags[b] = 1'b0;
      for (int l = 0; l < 2; l++) begin
        logic [6:0] kept_reference;
        logic [6:0] stored_reference;
        kept_reference = reference(kept_record, b / 2, l);
        stored_reference = reference(stored_record, b / 2, l);
        if (kept_reference != stored_reference)
          motion_flags[b] = 1'b1;
        if (kept_reference != 7'd127 && (far_apart(motion(kept_record, b, l, 0), motion(stored_record, b, l, 0)) || far_apart(motion(kept_record, b, l, 1), motion(stored_record, b, l, 1))))
          motion_flags[b] = 1'b1;
      end
    end
  end

  always_ff @(posedge bank_clk) begin
    if (!rst_n)
      flags_valid <= 1'b0;
    else
      flags_valid <= read_pair;
  end

  always_ff @(posedge bank_clk) begin
    flags_intra <= kept_record[4] || stored_record[4];
    flags_coded <= kept_record[3:0] | stored_record[3:0];
    flags_motion <= motion_flags;
    flags_q_x <= read_q_x;
    flags_q_y <= read_q_y;
    flags_left_edge <= read_left_edge;
    flags_qp_p <= upper_fields[10:5];
    flags_qp_q <= lower_fields[10:5];
    flags_tidx_p <= upper_fields[17:11];
    flags_tidx_q <= lower_fields[17:11];
  end

  // Strength stage 2
  task_t new_task;

  always_comb begin
    new_task.tidx_p = flags_tidx_p;
    new_task.tidx_q = flags_tidx_q;
    new_task.qp_q = flags_qp_q;
    new_task.qp_p = flags_qp_p;
    new_task.left_edge = flags_left_edge;
    new_task.q_y = flags_q_y;
    new_task.q_x = flags_q_x;
    for (int b = 0; b < 4; b++) begin
      if (flags_intra)
        new_task.strength[3 * b +: 3] = 3'd4;
      else if (flags_coded[b])
        new_task.strength[3 * b +: 3] = 3'd2;
      else if (flags_motion[b])
        new_task.strength[3 * b +: 3] = 3'd1;
      else
        new_task.strength[3 * b +: 3] = 3'd0;
    end
  end

  // Task queue
  task_t task_queue [TASK_CREDITS];
  logic [$clog2(TASK_CREDITS)-1:0] task_write_pointer;
  logic [$clog2(TASK_CREDITS)-1:0] task_read_pointer;

  always_ff @(posedge bank_clk) begin
    if (!rst_n) begin
      task_write_pointer <= '0;
      task_read_pointer <= '0;
      task_count <= '0;
    end else begin
      if (flags_valid)
        task_write_pointer <= task_write_pointer + 1'b1;
      if (task_pop)
        task_read_pointer <= task_read_pointer + 1'b1;
      task_count <= task_count + 3'(flags_valid) - 3'(task_pop);
    end
  end

  always_ff @(posedge bank_clk) begin
    if (flags_valid)
      task_queue[task_write_pointer] <= new_task;
  end

  assign task_valid = task_count != '0;
  assign task_word = task_queue[task_read_pointer];

  // Credits reserved at the arbiter cover every task in flight
  always_ff @(posedge bank_clk) begin
    if (rst_n && flags_valid)
      assert (task_count != 3'(TASK_CREDITS));
  end

endmodule
