// The macroblock map keeps the reconstruction state of every macroblock in 16
// banks by column (x mod 16). Each port has a query channel and a completion
// channel. A query arrives with its word worked out by the port, goes to its bank's arbiter in the cycle it is presented and is answered
// four cycles after its grant. One that loses the arbitration waits in its
// port's hold register beside the banks, and the port sends the next one once
// the hold is empty. A completion is turned into up to four one-bit
// updates at accept and waits in its port's queue, which offers one update a
// cycle to the bank it targets.
module sch_mbmap
  import sch_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [CORES-1:0] query_valid,
  output logic [CORES-1:0] query_ready,
  // the kind bit is implied by the channel, and a completion has no slice start
  /* verilator lint_off UNUSEDSIGNAL */
  input  map_event_t [CORES-1:0] query_data,
  input  logic [CORES-1:0][7:0] query_word,
  input  logic [CORES-1:0] complete_valid,
  output logic [CORES-1:0] complete_ready,
  input  map_event_t [CORES-1:0] complete_data,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [CORES-1:0] answer_valid,
  output logic [CORES-1:0][31:0] answer_data,
  input  logic clear,
  output logic clear_done,
  output logic idle
);

  localparam int BANKS = 16;
  localparam int PORT_W = $clog2(CORES);
  localparam int SLOTS = 4;
  localparam int QUERY_DELAY = 3;

  // One bit to set: entry_bit 0 left, 1 upper-left, 2 upper, 3 upper-right
  typedef struct packed {
    logic [3:0] bank;
    logic [7:0] word;
    logic [4:0] entry;
    logic [1:0] entry_bit;
  } map_update_t;

  // A query's own fields, kept until its answer leaves. Which neighbours
  // lie in the slice is worked out in the first cycle after the grant.
  typedef struct packed {
    logic [COORD_W-1:0] first_y;
    logic [COORD_W-1:0] first_x;
    logic [COORD_W-1:0] y;
    logic [COORD_W-1:0] x;
  } query_info_t;

  typedef struct packed {
    logic [3:0] in_slice;
    logic [COORD_W-1:0] y;
    logic [COORD_W-1:0] x;
  } query_answer_t;

  // query offered to the banks, from the port or from the hold
  logic [CORES-1:0] hold_valid;
  logic [CORES-1:0][7:0] hold_word;
  query_info_t [CORES-1:0] hold_info;
  logic [CORES-1:0] offer_valid;
  logic [CORES-1:0][7:0] offer_word;
  query_info_t [CORES-1:0] offer_info;

  // query and completion decode
  logic [CORES-1:0][4:0] query_entry;
  logic [CORES-1:0][SLOTS-1:0] update_valid;
  map_update_t [CORES-1:0][SLOTS-1:0] update_list;

  // completion queues
  logic [CORES-1:0][SLOTS-1:0] queue_valid;
  map_update_t [CORES-1:0][SLOTS-1:0] queue_slot;
  logic [CORES-1:0] queue_busy;
  logic [CORES-1:0] queue_advance;
  logic [CORES-1:0] completion_accept;

  // bank requests and replies
  logic [BANKS-1:0][CORES-1:0] query_request;
  logic [BANKS-1:0][CORES-1:0] query_grant;
  logic [BANKS-1:0][CORES-1:0] update_request;
  logic [BANKS-1:0][CORES-1:0] update_grant;
  logic [CORES-1:0][7:0] head_word;
  logic [CORES-1:0][4:0] head_entry;
  logic [CORES-1:0][1:0] head_bit;
  logic [CORES-1:0] query_taken;
  logic [CORES-1:0] update_taken;
  logic [BANKS-1:0] result_valid;
  logic [BANKS-1:0][PORT_W-1:0] result_port;
  logic [BANKS-1:0][3:0] result_bits;
  logic [BANKS-1:0] bank_busy;

  // answers
  query_info_t [CORES-1:0] query_granted;
  query_answer_t [CORES-1:0] query_delay [QUERY_DELAY-1];
  query_answer_t [CORES-1:0] query_checked;
  logic [CORES-1:0] answer_hit;
  logic [CORES-1:0][3:0] answer_bits;
  logic [CORES-1:0][25:0] answer_fields;

  // clear
  logic clearing;
  logic [7:0] clear_word;

  // Word and entry of a row and column group in a bank. A group of 16 rows
  // takes 15 words, and column group c of row r in it lies in word c div 2,
  // entry 16 (c mod 2) + r. The word 15 (row div 16) + c div 2 is formed as
  // 16 (row div 16) + (c div 2 - row div 16), a five-bit difference. The
  // port forms a query's word in the same way.
  function automatic logic [12:0] map_address(input logic [COORD_W-1:0] row, input logic [4:0] column);
    logic [4:0] group;
    logic [4:0] offset;
    group = row[8:4];
    offset = {1'b0, column[4:1]} - group;
    return {offset[4] ? 4'(group - 1'b1) : group[3:0], offset[3:0], column[0], row[3:0]};
  endfunction

  // Query hold
  // The port sees its query taken from a register, since query_ready is only
  // the hold's empty flag. This keeps the banks' arbiters out of the port's
  // accept logic, which lies at the other end of a die crossing.
  assign query_ready = ~hold_valid;

  always_comb begin
    for (int port = 0; port < CORES; port++) begin
      offer_valid[port] = hold_valid[port] || query_valid[port];
      if (hold_valid[port]) begin
        offer_word[port] = hold_word[port];
        offer_info[port] = hold_info[port];
      end else begin
        offer_word[port] = query_word[port];
        offer_info[port].x = query_data[port].x;
        offer_info[port].y = query_data[port].y;
        offer_info[port].first_x = query_data[port].first_x;
        offer_info[port].first_y = query_data[port].first_y;
      end
      query_entry[port] = {offer_info[port].x[4], offer_info[port].y[3:0]};
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      hold_valid <= '0;
    end else begin
      hold_valid <= offer_valid & ~query_taken;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < CORES; port++) begin
      if (!hold_valid[port]) begin
        hold_word[port] <= query_word[port];
        hold_info[port] <= offer_info[port];
      end
    end
  end

  // Completion decode
  always_comb begin
    for (int port = 0; port < CORES; port++) begin
      logic [COORD_W-1:0] x;
      logic [COORD_W-1:0] y;
      logic [4:0] column;
      logic [4:0] column_left;
      logic [4:0] column_right;
      logic [COORD_W-1:0] row_below;
      logic at_left;
      logic at_right;
      logic at_bottom;

      x = complete_data[port].x;
      y = complete_data[port].y;
      column = x[8:4];
      column_left = column - 5'(x[3:0] == 4'd0);
      column_right = column + 5'(x[3:0] == 4'd15);
      row_below = y + COORD_W'(1);

      // later neighbours that a completion makes reconstructed
      at_left = x == '0;
      at_right = x == COORD_W'(MB_COLS - 1);
      at_bottom = y == COORD_W'(MB_ROWS - 1);
      update_valid[port][0] = !at_right || at_bottom;
      update_valid[port][1] = !at_left && !at_bottom;
      update_valid[port][2] = !at_bottom;
      update_valid[port][3] = !at_right && !at_bottom;

      // The last macroblock of the picture has no later neighbour and sets
      // the marker instead. Column group 30 of row 269 already gives the
      // spare word 255, so only the bank changes, to 15 in place of 480 mod 16.
      update_list[port][0].bank = at_right ? 4'd15 : x[3:0] + 4'd1;
      update_list[port][0].entry_bit = 2'd0;
      {update_list[port][0].word, update_list[port][0].entry} = map_address(y, column_right);
      update_list[port][1].bank = x[3:0] - 4'd1;
      update_list[port][1].entry_bit = 2'd3;
      {update_list[port][1].word, update_list[port][1].entry} = map_address(row_below, column_left);
      update_list[port][2].bank = x[3:0];
      update_list[port][2].entry_bit = 2'd2;
      {update_list[port][2].word, update_list[port][2].entry} = map_address(row_below, column);
      update_list[port][3].bank = x[3:0] + 4'd1;
      update_list[port][3].entry_bit = 2'd1;
      {update_list[port][3].word, update_list[port][3].entry} = map_address(row_below, column_right);
    end
  end

  // Requests per bank
  always_comb begin
    for (int bank = 0; bank < BANKS; bank++) begin
      for (int port = 0; port < CORES; port++) begin
        query_request[bank][port] = offer_valid[port] && offer_info[port].x[3:0] == 4'(bank);
        update_request[bank][port] = queue_valid[port][0] && queue_slot[port][0].bank == 4'(bank);
      end
    end
  end

  always_comb begin
    query_taken = '0;
    update_taken = '0;
    for (int bank = 0; bank < BANKS; bank++) begin
      query_taken |= query_grant[bank];
      update_taken |= update_grant[bank];
    end
  end

  // Accept
  // A completion is taken only into an empty queue, so its ready comes
  // straight from the queue's flags.
  always_comb begin
    for (int port = 0; port < CORES; port++) begin
      queue_busy[port] = |queue_valid[port];
      complete_ready[port] = !queue_busy[port];
      completion_accept[port] = complete_valid[port] && !queue_busy[port];
      queue_advance[port] = queue_busy[port] && (!queue_valid[port][0] || update_taken[port]);
      head_word[port] = queue_slot[port][0].word;
      head_entry[port] = queue_slot[port][0].entry;
      head_bit[port] = queue_slot[port][0].entry_bit;
    end
  end

  // Completion queues
  // A slot whose neighbour lies outside the picture stays in the queue as a
  // bubble and is shifted out without a request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      queue_valid <= '0;
    end else begin
      for (int port = 0; port < CORES; port++) begin
        if (completion_accept[port]) begin
          queue_valid[port] <= update_valid[port];
        end else if (queue_advance[port]) begin
          queue_valid[port] <= {1'b0, queue_valid[port][SLOTS-1:1]};
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < CORES; port++) begin
      if (completion_accept[port]) begin
        queue_slot[port] <= update_list[port];
      end else if (queue_advance[port]) begin
        queue_slot[port][SLOTS-2:0] <= queue_slot[port][SLOTS-1:1];
      end
    end
  end

  // Banks
  for (genvar bank = 0; bank < BANKS; bank++) begin : g_bank
    sch_map_bank map_bank (
      .clk(clk),
      .rst_n(rst_n),
      .scan_en(scan_en),
      .query_request(query_request[bank]),
      .query_word(offer_word),
      .query_entry(query_entry),
      .query_grant(query_grant[bank]),
      .update_request(update_request[bank]),
      .update_word(head_word),
      .update_entry(head_entry),
      .update_bit(head_bit),
      .update_grant(update_grant[bank]),
      .clear_write(clearing),
      .clear_word(clear_word),
      .result_valid(result_valid[bank]),
      .result_port(result_port[bank]),
      .result_bits(result_bits[bank]),
      .busy(bank_busy[bank])
    );
  end

  // Query coordinates beside the banks
  // Every query spends the same three edges in its bank, so its own fields
  // follow it here instead of through each bank's pipeline.
  always_comb begin
    for (int port = 0; port < CORES; port++) begin
      logic [COORD_W-1:0] x;
      logic [COORD_W-1:0] y;
      logic [COORD_W-1:0] first_x;
      logic [COORD_W:0] first_y;

      x = query_granted[port].x;
      y = query_granted[port].y;
      first_x = query_granted[port].first_x;
      first_y = {1'b0, query_granted[port].first_y};

      // neighbour's linear address at or past the slice's first
      query_checked[port].x = x;
      query_checked[port].y = y;
      query_checked[port].in_slice[0] = 10'(y) > first_y || (10'(y) == first_y && x > first_x);
      query_checked[port].in_slice[1] = 10'(y) > first_y + 10'd1 || (10'(y) == first_y + 10'd1 && x > first_x);
      query_checked[port].in_slice[2] = 10'(y) > first_y + 10'd1 || (10'(y) == first_y + 10'd1 && x >= first_x);
      query_checked[port].in_slice[3] = 10'(y) > first_y + 10'd1 || (10'(y) == first_y + 10'd1 && 10'(x) + 10'd1 >= 10'(first_x));
    end
  end

  always_ff @(posedge clk) begin
    query_granted <= offer_info;
    query_delay[0] <= query_checked;
    for (int stage = 1; stage < QUERY_DELAY - 1; stage++) begin
      query_delay[stage] <= query_delay[stage-1];
    end
  end

  // Transport register
  always_comb begin
    answer_hit = '0;
    answer_bits = '0;
    for (int port = 0; port < CORES; port++) begin
      for (int bank = 0; bank < BANKS; bank++) begin
        if (result_valid[bank] && result_port[bank] == PORT_W'(port)) begin
          answer_hit[port] = 1'b1;
          answer_bits[port] |= result_bits[bank];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_valid <= '0;
    end else begin
      answer_valid <= answer_hit;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < CORES; port++) begin
      if (answer_hit[port]) begin
        answer_fields[port] <= {answer_bits[port] & query_delay[QUERY_DELAY-2][port].in_slice,
                                answer_bits[port],
                                query_delay[QUERY_DELAY-2][port].y,
                                query_delay[QUERY_DELAY-2][port].x};
      end
    end
  end

  always_comb begin
    for (int port = 0; port < CORES; port++) begin
      answer_data[port] = {6'd0, answer_fields[port]};
    end
  end

  // Clear
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      clearing <= 1'b0;
      clear_done <= 1'b0;
    end else begin
      clear_done <= clearing && clear_word == 8'd255;
      if (clear) begin
        clearing <= 1'b1;
      end else if (clearing && clear_word == 8'd255) begin
        clearing <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (clear) begin
      clear_word <= '0;
    end else if (clearing) begin
      clear_word <= clear_word + 8'd1;
    end
  end

  // Idle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      idle <= 1'b1;
    end else begin
      idle <= !((|offer_valid) || (|complete_valid) || (|queue_valid) || (|bank_busy) || (|answer_valid) || clear || clearing);
    end
  end

  // A clear starts only on an idle map, and no event arrives until it is done
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!((clear || clearing) && ((|offer_valid) || (|complete_valid))));
      assert (!clear || idle);
    end
  end

endmodule
