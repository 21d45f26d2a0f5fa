// The ring node forwards one ring frame a ring_clk cycle through its output
// register and answers the frames addressed to it from the ring registers.
// CONFIG is kept on ring_clk and sent to the core domain as one word by a
// four-phase handshake. A second handshake runs without pause and brings the
// core domain's status word and sticky errors back, so register reads never
// wait on clk.
module sch_ring_node
  import sch_pkg::*;
#(
  parameter int BOUNDARY_BANKS = 8     // reported in the ID register
) (
  input  logic ring_clk,
  input  logic ring_rst_n,          // ring-domain reset, already synchronised into ring_clk
  input  logic core_reset_seen_n,   // rst_n synchronised into ring_clk: low while the core domain is in reset, however short the pulse
  input  logic ring_in_valid,
  output logic ring_in_ready,
  input  logic [47:0] ring_in_data,
  output logic ring_out_valid,
  input  logic ring_out_ready,
  output logic [47:0] ring_out_data,
  input  logic clk,
  input  logic rst_n,               // core-domain reset, already synchronised into clk
  output logic dispatch_enable,     // core domain, registered
  input  status_t status,           // core domain, registered by the units
  input  logic [ERR_BITS-1:0] error_set   // core domain one-cycle pulses
);

  typedef struct packed {
    logic [ERR_BITS-1:0] errors;
    status_t status;
  } status_word_t;

  // Register addresses
  localparam logic [7:0] REG_ID = 8'h00;
  localparam logic [7:0] REG_CONFIG = 8'h01;
  localparam logic [7:0] REG_STATUS = 8'h02;
  localparam logic [7:0] REG_OCCUPANCY = 8'h03;
  localparam logic [7:0] REG_ERRORS = 8'h04;
  localparam logic [7:0] REG_OLDEST = 8'h05;
  localparam logic [7:0] REG_PICTURES = 8'h06;

  localparam logic [31:0] ID_VALUE = {16'h5C48, 8'h01, 8'(BOUNDARY_BANKS)};

  // Ring side state
  logic frame_valid;
  logic [47:0] frame_data;
  logic config_enable;
  logic config_clear;
  logic config_pending;
  logic config_request;
  logic [1:0] config_word;
  logic status_request;
  logic status_sampled;
  status_word_t status_copy;

  // Core side state
  logic config_ack;
  logic config_arrived;
  logic config_clear_word;
  logic error_clear;
  logic [ERR_BITS-1:0] errors;
  logic status_ack;
  status_word_t status_held;

  // Synchronised handshake lines
  logic config_request_seen;
  logic status_request_seen;
  logic config_ack_seen;
  logic status_ack_seen;

  // Incoming frame fields
  logic [7:0] in_address;
  logic [5:0] in_hops;
  logic in_write;
  logic in_response;
  logic in_enable;
  logic in_clear;

  assign in_address = ring_in_data[39:32];
  assign in_hops = ring_in_data[45:40];
  assign in_write = ring_in_data[46];
  assign in_response = ring_in_data[47];
  assign in_enable = ring_in_data[0];
  assign in_clear = ring_in_data[8];

  logic frame_take;
  logic frame_local;
  logic config_write;

  // A second entry behind the output register lets ring_in_ready come
  // from a register, so no combinational path runs along the ring.
  logic input_ready;
  logic skid_valid;
  logic [47:0] skid_data;

  assign ring_in_ready = input_ready & ring_rst_n;
  assign frame_take = ring_in_valid & input_ready;
  assign frame_local = ~in_response & (in_hops == 6'd0);
  assign config_write = frame_take & frame_local & in_write & (in_address == REG_CONFIG);

  // Register read
  status_word_t sample;
  logic [31:0] read_value;

  assign sample = status_sampled ? status_copy : '0;

  always_comb begin
    case (in_address)
      REG_ID: read_value = ID_VALUE;
      REG_CONFIG: read_value = {31'd0, config_enable};
      REG_STATUS: read_value = {28'd0, sample.status.slot_in_use, sample.status.dispatcher_idle, ~status_sampled};
      REG_OCCUPANCY: read_value = {20'd0, sample.status.occupancy};
      REG_ERRORS: read_value = {{(32 - ERR_BITS){1'b0}}, sample.errors};
      REG_OLDEST: read_value = {16'd0, sample.status.base_seq, 4'd0, sample.status.oldest_core_valid, sample.status.oldest_core};
      REG_PICTURES: read_value = {16'd0, sample.status.pictures};
      default: read_value = '0;
    endcase
  end

  // Next outgoing frame
  logic [47:0] next_frame;

  always_comb begin
    next_frame = ring_in_data;
    if (frame_local) begin
      next_frame[47] = 1'b1;
      if (!in_write)
        next_frame[31:0] = read_value;
    end else if (!in_response) begin
      next_frame[45:40] = in_hops - 6'd1;
    end
  end

  // Output register and its second entry
  logic output_free;
  logic frame_valid_next;
  logic skid_valid_next;

  assign output_free = ~frame_valid | ring_out_ready;

  always_comb begin
    frame_valid_next = frame_valid;
    skid_valid_next = skid_valid;
    if (output_free) begin
      frame_valid_next = skid_valid | frame_take;
      skid_valid_next = skid_valid & frame_take;
    end else if (frame_take) begin
      skid_valid_next = 1'b1;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n) begin
      frame_valid <= 1'b0;
      skid_valid <= 1'b0;
      input_ready <= 1'b0;
    end else begin
      frame_valid <= frame_valid_next;
      skid_valid <= skid_valid_next;
      input_ready <= ~skid_valid_next;
    end
  end

  always_ff @(posedge ring_clk) begin
    if (output_free && skid_valid)
      frame_data <= skid_data;
    else if (output_free && frame_take)
      frame_data <= next_frame;
  end

  always_ff @(posedge ring_clk) begin
    if (frame_take && (!output_free || skid_valid))
      skid_data <= next_frame;
  end

  assign ring_out_valid = frame_valid;
  assign ring_out_data = frame_data;

  // CONFIG register
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n)
      config_enable <= 1'b0;
    else if (config_write)
      config_enable <= in_enable;
  end

  // CONFIG transfer, ring side
  logic config_start;

  assign config_start = config_pending & ~config_request & ~config_ack_seen;

  // A core reset drops the transfer in flight and marks CONFIG for sending
  // again, because the core domain comes back with dispatch disabled.
  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_reset_seen_n) begin
      config_pending <= 1'b1;
      config_clear <= 1'b0;
      config_request <= 1'b0;
    end else begin
      config_pending <= config_write | (config_pending & ~config_start);
      config_clear <= (config_write & in_clear) | (config_clear & ~config_start);
      config_request <= config_start | (config_request & ~config_ack_seen);
    end
  end

  always_ff @(posedge ring_clk) begin
    if (config_start)
      config_word <= {config_clear, config_enable};
  end

  // Status transfer, ring side
  logic status_waiting;
  logic status_answered;
  logic status_done;

  // The status request toggles rather than returning to zero, so a refresh
  // costs one synchroniser passage on ring_clk instead of two and the copy
  // is at most about six ring_clk cycles old.
  assign status_answered = status_ack_seen == status_request;
  assign status_done = status_waiting & status_answered;

  always_ff @(posedge ring_clk) begin
    if (!ring_rst_n || !core_reset_seen_n) begin
      status_request <= 1'b0;
      status_waiting <= 1'b0;
    end else if (status_answered) begin
      status_request <= ~status_request;
      status_waiting <= 1'b1;
    end
  end

  // Only a core reset makes the copy stale, so a ring reset leaves it and
  // its flag standing.
  always_ff @(posedge ring_clk) begin
    if (!core_reset_seen_n)
      status_sampled <= 1'b0;
    else if (status_done)
      status_sampled <= 1'b1;
  end

  always_ff @(posedge ring_clk) begin
    if (status_done)
      status_copy <= status_held;
  end

  // Crossings
  sch_sync #(
    .WIDTH(2)
  ) u_request_sync (
    .clk(clk),
    .d({status_request, config_request}),
    .q({status_request_seen, config_request_seen})
  );

  sch_sync #(
    .WIDTH(2)
  ) u_ack_sync (
    .clk(ring_clk),
    .d({status_ack, config_ack}),
    .q({status_ack_seen, config_ack_seen})
  );

  // Core side handshakes
  logic config_capture;
  logic status_capture;

  assign config_capture = config_request_seen & ~config_ack;
  assign status_capture = status_request_seen != status_ack;

  // The CONFIG acknowledge leaves reset high, so a request still up from
  // before the reset is taken as served and no half-changed word is captured.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      config_ack <= 1'b1;
      status_ack <= 1'b0;
      config_arrived <= 1'b0;
    end else begin
      config_ack <= config_request_seen;
      status_ack <= status_request_seen;
      config_arrived <= config_capture;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      dispatch_enable <= 1'b0;
    else if (config_capture)
      dispatch_enable <= config_word[0];
  end

  always_ff @(posedge clk) begin
    if (config_capture)
      config_clear_word <= config_word[1];
  end

  assign error_clear = config_arrived & config_clear_word;

  // Sticky errors
  always_ff @(posedge clk) begin
    if (!rst_n)
      errors <= '0;
    else
      errors <= (error_clear ? '0 : errors) | error_set;
  end

  always_ff @(posedge clk) begin
    if (status_capture)
      status_held <= {errors, status};
  end

endmodule
