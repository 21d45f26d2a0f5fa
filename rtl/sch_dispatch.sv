// The dispatcher takes slice descriptors into the slice table and, in
// sequence order, opens their sets in the window and hands the slices to idle
// ports. The opener and the assigner each read a descriptor back from the
// table, which they share round robin with the ports' set-tracking reads, and
// convert addresses to (x, y) with their own nine-step divider. A picture
// starts after the map is cleared, and its slot is released once its slices
// are finished and the window has moved past it.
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

  typedef enum logic [1:0] {
    INTAKE_EMPTY,
    INTAKE_CHECK,
    INTAKE_STORE
  } intake_state_t;

  typedef enum logic [2:0] {
    OPEN_IDLE,
    OPEN_REQUEST,
    OPEN_WAIT,
    OPEN_SUM,
    OPEN_DIVIDE,
    OPEN_COLUMNS,
    OPEN_EXPECTED,
    OPEN_OFFER
  } open_state_t;

  typedef enum logic [2:0] {
    ASSIGN_IDLE,
    ASSIGN_REQUEST,
    ASSIGN_WAIT,
    ASSIGN_FIRST,
    ASSIGN_SUM,
    ASSIGN_LAST,
    ASSIGN_READY
  } assign_state_t;

  typedef enum logic [1:0] {
    PICTURE_DRAIN,
    PICTURE_CLEAR,
    PICTURE_RUN
  } picture_state_t;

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

  function automatic logic [COORD_W-1:0] edge_length(input logic [MB_W-1:0] count);
    return count >= MB_W'(MB_COLS) ? EDGE_MAX : count[COORD_W-1:0];
  endfunction

  // descriptor intake
  intake_state_t intake_state;
  logic [127:0] desc;
  logic [MB_W:0] desc_end;
  logic desc_in_order;
  logic desc_drop;
  logic desc_bad;
  logic desc_finish;
  logic intake_slot;
  logic [COUNT_W-1:0] intake_num;
  logic [SEQ_W-1:0] intake_seq;
  logic [MB_W:0] expected_first;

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
  logic [127:0] table_write_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [127:0] table_read_data;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [CORES-1:0] port_read;
  logic open_read;
  logic open_data;
  logic assign_read;
  logic assign_data;

  // set opening
  open_state_t open_state;
  logic open_slot;
  logic [COUNT_W-1:0] open_num;
  logic [SEQ_W-1:0] open_seq;
  logic [MB_W-1:0] open_remainder;
  logic [COORD_W-1:0] open_quotient;
  logic [3:0] open_step;
  logic [MB_W-1:0] open_count;
  logic open_last;
  logic [COORD_W-1:0] open_last_row;
  logic [COORD_W-1:0] open_edge;

  // assignment
  assign_state_t assign_state;
  picture_state_t picture_state;
  logic assign_slot;
  logic [COUNT_W-1:0] assign_num;
  logic [SEQ_W-1:0] assign_seq;
  logic [MB_W-1:0] assign_remainder;
  logic [COORD_W-1:0] assign_quotient;
  logic [3:0] assign_step;
  logic [MB_W-1:0] slice_first;
  logic [MB_W-1:0] slice_count;
  logic slice_last;
  logic [7:0] slice_picture;
  logic [63:0] slice_params;
  logic [MB_W-1:0] slice_last_mb;
  logic [COORD_W-1:0] slice_first_x;
  logic [COORD_W-1:0] slice_first_y;
  logic assign_go;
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
          intake_state <= INTAKE_STORE;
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
    if (intake_state == INTAKE_CHECK) begin
      desc_end <= (MB_W + 1)'(desc[16:0]) + (MB_W + 1)'(desc[33:17]);
      desc_in_order <= (MB_W + 1)'(desc[16:0]) == expected_first;
    end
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
  // port with a read in flight is masked until its data has gone out.
  assign table_want[USER_INTAKE] = intake_state == INTAKE_STORE && !desc_drop;
  assign table_want[USER_OPEN] = open_state == OPEN_REQUEST;
  assign table_want[USER_ASSIGN] = assign_state == ASSIGN_REQUEST;
  assign table_want[USERS-1:USER_PORT] = table_request & ~port_read & ~table_valid;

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
      table_valid <= port_read;
      open_read <= table_grant[USER_OPEN];
      open_data <= open_read;
      assign_read <= table_grant[USER_ASSIGN];
      assign_data <= assign_read;
    end
  end

  always_ff @(posedge clk) begin
    if (table_grant != '0) begin
      table_write <= table_grant[USER_INTAKE];
      table_address <= grant_index;
    end
    if (table_grant[USER_INTAKE]) begin
      table_write_data <= desc;
    end
  end

  sch_sram_128x64 u_table_low (
    .clk(clk),
    .enable(table_enable),
    .write(table_write),
    .address(table_address),
    .write_data(table_write_data[63:0]),
    .read_data(table_read_data[63:0])
  );

  sch_sram_128x64 u_table_high (
    .clk(clk),
    .enable(table_enable),
    .write(table_write),
    .address(table_address),
    .write_data(table_write_data[127:64]),
    .read_data(table_read_data[127:64])
  );

  assign table_first_mb = table_read_data[16:0];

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
            open_state <= OPEN_SUM;
          end
        end
        OPEN_SUM: begin
          open_state <= OPEN_DIVIDE;
        end
        OPEN_DIVIDE: begin
          if (open_step == '0) begin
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
        open_remainder <= table_read_data[16:0];
        open_count <= table_read_data[33:17];
        open_last <= table_read_data[34];
      end
      OPEN_SUM: begin
        open_remainder <= open_remainder + open_count - 1'b1;
        open_quotient <= '0;
        open_step <= 4'd8;
      end
      OPEN_DIVIDE: begin
        {open_remainder, open_quotient} <= divide_step(open_remainder, open_quotient, open_step);
        open_step <= open_step - 1'b1;
      end
      OPEN_COLUMNS: begin
        logic [COORD_W:0] low;
        logic [COORD_W-1:0] last_x;

        // The columns of the last k macroblocks end at the last one's column
        // and may wrap past column 479.
        last_x = open_remainder[COORD_W-1:0];
        low = (COORD_W + 1)'(last_x) + 1'b1 - (COORD_W + 1)'(open_edge);
        set_open.seq <= open_seq;
        set_open.all_columns <= open_edge == EDGE_MAX;
        set_open.column_high <= last_x;
        set_open.column_low <= low[COORD_W] ? COORD_W'(low + (COORD_W + 1)'(MB_COLS)) : low[COORD_W-1:0];
        if (open_quotient >= LAST_ROW) begin
          open_last_row <= (COORD_W + 1)'(last_x) + 1'b1 < (COORD_W + 1)'(open_edge) ? last_x + 1'b1 : open_edge;
        end else begin
          open_last_row <= '0;
        end
      end
      OPEN_EXPECTED: begin
        logic left;

        left = !open_last && open_remainder[COORD_W-1:0] != LAST_COL;
        set_open.expected <= 10'(open_edge) - 10'(open_last_row) + 10'(left);
      end
      default: begin
      end
    endcase
  end

  // Picture start
  // Slices of the next picture wait until every slice of this one is
  // finished and the map has been cleared; after reset the first picture
  // waits for a clear as well.
  assign all_idle = &port_idle;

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
  assign assign_go = assign_state == ASSIGN_READY && picture_state == PICTURE_RUN && dispatch_enable;
  assign assign_valid = assign_go ? port_idle & (~port_idle + 1'b1) : '0;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      assign_state <= ASSIGN_IDLE;
      assign_slot <= 1'b0;
      assign_num <= '0;
      assign_seq <= '0;
    end else begin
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
            assign_state <= ASSIGN_FIRST;
          end
        end
        ASSIGN_FIRST: begin
          if (assign_step == '0) begin
            assign_state <= ASSIGN_SUM;
          end
        end
        ASSIGN_SUM: begin
          assign_state <= ASSIGN_LAST;
        end
        ASSIGN_LAST: begin
          if (assign_step == '0) begin
            assign_state <= ASSIGN_READY;
          end
        end
        default: begin
          if (assign_valid != '0) begin
            assign_state <= ASSIGN_IDLE;
            assign_num <= assign_num + 1'b1;
            assign_seq <= assign_seq + 1'b1;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    unique case (assign_state)
      ASSIGN_WAIT: begin
        slice_first <= table_read_data[16:0];
        slice_count <= table_read_data[33:17];
        slice_last <= table_read_data[34];
        slice_picture <= table_read_data[55:48];
        slice_params <= table_read_data[127:64];
        assign_remainder <= table_read_data[16:0];
        assign_quotient <= '0;
        assign_step <= 4'd8;
      end
      ASSIGN_FIRST, ASSIGN_LAST: begin
        {assign_remainder, assign_quotient} <= divide_step(assign_remainder, assign_quotient, assign_step);
        assign_step <= assign_step - 1'b1;
      end
      ASSIGN_SUM: begin
        slice_first_x <= assign_remainder[COORD_W-1:0];
        slice_first_y <= assign_quotient;
        slice_last_mb <= slice_first + slice_count - 1'b1;
        assign_remainder <= slice_first + slice_count - 1'b1;
        assign_quotient <= '0;
        assign_step <= 4'd8;
      end
      default: begin
      end
    endcase
  end

  assign assign_info.tidx = {assign_slot, assign_num[5:0]};
  assign assign_info.seq = assign_seq;
  assign assign_info.first_mb = slice_first;
  assign assign_info.last_mb = slice_last_mb;
  assign assign_info.first_x = slice_first_x;
  assign assign_info.first_y = slice_first_y;
  assign assign_info.last_x = assign_remainder[COORD_W-1:0];
  assign assign_info.last_y = assign_quotient;
  assign assign_info.edge_len = edge_length(slice_count);
  assign assign_info.last_slice = slice_last;

  assign assign_word = {slice_params, 8'd0, slice_picture, 6'd0, assign_info.tidx, slice_last, slice_count, slice_first};

  // Oldest unfinished slice
  // Every seq below the next one to assign is finished or held by a port,
  // so the pointer steps over seqs that no port holds until it reaches one
  // that a port holds or the next to assign.
  always_comb begin
    for (int port = 0; port < CORES; port++) begin
      oldest_match[port] = !port_idle[port] && port_seq[port] == oldest;
    end
  end

  always_ff @(posedge clk) begin
    for (int port = 0; port < CORES; port++) begin
      if (assign_valid[port]) begin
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
