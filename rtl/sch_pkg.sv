// Shared sizes and the records that pass between units
package sch_pkg;

  // Picture geometry
  localparam int MB_COLS = 480;
  localparam int MB_ROWS = 270;
  localparam int MB_TOTAL = 129600;
  localparam int LAST_ROW_START = 129120;
  localparam int CORES = 8;

  // Field widths
  localparam int MB_W = 17;
  localparam int COORD_W = 9;
  localparam int SEQ_W = 8;
  localparam int TIDX_W = 7;
  localparam int REC_W = 256;
  localparam int TASK_W = 96;
  localparam int WINDOW = 8;
  localparam int QUEUE_DEPTH = 4;
  localparam int TASK_CREDITS = 4;

  // Record kinds (header bits 257:256)
  localparam logic [1:0] KIND_TOP_LOWER = 2'd0;
  localparam logic [1:0] KIND_TOP_UPPER = 2'd1;
  localparam logic [1:0] KIND_LEFT_RIGHT = 2'd2;
  localparam logic [1:0] KIND_LEFT_LEFT = 2'd3;

  // Event kinds (event bits 1:0)
  localparam logic [1:0] EVT_COMPLETE = 2'd0;
  localparam logic [1:0] EVT_QUERY = 2'd1;
  localparam logic [1:0] EVT_DONE = 2'd2;

  // Error bits, as in the ERRORS ring register
  localparam int ERR_RECORD = 0;
  localparam int ERR_DUPLICATE = 1;
  localparam int ERR_STALE = 2;
  localparam int ERR_EVENT = 3;
  localparam int ERR_DESCRIPTOR = 4;
  localparam int ERR_BITS = 5;

  // What a port holds about its core's slice
  typedef struct packed {
    logic [TIDX_W-1:0] tidx;
    logic [SEQ_W-1:0] seq;
    logic [MB_W-1:0] first_mb;
    logic [MB_W-1:0] last_mb;
    logic [COORD_W-1:0] first_x;
    logic [COORD_W-1:0] first_y;
    logic [COORD_W-1:0] last_x;
    logic [COORD_W-1:0] last_y;
    logic [COORD_W-1:0] edge_len;
    logic last_slice;
  } slice_info_t;

  // A record in a port queue, with its slot worked out by the port.
  // side: 0 for the lower (top edge) or right (left edge) half, 1 for the
  // upper or left half. addr is the bank-local word; for fewer than eight
  // banks its upper bits pick the macro.
  typedef struct packed {
    logic [REC_W-1:0] payload;
    logic side;
    logic left_edge;
    logic [SEQ_W-1:0] set_seq;
    logic [SEQ_W-1:0] sender_seq;
    logic [2:0] bank;
    logic [9:0] addr;
    logic [COORD_W-1:0] q_x;
    logic [COORD_W-1:0] q_y;
  } queue_entry_t;

  // A new set, from the dispatcher to the window
  typedef struct packed {
    logic [SEQ_W-1:0] seq;
    logic [9:0] expected;
    logic all_columns;
    logic [COORD_W-1:0] column_low;
    logic [COORD_W-1:0] column_high;
  } set_info_t;

  // What a bank reports to the window when a record leaves its slot stage
  localparam logic [1:0] SLOT_WRITE = 2'd0;
  localparam logic [1:0] SLOT_PAIR = 2'd1;
  localparam logic [1:0] SLOT_DROP = 2'd2;
  localparam logic [1:0] SLOT_REPLACE = 2'd3;

  typedef struct packed {
    logic valid;
    logic [1:0] action;
    logic [SEQ_W-1:0] set_seq;
  } slot_event_t;

  // Map event from a port, already checked against the slice
  typedef struct packed {
    logic query;
    logic [COORD_W-1:0] x;
    logic [COORD_W-1:0] y;
    logic [COORD_W-1:0] first_x;
    logic [COORD_W-1:0] first_y;
  } map_event_t;

  // Core-domain status for the ring
  typedef struct packed {
    logic [15:0] pictures;
    logic [SEQ_W-1:0] base_seq;
    logic oldest_core_valid;
    logic [2:0] oldest_core;
    logic [11:0] occupancy;
    logic [1:0] slot_in_use;
    logic dispatcher_idle;
  } status_t;

endpackage
