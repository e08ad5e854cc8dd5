// TLB sweeps. Every sweep first waits until the write queue is empty, so that all writes
// queued before it are swept too. CLEAR writes zero to a row of all eight macros a cycle.
// FLUSH_WAY does the same on both banks of one way while lookups skip that way.
// INVALIDATE reads a row of all eight macros, registers which entries match, and writes
// zero to those, taking two cycles a row when nothing matches and three when something does.
module iommu_tlb_sweep
  import iommu_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst,
  input  logic                  scan_en,

  input  logic                  sweep_valid,
  input  sweep_t                sweep,
  output logic                  sweep_done,

  input  logic                  queue_empty,
  input  tlb_entry_t [3:0][1:0] read_word,

  output logic [3:0][1:0]       ce,
  output logic [3:0][1:0]       we,
  output logic [3:0]            zero_way,
  output logic [7:0]            row_address,
  output logic                  block,
  output logic                  exclusive,
  output logic [3:0]            flush_mask
);

  typedef enum logic [2:0] {
    IDLE,
    DRAIN,
    CLEAR,
    FLUSH,
    READ,
    CHECK,
    WRITE
  } state_t;

  state_t          state;
  logic [7:0]      row;
  logic [3:0][1:0] kill;
  logic            kill_any;
  logic            start;
  logic            last_row;

  assign start    = sweep_valid && state == IDLE;
  assign last_row = row == 8'd255;
  assign kill_any = |kill;

  // Command
  sweep_t command;
  logic   command_clk;

  iommu_clock_gate u_command_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (command_clk)
  );

  always_ff @(posedge command_clk) begin
    command <= sweep;
  end

  // Entries the invalidation removes
  logic [3:0][1:0] matching;

  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int b = 0; b < 2; b++) begin
        logic ctx_equal;
        logic page_covered;
        ctx_equal    = read_word[w][b].ctx == command.ctx;
        page_covered = read_word[w][b].vpn[35:18] == command.vpn[35:18]
                       && (read_word[w][b].size == SIZE_1G
                           || (read_word[w][b].vpn[17:9] == command.vpn[17:9]
                               && (read_word[w][b].size == SIZE_2M
                                   || read_word[w][b].vpn[8:0] == command.vpn[8:0])));
        case (command.kind)
          HINV_VA:  matching[w][b] = read_word[w][b].valid && ctx_equal && page_covered;
          HINV_CTX: matching[w][b] = read_word[w][b].valid && ctx_equal;
          HINV_PA:  matching[w][b] = read_word[w][b].valid && read_word[w][b].ppn == command.ppn;
          default:  matching[w][b] = read_word[w][b].valid;
        endcase
      end
    end
  end

  // Sequence
  logic finish;

  assign finish = last_row && (state == CLEAR || state == FLUSH || state == WRITE);

  always_ff @(posedge clk) begin
    if (rst) begin
      state      <= IDLE;
      row        <= '0;
      sweep_done <= 1'b0;
    end else begin
      sweep_done <= finish;
      case (state)
        IDLE: begin
          row <= '0;
          if (start) begin
            state <= DRAIN;
          end
        end
        DRAIN: begin
          if (queue_empty) begin
            case (command.op)
              SWEEP_CLEAR:     state <= CLEAR;
              SWEEP_FLUSH_WAY: state <= FLUSH;
              default:         state <= READ;
            endcase
          end
        end
        CLEAR, FLUSH: begin
          row <= row + 1'b1;
          if (last_row) begin
            state <= IDLE;
          end
        end
        READ: begin
          state <= CHECK;
        end
        CHECK: begin
          state <= WRITE;
        end
        default: begin
          row <= row + 1'b1;
          if (last_row) begin
            state <= IDLE;
          end else if (kill_any) begin
            state <= READ;
          end else begin
            state <= CHECK;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (state == CHECK) begin
      kill <= matching;
    end
  end

  // Macro controls
  // A WRITE step with nothing to remove reads the next row at once.
  always_comb begin
    ce          = '0;
    we          = '0;
    row_address = row;
    case (state)
      CLEAR: begin
        ce = '1;
        we = '1;
      end
      FLUSH: begin
        ce[command.way] = 2'b11;
        we[command.way] = 2'b11;
      end
      READ: begin
        ce = '1;
      end
      WRITE: begin
        if (kill_any) begin
          ce = kill;
          we = kill;
        end else if (!last_row) begin
          ce          = '1;
          row_address = row + 1'b1;
        end
      end
      default: begin
        ce = '0;
      end
    endcase
  end

  // Sweep writes are zero, and a way gets zero data in every state in which the sweep may write it
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      zero_way[w] = state == CLEAR || state == WRITE || (state == FLUSH && command.way == 2'(w));
    end
  end

  assign exclusive = state == CLEAR || state == READ || state == CHECK || state == WRITE;
  assign block     = state == DRAIN || exclusive;

  always_comb begin
    flush_mask = '0;
    if ((state == DRAIN || state == FLUSH) && command.op == SWEEP_FLUSH_WAY) begin
      flush_mask[command.way] = 1'b1;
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

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) sweep_valid |-> state == IDLE);
`endif

endmodule
