// Two-entry port buffer with a registered ready
module iommu_frontend_skid #(
  parameter int WIDTH = 64
) (
  input  logic             clk,
  input  logic             rst,
  input  logic             rst_port,
  input  logic             hold,

  input  logic             in_valid,
  output logic             in_ready,
  input  logic [WIDTH-1:0] in_data,

  output logic             out_valid,
  output logic [WIDTH-1:0] out_data,
  input  logic             out_take
);

  logic [1:0]            valid;
  logic [1:0][WIDTH-1:0] data;
  logic                  write_slot;
  logic                  read_slot;
  logic                  push;
  logic [1:0]            count_next;

  assign push       = in_valid && in_ready;
  assign count_next = 2'(valid[0]) + 2'(valid[1]) + 2'(push) - 2'(out_take);

  // Ready is low whenever a push could find both entries full
  always_ff @(posedge clk) begin
    if (rst_port) begin
      in_ready <= 1'b0;
    end else begin
      in_ready <= !hold && count_next != 2'd2;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid      <= '0;
      write_slot <= 1'b0;
      read_slot  <= 1'b0;
    end else begin
      for (int i = 0; i < 2; i++) begin
        if (push && write_slot == 1'(i)) begin
          valid[i] <= 1'b1;
        end else if (out_take && read_slot == 1'(i)) begin
          valid[i] <= 1'b0;
        end
      end
      if (push) begin
        write_slot <= !write_slot;
      end
      if (out_take) begin
        read_slot <= !read_slot;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (push) begin
      data[write_slot] <= in_data;
    end
  end

  assign out_valid = valid[read_slot];
  assign out_data  = data[read_slot];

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

  assert property (@(posedge clk) disable iff (rst_port !== 1'b0 || !reset_seen) push |-> !valid[write_slot]);
  assert property (@(posedge clk) disable iff (rst_port !== 1'b0 || !reset_seen) out_take |-> out_valid);
`endif

endmodule
