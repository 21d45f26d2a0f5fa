// The port of one core holds the pin registers of the core's four links and
// checks what the core sends against the slice it holds. A record passes from
// the two-entry pin buffer to the check stage, which finds its edge, set and
// slot, and then to the transport register that writes the central queue on a
// credit. A kind 0 record waits in the check stage while the set tracker steps
// through the slice table to the slice that holds m - 480. Events are sorted
// at the pin. A query at the head of the event buffer goes straight to the
// map, and a completion moves into its own register to wait for the map, so
// one waiting completion does not hold up the queries behind it.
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
  } slice_t;

  // Record in the check stage
  typedef struct packed {
    logic [REC_W-1:0] payload;
    logic [1:0] kind;
    logic [COORD_W-1:0] pos;
    logic legal;
    logic [COORD_W-1:0] q_x;
    logic [COORD_W-1:0] q_y;
    logic [SEQ_W-1:0] set_seq;
  } checked_t;

  // Event in the pin buffer, sorted as it arrives
  typedef struct packed {
    logic query;
    logic complete;
    logic done;
    logic [COORD_W-1:0] y;
    logic [COORD_W-1:0] x;
  } event_t;

  // slice
  slice_t slice;
  logic done_pending;
  logic core_holds;

  // record pin buffer, whose bits 17:11 the check stage replaces
  logic [1:0] rec_count;
  logic [1:0] rec_count_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [271:0] rec_head;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [271:0] rec_spare;
  logic rec_head_stray;
  logic rec_spare_stray;
  logic rec_push;
  logic rec_pop;

  // check stage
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

  // slot address
  logic [2:0] group;
  logic [COORD_W-1:0] offset;
  logic [TIDX_W-1:0] left_index;
  logic [1:0] plane;
  queue_entry_t entry;

  // credits
  logic [2:0] credits;

  // event pin buffer
  event_t evt_in;
  event_t evt_head;
  event_t evt_spare;
  logic evt_head_valid;
  logic evt_spare_valid;
  logic evt_push;
  logic evt_pop;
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
  always_ff @(posedge clk) begin
    if (assign_valid) begin
      slice.tidx <= assign_info.tidx;
      slice.seq <= assign_info.seq;
      slice.above_first <= (MB_W + 1)'(assign_info.first_mb) - (MB_W + 1)'(MB_COLS);
      slice.first_x <= assign_info.first_x;
      slice.first_y <= assign_info.first_y;
      slice.last_x <= assign_info.last_x;
      slice.last_y <= assign_info.last_y;
      slice.edge_len <= assign_info.edge_len;
      slice.last_slice <= assign_info.last_slice;
      asg_data <= assign_word;

      // first of the last k macroblocks
      if (assign_info.edge_len != COORD_W'(MB_COLS)) begin
        slice.tail_x <= assign_info.first_x;
        slice.tail_y <= assign_info.first_y;
      end else if (assign_info.last_x == LAST_COL) begin
        slice.tail_x <= '0;
        slice.tail_y <= assign_info.last_y;
      end else begin
        slice.tail_x <= assign_info.last_x + 1'b1;
        slice.tail_y <= assign_info.last_y - 1'b1;
      end
    end
  end

  assign path_empty = rec_count == '0 && !check_valid && !queue_push && credits == ALL_CREDITS;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
      done <= 1'b0;
      done_pending <= 1'b0;
      asg_valid <= 1'b0;
    end else begin
      done <= 1'b0;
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
  // dropped, even if the port has a slice by the time it is checked.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      core_holds <= 1'b0;
    end else if (asg_valid && asg_ready) begin
      core_holds <= 1'b1;
    end else if (evt_push && evt_data[1:0] == EVT_DONE) begin
      core_holds <= 1'b0;
    end
  end

  // Record pin buffer
  assign rec_push = rec_valid && rec_ready;
  assign rec_pop = rec_count != '0 && (!check_valid || check_drop || check_move);
  assign rec_count_next = rec_count + 2'(rec_push) - 2'(rec_pop);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rec_count <= '0;
      rec_ready <= 1'b0;
    end else begin
      rec_count <= rec_count_next;
      rec_ready <= rec_count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_pop && rec_count == 2'd2) begin
      rec_head <= rec_spare;
      rec_head_stray <= rec_spare_stray;
    end else if (rec_push && (rec_count == '0 || rec_pop)) begin
      rec_head <= rec_data;
      rec_head_stray <= !core_holds;
    end
    if (rec_push && rec_count == 2'd1 && !rec_pop) begin
      rec_spare <= rec_data;
      rec_spare_stray <= !core_holds;
    end
  end

  // Edge, position check and set of the head record
  always_comb begin
    logic [1:0] kind;
    logic [COORD_W-1:0] pos;
    logic [COORD_W-1:0] base_x;
    logic [COORD_W-1:0] base_y;
    logic [COORD_W-1:0] column;
    logic [COORD_W+1:0] column_wrapped;
    logic [COORD_W-1:0] row;
    logic wrap;
    logic position_ok;

    kind = rec_head[257:256];
    pos = rec_head[266:258];

    unique case (kind)
      KIND_TOP_UPPER: begin
        base_x = slice.tail_x;
        base_y = slice.tail_y;
      end
      KIND_LEFT_LEFT: begin
        base_x = slice.last_x;
        base_y = slice.last_y;
      end
      default: begin
        base_x = slice.first_x;
        base_y = slice.first_y;
      end
    endcase

    // Column of m, or of m + 1 for the left side of a left edge. The sum
    // and the sum less 480 are formed side by side so that the wrap only
    // selects between them.
    column = base_x + pos + COORD_W'(kind == KIND_LEFT_LEFT);
    column_wrapped = (COORD_W + 2)'(base_x) + (COORD_W + 2)'(pos) + (COORD_W + 2)'(kind == KIND_LEFT_LEFT)
      - (COORD_W + 2)'(MB_COLS);
    wrap = !column_wrapped[COORD_W+1];
    row = base_y + COORD_W'(kind == KIND_TOP_UPPER);
    check_in.q_x = wrap ? column_wrapped[COORD_W-1:0] : column;
    check_in.q_y = wrap ? row + 1'b1 : row;

    unique case (kind)
      KIND_TOP_LOWER: position_ok = pos < slice.edge_len && (base_y != '0 || wrap);
      KIND_TOP_UPPER: position_ok = pos < slice.edge_len
        && (base_y < LAST_ROW - 1'b1 || (base_y == LAST_ROW - 1'b1 && !wrap));
      KIND_LEFT_RIGHT: position_ok = pos == '0 && slice.first_x != '0;
      default: position_ok = pos == '0 && !slice.last_slice && slice.last_x != LAST_COL;
    endcase

    check_in.legal = position_ok && rec_head[271:267] == '0 && !rec_head_stray;
    check_in.kind = kind;
    check_in.pos = pos;
    check_in.payload = {rec_head[255:18], slice.tidx, rec_head[10:0]};
    check_in.set_seq = kind == KIND_LEFT_RIGHT ? slice.seq - 1'b1 : slice.seq;
  end

  // Check stage
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      check_valid <= 1'b0;
    end else if (rec_pop) begin
      check_valid <= 1'b1;
    end else if (check_drop || check_move) begin
      check_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rec_pop) begin
      check <= check_in;
    end
  end

  // Set tracking
  // We keep the first addresses of the tracked and the next slice as bounds
  // on the record position (bound = first + 480 - own first), so the step a
  // record needs is a short compare at the pin buffer's head. It is
  // registered with the record and worked out again when a table read
  // returns, which keeps the compare off the path to the credits.
  function automatic logic before_bound(input logic [COORD_W-1:0] pos, input logic [MB_W:0] bound);
    return !bound[MB_W] && MB_W'(pos) < bound[MB_W-1:0];
  endfunction

  // The tracker only moves one way for a record, and never past slice 0 or
  // onto the own slice, so a picture stored with gaps cannot keep it going.
  assign step_back_in = before_bound(rec_head[266:258], back_bound) && track_num != '0;
  assign step_forward_in = !before_bound(rec_head[266:258], forward_bound)
    && 7'(track_num) + 7'd1 < 7'(slice.tidx[5:0]);
  assign table_ahead = above_mb < table_first_mb;

  always_ff @(posedge clk) begin
    if (rec_pop) begin
      step_back <= step_back_in;
      step_forward <= step_forward_in;
    end else if (table_valid) begin
      step_back <= track_back && table_ahead && track_num != 6'd1;
      step_forward <= !track_back && !table_ahead && 7'(track_num) + 7'd2 < 7'(slice.tidx[5:0]);
    end
  end

  assign check_tracked = check.kind != KIND_TOP_LOWER || (!table_request && !step_back && !step_forward);
  assign track_wanted = check_valid && check.legal && !check_duplicate && check.kind == KIND_TOP_LOWER
    && !table_request && (step_back || step_forward);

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
  assign table_bound = (MB_W + 1)'(table_first_mb) - slice.above_first;

  always_ff @(posedge clk) begin
    if (assign_valid) begin
      track_num <= assign_info.tidx[5:0];
      track_seq <= assign_info.seq;
      back_bound <= (MB_W + 1)'(MB_COLS);
    end else if (table_valid && track_back) begin
      track_num <= track_num - 1'b1;
      track_seq <= track_seq - 1'b1;
      back_bound <= table_bound;
      forward_bound <= back_bound;
    end else if (table_valid) begin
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
  assign check_duplicate = kind_seen[check.kind]
    && (check.kind[1] || check.pos <= kind_last_pos[check.kind[0]]);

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
  // A query is checked here, so that its valid toward the map is a register.
  // The slice check of a completion is left to the head, off the input path.
  always_comb begin
    logic [1:0] kind;

    kind = evt_data[1:0];
    evt_in.x = evt_data[10:2];
    evt_in.y = evt_data[19:11];
    evt_in.query = core_holds && kind == EVT_QUERY && evt_in.x <= LAST_COL && evt_in.y <= LAST_ROW;
    evt_in.complete = core_holds && kind == EVT_COMPLETE;
    evt_in.done = core_holds && kind == EVT_DONE;
  end

  // Event pin buffer
  // The pop enters evt_ready last, since it waits for the map's ready.
  assign evt_push = evt_valid && evt_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      evt_head_valid <= 1'b0;
      evt_spare_valid <= 1'b0;
      evt_ready <= 1'b0;
    end else begin
      evt_head_valid <= evt_spare_valid || evt_push || (evt_head_valid && !evt_pop);
      evt_spare_valid <= (evt_spare_valid || (evt_push && evt_head_valid)) && !evt_pop;
      evt_ready <= evt_pop || !(evt_spare_valid || (evt_push && evt_head_valid));
    end
  end

  always_ff @(posedge clk) begin
    if (evt_pop && evt_spare_valid) begin
      evt_head <= evt_spare;
    end else if (evt_push && (!evt_head_valid || evt_pop)) begin
      evt_head <= evt_in;
    end
    if (evt_push && evt_head_valid && !evt_pop) begin
      evt_spare <= evt_in;
    end
  end

  // Head of the buffer
  // A query goes to the map at once. A completion moves into the completion
  // register when that is free or being taken in this cycle.
  assign evt_in_slice = evt_head.x <= LAST_COL
    && (evt_head.y > slice.first_y || (evt_head.y == slice.first_y && evt_head.x >= slice.first_x))
    && (evt_head.y < slice.last_y || (evt_head.y == slice.last_y && evt_head.x <= slice.last_x));

  assign query_valid = evt_head_valid && evt_head.query;
  assign evt_complete = evt_head_valid && evt_head.complete && evt_in_slice;
  assign evt_done = evt_head_valid && evt_head.done;
  assign evt_bad = evt_head_valid && !evt_head.query && !evt_complete && !evt_head.done;
  assign complete_load = evt_complete && (!complete_valid || complete_ready);
  assign evt_pop = (query_valid && query_ready) || complete_load || evt_done || evt_bad;

  assign query_data.query = 1'b1;
  assign query_data.x = evt_head.x;
  assign query_data.y = evt_head.y;
  assign query_data.first_x = slice.first_x;
  assign query_data.first_y = slice.first_y;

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
      complete_x <= evt_head.x;
      complete_y <= evt_head.y;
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
