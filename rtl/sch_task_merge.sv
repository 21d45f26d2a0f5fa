// Round robin over the banks' task queues into the post-filter output register and a spare entry
module sch_task_merge
  import sch_pkg::*;
#(
  parameter int BOUNDARY_BANKS = 8,
  localparam int TASK_BITS = 57
) (
  input  logic clk,
  input  logic rst_n,
  input  logic [BOUNDARY_BANKS-1:0] bank_task_valid,
  input  logic [BOUNDARY_BANKS-1:0][TASK_BITS-1:0] bank_task,
  output logic [BOUNDARY_BANKS-1:0] bank_task_pop,
  output logic task_valid,
  input  logic task_ready,
  output logic [TASK_W-1:0] task_data
);

  logic [BOUNDARY_BANKS-1:0] priority_mask;
  logic [BOUNDARY_BANKS-1:0] pick;
  logic [TASK_BITS-1:0] picked_task;
  logic [TASK_BITS-1:0] output_task;
  logic [TASK_BITS-1:0] spare_task;
  logic spare_valid;
  logic take;
  logic output_free;

  // Lowest requesting bank at or above the mask, else lowest requesting bank
  always_comb begin
    logic [BOUNDARY_BANKS-1:0] masked;
    logic [BOUNDARY_BANKS-1:0] pick_masked;
    logic [BOUNDARY_BANKS-1:0] pick_any;
    logic seen_masked;
    logic seen_any;
    masked = bank_task_valid & priority_mask;
    seen_masked = 1'b0;
    seen_any = 1'b0;
    for (int b = 0; b < BOUNDARY_BANKS; b++) begin
      pick_masked[b] = masked[b] && !seen_masked;
      pick_any[b] = bank_task_valid[b] && !seen_any;
      seen_masked = seen_masked || masked[b];
      seen_any = seen_any || bank_task_valid[b];
    end
    pick = seen_masked ? pick_masked : pick_any;
  end

  always_comb begin
    picked_task = '0;
    for (int b = 0; b < BOUNDARY_BANKS; b++) begin
      if (pick[b])
        picked_task = picked_task | bank_task[b];
    end
  end

  // A task is taken from a bank whenever the spare entry is free, so the pops and the credits
  // they return never wait for task_ready, which arrives late in the cycle.
  assign take = |bank_task_valid && !spare_valid;
  assign bank_task_pop = pick & {BOUNDARY_BANKS{!spare_valid}};
  assign output_free = !task_valid || task_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      priority_mask <= '0;
    end else if (take) begin
      for (int b = 0; b < BOUNDARY_BANKS; b++)
        priority_mask[b] <= |(pick & BOUNDARY_BANKS'((1 << b) - 1));
    end
  end

  // Output and spare entries
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      task_valid <= 1'b0;
      spare_valid <= 1'b0;
    end else if (output_free) begin
      task_valid <= spare_valid || take;
      spare_valid <= 1'b0;
    end else begin
      spare_valid <= spare_valid || take;
    end
  end

  always_ff @(posedge clk) begin
    if (output_free)
      output_task <= spare_valid ? spare_task : picked_task;
    if (!spare_valid)
      spare_task <= picked_task;
  end

  assign task_data = {(TASK_W - TASK_BITS)'(0), output_task};

endmodule
