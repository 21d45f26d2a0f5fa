// Output register and spare entry between the boundary store's task output and the pf_task_ pins
module sch_task_slice
  import sch_pkg::*;
#(
  localparam int TASK_BITS = 57
) (
  input  logic clk,
  input  logic rst_n,
  // boundary store
  input  logic store_valid,
  output logic store_ready,
  // task bits 95:57 are zero and not read
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [TASK_W-1:0] store_data,
  /* verilator lint_on UNUSEDSIGNAL */
  // post-filter pins
  output logic task_valid,
  input  logic task_ready,
  output logic [TASK_W-1:0] task_data
);

  logic take;
  logic output_free;
  logic spare_valid;
  logic task_valid_next;
  logic spare_valid_next;
  logic [TASK_BITS-1:0] output_task;
  logic [TASK_BITS-1:0] spare_task;

  assign take = store_valid && store_ready;
  assign output_free = !task_valid || task_ready;

  // Entry states
  always_comb begin
    task_valid_next = task_valid;
    spare_valid_next = spare_valid;
    if (output_free) begin
      task_valid_next = spare_valid || take;
      spare_valid_next = 1'b0;
    end else if (take) begin
      spare_valid_next = 1'b1;
    end
  end

  // store_ready is a register, low while the spare entry is full, so
  // pf_task_ready reaches the store only through a register and a take
  // always finds the spare entry free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      task_valid <= 1'b0;
      spare_valid <= 1'b0;
      store_ready <= 1'b0;
    end else begin
      task_valid <= task_valid_next;
      spare_valid <= spare_valid_next;
      store_ready <= !spare_valid_next;
    end
  end

  // Task words
  always_ff @(posedge clk) begin
    if (output_free)
      output_task <= spare_valid ? spare_task : store_data[TASK_BITS-1:0];
    if (!spare_valid)
      spare_task <= store_data[TASK_BITS-1:0];
  end

  assign task_data = {(TASK_W - TASK_BITS)'(0), output_task};

endmodule
