// The dispatcher takes slice descriptors into the slice table and, in
// sequence order, opens their sets in the window and hands the slices to idle
// ports. Intake converts each slice's first and last address to (x, y) with a
// nine-step divider and stores the coordinates in place of the linear address,
// so the opener and the assigner only read the table back. The table has one
// port, shared round robin with the ports' set-tracking reads.
module sch_dispatch
  import sch_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic desc_valid,
  output logic desc_ready,
  input  logic [127:0] desc_data,
  input  logic dispatch_enable,
  // ports
  input  logic [CORES-1:0] port_idle,
  output logic [CORES-1:0] assign_valid,
  output slice_info_t assign_info,
  output logic [127:0] assign_word,
  // A port's idle flag rises with its done pulse and says the same, so the
  // dispatcher reads only the flag.
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [CORES-1:0] port_done,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [CORES-1:0] table_request,
  input  logic [CORES-1:0][TIDX_W-1:0] table_index,
  output logic [CORES-1:0] table_valid,
  output logic [MB_W-1:0] table_first_mb,
  // window in the boundary store
  output logic set_open_valid,
  input  logic set_open_ready,
  output set_info_t set_open,
  input  logic [SEQ_W-1:0] base_seq,
  // macroblock map
  output logic map_clear,
  input  logic map_clear_done,
  input  logic map_idle,
  // oldest unfinished slice
  output logic [SEQ_W-1:0] oldest_seq,
  output logic [2:0] oldest_core,
  output logic oldest_core_valid,
  // status
  output logic idle,
  output logic [1:0] slot_in_use,
  output logic [15:0] pictures,
  output logic error_descriptor
);

  localparam int SLICES = 64;
  localparam int COUNT_W = 7;
  localparam int USERS = 3 + CORES;
  localparam int USER_INTAKE = 0;
  localparam int USER_OPEN = 1;
  localparam int USER_ASSIGN = 2;
  localparam int USER_PORT = 3;

  localparam logic [COORD_W-1:0] EDGE_MAX = COORD_W'(MB_COLS);
  localparam logic [COORD_W-1:0] LAST_COL = COORD_W'(MB_COLS - 1);
  localparam logic [COORD_W-1:0] LAST_ROW = COORD_W'(MB_ROWS - 1);
  localparam logic [MB_W:0] PICTURE_END = (MB_W + 1)'(MB_TOTAL);

  typedef enum logic [2:0] {
    INTAKE_EMPTY,
    INTAKE_CHECK,
    INTAKE_FIRST,
    INTAKE_SUM,
    INTAKE_LAST,
    INTAKE_STORE
  } intake_state_t;

  typedef enum logic [2:0] {
    OPEN_IDLE,
    OPEN_REQUEST,
    OPEN_WAIT,
    OPEN_COLUMNS,
    OPEN_EXPECTED,
    OPEN_OFFER
  } open_state_t;

  typedef enum logic [1:0] {
    ASSIGN_IDLE,
    ASSIGN_REQUEST,
    ASSIGN_WAIT,
    ASSIGN_READY
  } assign_state_t;

  typedef enum logic [1:0] {
    PICTURE_DRAIN,
    PICTURE_CLEAR,
    PICTURE_RUN
  } picture_state_t;

  // Slice-table word: the descriptor with both ends as (x, y)
  typedef struct packed {
    logic [63:0] params;
    logic [7:0] picture_id;
    logic [COORD_W-1:0] last_y;
    logic [COORD_W-1:0] last_x;
    logic last;
    logic [MB_W-1:0] count;
    logic [COORD_W-1:0] first_y;
    logic [COORD_W-1:0] first_x;
  } table_entry_t;

  // One step of m div 480: subtract 480 * 2^step where it fits
  function automatic logic [MB_W+COORD_W-1:0] divide_step(
    input logic [MB_W-1:0] remainder,
    input logic [COORD_W-1:0] quotient,
    input logic [3:0] step
  );
    logic [MB_W:0] difference;
    difference = {1'b0, remainder} - ((MB_W + 1)'(MB_COLS) << step);
    if (difference[MB_W]) begin
      return {remainder, quotient};
    end
    return {difference[MB_W-1:0], quotient | (COORD_W'(1) << step)};
  endfunction

  function automatic logic [MB_W-1:0] linear(input logic [COORD_W-1:0] x, input logic [COORD_W-1:0] y);
    return (MB_W'(y) << 9) - (MB_W'(y) << 5) + MB_W'(x);
  endfunction

  function automatic logic [COORD_W-1:0] edge_length(input logic [MB_W-1:0] count);
    return count >= MB_W'(MB_COLS) ? EDGE_MAX : count[COORD_W-1:0];
  endfunction

  // descriptor intake
  intake_state_t intake_state;
  // reserved descriptor bits are not stored
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] desc;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [MB_W:0] desc_end;
  logic desc_in_order;
  logic desc_drop;
  logic desc_bad;
  logic desc_finish;
  logic intake_slot;
  logic [COUNT_W-1:0] intake_num;
  logic [SEQ_W-1:0] intake_seq;
  logic [MB_W:0] expected_first;
  logic [MB_W-1:0] intake_remainder;
  logic [COORD_W-1:0] intake_quotient;
  logic [3:0] intake_step;
  logic [COORD_W-1:0] intake_first_x;
  logic [COORD_W-1:0] intake_first_y;

  // picture slots
  logic [1:0][COUNT_W-1:0] slot_count;
  logic [1:0] slot_complete;
  logic [1:0] slot_finished;
  logic [1:0][SEQ_W-1:0] slot_first_seq;

  // slice table
  logic [USERS-1:0] table_want;
  logic [USERS-1:0] table_grant;
  logic [USERS-1:0] grant_low;
  logic [TIDX_W-1:0] grant_index;
  logic table_enable;
  logic table_write;
  logic [TIDX_W-1:0] table_address;
  table_entry_t table_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] table_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  table_entry_t table_entry;
  logic [CORES-1:0] port_read;
  logic [CORES-1:0] port_data;
  logic open_read;
  logic open_data;
  logic assign_read;
  logic assign_data;

  // set opening
  open_state_t open_state;
  logic open_slot;
  logic [COUNT_W-1:0] open_num;
  logic [SEQ_W-1:0] open_seq;
  logic [MB_W-1:0] open_count;
  logic open_last;
  logic [COORD_W-1:0] open_last_x;
  logic [COORD_W-1:0] open_last_y;
  logic [COORD_W-1:0] open_last_row;
  logic [COORD_W-1:0] open_edge;

  // assignment
  assign_state_t assign_state;
  picture_state_t picture_state;
  logic assign_slot;
  logic [COUNT_W-1:0] assign_num;
  logic [SEQ_W-1:0] assign_seq;
  logic [63:0] assign_params;
  logic [7:0] assign_picture;
  logic [MB_W-1:0] assign_count;
  logic assign_go;
  logic [CORES-1:0] assign_pick;
  logic all_idle;

  // oldest unfinished slice
  logic [CORES-1:0][SEQ_W-1:0] port_seq;
  logic [SEQ_W-1:0] oldest;
  logic [CORES-1:0] oldest_match;

  // release
  logic release_slot;
  logic [2:0] release_wait;
  logic release_ready;
  logic [SEQ_W-1:0] release_distance;

  // Descriptor pin register and checks
  assign desc_drop = intake_num == COUNT_W'(SLICES);
  assign desc_bad = !desc_in_order
    || desc[33:17] == '0
    || desc_end > PICTURE_END
    || (desc[34] && desc_end != PICTURE_END)
    || desc_drop;
  assign desc_finish = intake_state == INTAKE_STORE && (desc_drop || table_grant[USER_INTAKE]);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_state <= INTAKE_EMPTY;
      desc_ready <= 1'b0;
      error_descriptor <= 1'b0;
    end else begin
      error_descriptor <= desc_finish && desc_bad;
      desc_ready <= intake_state == INTAKE_EMPTY && !(desc_valid && desc_ready)
        && (intake_num != '0 || !slot_in_use[intake_slot]);
      unique case (intake_state)
        INTAKE_EMPTY: begin
          if (desc_valid && desc_ready) begin
            intake_state <= INTAKE_CHECK;
          end
        end
        INTAKE_CHECK: begin
          intake_state <= INTAKE_FIRST;
        end
        INTAKE_FIRST: begin
          if (intake_step == '0) begin
            intake_state <= INTAKE_SUM;
          end
        end
        INTAKE_SUM: begin
          intake_state <= INTAKE_LAST;
        end
        INTAKE_LAST: begin
          if (intake_step == '0) begin
            intake_state <= INTAKE_STORE;
          end
        end
        default: begin
          if (desc_finish) begin
            intake_state <= INTAKE_EMPTY;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (desc_valid && desc_ready) begin
      desc <= desc_data;
    end
    unique case (intake_state)
      INTAKE_CHECK: begin
        desc_end <= (MB_W + 1)'(desc[16:0]) + (MB_W + 1)'(desc[33:17]);
        desc_in_order <= (MB_W + 1)'(desc[16:0]) == expected_first;
        intake_remainder <= desc[16:0];
        intake_quotient <= '0;
        intake_step <= 4'd8;
      end
      INTAKE_FIRST, INTAKE_LAST: begin
        {intake_remainder, intake_quotient} <= divide_step(intake_remainder, intake_quotient, intake_step);
        intake_step <= intake_step - 1'b1;
      end
      INTAKE_SUM: begin
        intake_first_x <= intake_remainder[COORD_W-1:0];
        intake_first_y <= intake_quotient;
        intake_remainder <= desc[16:0] + desc[33:17] - 1'b1;
        intake_quotient <= '0;
        intake_step <= 4'd8;
      end
      default: begin
      end
    endcase
  end

  // Slice numbering and picture slots
  // A slice past the 64th is dropped and gets no seq, so the seq of every
  // stored slice stays its slot's first seq plus its slice number.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      intake_slot <= 1'b0;
      intake_num <= '0;
      intake_seq <= '0;
      expected_first <= '0;
      slot_in_use <= '0;
      slot_count <= '0;
      slot_complete <= '0;
      slot_finished <= '0;
      release_slot <= 1'b0;
      release_wait <= '0;
      pictures <= '0;
    end else begin
      if (desc_finish) begin
        expected_first <= desc[34] ? '0 : desc_end;
        if (desc[34]) begin
          intake_slot <= !intake_slot;
          intake_num <= '0;
          slot_complete[intake_slot] <= 1'b1;
        end else if (!desc_drop) begin
          intake_num <= intake_num + 1'b1;
        end
        if (!desc_drop) begin
          intake_seq <= intake_seq + 1'b1;
          slot_count[intake_slot] <= intake_num + 1'b1;
        end
        if (!desc_drop && intake_num == '0) begin
          slot_in_use[intake_slot] <= 1'b1;
          slot_finished[intake_slot] <= 1'b0;
          slot_complete[intake_slot] <= desc[34];
          slot_first_seq[intake_slot] <= intake_seq;
        end
      end

      if (picture_state == PICTURE_DRAIN && all_idle && map_idle) begin
        slot_finished[!assign_slot] <= slot_in_use[!assign_slot];
      end

      // Picture release, eight cycles after the window has passed it
      if (release_ready && release_wait == 3'd7) begin
        slot_in_use[release_slot] <= 1'b0;
        slot_finished[release_slot] <= 1'b0;
        release_slot <= !release_slot;
        release_wait <= '0;
        pictures <= pictures + 1'b1;
      end else if (release_ready) begin
        release_wait <= release_wait + 1'b1;
      end
    end
  end

  assign release_distance = base_seq - slot_first_seq[release_slot];
  assign release_ready = slot_in_use[release_slot] && slot_finished[release_slot]
    && release_distance >= SEQ_W'(slot_count[release_slot]);

  // Table arbitration
  // Round robin over the intake, the opener, the assigner and the ports; a
  // port with a read in flight is masked until its data has gone out. The
  // ports' first address is rebuilt from (x, y) and registered, so it leaves
  // three cycles after the grant.
  assign table_want[USER_INTAKE] = intake_state == INTAKE_STORE && !desc_drop;
  assign table_want[USER_OPEN] = open_state == OPEN_REQUEST;
  assign table_want[USER_ASSIGN] = assign_state == ASSIGN_REQUEST;
  assign table_want[USERS-1:USER_PORT] = table_request & ~port_read & ~port_data & ~table_valid;

  always_comb begin
    logic [USERS-1:0] above;
    logic [USERS-1:0] pick;
    above = table_want & ~grant_low;
    pick = above != '0 ? above : table_want;
    table_grant = pick & (~pick + 1'b1);
  end

  always_comb begin
    grant_index = '0;
    if (table_grant[USER_INTAKE]) begin
      grant_index = {intake_slot, intake_num[5:0]};
    end
    if (table_grant[USER_OPEN]) begin
      grant_index = {open_slot, open_num[5:0]};
    end
    if (table_grant[USER_ASSIGN]) begin
      grant_index = {assign_slot, assign_num[5:0]};
    end
    for (int port = 0; port < CORES; port++) begin
      if (table_grant[USER_PORT + port]) begin
        grant_index = table_index[port];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      grant_low <= '0;
      table_enable <= 1'b0;
      port_read <= '0;
      port_data <= '0;
      table_valid <= '0;
      open_read <= 1'b0;
      open_data <= 1'b0;
      assign_read <= 1'b0;
      assign_data <= 1'b0;
    end else begin
      if (table_grant != '0) begin
        grant_low <= table_grant | (table_grant - 1'b1);
      end
      table_enable <= table_grant != '0;
      port_read <= table_grant[USERS-1:USER_PORT];
      port_data <= port_read;
      table_valid <= port_data;
      open_read <= table_grant[USER_OPEN];
      open_data <= open_read;
      assign_read <= table_grant[USER_ASSIGN];
      assign_data <= assign_read;
    end
  end

  always_ff @(posedge clk) begin
    if (port_data != '0) begin
      table_first_mb <= linear(table_entry.first_x, table_entry.first_y);
    end
    if (table_grant != '0) begin
      table_write <= table_grant[USER_INTAKE];
      table_address <= grant_index;
    end
    if (table_grant[USER_INTAKE]) begin
      table_write_data.params <= desc[127:64];
      table_write_data.picture_id <= desc[55:48];
      table_write_data.last_y <= intake_quotient;
      table_write_data.last_x <= intake_remainder[COORD_W-1:0];
      table_write_data.last <= desc[34];
      table_write_data.count <= desc[33:17];
      table_write_data.first_y <= intake_first_y;
      table_write_data.first_x <= intake_first_x;
    end
  end

  sch_sram_128x64 u_table_low (
    .clk(clk),
    .enable(table_enable),
    .write(table_write),
    .address(table_address),
    .write_data(64'(table_write_data)),
    .read_data(table_read_data[63:0])
  );

  sch_sram_128x64 u_table_high (
    .clk(clk),
    .enable(table_enable),
    .write(table_write),
    .address(table_address),
    .write_data(64'(table_write_data >> 64)),
    .read_data(table_read_data[127:64])
  );

  assign table_entry = table_entry_t'(table_read_data);

  // Set opening
  assign open_edge = edge_length(open_count);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      open_state <= OPEN_IDLE;
      open_slot <= 1'b0;
      open_num <= '0;
      open_seq <= '0;
    end else begin
      unique case (open_state)
        OPEN_IDLE: begin
          if (open_seq != intake_seq && open_num < slot_count[open_slot]) begin
            open_state <= OPEN_REQUEST;
          end else if (open_num == slot_count[open_slot] && slot_complete[open_slot]) begin
            open_slot <= !open_slot;
            open_num <= '0;
          end
        end
        OPEN_REQUEST: begin
          if (table_grant[USER_OPEN]) begin
            open_state <= OPEN_WAIT;
          end
        end
        OPEN_WAIT: begin
          if (open_data) begin
            open_state <= OPEN_COLUMNS;
          end
        end
        OPEN_COLUMNS: begin
          open_state <= OPEN_EXPECTED;
        end
        OPEN_EXPECTED: begin
          open_state <= OPEN_OFFER;
        end
        default: begin
          if (set_open_ready) begin
            open_state <= OPEN_IDLE;
            open_num <= open_num + 1'b1;
            open_seq <= open_seq + 1'b1;
          end
        end
      endcase
    end
  end

  assign set_open_valid = open_state == OPEN_OFFER;

  always_ff @(posedge clk) begin
    unique case (open_state)
      OPEN_WAIT: begin
        open_count <= table_entry.count;
        open_last <= table_entry.last;
        open_last_x <= table_entry.last_x;
        open_last_y <= table_entry.last_y;
      end
      OPEN_COLUMNS: begin
        logic [COORD_W:0] low;

        // The columns of the last k macroblocks end at the last one's column
        // and may wrap past column 479.
        low = (COORD_W + 1)'(open_last_x) + 1'b1 - (COORD_W + 1)'(open_edge);
        set_open.seq <= open_seq;
        set_open.all_columns <= open_edge == EDGE_MAX;
        set_open.column_high <= open_last_x;
        set_open.column_low <= low[COORD_W] ? COORD_W'(low + (COORD_W + 1)'(MB_COLS)) : low[COORD_W-1:0];
        if (open_last_y >= LAST_ROW) begin
          open_last_row <= (COORD_W + 1)'(open_last_x) + 1'b1 < (COORD_W + 1)'(open_edge) ? open_last_x + 1'b1 : open_edge;
        end else begin
          open_last_row <= '0;
        end
      end
      OPEN_EXPECTED: begin
        logic left;

        left = !open_last && open_last_x != LAST_COL;
        set_open.expected <= 10'(open_edge) - 10'(open_last_row) + 10'(left);
      end
      default: begin
      end
    endcase
  end

  // Picture start
  // Slices of the next picture wait until every slice of this one is
  // finished and the map has been cleared; after reset the first picture
  // waits for a clear as well. A port picked in the last cycle still shows
  // idle, so it is counted as busy here.
  assign all_idle = &port_idle && assign_valid == '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picture_state <= PICTURE_DRAIN;
      map_clear <= 1'b0;
    end else begin
      map_clear <= 1'b0;
      unique case (picture_state)
        PICTURE_DRAIN: begin
          if (all_idle && map_idle) begin
            picture_state <= PICTURE_CLEAR;
            map_clear <= 1'b1;
          end
        end
        PICTURE_CLEAR: begin
          if (map_clear_done) begin
            picture_state <= PICTURE_RUN;
          end
        end
        default: begin
          if (assign_state == ASSIGN_IDLE && assign_num == slot_count[assign_slot] && slot_complete[assign_slot]) begin
            picture_state <= PICTURE_DRAIN;
          end
        end
      endcase
    end
  end

  // Slice assignment
  // The slice information and the word are registered when the table read
  // returns, and the pick of the lowest idle port is registered too, so the
  // wires to the eight ports start at registers.
  assign assign_go = assign_state == ASSIGN_READY && picture_state == PICTURE_RUN && dispatch_enable;
  assign assign_pick = assign_go ? port_idle & ~assign_valid & (~(port_idle & ~assign_valid) + 1'b1) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assign_state <= ASSIGN_IDLE;
      assign_slot <= 1'b0;
      assign_num <= '0;
      assign_seq <= '0;
      assign_valid <= '0;
    end else begin
      assign_valid <= assign_pick;
      unique case (assign_state)
        ASSIGN_IDLE: begin
          if (assign_seq != intake_seq && assign_num < slot_count[assign_slot]) begin
            assign_state <= ASSIGN_REQUEST;
          end else if (picture_state == PICTURE_RUN && assign_num == slot_count[assign_slot]
                       && slot_complete[assign_slot]) begin
            assign_slot <= !assign_slot;
            assign_num <= '0;
          end
        end
        ASSIGN_REQUEST: begin
          if (table_grant[USER_ASSIGN]) begin
            assign_state <= ASSIGN_WAIT;
          end
        end
        ASSIGN_WAIT: begin
          if (assign_data) begin
            assign_state <= ASSIGN_READY;
          end
        end
        default: begin
          if (assign_pick != '0) begin
            assign_state <= ASSIGN_IDLE;
            assign_num <= assign_num + 1'b1;
            assign_seq <= assign_seq + 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (assign_data) begin
      assign_info.tidx <= {assign_slot, assign_num[5:0]};
      assign_info.seq <= assign_seq;
      assign_info.first_mb <= linear(table_entry.first_x, table_entry.first_y);
      assign_info.last_mb <= linear(table_entry.last_x, table_entry.last_y);
      assign_info.first_x <= table_entry.first_x;
      assign_info.first_y <= table_entry.first_y;
      assign_info.last_x <= table_entry.last_x;
      assign_info.last_y <= table_entry.last_y;
      assign_info.edge_len <= edge_length(table_entry.count);
      assign_info.last_slice <= table_entry.last;
      assign_params <= table_entry.params;
      assign_picture <= table_entry.picture_id;
      assign_count <= table_entry.count;
    end
  end

  assign assign_word = {assign_params, 8'd0, assign_picture, 6'd0, assign_info.tidx, assign_info.last_slice,
                        assign_count, assign_info.first_mb};

  // Oldest unfinished slice
  // Every seq below the next one to assign is finished or held by a port,
  // so the pointer steps over seqs that no port holds until it reaches one
  // that a port holds or the next to assign.
  always_comb begin
    for (int port = 0; port < CORES; port++) begin
      oldest_match[port] = (!port_idle[port] || assign_valid[port]) && port_seq[port] == oldest;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < CORES; port++) begin
      if (assign_pick[port]) begin
        port_seq[port] <= assign_seq;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      oldest <= '0;
      oldest_seq <= '0;
      oldest_core <= '0;
      oldest_core_valid <= 1'b0;
    end else begin
      if (oldest_match == '0 && oldest != assign_seq) begin
        oldest <= oldest + 1'b1;
      end
      oldest_seq <= oldest;
      oldest_core_valid <= oldest_match != '0;
      oldest_core <= '0;
      for (int port = 0; port < CORES; port++) begin
        if (oldest_match[port]) begin
          oldest_core <= 3'(port);
        end
      end
    end
  end

  assign idle = all_idle;

endmodule
