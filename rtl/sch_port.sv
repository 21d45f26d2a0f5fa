// The port of one core holds the pin registers of the core's four links and
// checks what the core sends against the slice it holds. Records and events
// are taken into plain pin registers, with a two-entry buffer behind each that
// fills only while the stage after it is held. A record passes to the check
// stage, which finds its edge, set and slot, and then to the transport
// register that writes the central queue on a credit. A kind 0 record waits in
// the check stage while the set tracker steps through the slice table to the
// slice that holds m - 480. A query goes to the map straight from the pin
// register or the buffer, with its map word worked out ahead of the pin
// register, and a completion moves into its own register to wait for the map.
module sch_port
  import sch_pkg::*;
#(
  parameter int BOUNDARY_BANKS = 8
) (
  input  logic clk,
  input  logic rst_n,
  // core pins
  input  logic rec_valid,
  output logic rec_ready,
  input  logic [271:0] rec_data,
  output logic asg_valid,
  input  logic asg_ready,
  output logic [127:0] asg_data,
  input  logic evt_valid,
  output logic evt_ready,
  // event bits 31:20 are zero and not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] evt_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic rsp_valid,
  output logic [31:0] rsp_data,
  // dispatcher
  output logic idle,
  input  logic assign_valid,
  // the checks work in (x, y) and leave last_mb unread
  /* verilator lint_off UNUSEDSIGNAL */
  input  slice_info_t assign_info,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [127:0] assign_word,
  output logic done,
  output logic table_request,
  output logic [TIDX_W-1:0] table_index,
  input  logic table_valid,
  input  logic [MB_W-1:0] table_first_mb,
  // central queue in the crossbar
  output logic queue_push,
  output queue_entry_t queue_entry,
  input  logic queue_credit,
  // macroblock map
  output logic query_valid,
  input  logic query_ready,
  output map_event_t query_data,
  output logic [7:0] query_word,
  output logic complete_valid,
  input  logic complete_ready,
  output map_event_t complete_data,
  input  logic map_answer_valid,
  input  logic [31:0] map_answer,
  // error pulses
  output logic error_record,
  output logic error_event,
  output logic error_duplicate
);

  // Slot layout in a bank
  localparam int BANK_W = $clog2(BOUNDARY_BANKS);
  localparam int GROUP_WORDS = 60 / BOUNDARY_BANKS;
  localparam int GROUP_SPLIT = BOUNDARY_BANKS * GROUP_WORDS;
  localparam int PLANE_WORDS = MB_COLS / BOUNDARY_BANKS;
  localparam int LEFT_BASE = 4 * PLANE_WORDS;

  localparam logic [COORD_W-1:0] LAST_COL = COORD_W'(MB_COLS - 1);
  localparam logic [COORD_W-1:0] LAST_ROW = COORD_W'(MB_ROWS - 1);
  localparam logic [2:0] ALL_CREDITS = 3'(QUEUE_DEPTH);

  // The part of the slice that the checks use
  typedef struct packed {
    logic [TIDX_W-1:0] tidx;
    logic [SEQ_W-1:0] seq;
    logic [MB_W:0] above_first;
    logic [COORD_W-1:0] first_x;
    logic [COORD_W-1:0] first_y;
    logic [COORD_W-1:0] last_x;
    logic [COORD_W-1:0] last_y;
    logic [COORD_W-1:0] tail_x;
    logic [COORD_W-1:0] tail_y;
    logic [COORD_W-1:0] edge_len;
    logic last_slice;
    logic [COORD_W-1:0] wrap_first;
    logic [COORD_W-1:0] wrap_tail;
    logic [COORD_W-1:0] tail_offset;
  } slice_t;

  // Record in the check stage
  typedef struct packed {
    logic [REC_W-1:0] payload;
    logic [1:0] kind;
    logic [COORD_W-1:0] pos;
    logic legal;
    logic duplicate;
    logic [COORD_W-1:0] q_x;
    logic [COORD_W-1:0] q_y;
    logic [SEQ_W-1:0] set_seq;
  } checked_t;

  // Event as it arrives, sorted and with the map address of a query
  typedef struct packed {
    logic query;
    logic complete;
    logic done;
    logic [COORD_W-1:0] y;
    logic [COORD_W-1:0] x;
    logic [7:0] word;
  } event_t;

  // slice
  slice_t slice;
  logic assign_settle;
  logic done_pending;
  logic core_holds;
  logic holding;

  // record pin register and buffer
  logic rec_push;
  logic rec_pin_valid;
  logic [271:0] rec_pin;
  logic rec_pin_stray;
  logic [1:0] rec_count;
  logic [1:0] rec_count_next;
  logic rec_buffered;
  logic [271:0] rec_head;
  logic [271:0] rec_spare;
  logic rec_head_stray;
  logic rec_spare_stray;
  logic rec_hold;
  logic rec_pop;
  logic rec_take;
  logic rec_next_valid;

  // check stage
  checked_t pin_checked;
  checked_t head_checked;
  checked_t check_in;
  checked_t check;
  logic check_valid;
  logic check_duplicate;
  logic check_drop;
  logic check_move;

  // last record sent on, per kind
  logic [3:0] kind_seen;
  logic [1:0][COORD_W-1:0] kind_last_pos;
  logic check_tracked;

  // record order
  logic [COORD_W-1:0] rows;
  logic [COORD_W+1:0] tail_lead;
  logic [COORD_W-1:0] order_start;
  logic [COORD_W-1:0] order_reach;
  logic [COORD_W:0] order_ahead;
  logic [COORD_W-1:0] order_next;
  logic order_early;

  // set tracker
  logic [5:0] track_num;
  logic [SEQ_W-1:0] track_seq;
  logic [MB_W:0] back_bound;
  logic [MB_W:0] forward_bound;
  logic [MB_W:0] table_bound;
  logic [MB_W-1:0] above_mb;
  logic table_ahead;
  logic track_back;
  logic track_wanted;
  logic step_back;
  logic step_forward;
  logic step_back_in;
  logic step_forward_in;
  logic table_ready;
  logic [MB_W-1:0] table_mb;

  // slot address
  logic [2:0] group;
  logic [COORD_W-1:0] offset;
  logic [TIDX_W-1:0] left_index;
  logic [1:0] plane;
  queue_entry_t entry;

  // credits
  logic [2:0] credits;

  // event pin register and buffer
  event_t evt_in;
  event_t evt_pin;
  event_t evt_head;
  event_t evt_spare;
  event_t evt_next;
  logic evt_push;
  logic evt_pin_valid;
  logic [1:0] evt_count;
  logic [1:0] evt_count_next;
  logic evt_buffered;
  logic evt_next_valid;
  logic evt_hold;
  logic evt_pop;
  logic evt_take;
  logic evt_in_slice;
  logic evt_complete;
  logic evt_done;
  logic evt_bad;

  // waiting completion
  logic complete_load;
  logic [COORD_W-1:0] complete_x;
  logic [COORD_W-1:0] complete_y;

  logic path_empty;

  // Slice assignment
  // The assignment wires from the dispatcher end in plain registers. What
  // the checks derive from them is formed in the next cycle, well before a
  // record of the slice can arrive, and above_first holds first_mb until then.
  always_ff @(posedge clk) begin
    if (assign_valid) begin
      slice.tidx <= assign_info.tidx;
      slice.seq <= assign_info.seq;
      slice.above_first <= (MB_W + 1)'(assign_info.first_mb);
      slice.first_x <= assign_info.first_x;
      slice.first_y <= assign_info.first_y;
      slice.last_x <= assign_info.last_x;
      slice.last_y <= assign_info.last_y;
      slice.edge_len <= assign_info.edge_len;
      slice.last_slice <= assign_info.last_slice;
      asg_data <= assign_word;
    end else if (assign_settle) begin
      slice.above_first <= slice.above_first - (MB_W + 1)'(MB_COLS);
      slice.wrap_first <= COORD_W'(MB_COLS) - slice.first_x;

      if (slice.edge_len != COORD_W'(MB_COLS) || rows == '0) begin
        slice.tail_offset <= '0;
      end else if (rows > COORD_W'(2) || tail_lead >= (COORD_W + 2)'(LAST_COL)) begin
        slice.tail_offset <= LAST_COL;
      end else begin
        slice.tail_offset <= tail_lead[COORD_W-1:0];
      end

      // first of the last k macroblocks, and the position at which a top
      // edge from there wraps into the next row
      if (slice.edge_len != COORD_W'(MB_COLS)) begin
        slice.tail_x <= slice.first_x;
        slice.tail_y <= slice.first_y;
        slice.wrap_tail <= COORD_W'(MB_COLS) - slice.first_x;
      end else if (slice.last_x == LAST_COL) begin
        slice.tail_x <= '0;
        slice.tail_y <= slice.last_y;
        slice.wrap_tail <= COORD_W'(MB_COLS);
      end else begin
        slice.tail_x <= slice.last_x + 1'b1;
        slice.tail_y <= slice.last_y - 1'b1;
        slice.wrap_tail <= LAST_COL - slice.last_x;
      end
    end
  end

  // Record order constants
  // tail_offset is len - k, held at 479 once every kind 1 record of the
  // slice waits for kind 0 position 479.
  assign rows = slice.last_y - slice.first_y;
  assign tail_lead = (COORD_W + 2)'(slice.last_x) + 1'b1 - (COORD_W + 2)'(slice.first_x)
    + (rows == COORD_W'(2) ? (COORD_W + 2)'(MB_COLS) : '0);

  // Kind 1 positions that wait for no kind 0 record. These are the whole
  // edge when the first k macroblocks lie on row 0, else those on row 0.
  always_comb begin
    if (slice.first_y != '0) begin
      order_start = '0;
    end else if (slice.first_x == '0 || slice.last_y == '0) begin
      order_start = COORD_W'(MB_COLS);
    end else if (slice.last_y != COORD_W'(1)) begin
      order_start = '0;
    end else if (slice.edge_len != COORD_W'(MB_COLS)) begin
      order_start = COORD_W'(MB_COLS) - slice.first_x;
    end else begin
      order_start = LAST_COL - slice.last_x;
    end
  end

  assign path_empty = rec_count == '0 && !rec_pin_valid && !check_valid && !queue_push && credits == ALL_CREDITS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
      done <= 1'b0;
      done_pending <= 1'b0;
      asg_valid <= 1'b0;
      assign_settle <= 1'b0;
    end else begin
      done <= 1'b0;
      assign_settle <= assign_valid;
      if (assign_valid) begin
        idle <= 1'b0;
        asg_valid <= 1'b1;
      end else if (asg_valid && asg_ready) begin
        asg_valid <= 1'b0;
      end

      if (evt_done) begin
        done_pending <= 1'b1;
      end else if (done_pending && path_empty && !complete_valid) begin
        done_pending <= 1'b0;
        done <= 1'b1;
        idle <= 1'b1;
      end
    end
  end

  // The core holds its slice from taking the assignment word until it sends
  // slice done. Whatever it sends outside that span is marked at the pin and
  // dropped, even if the port has a slice by the time it is checked. A slice
  // done in the event pin register already counts.
  assign holding = core_holds && !(evt_pin_valid && evt_pin.done);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_holds <= 1'b0;
    end else if (asg_valid && asg_ready) begin
      core_holds <= 1'b1;
    end else if (evt_pin_valid && evt_pin.done) begin
      core_holds <= 1'b0;
    end
  end

  // Record pin register
  // It loads every cycle, so that it stays beside the pins. The buffer behind
  // it fills only while the check stage is held, and rec_ready leaves room
  // for the record in the pin register and one more in flight.
  assign rec_push = rec_valid && rec_ready;

  always_ff @(posedge clk) begin
    rec_pin <= rec_data;
    rec_pin_stray <= !holding;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_pin_valid <= 1'b0;
    end else begin
      rec_pin_valid <= rec_push;
    end
  end

  // Record buffer
  // The payload is picked with rec_buffered, a copy of the buffer's state,
  // so that the pick of the checked fields drives only a few loads.
  assign rec_next_valid = rec_count != '0 || rec_pin_valid;
  assign rec_take = rec_next_valid && (!check_valid || check_drop || check_move);
  assign rec_pop = rec_take && rec_count != '0;
  assign rec_hold = rec_pin_valid && (rec_count != '0 || !rec_take);
  assign rec_count_next = rec_count + 2'(rec_hold) - 2'(rec_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_count <= '0;
      rec_buffered <= 1'b0;
      rec_ready <= 1'b0;
    end else begin
      rec_count <= rec_count_next;
      rec_buffered <= rec_count_next != '0;
      rec_ready <= rec_count_next == '0 || (rec_count_next == 2'd1 && !rec_push);
    end
  end

  always_ff @(posedge clk) begin
    if (rec_pop && rec_count == 2'd2) begin
      rec_head <= rec_spare;
      rec_head_stray <= rec_spare_stray;
    end else if (rec_hold && (rec_count == '0 || rec_pop)) begin
      rec_head <= rec_pin;
      rec_head_stray <= rec_pin_stray;
    end
    if (rec_hold && rec_count_next == 2'd2) begin
      rec_spare <= rec_pin;
      rec_spare_stray <= rec_pin_stray;
    end
  end

  // Edge, position check and set of a record
  // A top edge wraps into the next row at the position held in wrap_first or
  // wrap_tail (480 less the column it starts from). The sums and the wrap
  // tests of both top kinds are formed from the position side by side, and
  // the kind only picks among them. A left edge has position 0 when legal
  // and never wraps then.
  // The check stage puts the slice index in place of bits 17:11.
  /* verilator lint_off UNUSEDSIGNAL */
  function automatic checked_t check_record(input logic [271:0] record, input logic stray);
  /* verilator lint_on UNUSEDSIGNAL */
    checked_t checked;
    logic [1:0] kind;
    logic [COORD_W-1:0] pos;
    logic [COORD_W-1:0] base_y;
    logic [COORD_W:0] first_wrapped;
    logic [COORD_W:0] tail_wrapped;
    logic [COORD_W-1:0] first_column;
    logic [COORD_W-1:0] tail_column;
    logic [COORD_W-1:0] row;
    logic wrap;
    logic position_ok;

    kind = record[257:256];
    pos = record[266:258];

    first_wrapped = {1'b0, pos} - {1'b0, slice.wrap_first};
    tail_wrapped = {1'b0, pos} - {1'b0, slice.wrap_tail};
    first_column = slice.first_x + pos;
    tail_column = slice.tail_x + pos;

    unique case (kind)
      KIND_TOP_UPPER: begin
        base_y = slice.tail_y;
        wrap = !tail_wrapped[COORD_W];
        checked.q_x = wrap ? tail_wrapped[COORD_W-1:0] : tail_column;
      end
      KIND_LEFT_LEFT: begin
        base_y = slice.last_y;
        wrap = 1'b0;
        checked.q_x = slice.last_x + 1'b1;
      end
      KIND_LEFT_RIGHT: begin
        base_y = slice.first_y;
        wrap = 1'b0;
        checked.q_x = slice.first_x;
      end
      default: begin
        base_y = slice.first_y;
        wrap = !first_wrapped[COORD_W];
        checked.q_x = wrap ? first_wrapped[COORD_W-1:0] : first_column;
      end
    endcase

    row = base_y + COORD_W'(kind == KIND_TOP_UPPER);
    checked.q_y = wrap ? row + 1'b1 : row;

    unique case (kind)
      KIND_TOP_LOWER: position_ok = pos < slice.edge_len && (base_y != '0 || wrap);
      KIND_TOP_UPPER: position_ok = pos < slice.edge_len
        && (base_y < LAST_ROW - 1'b1 || (base_y == LAST_ROW - 1'b1 && !wrap));
      KIND_LEFT_RIGHT: position_ok = pos == '0 && slice.first_x != '0;
      default: position_ok = pos == '0 && !slice.last_slice && slice.last_x != LAST_COL;
    endcase

    checked.legal = position_ok && record[271:267] == '0 && !stray;
    checked.duplicate = 1'b0;
    checked.kind = kind;
    checked.pos = pos;
    checked.payload = {record[255:18], slice.tidx, record[10:0]};
    checked.set_seq = kind == KIND_LEFT_RIGHT ? slice.seq - 1'b1 : slice.seq;
    return checked;
  endfunction

  // The records in the pin register and at the buffer's head are checked side
  // by side, and the buffer's state picks one at the end, off the sums.
  assign pin_checked = check_record(rec_pin, rec_pin_stray);
  assign head_checked = check_record(rec_head, rec_head_stray);

  always_comb begin
    check_in = rec_count != '0 ? head_checked : pin_checked;
    check_in.payload = rec_buffered ? head_checked.payload : pin_checked.payload;

    // against the record now in the check stage when it goes on in this cycle
    if (check_move && check.kind == check_in.kind) begin
      check_in.duplicate = check_in.kind[1] || check_in.pos <= check.pos;
    end else begin
      check_in.duplicate = kind_seen[check_in.kind]
        && (check_in.kind[1] || check_in.pos <= kind_last_pos[check_in.kind[0]]);
    end

    // A kind 1 record ahead of its kind 0 record is dropped as illegal. Both
    // compares are made, and the late check_move only picks one.
    if (check_move && check.kind == KIND_TOP_LOWER) begin
      order_early = check_in.pos >= order_next;
    end else begin
      order_early = check_in.pos >= order_reach;
    end
    if (check_in.kind == KIND_TOP_UPPER && order_early) begin
      check_in.legal = 1'b0;
    end
  end

  // Check stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else if (rec_take) begin
      check_valid <= 1'b1;
    end else if (check_drop || check_move) begin
      check_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_take) begin
      check <= check_in;
    end
  end

  // Set tracking
  // We keep the first addresses of the tracked and the next slice as bounds
  // on the record position (bound = first + 480 - own first), so the step a
  // record needs is a short compare ahead of the check stage. It is
  // registered with the record and worked out again when a table read
  // returns, which keeps the compare off the path to the credits.
  function automatic logic before_bound(input logic [COORD_W-1:0] pos, input logic [MB_W:0] bound);
    return !bound[MB_W] && MB_W'(pos) < bound[MB_W-1:0];
  endfunction

  // The tracker only moves one way for a record, and never past slice 0 or
  // onto the own slice, so a picture stored with gaps cannot keep it going.
  assign step_back_in = (rec_count != '0 ? before_bound(rec_head[266:258], back_bound)
    : before_bound(rec_pin[266:258], back_bound)) && track_num != '0;
  assign step_forward_in = !(rec_count != '0 ? before_bound(rec_head[266:258], forward_bound)
    : before_bound(rec_pin[266:258], forward_bound)) && 7'(track_num) + 7'd1 < 7'(slice.tidx[5:0]);
  assign table_ahead = above_mb < table_mb;

  // The slice table's answer crosses from the dispatcher into a plain
  // register before the tracker compares it.
  always_ff @(posedge clk) begin
    table_mb <= table_first_mb;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_ready <= 1'b0;
    end else begin
      table_ready <= table_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_take) begin
      step_back <= step_back_in;
      step_forward <= step_forward_in;
    end else if (table_ready) begin
      step_back <= track_back && table_ahead && track_num != 6'd1;
      step_forward <= !track_back && !table_ahead && 7'(track_num) + 7'd2 < 7'(slice.tidx[5:0]);
    end
  end

  assign check_tracked = check.kind != KIND_TOP_LOWER || (!table_request && !table_ready && !step_back && !step_forward);
  assign track_wanted = check_valid && check.legal && !check_duplicate && check.kind == KIND_TOP_LOWER
    && !table_request && !table_ready && (step_back || step_forward);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_request <= 1'b0;
    end else if (table_valid) begin
      table_request <= 1'b0;
    end else if (track_wanted) begin
      table_request <= 1'b1;
    end
  end

  // The forward bound is not loaded at assignment: m - 480 always lies
  // before the own slice's first macroblock, so it is read only below the
  // own slice.
  assign table_bound = (MB_W + 1)'(table_mb) - slice.above_first;

  always_ff @(posedge clk) begin
    if (assign_valid) begin
      track_num <= assign_info.tidx[5:0];
      track_seq <= assign_info.seq;
      back_bound <= (MB_W + 1)'(MB_COLS);
    end else if (table_ready && track_back) begin
      track_num <= track_num - 1'b1;
      track_seq <= track_seq - 1'b1;
      back_bound <= table_bound;
      forward_bound <= back_bound;
    end else if (table_ready) begin
      track_num <= track_num + 1'b1;
      track_seq <= track_seq + 1'b1;
      back_bound <= forward_bound;
      forward_bound <= table_bound;
    end

    if (track_wanted) begin
      track_back <= step_back;
      table_index <= {slice.tidx[6], step_back ? track_num - 1'b1 : track_num + 6'd2};
      above_mb <= MB_W'(slice.above_first) + MB_W'(check.pos);
    end
  end

  // Duplicates
  // A top-edge record must lie past the last one of its kind that went on,
  // and a left-edge record may go on once, so a repeat never reaches a slot.
  // The test is made as the record enters the check stage, against what
  // will have gone on by then, which keeps the compare off the path to the
  // credits.
  assign check_duplicate = check.duplicate;

  always_ff @(posedge clk) begin
    if (assign_valid) begin
      kind_seen <= '0;
    end else if (check_move) begin
      kind_seen[check.kind] <= 1'b1;
    end
    if (check_move && !check.kind[1]) begin
      kind_last_pos[check.kind[0]] <= check.pos;
    end
  end

  // Record order
  // order_reach is the first kind 1 position that still waits for its kind 0
  // record. A kind 0 record at position p that goes on moves it to
  // p - len + k + 1, or past the edge for p = 479. It is loaded without a
  // compare against its start, because a kind 0 record that goes on lies
  // below row 0 and so already covers every kind 1 position there.
  assign order_ahead = {1'b0, check.pos} + 1'b1 - {1'b0, slice.tail_offset};

  always_comb begin
    if (check.pos == LAST_COL) begin
      order_next = COORD_W'(MB_COLS);
    end else if (order_ahead[COORD_W]) begin
      order_next = '0;
    end else begin
      order_next = order_ahead[COORD_W-1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (assign_settle) begin
      order_reach <= order_start;
    end else if (check_move && check.kind == KIND_TOP_LOWER) begin
      order_reach <= order_next;
    end
  end

  // Check stage outcome
  assign check_drop = check_valid && (!check.legal || check_duplicate);
  assign check_move = check_valid && check.legal && !check_duplicate && check_tracked && credits != '0;

  // Slot address
  always_comb begin
    group = '0;
    for (int step = 1; step < 8; step++) begin
      if (check.q_x >= COORD_W'(60 * step)) begin
        group = 3'(step);
      end
    end
  end

  assign offset = check.q_x - COORD_W'(60) * COORD_W'(group);
  assign left_index = check.kind == KIND_LEFT_RIGHT ? slice.tidx : {slice.tidx[6], slice.tidx[5:0] + 1'b1};
  assign plane = check.kind == KIND_TOP_LOWER ? track_seq[1:0] : check.set_seq[1:0];

  always_comb begin
    logic [9:0] word;

    // Columns 56 to 59 of a group do not fill a row of eight banks and
    // take the words after the group rows, each at its own offset.
    if (GROUP_SPLIT == 60 || offset < COORD_W'(GROUP_SPLIT)) begin
      word = 10'(group) * 10'(GROUP_WORDS) + 10'(offset >> BANK_W);
    end else begin
      word = 10'(8 * GROUP_WORDS) + 10'(offset) - 10'(GROUP_SPLIT);
    end

    entry.payload = check.payload;
    entry.side = check.kind[0];
    entry.left_edge = check.kind[1];
    entry.set_seq = check.kind == KIND_TOP_LOWER ? track_seq : check.set_seq;
    entry.sender_seq = slice.seq;
    entry.q_x = check.q_x;
    entry.q_y = check.q_y;
    entry.bank = '0;
    if (check.kind[1]) begin
      entry.bank[BANK_W-1:0] = left_index[BANK_W-1:0];
      entry.addr = 10'(LEFT_BASE) + 10'(left_index >> BANK_W);
    end else begin
      entry.bank[BANK_W-1:0] = BANK_W'(check.q_x + COORD_W'(group));
      entry.addr = 10'(plane) * 10'(PLANE_WORDS) + word;
    end
  end

  // Transport register and credits
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_push <= 1'b0;
      credits <= ALL_CREDITS;
      error_record <= 1'b0;
      error_duplicate <= 1'b0;
    end else begin
      queue_push <= check_move;
      credits <= credits - 3'(check_move) + 3'(queue_credit);
      error_record <= check_valid && !check.legal;
      error_duplicate <= check_valid && check.legal && check_duplicate;
    end
  end

  always_ff @(posedge clk) begin
    if (check_move) begin
      queue_entry <= entry;
    end
  end

  // Event sorting at the pin
  // The kind and the map word of a query are formed ahead of the pin
  // register, in the input budget, so a query leaves for its bank straight
  // from a register. A group of 16 rows
  // takes 15 words, column group c of row r in it lying in word c div 2 and
  // entry 16 (c mod 2) + r, so the word 15 (y div 16) + x div 32 is formed as
  // 16 (y div 16) + (x div 32 - y div 16).
  always_comb begin
    logic [1:0] kind;
    logic [4:0] row_group;
    logic [4:0] word_offset;

    kind = evt_data[1:0];
    evt_in.x = evt_data[10:2];
    evt_in.y = evt_data[19:11];
    evt_in.query = holding && kind == EVT_QUERY && evt_in.x <= LAST_COL && evt_in.y <= LAST_ROW;
    evt_in.complete = holding && kind == EVT_COMPLETE;
    evt_in.done = holding && kind == EVT_DONE;

    row_group = evt_in.y[8:4];
    word_offset = {1'b0, evt_in.x[8:5]} - row_group;
    evt_in.word = {word_offset[4] ? 4'(row_group - 1'b1) : row_group[3:0], word_offset[3:0]};
  end

  // Event pin register
  assign evt_push = evt_valid && evt_ready;

  always_ff @(posedge clk) begin
    evt_pin <= evt_in;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_pin_valid <= 1'b0;
    end else begin
      evt_pin_valid <= evt_push;
    end
  end

  // Event buffer
  // The take enters evt_ready last, since it waits for the map's ready. The
  // oldest event is picked with evt_buffered, a copy of the buffer's state
  // that feeds nothing else, as the pick lies on the way to the map banks.
  assign evt_next_valid = evt_count != '0 || evt_pin_valid;
  assign evt_next = evt_buffered ? evt_head : evt_pin;
  assign evt_pop = evt_take && evt_count != '0;
  assign evt_hold = evt_pin_valid && (evt_count != '0 || !evt_take);
  assign evt_count_next = evt_count + 2'(evt_hold) - 2'(evt_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_count <= '0;
      evt_buffered <= 1'b0;
      evt_ready <= 1'b0;
    end else begin
      evt_count <= evt_count_next;
      evt_buffered <= evt_count_next != '0;
      evt_ready <= evt_count_next == '0 || (evt_count_next == 2'd1 && !evt_push);
    end
  end

  always_ff @(posedge clk) begin
    if (evt_pop && evt_count == 2'd2) begin
      evt_head <= evt_spare;
    end else if (evt_hold && (evt_count == '0 || evt_pop)) begin
      evt_head <= evt_pin;
    end
    if (evt_hold && evt_count_next == 2'd2) begin
      evt_spare <= evt_pin;
    end
  end

  // Oldest event
  // A query goes to the map at once. A completion moves into the completion
  // register when that is free or being taken in this cycle.
  assign evt_in_slice = evt_next.x <= LAST_COL
    && (evt_next.y > slice.first_y || (evt_next.y == slice.first_y && evt_next.x >= slice.first_x))
    && (evt_next.y < slice.last_y || (evt_next.y == slice.last_y && evt_next.x <= slice.last_x));

  assign query_valid = evt_next_valid && evt_next.query;
  assign evt_complete = evt_next_valid && evt_next.complete && evt_in_slice;
  assign evt_done = evt_next_valid && evt_next.done;
  assign evt_bad = evt_next_valid && !evt_next.query && !evt_complete && !evt_next.done;
  assign complete_load = evt_complete && (!complete_valid || complete_ready);
  assign evt_take = (query_valid && query_ready) || complete_load || evt_done || evt_bad;

  assign query_data.query = 1'b1;
  assign query_data.x = evt_next.x;
  assign query_data.y = evt_next.y;
  assign query_data.first_x = slice.first_x;
  assign query_data.first_y = slice.first_y;
  assign query_word = evt_next.word;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      error_event <= 1'b0;
    end else begin
      error_event <= evt_bad;
    end
  end

  // Completion register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      complete_valid <= 1'b0;
    end else if (complete_load) begin
      complete_valid <= 1'b1;
    end else if (complete_ready) begin
      complete_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (complete_load) begin
      complete_x <= evt_next.x;
      complete_y <= evt_next.y;
    end
  end

  assign complete_data.query = 1'b0;
  assign complete_data.x = complete_x;
  assign complete_data.y = complete_y;
  assign complete_data.first_x = slice.first_x;
  assign complete_data.first_y = slice.first_y;

  // Answers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rsp_valid <= 1'b0;
    end else begin
      rsp_valid <= map_answer_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (map_answer_valid) begin
      rsp_data <= map_answer;
    end
  end

endmodule
