// Output queue: a port register with a FIFO behind it
module iommu_frontend_outq #(
  parameter int WIDTH = 16,
  parameter int DEPTH = 8
) (
  input  logic                       clk,
  input  logic                       rst,
  input  logic                       rst_port,

  input  logic                       in_valid,
  input  logic [WIDTH-1:0]           in_data,

  output logic                       out_valid,
  input  logic                       out_ready,
  output logic [WIDTH-1:0]           out_data,

  output logic [$clog2(DEPTH+1)-1:0] count
);

  localparam int SLOTS     = DEPTH - 1;
  localparam int POINTER_W = $clog2(SLOTS);
  localparam int COUNT_W   = $clog2(DEPTH + 1);

  logic [SLOTS-1:0][WIDTH-1:0] slot;
  logic [POINTER_W-1:0]        head;
  logic [POINTER_W-1:0]        tail;
  logic [COUNT_W-1:0]          stored;
  logic                        pop;
  logic                        load_out;
  logic                        from_fifo;
  logic                        direct;
  logic                        push_fifo;

  assign pop       = out_valid && out_ready;
  assign load_out  = !out_valid || pop;
  assign from_fifo = load_out && stored != '0;
  assign direct    = load_out && stored == '0 && in_valid;
  assign push_fifo = in_valid && !direct;

  // Port register
  always_ff @(posedge clk) begin
    if (rst_port) begin
      out_valid <= 1'b0;
    end else begin
      out_valid <= !load_out || from_fifo || direct;
    end
  end

  // FIFO head, selected only among the slots that exist
  logic [WIDTH-1:0] head_data;

  always_comb begin
    head_data = '0;
    for (int i = 0; i < SLOTS; i++) begin
      if (head == POINTER_W'(i)) begin
        head_data = slot[i];
      end
    end
  end

  // The port's ready arrives late, so it only enables these loads; the FIFO head is
  // chosen by the stored count alone.
  always_ff @(posedge clk) begin
    if (load_out) begin
      out_data <= stored != '0 ? head_data : in_data;
    end
  end

  // FIFO
  // The count and pointers are formed for both values of load_out, which depends on the
  // port's late ready and only picks one of them.
  logic [COUNT_W-1:0]   stored_kept;
  logic [COUNT_W-1:0]   stored_loaded;
  logic [POINTER_W-1:0] tail_step;
  logic [POINTER_W-1:0] head_step;

  assign stored_kept   = stored + COUNT_W'(in_valid);
  assign stored_loaded = stored == '0 ? '0 : stored + COUNT_W'(in_valid) - 1'b1;
  assign tail_step     = tail == POINTER_W'(SLOTS - 1) ? '0 : tail + 1'b1;
  assign head_step     = head == POINTER_W'(SLOTS - 1) ? '0 : head + 1'b1;

  always_ff @(posedge clk) begin
    if (rst) begin
      head   <= '0;
      tail   <= '0;
      stored <= '0;
    end else begin
      if (push_fifo) begin
        tail <= tail_step;
      end
      if (from_fifo) begin
        head <= head_step;
      end
      stored <= load_out ? stored_loaded : stored_kept;
    end
  end

  // Every new entry is written at the tail, and the tail only moves when it stays there
  always_ff @(posedge clk) begin
    if (in_valid) begin
      slot[tail] <= in_data;
    end
  end

  assign count = COUNT_W'(out_valid) + stored;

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

  assert property (@(posedge clk) disable iff (rst_port !== 1'b0 || !reset_seen) push_fifo |-> stored != COUNT_W'(SLOTS));
  assert property (@(posedge clk) disable iff (rst_port !== 1'b0 || !reset_seen) out_valid && !out_ready |=> out_valid && $stable(out_data));
`endif

endmodule
