// One bank of the macroblock map, 256 words of 32 four-bit entries in one
// SRAM. Each cycle the bank takes one request, a query by round robin over the
// ports or, when no query waits, the head update of one port's queue. An
// update that a query has passed goes first in the next cycle, so queries
// and updates take turns. An update sets its bit in the word it read and
// writes the word back through the same SRAM input register two edges later,
// skipping the write when the bit was already set. The bank takes no request
// in that cycle.
module sch_map_bank
  import sch_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic [CORES-1:0] query_request,
  input  logic [CORES-1:0][7:0] query_word,
  input  logic [CORES-1:0][4:0] query_entry,
  output logic [CORES-1:0] query_grant,
  input  logic [CORES-1:0] update_request,
  input  logic [CORES-1:0][7:0] update_word,
  input  logic [CORES-1:0][4:0] update_entry,
  input  logic [CORES-1:0][1:0] update_bit,
  output logic [CORES-1:0] update_grant,
  input  logic clear_write,
  input  logic [7:0] clear_word,
  output logic result_valid,
  output logic [$clog2(CORES)-1:0] result_port,
  output logic [3:0] result_bits,
  output logic busy
);

  localparam int PORT_W = $clog2(CORES);

  // Ports above the last one granted (after_last) come first, then the rest,
  // each group in port order. Every grant is a flat check for a request ahead
  // of it, because query grants lead straight to query_ready.
  function automatic logic [CORES-1:0] round_robin(input logic [CORES-1:0] request, input logic [CORES-1:0] after_last);
    logic [CORES-1:0] grant;
    for (int port = 0; port < CORES; port++) begin
      logic [CORES-1:0] below;
      logic [CORES-1:0] ahead;
      below = (CORES'(1) << port) - CORES'(1);
      ahead = after_last[port] ? (request & after_last & below) : ((request & after_last) | (request & below));
      grant[port] = request[port] && !(|ahead);
    end
    return grant;
  endfunction

  function automatic logic [CORES-1:0] ports_above(input logic [CORES-1:0] grant);
    return ~(grant | (grant - CORES'(1)));
  endfunction

  function automatic logic [PORT_W-1:0] port_index(input logic [CORES-1:0] grant);
    logic [PORT_W-1:0] index;
    index = '0;
    for (int port = 0; port < CORES; port++) begin
      if (grant[port]) begin
        index |= PORT_W'(port);
      end
    end
    return index;
  endfunction

  logic gated_clk;

  // SRAM input register and the read's own fields
  logic sram_enable;
  logic clear_pending;
  logic sram_write;
  logic [7:0] sram_address;
  logic [127:0] sram_write_data;
  logic [127:0] sram_read_data;
  logic read_pending;
  logic read_query;
  logic [4:0] read_entry;
  logic [1:0] read_bit;
  logic [PORT_W-1:0] read_port;
  logic writeback_pending;

  // read data stage
  logic data_valid;
  logic data_query;
  logic [7:0] data_word;
  logic [3:0] data_group;
  logic [7:0] data_line;
  logic [127:0] data_mask;
  logic [1:0] data_bit;
  logic [PORT_W-1:0] data_port;
  logic writeback_due;
  logic forward;
  logic [127:0] current_word;
  logic [3:0] read_entry_bits;
  logic [3:0] forward_entry_bits;
  logic [3:0] current_entry;
  logic old_bit_set;
  logic [127:0] updated_word;

  // arbitration
  logic [CORES-1:0] query_after;
  logic [CORES-1:0] update_after;
  logic update_first;
  logic update_first_next;
  logic query_block;
  logic request_valid;
  logic request_query;
  logic [7:0] request_word;
  logic [4:0] request_entry;
  logic [1:0] request_bit;
  logic [PORT_W-1:0] request_port;

  // Clock gate
  // The clock also runs during reset, so the synchronous reset reaches the
  // control flops behind the gate.
  sch_clock_gate bank_gate (
    .clk(clk),
    .enable(!rst_n || busy || clear_write || (|query_request) || (|update_request)),
    .test_enable(scan_en),
    .gated_clk(gated_clk)
  );

  // The macro's enable register feeds the macro alone, so it stays beside
  // it; the gate and the busy flag use the pending flags instead.
  assign busy = read_pending || writeback_pending || clear_pending || data_valid || result_valid;

  // Arbitration
  // Queries go first, but an update that a query has passed goes first in
  // the next cycle and keeps that turn through a write-back. The query grant
  // is gated by query_block, a flop copy of the OR of the write-back and
  // update_first flags, so the path to query_ready still starts at one flop.
  assign writeback_due = data_valid && !data_query;
  assign query_grant = query_block ? '0 : round_robin(query_request, query_after);
  assign update_grant = (writeback_due || (!update_first && (|query_request))) ? '0 : round_robin(update_request, update_after);
  assign request_valid = !writeback_due && ((|query_request) || (|update_request));
  assign request_query = !update_first && (|query_request);
  assign request_port = port_index(query_grant);

  // Update turn
  assign update_first_next = (|update_request) && !(|update_grant)
                             && (update_first || (!writeback_due && (|query_request)));

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      update_first <= 1'b0;
      query_block <= 1'b0;
    end else begin
      update_first <= update_first_next;
      query_block <= update_first_next || (read_pending && !read_query);
    end
  end

  always_comb begin
    request_word = '0;
    request_entry = '0;
    request_bit = '0;
    for (int port = 0; port < CORES; port++) begin
      if (query_grant[port]) begin
        request_word |= query_word[port];
        request_entry |= query_entry[port];
      end
      if (update_grant[port]) begin
        request_word |= update_word[port];
        request_entry |= update_entry[port];
        request_bit |= update_bit[port];
      end
    end
  end

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      query_after <= '0;
      update_after <= '0;
    end else begin
      if (|query_grant) begin
        query_after <= ports_above(query_grant);
      end
      if (|update_grant) begin
        update_after <= ports_above(update_grant);
      end
    end
  end

  // SRAM input register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      sram_enable <= 1'b0;
      read_pending <= 1'b0;
      writeback_pending <= 1'b0;
      clear_pending <= 1'b0;
    end else begin
      sram_enable <= clear_write || (writeback_due ? !old_bit_set : request_valid);
      read_pending <= !clear_write && request_valid;
      writeback_pending <= !clear_write && writeback_due;
      clear_pending <= clear_write;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (clear_write) begin
      sram_write <= 1'b1;
      sram_address <= clear_word;
      sram_write_data <= '0;
    end else if (writeback_due) begin
      sram_write <= 1'b1;
      sram_address <= data_word;
      sram_write_data <= updated_word;
    end else if (request_valid) begin
      sram_write <= 1'b0;
      sram_address <= request_word;
      read_query <= request_query;
      read_entry <= request_entry;
      read_bit <= request_bit;
      read_port <= request_port;
    end
  end

  sch_sram_256x128 memory (
    .clk(gated_clk),
    .enable(sram_enable),
    .write(sram_write),
    .address(sram_address),
    .write_data(sram_write_data),
    .read_data(sram_read_data)
  );

  // Read data stage
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      data_valid <= 1'b0;
      forward <= 1'b0;
    end else begin
      data_valid <= read_pending;
      forward <= read_pending && writeback_due && data_word == sram_address;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (read_pending) begin
      data_query <= read_query;
      data_word <= sram_address;
      data_group <= 4'd1 << read_entry[4:3];
      data_line <= 8'd1 << read_entry[2:0];
      data_bit <= read_bit;
      data_port <= read_port;
    end
  end

  // A read one cycle behind an update of the same word would miss that
  // update's write-back, which still sits in the SRAM input register, so take
  // the register's data instead. This holds when the write was skipped too,
  // since the data is then the unchanged word. The match is registered a cycle
  // early and the entry is picked before the choice, to keep the macro's
  // output off the word-wide select. The entry is registered as two one-hot
  // halves, and the pick is an AND-OR over their products, which keeps the
  // select shallow.
  assign current_word = forward ? sram_write_data : sram_read_data;

  always_comb begin
    read_entry_bits = '0;
    forward_entry_bits = '0;
    data_mask = '0;
    for (int entry = 0; entry < 32; entry++) begin
      if (data_group[entry / 8] && data_line[entry % 8]) begin
        read_entry_bits |= sram_read_data[4 * entry +: 4];
        forward_entry_bits |= sram_write_data[4 * entry +: 4];
        data_mask[4 * entry +: 4] = 4'd1 << data_bit;
      end
    end
  end

  assign current_entry = forward ? forward_entry_bits : read_entry_bits;
  assign old_bit_set = writeback_due && current_entry[data_bit];
  assign updated_word = current_word | data_mask;

  // Extraction register
  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      result_valid <= 1'b0;
    end else begin
      result_valid <= data_valid && data_query;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (data_valid && data_query) begin
      result_port <= data_port;
      result_bits <= current_entry;
    end
  end

endmodule
