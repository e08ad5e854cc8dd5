// Tracker sweeps: the clear after reset, one set a cycle, and host invalidations, one step
// at a time through the pipeline. An invalidation step handles at most one matching entry,
// so a set is read again until a step finds nothing left in it.
module iommu_tracker_sweep
  import iommu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        sweep_valid,
  // verilator lint_off UNUSEDSIGNAL
  // The way of a sweep command is for the TLB's way flush.
  input  sweep_t      sweep,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        granted,
  input  logic        step_done,
  input  logic        step_redo,
  output logic        request,
  output logic        clearing,
  output logic [7:0]  set,
  output logic [1:0]  kind,
  output logic [15:0] ctx,
  output logic [35:0] vpn,
  output logic [27:0] ppn,
  output logic        sweep_done,
  output logic        sweep_active
);

  typedef enum logic [1:0] {
    IDLE,
    CLEAR,
    ISSUE,
    WAIT
  } state_t;

  state_t state;
  logic   last;
  logic   command_clk;

  iommu_clock_gate u_gate (
    .clk         (clk),
    .enable      (sweep_valid),
    .test_enable (scan_en),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk) begin
    kind <= sweep.kind;
    ctx  <= sweep.ctx;
    vpn  <= sweep.vpn;
    ppn  <= sweep.ppn;
  end

  // Only the set of the page can hold a match for an invalidation by physical page
  assign last     = set == 8'hff || kind == HINV_PA;
  assign request  = state == ISSUE || state == CLEAR;
  assign clearing = state == CLEAR;

  always_ff @(posedge clk) begin
    if (rst) begin
      state        <= IDLE;
      set          <= 8'd0;
      sweep_done   <= 1'b0;
      sweep_active <= 1'b0;
    end else begin
      sweep_done <= 1'b0;
      case (state)
        IDLE: begin
          if (sweep_valid) begin
            sweep_active <= 1'b1;
            if (sweep.op == SWEEP_CLEAR) begin
              state <= CLEAR;
              set   <= 8'd0;
            end else begin
              state <= ISSUE;
              set   <= sweep.kind == HINV_PA ? sweep.ppn[7:0] : 8'd0;
            end
          end
        end
        CLEAR: begin
          if (granted) begin
            set <= set + 8'd1;
            if (set == 8'hff) begin
              state        <= IDLE;
              sweep_done   <= 1'b1;
              sweep_active <= 1'b0;
            end
          end
        end
        ISSUE: begin
          if (granted) begin
            state <= WAIT;
          end
        end
        default: begin
          if (step_done) begin
            if (step_redo) begin
              state <= ISSUE;
            end else if (last) begin
              state        <= IDLE;
              sweep_done   <= 1'b1;
              sweep_active <= 1'b0;
            end else begin
              state <= ISSUE;
              set   <= set + 8'd1;
            end
          end
        end
      endcase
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

  start_when_idle: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) sweep_valid |-> state == IDLE);
  tracker_kinds: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) sweep_valid |-> sweep.op != SWEEP_FLUSH_WAY);
`endif

endmodule
