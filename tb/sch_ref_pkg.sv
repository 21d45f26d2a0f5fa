// Transaction-level reference model of SCH, driven by the traffic the bench sends
package sch_ref_pkg;

  timeunit 1ns;
  timeprecision 1ps;

  // Picture geometry
  localparam int COLUMNS = 480;
  localparam int ROWS = 270;
  localparam int MACROBLOCKS = 129600;
  localparam int LAST_ROW_START = 129120;
  localparam int CORES = 8;
  localparam int MAX_SLICES = 64;

  // Query answer, from the transfer cycle (cycle 0) to the cycle with rsp_valid high
  localparam int QUERY_LATENCY = 6;

  // The interface gives no bound under contention, so a query unanswered this
  // long is taken as lost
  localparam int QUERY_LOST_CYCLES = 256;

  // Map bank timing. Another query captured this close before a query can
  // meet it at the bank. A completion's updates are taken as written after
  // UPDATE_SETTLE_CYCLES, plus QUERY_HOLD_CYCLES for every query at their
  // banks or at those of the same port's completions just before, since a
  // query can take a bank's cycle ahead of an update. That estimate is cut
  // at UPDATE_SEEN_LIMIT, the interface's bound.
  localparam int QUERY_MEET_CYCLES = 8;
  localparam int UPDATE_SETTLE_CYCLES = 16;
  localparam int QUERY_HOLD_CYCLES = 2;
  localparam int MAP_BANKS = 16;

  // Offsets from a completion's transfer to the first query transfer that
  // must see it: its first update and all four without contention, all four
  // at worst with nothing of its own core waiting ahead of it, and what each
  // earlier completion of the core still waiting in the port adds
  localparam int UPDATE_SEEN_FIRST = 3;
  localparam int UPDATE_SEEN_ALONE = 6;
  localparam int UPDATE_SEEN_WORST = 102;
  localparam int UPDATE_SEEN_EARLIER = 100;
  localparam int UPDATE_SEEN_LIMIT = UPDATE_SEEN_WORST + 3 * UPDATE_SEEN_EARLIER;

  // Sets the store tracks from the oldest open one, and the first of them
  // that a record of any slice may enter
  localparam int TRACKED_SETS = 16;
  localparam int ADMITTED_SETS = 8;
  localparam int PLANES = 4;

  // Margin for a finished core to be reported idle to the dispatcher
  localparam int IDLE_MARGIN = 64;

  localparam int MAP_CLEAR_CYCLES = 256;

  // Error bits
  localparam int ERR_RECORD = 0;
  localparam int ERR_DUPLICATE = 1;
  localparam int ERR_STALE = 2;
  localparam int ERR_EVENT = 3;
  localparam int ERR_DESCRIPTOR = 4;

  // Record kinds
  localparam int KIND_LOWER = 0;
  localparam int KIND_UPPER = 1;
  localparam int KIND_RIGHT = 2;
  localparam int KIND_LEFT = 3;

  // Event kinds
  localparam int EVT_COMPLETE = 0;
  localparam int EVT_QUERY = 1;
  localparam int EVT_DONE = 2;
  localparam int EVT_RESERVED = 3;

  // Ring registers
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_OCCUPANCY = 8'h03;
  localparam logic [7:0] REG_ERRORS = 8'h04;
  localparam logic [7:0] REG_OLDEST = 8'h05;
  localparam logic [7:0] REG_PICTURES = 8'h06;

  // Record outcomes as the model sees them
  typedef enum int {
    REC_WRITE,
    REC_PAIR,
    REC_REPLACE,
    REC_BAD,
    REC_EARLY,
    REC_DUPLICATE,
    REC_CLOSED,
    REC_WAIT
  } outcome_e;

  int failures = 0;
  int max_messages = 40;

  function automatic void fail(string message);
    failures++;
    if (failures <= max_messages)
      $display("MISMATCH %0.3f ns: %s", $realtime, message);
    if (failures == max_messages)
      $display("MISMATCH further messages suppressed");
  endfunction

  function automatic int mb_x(int m);
    return m % COLUMNS;
  endfunction

  function automatic int mb_y(int m);
    return m / COLUMNS;
  endfunction

  function automatic int min_int(int a, int b);
    return a < b ? a : b;
  endfunction

  // Link words

  function automatic logic [127:0] make_descriptor(int first, int count, bit last,
                                                   logic [7:0] picture_id, logic [63:0] params);
    logic [127:0] word;
    word = '0;
    word[16:0] = first[16:0];
    word[33:17] = count[16:0];
    word[34] = last;
    word[55:48] = picture_id;
    word[127:64] = params;
    return word;
  endfunction

  function automatic logic [31:0] make_event(int kind, int x, int y);
    logic [31:0] word;
    word = '0;
    word[1:0] = kind[1:0];
    word[10:2] = x[8:0];
    word[19:11] = y[8:0];
    return word;
  endfunction

  function automatic logic [271:0] make_record(int kind, int pos, logic [255:0] payload);
    logic [271:0] word;
    word = '0;
    word[255:0] = payload;
    word[257:256] = kind[1:0];
    word[266:258] = pos[8:0];
    return word;
  endfunction

  function automatic logic [47:0] make_frame(bit response, bit write, int hop,
                                             logic [7:0] address, logic [31:0] data);
    return {response, write, hop[5:0], address, data};
  endfunction

  // Record payloads

  localparam int REFERENCE_LOW = 18;
  localparam int REFERENCE_W = 3;
  localparam int REFERENCE_UNUSED = 7;
  localparam int VECTOR_LOW = 32;
  localparam int VECTOR_W = 16;

  function automatic logic [255:0] set_reference(logic [255:0] word, int partition, int list, int picture);
    word[REFERENCE_LOW + REFERENCE_W*(2*partition + list) +: REFERENCE_W] = REFERENCE_W'(picture);
    return word;
  endfunction

  function automatic int reference_of(logic [255:0] word, int partition, int list);
    return int'(word[REFERENCE_LOW + REFERENCE_W*(2*partition + list) +: REFERENCE_W]);
  endfunction

  // Vector slot s of 8x8 partition p: horizontal, then vertical component
  function automatic logic [255:0] set_slot(logic [255:0] word, int partition, int slot, int horizontal, int vertical);
    word[VECTOR_LOW + VECTOR_W*(4*partition + 2*slot) +: VECTOR_W] = VECTOR_W'(horizontal);
    word[VECTOR_LOW + VECTOR_W*(4*partition + 2*slot + 1) +: VECTOR_W] = VECTOR_W'(vertical);
    return word;
  endfunction

  // The slot that holds block b's vector of list l: with both lists used,
  // slot l serves both blocks of the partition; with one list, slot b % 2
  // holds the block's vector of that list
  function automatic int slot_of(logic [255:0] word, int block, int list);
    int partition = block / 2;
    if (reference_of(word, partition, 0) != REFERENCE_UNUSED && reference_of(word, partition, 1) != REFERENCE_UNUSED)
      return list;
    return block % 2;
  endfunction

  function automatic int vector_of(logic [255:0] word, int block, int list, int component);
    return int'($signed(word[VECTOR_LOW + VECTOR_W*(4*(block / 2) + 2*slot_of(word, block, list) + component) +: VECTOR_W]));
  endfunction

  // Block b's vector of list l, once the references are set; a list that the
  // partition does not use carries no vector
  function automatic logic [255:0] set_vector(logic [255:0] word, int block, int list, int horizontal, int vertical);
    if (reference_of(word, block / 2, list) == REFERENCE_UNUSED) return word;
    return set_slot(word, block / 2, slot_of(word, block, list), horizontal, vertical);
  endfunction

  // References come from a small set and vectors from a narrow range, so
  // that both sides of every strength rule are met often; now and then a
  // vector takes an end of the 16-bit range to catch a wrap in the difference.
  function automatic int random_vector();
    int pick;
    pick = $urandom_range(0, 31);
    if (pick == 0) return 32767;
    if (pick == 1) return -32768;
    return $signed($urandom_range(0, 12)) - 6;
  endfunction

  function automatic int random_reference();
    int pick;
    pick = $urandom_range(0, 7);
    if (pick < 3) return REFERENCE_UNUSED;
    if (pick < 6) return 0;
    return $urandom_range(1, 3);
  endfunction

  function automatic logic [255:0] random_payload();
    logic [255:0] word;
    for (int i = 0; i < 8; i++)
      word[32*i +: 32] = $urandom;
    word[3:0] = ($urandom_range(0, 3) == 0) ? 4'($urandom) : 4'h0;
    word[4] = $urandom_range(0, 9) == 0;
    for (int r = 0; r < 4; r++)
      word = set_reference(word, r / 2, r % 2, random_reference());
    for (int v = 0; v < 4; v++)
      word = set_slot(word, v / 2, v % 2, random_vector(), random_vector());
    return word;
  endfunction

  // Boundary strength and task word

  // Block b's vectors of list list_p in p and list_q in q, 4 quarter samples or more apart
  function automatic bit vectors_apart(logic [255:0] p, logic [255:0] q, int b, int list_p, int list_q);
    for (int c = 0; c < 2; c++) begin
      int vp = vector_of(p, b, list_p, c);
      int vq = vector_of(q, b, list_q, c);
      if (vp - vq >= 4 || vq - vp >= 4) return 1;
    end
    return 0;
  endfunction

  // ITU-T H.264, clause 8.7.2.1, for frame macroblocks: pictures are the
  // same whichever list names them, and the vectors of the same picture are
  // compared
  function automatic logic [2:0] block_strength(logic [255:0] p, logic [255:0] q, int b);
    int partition = b / 2;
    int p0 = reference_of(p, partition, 0);
    int p1 = reference_of(p, partition, 1);
    int q0 = reference_of(q, partition, 0);
    int q1 = reference_of(q, partition, 1);
    int vectors_p = int'(p0 != REFERENCE_UNUSED) + int'(p1 != REFERENCE_UNUSED);
    int vectors_q = int'(q0 != REFERENCE_UNUSED) + int'(q1 != REFERENCE_UNUSED);
    int list_p;
    int list_q;
    if (p[4] || q[4]) return 3'd4;
    if (p[b] || q[b]) return 3'd2;
    if (vectors_p != vectors_q) return 3'd1;
    if (vectors_p == 0) return 3'd0;

    // one vector each
    if (vectors_p == 1) begin
      list_p = p0 != REFERENCE_UNUSED ? 0 : 1;
      list_q = q0 != REFERENCE_UNUSED ? 0 : 1;
      if (reference_of(p, partition, list_p) != reference_of(q, partition, list_q)) return 3'd1;
      return 3'(vectors_apart(p, q, b, list_p, list_q));
    end

    // two vectors each
    if (!((p0 == q0 && p1 == q1) || (p0 == q1 && p1 == q0))) return 3'd1;
    if (p0 != p1) begin
      if (p0 == q0) return 3'(vectors_apart(p, q, b, 0, 0) || vectors_apart(p, q, b, 1, 1));
      return 3'(vectors_apart(p, q, b, 0, 1) || vectors_apart(p, q, b, 1, 0));
    end
    return 3'((vectors_apart(p, q, b, 0, 0) || vectors_apart(p, q, b, 1, 1)) &&
              (vectors_apart(p, q, b, 0, 1) || vectors_apart(p, q, b, 1, 0)));
  endfunction

  function automatic logic [95:0] task_word(int q_mb, bit left_edge, logic [255:0] p, logic [255:0] q,
                                            int p_tidx, int q_tidx);
    logic [95:0] word;
    word = '0;
    word[8:0] = 9'(mb_x(q_mb));
    word[17:9] = 9'(mb_y(q_mb));
    word[18] = left_edge;
    for (int b = 0; b < 4; b++)
      word[19 + 3*b +: 3] = block_strength(p, q, b);
    word[36:31] = p[10:5];
    word[42:37] = q[10:5];
    word[49:43] = 7'(q_tidx);
    word[56:50] = 7'(p_tidx);
    return word;
  endfunction

  function automatic string task_text(logic [95:0] word);
    return $sformatf("(%0d,%0d) %s bs %0d%0d%0d%0d qp %0d/%0d tidx q %0d p %0d", word[8:0], word[17:9],
                     word[18] ? "left" : "top", word[21:19], word[24:22], word[27:25], word[30:28],
                     word[36:31], word[42:37], word[49:43], word[56:50]);
  endfunction

  // Model state

  typedef struct {
    int first;
    int count;
    int last_mb;
    bit last;
    int k;
    int picture;
    int number;
    int seq;
    int slot;
    int tidx;
    logic [7:0] picture_id;
    logic [63:0] params;
    bit bad;
    longint accept_cycle;
    int set_expected;
    int set_paired;
    int set_held;
    bit set_closed;
    bit assigned;
    int core;
    longint assign_cycle;
    bit done;
    longint done_cycle;
    int records;
    int unresolved;
    longint evidence_cycle;
    int last_lower;
    int last_upper;
    bit right_seen;
    bit left_seen;
    int duplicates;
    int early;
    int waiting;
    int replaced;
  } slice_t;

  typedef struct {
    int slices[$];
    bit complete;
    bit released;
    longint release_cycle;
    int slot;
  } picture_t;

  // A slot of the store and the half it holds
  typedef struct {
    bit upper;
    logic [255:0] data;
    int slice;
    int owner;
  } half_t;

  // A record past the port's checks that waits at its queue head, or behind it
  typedef struct {
    int slice;
    logic [271:0] word;
  } waiting_t;

  typedef struct {
    logic [95:0] word;
    int p_slice;
    int q_slice;
    longint cycle;
  } task_t;

  typedef struct {
    int x;
    int y;
    longint cycle;
    logic [3:0] recon;
    logic [3:0] certain;
    logic [3:0] in_slice;
  } query_t;

  typedef struct {
    int kind;
    int pos;
    int m;
  } record_place_t;

  class sch_model;

    slice_t slices[$];
    picture_t pictures[$];
    half_t halves[longint];
    waiting_t waiting[CORES][$];
    task_t expected[longint][$];
    query_t queries[CORES][$];
    longint completions[int];
    int completion_core[int];
    longint query_log[$];
    int query_bank_log[$];
    int query_core_log[$];
    longint update_log[$];
    int update_core_log[$];
    logic [MAP_BANKS-1:0] update_bank_log[$];

    int core_slice[CORES];
    int offered_slice[CORES];
    int last_slice[CORES];
    int next_assign;
    int map_picture;
    logic [4:0] errors;
    int occupancy;
    int released;
    int tasks_expected;
    int tasks_seen;
    int answers;
    int answers_uncontended;
    int latency_worst;
    longint reset_end_cycle;

    function new();
      reset(0);
    endfunction

    // Core-domain reset: every slice, set, record, task and map bit is lost
    function void reset(longint cycle);
      slices.delete();
      pictures.delete();
      halves.delete();
      expected.delete();
      for (int n = 0; n < CORES; n++) begin
        queries[n].delete();
        waiting[n].delete();
        core_slice[n] = -1;
        offered_slice[n] = -1;
        last_slice[n] = -1;
      end
      completions.delete();
      completion_core.delete();
      query_log.delete();
      query_bank_log.delete();
      query_core_log.delete();
      update_log.delete();
      update_core_log.delete();
      update_bank_log.delete();
      next_assign = 0;
      map_picture = -1;
      errors = '0;
      occupancy = 0;
      released = 0;
      tasks_expected = 0;
      tasks_seen = 0;
      answers = 0;
      answers_uncontended = 0;
      latency_worst = 0;
      reset_end_cycle = cycle;
    endfunction

    function void clear_errors();
      errors = '0;
    endfunction

    // Slice geometry

    function int find_slice(int picture, int m);
      foreach (pictures[picture].slices[i]) begin
        int g = pictures[picture].slices[i];
        if (m >= slices[g].first && m <= slices[g].last_mb) return g;
      end
      return -1;
    endfunction

    function bit record_legal(int g, int kind, int pos);
      slice_t s = slices[g];
      case (kind)
        KIND_LOWER: return pos < s.k && s.first + pos >= COLUMNS;
        KIND_UPPER: return pos < s.k && s.last_mb - s.k + 1 + pos < LAST_ROW_START;
        KIND_RIGHT: return pos == 0 && s.first % COLUMNS != 0;
        default: return pos == 0 && !s.last && (s.last_mb + 1) % COLUMNS != 0;
      endcase
    endfunction

    function int record_mb(int g, int kind, int pos);
      case (kind)
        KIND_LOWER: return slices[g].first + pos;
        KIND_UPPER: return slices[g].last_mb - slices[g].k + 1 + pos;
        KIND_RIGHT: return slices[g].first;
        default: return slices[g].last_mb;
      endcase
    endfunction

    // Every legal record of a slice; grouped by kind unless interleaved
    function void slice_records(int g, bit interleave, ref record_place_t places[$]);
      record_place_t place;
      record_place_t lower[$];
      record_place_t upper[$];
      places.delete();
      for (int pos = 0; pos < slices[g].k; pos++) begin
        if (record_legal(g, KIND_LOWER, pos)) begin
          place = '{KIND_LOWER, pos, record_mb(g, KIND_LOWER, pos)};
          lower.push_back(place);
        end
        if (record_legal(g, KIND_UPPER, pos)) begin
          place = '{KIND_UPPER, pos, record_mb(g, KIND_UPPER, pos)};
          upper.push_back(place);
        end
      end
      if (record_legal(g, KIND_RIGHT, 0)) begin
        place = '{KIND_RIGHT, 0, slices[g].first};
        places.push_back(place);
      end
      if (!interleave) begin
        foreach (lower[i]) places.push_back(lower[i]);
        foreach (upper[i]) places.push_back(upper[i]);
      end else begin
        int i = 0;
        int j = 0;
        while (i < lower.size() || j < upper.size()) begin
          if (j >= upper.size() || (i < lower.size() && lower[i].m <= upper[j].m)) begin
            places.push_back(lower[i]);
            i++;
          end else begin
            places.push_back(upper[j]);
            j++;
          end
        end
      end
      if (record_legal(g, KIND_LEFT, 0)) begin
        place = '{KIND_LEFT, 0, slices[g].last_mb};
        places.push_back(place);
      end
    endfunction

    function int set_size(int g);
      int edges = 0;
      if (slices[g].last) return 0;
      for (int m = slices[g].last_mb - slices[g].k + 1; m <= slices[g].last_mb; m++)
        if (m + COLUMNS < MACROBLOCKS) edges++;
      if ((slices[g].last_mb + 1) % COLUMNS != 0) edges++;
      return edges;
    endfunction

    // Descriptors

    function void descriptor(logic [127:0] word, longint cycle);
      slice_t s;
      int picture;
      int expected_first;
      if (pictures.size() == 0 || pictures[$].complete) begin
        picture_t p;
        p.complete = 0;
        p.released = 0;
        p.release_cycle = 0;
        p.slot = pictures.size() % 2;
        pictures.push_back(p);
        if (pictures.size() > 2 && !pictures[pictures.size() - 3].released)
          fail($sformatf("descriptor of picture %0d accepted while picture %0d still holds slot %0d",
                         pictures.size() - 1, pictures.size() - 3, p.slot));
      end
      picture = pictures.size() - 1;
      if (pictures[picture].slices.size() >= MAX_SLICES) begin
        errors[ERR_DESCRIPTOR] = 1;
        return;
      end
      s = '{default: 0};
      s.first = int'(word[16:0]);
      s.count = int'(word[33:17]);
      s.last = word[34];
      s.picture_id = word[55:48];
      s.params = word[127:64];
      s.last_mb = s.first + s.count - 1;
      s.k = min_int(COLUMNS, s.count);
      s.picture = picture;
      s.number = pictures[picture].slices.size();
      s.seq = slices.size() % 256;
      s.slot = pictures[picture].slot;
      s.tidx = s.slot * 64 + s.number;
      s.accept_cycle = cycle;
      s.core = -1;
      s.last_lower = -1;
      s.last_upper = -1;
      expected_first = s.number == 0 ? 0 : slices[$].last_mb + 1;
      if (s.first != expected_first || s.count < 1 || s.count > MACROBLOCKS ||
          s.last_mb >= MACROBLOCKS || (s.last && s.last_mb != MACROBLOCKS - 1)) begin
        s.bad = 1;
        errors[ERR_DESCRIPTOR] = 1;
      end
      slices.push_back(s);
      pictures[picture].slices.push_back(slices.size() - 1);
      if (s.last) pictures[picture].complete = 1;
      slices[$].set_expected = s.bad ? -1 : set_size(slices.size() - 1);
      if (slices[$].set_expected == 0) close_set(slices.size() - 1, cycle);
    endfunction

    // Assignments

    function bit certainly_idle(int n, longint cycle);
      int g;
      if (core_slice[n] >= 0 || offered_slice[n] >= 0) return 0;
      g = last_slice[n];
      if (g < 0) return 1;
      if (slices[g].unresolved != 0 || waiting[n].size() != 0) return 0;
      return cycle > slices[g].done_cycle + IDLE_MARGIN && cycle > slices[g].evidence_cycle + IDLE_MARGIN;
    endfunction

    function int assignment(int n, logic [127:0] word, longint cycle);
      logic [127:0] want;
      int g;
      int previous;
      longint finished;
      if (next_assign >= slices.size()) begin
        fail($sformatf("core %0d: assignment %h with no descriptor waiting", n, word));
        return -1;
      end
      g = next_assign;
      want = '0;
      want[16:0] = slices[g].first[16:0];
      want[33:17] = slices[g].count[16:0];
      want[34] = slices[g].last;
      want[41:35] = slices[g].tidx[6:0];
      want[55:48] = slices[g].picture_id;
      want[127:64] = slices[g].params;
      if (word !== want)
        fail($sformatf("core %0d: assignment %h, expected slice %0d of picture %0d as %h",
                       n, word, slices[g].number, slices[g].picture, want));
      if (core_slice[n] >= 0 || offered_slice[n] >= 0)
        fail($sformatf("core %0d: given slice %0d while it holds slice %0d", n, g,
                       core_slice[n] >= 0 ? core_slice[n] : offered_slice[n]));
      else if (waiting[n].size() != 0)
        fail($sformatf("core %0d: given slice %0d while %0d records of slice %0d still wait at its port", n, g,
                       waiting[n].size(), waiting[n][0].slice));
      for (int lower = 0; lower < n; lower++)
        if (certainly_idle(lower, cycle))
          fail($sformatf("slice %0d went to core %0d while core %0d was idle", g, n, lower));
      if (cycle < reset_end_cycle + MAP_CLEAR_CYCLES)
        fail($sformatf("core %0d: assignment in cycle %0d, before the map clear after the reset in cycle %0d",
                       n, cycle, reset_end_cycle));
      if (slices[g].number == 0 && slices[g].picture > 0) begin
        previous = slices[g].picture - 1;
        finished = 0;
        foreach (pictures[previous].slices[i]) begin
          int h = pictures[previous].slices[i];
          if (!slice_finished(h))
            fail($sformatf("picture %0d starts while slice %0d of picture %0d is not finished",
                           slices[g].picture, slices[h].number, previous));
          else if (slices[h].done_cycle > finished)
            finished = slices[h].done_cycle;
        end
        if (!pictures[previous].complete)
          fail($sformatf("picture %0d starts before picture %0d has its last slice", slices[g].picture, previous));
        if (cycle < finished + MAP_CLEAR_CYCLES)
          fail($sformatf("picture %0d starts in cycle %0d, less than a map clear after cycle %0d",
                         slices[g].picture, cycle, finished));
      end
      if (slices[g].picture != map_picture) begin
        completions.delete();
        completion_core.delete();
        map_picture = slices[g].picture;
      end
      slices[g].assigned = 1;
      slices[g].core = n;
      slices[g].assign_cycle = cycle;
      offered_slice[n] = g;
      next_assign++;
      return g;
    endfunction

    // The core holds its slice from the assignment handshake, which may
    // come later than the offer when the core stalls asg_ready
    function int assignment_taken(int n);
      int g = offered_slice[n];
      offered_slice[n] = -1;
      core_slice[n] = g;
      return g;
    endfunction

    // Records

    function int record_owner(int g, int kind, int pos);
      int m = record_mb(g, kind, pos);
      case (kind)
        KIND_LOWER: return find_slice(slices[g].picture, m - COLUMNS);
        KIND_RIGHT: return g - 1;
        default: return g;
      endcase
    endfunction

    // A kind 1 record comes too early while the kind 0 record of the last
    // macroblock of its slice at or before its own is still to come. That
    // macroblock has no kind 0 record when it lies in row 0.
    function bit upper_early(int g, int pos);
      int j = min_int(slices[g].count - slices[g].k + pos, slices[g].k - 1);
      if (slices[g].first + j < COLUMNS) return 0;
      return slices[g].last_lower < j;
    endfunction

    // A set's columns are those of its slice's last k macroblocks, a range
    // that may wrap past column 479
    function int set_first_column(int u);
      return mb_x(slices[u].last_mb - slices[u].k + 1);
    endfunction

    function bit columns_overlap(int a, int b);
      int first_a = set_first_column(a);
      int first_b = set_first_column(b);
      return (first_b - first_a + COLUMNS) % COLUMNS < slices[a].k ||
             (first_a - first_b + COLUMNS) % COLUMNS < slices[b].k;
    endfunction

    // Admission at the queue head. A record of a closed set, or of one older
    // than the oldest open set, goes on and is dropped at the bank.
    function bit admitted(int g, logic [271:0] word);
      int kind = int'(word[257:256]);
      int owner = record_owner(g, kind, int'(word[266:258]));
      int oldest = oldest_open_set();
      int d;
      if (owner < 0 || oldest < 0 || owner < oldest || slices[owner].set_closed) return 1;
      d = owner - oldest;
      if (d >= TRACKED_SETS) return 0;
      if (kind == KIND_RIGHT || kind == KIND_LEFT || g == oldest_unfinished()) return 1;
      if (d >= ADMITTED_SETS) return 0;
      return d < PLANES || slices[owner - PLANES].set_closed || !columns_overlap(owner - PLANES, owner);
    endfunction

    // A record as the port takes it: dropped by the port's checks, held
    // behind the queue head, or passed to the store
    function outcome_e record(int n, logic [271:0] word, longint cycle);
      int g = core_slice[n];
      int kind = int'(word[257:256]);
      int pos = int'(word[266:258]);
      waiting_t entry;
      outcome_e outcome;
      // A slice stored from a bad descriptor is judged as it was stored
      if (g < 0 || word[271:267] != 0 || !record_legal(g, kind, pos)) begin
        errors[ERR_RECORD] = 1;
        return REC_BAD;
      end
      if (kind == KIND_UPPER && upper_early(g, pos)) begin
        slices[g].early++;
        errors[ERR_RECORD] = 1;
        return REC_EARLY;
      end
      if (port_duplicate(g, kind, pos)) begin
        slices[g].duplicates++;
        errors[ERR_DUPLICATE] = 1;
        return REC_DUPLICATE;
      end
      slices[g].records++;
      if (waiting[n].size() != 0 || !admitted(g, word)) begin
        entry.slice = g;
        entry.word = word;
        waiting[n].push_back(entry);
        slices[g].waiting++;
        return REC_WAIT;
      end
      outcome = store(g, word, cycle);
      admit_waiting(cycle);
      return outcome;
    endfunction

    // Lets waiting records into the store in each port's order, for as long
    // as one of them moves
    function void admit_waiting(longint cycle);
      bit moved = 1;
      while (moved) begin
        moved = 0;
        for (int n = 0; n < CORES; n++)
          while (waiting[n].size() != 0 && admitted(waiting[n][0].slice, waiting[n][0].word)) begin
            waiting_t entry = waiting[n].pop_front();
            slices[entry.slice].waiting--;
            void'(store(entry.slice, entry.word, cycle));
            moved = 1;
          end
      end
      check_release(cycle);
    endfunction

    function int records_waiting();
      int count = 0;
      for (int n = 0; n < CORES; n++) count += waiting[n].size();
      return count;
    endfunction

    // A top edge's slot is its lower macroblock's column in its set's plane,
    // a left edge's the table index of its right-hand slice
    function longint slot_key(int g, int kind, int owner, int q);
      if (kind == KIND_RIGHT || kind == KIND_LEFT)
        return (longint'(1) << 20) | longint'(slices[g].tidx + (kind == KIND_LEFT));
      return longint'((slices[owner].seq % PLANES) * COLUMNS + mb_x(q));
    endfunction

    // A record at its bank
    function outcome_e store(int g, logic [271:0] word, longint cycle);
      int kind = int'(word[257:256]);
      int pos = int'(word[266:258]);
      int m = record_mb(g, kind, pos);
      int owner = record_owner(g, kind, pos);
      bit upper = kind == KIND_UPPER || kind == KIND_LEFT;
      bit left_edge = kind == KIND_RIGHT || kind == KIND_LEFT;
      int q = kind == KIND_UPPER ? m + COLUMNS : kind == KIND_LEFT ? m + 1 : m;
      longint key;
      half_t h;
      if (owner < 0 || slices[owner].set_closed) begin
        errors[ERR_DUPLICATE] = 1;
        return REC_CLOSED;
      end
      key = slot_key(g, kind, owner, q);
      h.upper = upper;
      h.data = word[255:0];
      h.slice = g;
      h.owner = owner;
      if (!halves.exists(key)) begin
        halves[key] = h;
        occupancy++;
        slices[owner].set_held++;
        slices[g].unresolved++;
        return REC_WRITE;
      end

      // a half of another set that shares the plane is replaced, and stays counted
      if (halves[key].owner != owner) begin
        slices[halves[key].owner].set_held--;
        slices[halves[key].owner].replaced++;
        slices[halves[key].slice].unresolved--;
        halves[key] = h;
        slices[owner].set_held++;
        slices[g].unresolved++;
        errors[ERR_STALE] = 1;
        return REC_REPLACE;
      end
      if (halves[key].upper == upper) begin
        errors[ERR_DUPLICATE] = 1;
        return REC_DUPLICATE;
      end
      begin
        task_t t;
        longint task_key;
        half_t other = halves[key];
        int p_slice = upper ? g : other.slice;
        int q_slice = upper ? other.slice : g;
        logic [255:0] p_data = upper ? word[255:0] : other.data;
        logic [255:0] q_data = upper ? other.data : word[255:0];
        t.word = task_word(q, left_edge, p_data, q_data, slices[p_slice].tidx, slices[q_slice].tidx);
        t.p_slice = p_slice;
        t.q_slice = q_slice;
        t.cycle = cycle;
        task_key = (longint'(slices[g].slot) << 18) | (longint'(left_edge) << 17) | longint'(q);
        expected[task_key].push_back(t);
        tasks_expected++;
        halves.delete(key);
        occupancy--;
        slices[owner].set_held--;
        slices[owner].set_paired++;
        slices[g].unresolved++;
        if (slices[owner].set_paired == slices[owner].set_expected) close_set(owner, cycle);
      end
      return REC_PAIR;
    endfunction

    // Per-kind order at the port: a position not above the last of its kind,
    // or a second left-edge record of either side
    function bit port_duplicate(int g, int kind, int pos);
      case (kind)
        KIND_LOWER: begin
          if (pos <= slices[g].last_lower) return 1;
          slices[g].last_lower = pos;
        end
        KIND_UPPER: begin
          if (pos <= slices[g].last_upper) return 1;
          slices[g].last_upper = pos;
        end
        KIND_RIGHT: begin
          if (slices[g].right_seen) return 1;
          slices[g].right_seen = 1;
        end
        default: begin
          if (slices[g].left_seen) return 1;
          slices[g].left_seen = 1;
        end
      endcase
      return 0;
    endfunction

    function void close_set(int g, longint cycle);
      slices[g].set_closed = 1;
      if (slices[g].set_held != 0) errors[ERR_STALE] = 1;
      check_release(cycle);
    endfunction

    // A slice is finished once its done event is in and none of its records waits
    function bit slice_finished(int g);
      return slices[g].done && slices[g].waiting == 0;
    endfunction

    function bit picture_finished(int p);
      if (!pictures[p].complete) return 0;
      foreach (pictures[p].slices[i]) begin
        int g = pictures[p].slices[i];
        if (!slice_finished(g) || !slices[g].set_closed) return 0;
      end
      return 1;
    endfunction

    // Pictures release in order
    function void check_release(longint cycle);
      foreach (pictures[p]) begin
        if (pictures[p].released) continue;
        if (!picture_finished(p)) return;
        pictures[p].released = 1;
        pictures[p].release_cycle = cycle;
        released++;
      end
    endfunction

    // Tasks

    function void task_out(logic [95:0] word, longint cycle);
      longint key;
      int found;
      int oldest;
      key = (longint'(word[49]) << 18) | (longint'(word[18]) << 17) |
            longint'(int'(word[17:9]) * COLUMNS + int'(word[8:0]));
      tasks_seen++;
      if (word[95:57] != 0)
        fail($sformatf("task %h has bits 95:57 set", word));
      if (word[8:0] >= COLUMNS || word[17:9] >= ROWS || !expected.exists(key) || expected[key].size() == 0) begin
        fail($sformatf("task not expected: %s", task_text(word)));
        return;
      end
      found = -1;
      foreach (expected[key][i])
        if (expected[key][i].word == word && found < 0) found = i;
      if (found < 0) begin
        fail($sformatf("task %s, expected %s", task_text(word), task_text(expected[key][0].word)));
        found = 0;
      end
      oldest = oldest_open_set();
      if (oldest >= 0 && expected[key][found].p_slice >= oldest + TRACKED_SETS)
        fail($sformatf("task %s of set %0d left while set %0d was still open, %0d sets back",
                       task_text(word), expected[key][found].p_slice, oldest, TRACKED_SETS));
      resolve(expected[key][found].p_slice, cycle);
      resolve(expected[key][found].q_slice, cycle);
      expected[key].delete(found);
      if (expected[key].size() == 0) expected.delete(key);
    endfunction

    function void resolve(int g, longint cycle);
      slices[g].unresolved--;
      if (cycle > slices[g].evidence_cycle) slices[g].evidence_cycle = cycle;
    endfunction

    function int set_tasks_pending(int owner);
      int count = 0;
      foreach (expected[key])
        foreach (expected[key][i])
          if (expected[key][i].p_slice == owner) count++;
      return count;
    endfunction

    function int tasks_pending();
      return tasks_expected - tasks_seen;
    endfunction

    function void report_missing_tasks();
      int shown = 0;
      foreach (expected[key]) begin
        foreach (expected[key][i]) begin
          if (shown < 8)
            fail($sformatf("task never sent: %s", task_text(expected[key][i].word)));
          shown++;
        end
      end
      if (shown > 8) fail($sformatf("%0d tasks never sent in all", shown));
    endfunction

    // Events

    function void event_in(int n, logic [31:0] word, longint cycle);
      int kind = int'(word[1:0]);
      int x = int'(word[10:2]);
      int y = int'(word[19:11]);
      int m = y * COLUMNS + x;
      int g = core_slice[n];
      bit outside = x >= COLUMNS || y >= ROWS;
      if (kind == EVT_RESERVED || g < 0) begin
        errors[ERR_EVENT] = 1;
        return;
      end
      case (kind)
        EVT_DONE: begin
          slices[g].done = 1;
          slices[g].done_cycle = cycle;
          last_slice[n] = g;
          core_slice[n] = -1;
          admit_waiting(cycle);
        end
        EVT_COMPLETE: begin
          if (outside || m < slices[g].first || m > slices[g].last_mb)
            errors[ERR_EVENT] = 1;
          else begin
            if (!completions.exists(m)) begin
              completions[m] = cycle;
              completion_core[m] = n;
            end
            log_update(n, x, cycle);
          end
        end
        default: begin
          if (outside) errors[ERR_EVENT] = 1;
          else add_query(n, g, x, y, cycle);
        end
      endcase
    endfunction

    // Neighbour order: left, upper-left, upper, upper-right
    function void add_query(int n, int g, int x, int y, longint cycle);
      query_t q;
      int dx[4] = '{-1, -1, 0, 1};
      int dy[4] = '{0, -1, -1, -1};
      q.x = x;
      q.y = y;
      q.cycle = cycle;
      for (int b = 0; b < 4; b++) begin
        int nx = x + dx[b];
        int ny = y + dy[b];
        int nm = ny * COLUMNS + nx;
        q.recon[b] = 0;
        q.certain[b] = 1;
        q.in_slice[b] = 0;
        if (nx < 0 || nx >= COLUMNS || ny < 0) continue;
        q.in_slice[b] = nm >= slices[g].first;
        if (completions.exists(nm) && completions[nm] < cycle) begin
          if (update_settled(completion_core[nm], update_banks(mb_x(nm)), completions[nm], cycle)) q.recon[b] = 1;
          else q.certain[b] = 0;
        end
      end
      queries[n].push_back(q);
      query_log.push_back(cycle);
      query_bank_log.push_back(x % MAP_BANKS);
      query_core_log.push_back(n);
      while (query_log.size() > 256) begin
        void'(query_log.pop_front());
        void'(query_bank_log.pop_front());
        void'(query_core_log.pop_front());
      end
    endfunction

    // A completion of (x, y) updates map banks x-1, x and x+1
    function logic [MAP_BANKS-1:0] update_banks(int x);
      logic [MAP_BANKS-1:0] banks = '0;
      banks[x % MAP_BANKS] = 1;
      if (x > 0) banks[(x - 1) % MAP_BANKS] = 1;
      if (x < COLUMNS - 1) banks[(x + 1) % MAP_BANKS] = 1;
      return banks;
    endfunction

    function void log_update(int n, int x, longint cycle);
      update_log.push_back(cycle);
      update_core_log.push_back(n);
      update_bank_log.push_back(update_banks(x));
      while (update_log.size() > 256) begin
        void'(update_log.pop_front());
        void'(update_core_log.pop_front());
        void'(update_bank_log.pop_front());
      end
    endfunction

    // Whether a completion of core n captured in cycle captured has surely
    // written its updates by cycle now
    function bit update_settled(int n, logic [MAP_BANKS-1:0] banks, longint captured, longint now);
      longint needed = UPDATE_SETTLE_CYCLES;
      if (now - captured >= UPDATE_SEEN_LIMIT) return 1;
      if (now - captured < needed) return 0;
      foreach (update_log[i])
        if (update_core_log[i] == n && update_log[i] < captured && update_log[i] + UPDATE_SETTLE_CYCLES >= captured)
          banks |= update_bank_log[i];
      foreach (query_log[i])
        if (banks[query_bank_log[i]] && query_log[i] + UPDATE_SETTLE_CYCLES >= captured && query_log[i] < now)
          needed += QUERY_HOLD_CYCLES;
      return now - captured >= needed;
    endfunction

    // Another query at the bank shortly before or with this one, or a
    // completion update to the bank that may still be waiting there
    function bit query_contended(int n, query_t q);
      int bank = q.x % MAP_BANKS;
      foreach (query_log[i]) begin
        if (query_core_log[i] == n && query_log[i] == q.cycle) continue;
        if (query_bank_log[i] == bank && query_log[i] <= q.cycle && query_log[i] + QUERY_MEET_CYCLES >= q.cycle)
          return 1;
      end
      foreach (update_log[i])
        if (update_bank_log[i][bank] && update_log[i] <= q.cycle &&
            !update_settled(update_core_log[i], update_bank_log[i], update_log[i], q.cycle))
          return 1;
      return 0;
    endfunction

    function void response(int n, logic [31:0] word, longint cycle);
      int x = int'(word[8:0]);
      int y = int'(word[17:9]);
      logic [3:0] recon = word[21:18];
      logic [3:0] avail = word[25:22];
      int found = -1;
      int latency;
      query_t q;
      foreach (queries[n][i])
        if (found < 0 && queries[n][i].x == x && queries[n][i].y == y) found = i;
      if (found < 0) begin
        fail($sformatf("core %0d: answer %h for (%0d,%0d) with no query waiting", n, word, x, y));
        return;
      end
      q = queries[n][found];
      queries[n].delete(found);

      // The bench sees a transfer at the falling edge after it, so the
      // transfer cycle is one before the logged one
      latency = int'(cycle - q.cycle) + 1;
      answers++;
      if (word[31:26] != 0)
        fail($sformatf("core %0d: answer %h has bits 31:26 set", n, word));
      if (((recon ^ q.recon) & q.certain) != 0)
        fail($sformatf("core %0d: query (%0d,%0d) from cycle %0d: reconstructed %b, expected %b (bits %b certain)",
                       n, x, y, q.cycle, recon, q.recon, q.certain));
      if (avail != (recon & q.in_slice))
        fail($sformatf("core %0d: query (%0d,%0d): available %b, expected %b (reconstructed %b, in slice %b)",
                       n, x, y, avail, recon & q.in_slice, recon, q.in_slice));
      if (latency > latency_worst) latency_worst = latency;
      if (!query_contended(n, q)) begin
        answers_uncontended++;
        if (latency != QUERY_LATENCY)
          fail($sformatf("core %0d: uncontended query (%0d,%0d) transferred in cycle %0d answered in cycle %0d, after %0d cycles, expected %0d",
                         n, x, y, q.cycle - 1, cycle, latency, QUERY_LATENCY));
      end
      if (latency < QUERY_LATENCY)
        fail($sformatf("core %0d: query (%0d,%0d) answered after %0d cycles", n, x, y, latency));
    endfunction

    function void check_queries(longint cycle);
      for (int n = 0; n < CORES; n++)
        foreach (queries[n][i])
          if (queries[n][i].cycle + QUERY_LOST_CYCLES == cycle)
            fail($sformatf("core %0d: query (%0d,%0d) from cycle %0d not answered within %0d cycles",
                           n, queries[n][i].x, queries[n][i].y, queries[n][i].cycle, QUERY_LOST_CYCLES));
    endfunction

    function int queries_pending();
      int count = 0;
      for (int n = 0; n < CORES; n++) count += queries[n].size();
      return count;
    endfunction

    // Registers at a quiet point

    function logic [31:0] status_word();
      logic [31:0] word = '0;
      word[1] = 1;
      for (int n = 0; n < CORES; n++)
        if (core_slice[n] >= 0 || offered_slice[n] >= 0) word[1] = 0;
      foreach (pictures[p])
        if (!pictures[p].released) word[2 + pictures[p].slot] = 1;
      return word;
    endfunction

    // Oldest unfinished slice and oldest open set, or -1
    function int oldest_unfinished();
      foreach (slices[g])
        if (!slice_finished(g)) return g;
      return -1;
    endfunction

    function int oldest_open_set();
      foreach (slices[g])
        if (!slices[g].set_closed) return g;
      return -1;
    endfunction

  endclass

endpackage
