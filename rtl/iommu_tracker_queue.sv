// Tracker request queue: checks and lookups that arrived while the read slot was taken
module iommu_tracker_queue
  import iommu_tracker_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic       scan_en,
  input  logic       push_lookup,
  input  op_t        lookup,
  input  logic       push_check,
  input  op_t        check,
  input  logic       pop,
  output logic [2:0] count,
  output op_t        head
);

  logic [2:0] head_index;
  logic [2:0] tail_index;
  logic [2:0] second_index;
  logic [2:0] pushes;
  op_t        entry [QUEUE_DEPTH];
  logic [QUEUE_DEPTH-1:0] load;
  logic [QUEUE_DEPTH-1:0] load_check;

  function automatic logic [2:0] next_index(input logic [2:0] index);
    return index == 3'(QUEUE_DEPTH - 1) ? 3'd0 : index + 3'd1;
  endfunction

  // A lookup goes in ahead of a check that arrives with it
  assign second_index = next_index(tail_index);
  assign pushes       = {2'd0, push_lookup} + {2'd0, push_check};

  always_comb begin
    for (int index = 0; index < QUEUE_DEPTH; index++) begin
      load_check[index] = push_check && 3'(index) == (push_lookup ? second_index : tail_index);
      load[index]       = (push_lookup && 3'(index) == tail_index) || load_check[index];
    end
  end

  // Entries, one clock gate each
  for (genvar index = 0; index < QUEUE_DEPTH; index++) begin : g_entry
    logic entry_clk;
    op_t  stored;

    iommu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[index]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      stored <= load_check[index] ? check : lookup;
    end

    assign entry[index] = stored;
  end

  // Pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      head_index <= 3'd0;
      tail_index <= 3'd0;
      count      <= 3'd0;
    end else begin
      if (pop) begin
        head_index <= next_index(head_index);
      end
      if (pushes == 3'd2) begin
        tail_index <= next_index(second_index);
      end else if (pushes == 3'd1) begin
        tail_index <= second_index;
      end
      count <= count + pushes - {2'd0, pop};
    end
  end

  always_comb begin
    head = entry[0];
    for (int index = 1; index < QUEUE_DEPTH; index++) begin
      if (head_index == 3'(index)) begin
        head = entry[index];
      end
    end
  end

`ifndef SYNTHESIS
  // Checks
  // Two-state simulation starts every flop at random, the reset synchronizer's included, so rst
  // can pulse for a cycle or two before the pin's level arrives. The checks begin once rst has
  // been high at three edges in a row.
  logic [1:0] reset_history = 2'b00;
  logic       reset_seen    = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[0], rst};
    if (rst && reset_history == 2'b11) reset_seen <= 1'b1;
  end

  pop_from_empty: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) pop |-> count != 3'd0);
  overflow: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) {1'b0, count} + {1'b0, pushes} - {3'd0, pop} <= 4'(QUEUE_DEPTH));
`endif

endmodule
