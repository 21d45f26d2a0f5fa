// Boundary store: port queues and arbiters, banks, set window and task merge
module sch_bstore
  import sch_pkg::*;
#(
  parameter int BOUNDARY_BANKS = 2
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out,
  // central queues, one per port (push from the port's transport register; credit back one per pop)
  input  logic [CORES-1:0] queue_push,
  input  queue_entry_t [CORES-1:0] queue_entry,
  output logic [CORES-1:0] queue_credit,
  // sets from the dispatcher, in sequence order
  input  logic set_open_valid,
  output logic set_open_ready,
  input  set_info_t set_open,
  input  logic [SEQ_W-1:0] oldest_seq,      // seq of the oldest unfinished slice (registered in the dispatcher)
  output logic [SEQ_W-1:0] base_seq,        // seq of the oldest open set (registered)
  output logic [11:0] occupancy,            // slots holding a half (registered)
  // post-filter pins (task_valid/task_data straight from the output register)
  output logic task_valid,
  input  logic task_ready,
  output logic [TASK_W-1:0] task_data,
  // error pulses, one cycle each
  output logic error_duplicate,
  output logic error_stale
);

  localparam int ADDR_W = 8 + $clog2(8 / BOUNDARY_BANKS);
  localparam int TASK_BITS = 57;

  logic [15:0] entry_valid;
  logic [15:0] entry_open;
  logic [15:0] entry_admit;
  logic window_stale;

  logic [BOUNDARY_BANKS-1:0] bank_active;
  logic [BOUNDARY_BANKS-1:0] grant_valid;
  logic [BOUNDARY_BANKS-1:0] grant_drop;
  logic [BOUNDARY_BANKS-1:0] grant_reserved;
  logic [BOUNDARY_BANKS-1:0][REC_W-1:0] grant_payload;
  logic [BOUNDARY_BANKS-1:0] grant_side;
  logic [BOUNDARY_BANKS-1:0] grant_left_edge;
  logic [BOUNDARY_BANKS-1:0][SEQ_W-1:0] grant_set_seq;
  logic [BOUNDARY_BANKS-1:0][ADDR_W-1:0] grant_addr;
  logic [BOUNDARY_BANKS-1:0][COORD_W-1:0] grant_q_x;
  logic [BOUNDARY_BANKS-1:0][COORD_W-1:0] grant_q_y;
  logic [BOUNDARY_BANKS-1:0] probe_valid;
  logic [BOUNDARY_BANKS-1:0][ADDR_W-1:0] probe_addr;
  logic [BOUNDARY_BANKS-1:0] probe_side;
  logic [BOUNDARY_BANKS-1:0] probe_gen;
  logic [BOUNDARY_BANKS-1:0] probe_pair;
  logic [BOUNDARY_BANKS-1:0] credit_release;
  logic [BOUNDARY_BANKS-1:0] bank_task_valid;
  logic [BOUNDARY_BANKS-1:0][TASK_BITS-1:0] bank_task;
  logic [BOUNDARY_BANKS-1:0] bank_task_pop;
  logic [BOUNDARY_BANKS-1:0] bank_duplicate;
  logic [BOUNDARY_BANKS-1:0] bank_stale;
  slot_event_t [BOUNDARY_BANKS-1:0] slot_event;

  sch_xbar #(
    .BOUNDARY_BANKS(BOUNDARY_BANKS)
  ) u_xbar (
    .clk(clk),
    .rst_n(rst_n),
    .scan_en(scan_en),
    .queue_push(queue_push),
    .queue_entry(queue_entry),
    .queue_credit(queue_credit),
    .base_seq(base_seq),
    .oldest_seq(oldest_seq),
    .entry_valid(entry_valid),
    .entry_open(entry_open),
    .entry_admit(entry_admit),
    .bank_active(bank_active),
    .grant_valid(grant_valid),
    .grant_drop(grant_drop),
    .grant_reserved(grant_reserved),
    .grant_payload(grant_payload),
    .grant_side(grant_side),
    .grant_left_edge(grant_left_edge),
    .grant_set_seq(grant_set_seq),
    .grant_addr(grant_addr),
    .grant_q_x(grant_q_x),
    .grant_q_y(grant_q_y),
    .probe_valid(probe_valid),
    .probe_addr(probe_addr),
    .probe_side(probe_side),
    .probe_gen(probe_gen),
    .probe_pair(probe_pair),
    .credit_release(credit_release),
    .task_pop(bank_task_pop)
  );

  for (genvar b = 0; b < BOUNDARY_BANKS; b++) begin : g_bank
    sch_bstore_bank #(
      .BOUNDARY_BANKS(BOUNDARY_BANKS)
    ) u_bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .active(bank_active[b]),
      .grant_valid(grant_valid[b]),
      .grant_drop(grant_drop[b]),
      .grant_reserved(grant_reserved[b]),
      .grant_payload(grant_payload[b]),
      .grant_side(grant_side[b]),
      .grant_left_edge(grant_left_edge[b]),
      .grant_set_seq(grant_set_seq[b]),
      .grant_addr(grant_addr[b]),
      .grant_q_x(grant_q_x[b]),
      .grant_q_y(grant_q_y[b]),
      .probe_valid(probe_valid[b]),
      .probe_addr(probe_addr[b]),
      .probe_side(probe_side[b]),
      .probe_gen(probe_gen[b]),
      .probe_pair(probe_pair[b]),
      .credit_release(credit_release[b]),
      .slot_event(slot_event[b]),
      .error_duplicate(bank_duplicate[b]),
      .error_stale(bank_stale[b]),
      .task_valid(bank_task_valid[b]),
      .task_word(bank_task[b]),
      .task_pop(bank_task_pop[b])
    );
  end

  sch_window #(
    .BOUNDARY_BANKS(BOUNDARY_BANKS)
  ) u_window (
    .clk(clk),
    .rst_n(rst_n),
    .set_open_valid(set_open_valid),
    .set_open_ready(set_open_ready),
    .set_open(set_open),
    .slot_event(slot_event),
    .base_seq(base_seq),
    .occupancy(occupancy),
    .entry_valid(entry_valid),
    .entry_open(entry_open),
    .entry_admit(entry_admit),
    .error_stale(window_stale)
  );

  sch_task_merge #(
    .BOUNDARY_BANKS(BOUNDARY_BANKS)
  ) u_merge (
    .clk(clk),
    .rst_n(rst_n),
    .bank_task_valid(bank_task_valid),
    .bank_task(bank_task),
    .bank_task_pop(bank_task_pop),
    .task_valid(task_valid),
    .task_ready(task_ready),
    .task_data(task_data)
  );

  // Scan segments are stitched in the layout; until then the outputs are
  // tied low and scan_in is read by nothing.
  assign scan_out = '0;

  assign error_duplicate = |bank_duplicate;
  assign error_stale = |bank_stale || window_stale;

endmodule
