// Set table and admission window of the boundary store.
// Sets are opened in sequence order into a 16-entry table indexed by seq mod 16, counted as their
// edges pair, closed when every expected edge has paired, and retired from the oldest end one a
// cycle. Slot events from the banks pass two register stages (set match, per-set sums) before
// they reach the counters, and the close test runs on the registered counters.
module sch_window
  import sch_pkg::*;
#(
  parameter int BOUNDARY_BANKS = 8
) (
  input  logic clk,
  input  logic rst_n,
  input  logic set_open_valid,
  output logic set_open_ready,
  input  set_info_t set_open,
  input  slot_event_t [BOUNDARY_BANKS-1:0] slot_event,
  output logic [SEQ_W-1:0] base_seq,
  output logic [11:0] occupancy,
  output logic [15:0] entry_valid,
  output logic [15:0] entry_open,
  output logic [15:0] entry_admit,
  output logic error_stale
);

  localparam int ENTRIES = 16;
  localparam int SUM_W = $clog2(BOUNDARY_BANKS + 1);
  localparam logic [11:0] OCCUPANCY_MAX = 12'd2048;

  logic [9:0] expected [ENTRIES];
  logic [9:0] closed_count [ENTRIES];
  logic [9:0] held_count [ENTRIES];
  logic [COORD_W-1:0] column_low [ENTRIES];
  logic [COORD_W-1:0] column_high [ENTRIES];
  logic [ENTRIES-1:0] all_columns;
  logic [ENTRIES-1:0] overlaps_plane;
  logic [4:0] entry_count;

  // Column ranges may wrap past column 479
  function automatic logic column_inside(input logic [COORD_W-1:0] low, input logic [COORD_W-1:0] high, input logic [COORD_W-1:0] column);
    if (low <= high)
      return column >= low && column <= high;
    else
      return column >= low || column <= high;
  endfunction

  // Open
  logic [3:0] open_index;
  logic [3:0] plane_index;
  logic open_accept;
  logic open_overlap;

  assign open_index = set_open.seq[3:0];
  assign plane_index = open_index - 4'd4;
  assign open_accept = set_open_valid && set_open_ready;

  always_comb begin
    open_overlap = set_open.all_columns || all_columns[plane_index];
    if (column_inside(column_low[plane_index], column_high[plane_index], set_open.column_low))
      open_overlap = 1'b1;
    if (column_inside(set_open.column_low, set_open.column_high, column_low[plane_index]))
      open_overlap = 1'b1;
  end

  // Retire
  logic [3:0] base_index;
  logic retire;

  assign base_index = base_seq[3:0];
  assign retire = entry_valid[base_index] && !entry_open[base_index];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      base_seq <= '0;
      entry_count <= '0;
      set_open_ready <= 1'b0;
    end else begin
      if (retire)
        base_seq <= base_seq + 1'b1;
      entry_count <= entry_count + 5'(open_accept) - 5'(retire);
      set_open_ready <= retire || !(entry_count == 5'(ENTRIES) || (entry_count == 5'(ENTRIES - 1) && open_accept));
    end
  end

  // Event stage 1: match each event to its table entry
  logic [BOUNDARY_BANKS-1:0] event_hit;
  logic [BOUNDARY_BANKS-1:0] event_pair;
  logic [BOUNDARY_BANKS-1:0] event_write;
  logic [3:0] event_index [BOUNDARY_BANKS];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      event_hit <= '0;
      event_pair <= '0;
      event_write <= '0;
    end else begin
      for (int b = 0; b < BOUNDARY_BANKS; b++) begin
        logic [SEQ_W-1:0] distance;
        logic counted;
        distance = slot_event[b].set_seq - base_seq;
        counted = slot_event[b].valid && slot_event[b].action != SLOT_DROP;
        event_hit[b] <= counted && distance < SEQ_W'(16) && entry_valid[slot_event[b].set_seq[3:0]];
        event_pair[b] <= slot_event[b].valid && slot_event[b].action == SLOT_PAIR;
        event_write[b] <= slot_event[b].valid && slot_event[b].action == SLOT_WRITE;
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < BOUNDARY_BANKS; b++)
      event_index[b] <= slot_event[b].set_seq[3:0];
  end

  // Event stage 2: sums per entry and for the occupancy
  logic [SUM_W-1:0] pair_sum [ENTRIES];
  logic [SUM_W-1:0] hold_sum [ENTRIES];
  logic signed [SUM_W:0] occupancy_delta;
  logic signed [SUM_W:0] occupancy_change;

  always_comb begin
    occupancy_change = '0;
    for (int b = 0; b < BOUNDARY_BANKS; b++) begin
      if (event_write[b])
        occupancy_change = occupancy_change + (SUM_W+1)'(1);
      if (event_pair[b])
        occupancy_change = occupancy_change - (SUM_W+1)'(1);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int i = 0; i < ENTRIES; i++) begin
        pair_sum[i] <= '0;
        hold_sum[i] <= '0;
      end
      occupancy_delta <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        logic [SUM_W-1:0] pairs;
        logic [SUM_W-1:0] holds;
        pairs = '0;
        holds = '0;
        for (int b = 0; b < BOUNDARY_BANKS; b++) begin
          if (event_hit[b] && event_index[b] == 4'(i)) begin
            if (event_pair[b])
              pairs = pairs + 1'b1;
            else
              holds = holds + 1'b1;
          end
        end
        pair_sum[i] <= pairs;
        hold_sum[i] <= holds;
      end
      occupancy_delta <= occupancy_change;
    end
  end

  // Occupancy, saturating at 0 and 2048
  logic signed [12:0] occupancy_sum;

  assign occupancy_sum = $signed({1'b0, occupancy}) + 13'(occupancy_delta);

  always_ff @(posedge clk) begin
    if (!rst_n)
      occupancy <= '0;
    else if (occupancy_sum < 0)
      occupancy <= '0;
    else if (occupancy_sum > $signed({1'b0, OCCUPANCY_MAX}))
      occupancy <= OCCUPANCY_MAX;
    else
      occupancy <= occupancy_sum[11:0];
  end

  // Table entries
  logic [ENTRIES-1:0] closing;
  logic [ENTRIES-1:0] held_nonzero;

  always_comb begin
    for (int i = 0; i < ENTRIES; i++) begin
      closing[i] = entry_valid[i] && entry_open[i] && closed_count[i] == expected[i];
      held_nonzero[i] = held_count[i] != '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_valid <= '0;
      entry_open <= '0;
      error_stale <= 1'b0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        if (open_accept && open_index == 4'(i)) begin
          entry_valid[i] <= 1'b1;
          entry_open[i] <= set_open.expected != '0;
        end else begin
          if (retire && base_index == 4'(i))
            entry_valid[i] <= 1'b0;
          if (closing[i])
            entry_open[i] <= 1'b0;
        end
      end
      error_stale <= |(closing & held_nonzero);
    end
  end

  // A newly opened set starts its counts at zero, so a late event for the set that left this
  // entry cannot leak into the new one.
  always_ff @(posedge clk) begin
    for (int i = 0; i < ENTRIES; i++) begin
      if (open_accept && open_index == 4'(i)) begin
        expected[i] <= set_open.expected;
        closed_count[i] <= '0;
        held_count[i] <= '0;
        column_low[i] <= set_open.column_low;
        column_high[i] <= set_open.column_high;
        all_columns[i] <= set_open.all_columns;
        overlaps_plane[i] <= open_overlap;
      end else begin
        closed_count[i] <= closed_count[i] + 10'(pair_sum[i]);
        held_count[i] <= held_count[i] + 10'(hold_sum[i]) - 10'(pair_sum[i]);
      end
    end
  end

  // Admission flags, one cycle behind the table
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      entry_admit <= '0;
    end else begin
      for (int i = 0; i < ENTRIES; i++) begin
        logic [3:0] distance;
        logic [3:0] plane_entry;
        logic held_back;
        distance = 4'(i) - base_index;
        plane_entry = 4'(i) - 4'd4;
        held_back = distance >= 4'd4 && entry_valid[plane_entry] && entry_open[plane_entry] && overlaps_plane[i];
        entry_admit[i] <= entry_valid[i] && entry_open[i] && distance < 4'd8 && !held_back;
      end
    end
  end

  // The dispatcher opens sets in sequence order, so the new set sits right after the last one
  always_ff @(posedge clk) begin
    if (rst_n && open_accept)
      assert (set_open.seq == base_seq + SEQ_W'(entry_count));
  end

endmodule
