// TLB write queue. A fill waits one cycle in a stage register while a second set of
// hashes gives its bank and row, then enters the queue. It takes a way whose slot the
// miss that started its walk found empty, unless one of the last eight fills has taken
// that slot since, or else a random way. Hint updates
// enter straight from the tracker. A new write to a slot that already has a queued write
// replaces that entry, so the queue never holds two writes for one slot and the lookup
// bypass needs no age order.
module iommu_tlb_writeq
  import iommu_pkg::*;
#(
  parameter int DEPTH = 4
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   scan_en,
  input  logic [3:0][63:0]       keys,

  input  logic                   fill_valid,
  output logic                   fill_ready,
  input  fill_t                  fill,
  input  logic                   hint_valid,
  input  hint_t                  hint,

  input  logic                   block,
  input  logic [3:0]             flush_mask,

  output logic                   head_valid,
  output logic [10:0]            head_slot,
  output tlb_entry_t             head_word,
  input  logic                   head_taken,

  output logic [DEPTH-1:0]       entry_valid,
  output logic [DEPTH-1:0][10:0] entry_slot,
  output tlb_entry_t [DEPTH-1:0] entry_word,
  output logic                   empty
);

  localparam int POINTER_W = $clog2(DEPTH);

  // Entry without the valid bit, which is 1 for every queued write
  typedef struct packed {
    logic        alias_flag;
    logic [2:0]  hint_way;
    logic        hint_valid;
    logic [31:0] perms;
    logic [1:0]  size;
    logic [27:0] ppn;
    logic [35:0] vpn;
    logic [15:0] ctx;
  } content_t;

  // Fill stage
  logic        stage_valid;
  logic        stage_hashed;
  // The fill's free ways are kept in stage_free, which can drop a way
  /* verilator lint_off UNUSEDSIGNAL */
  fill_t       stage_fill;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [10:0] stage_slot;
  logic        stage_clk;
  logic        fill_accept;

  assign fill_ready  = !stage_valid && !block;
  assign fill_accept = fill_valid && fill_ready;

  iommu_clock_gate u_stage_gate (
    .clk         (clk),
    .enable      (fill_accept),
    .test_enable (scan_en),
    .gclk        (stage_clk)
  );

  always_ff @(posedge stage_clk) begin
    stage_fill <= fill;
  end

  // Slots of the last eight fills. Walks in flight together may have seen the same slot
  // empty, so a preferred slot found here is dropped and the way chosen again, one cycle
  // later.
  localparam int FILLED = 8;

  logic [FILLED-1:0]       filled_valid;
  logic [FILLED-1:0][10:0] filled_slot;
  logic [2:0]              filled_next;
  logic [3:0]              stage_free;
  logic                    stage_preferred;
  logic                    fill_conflict;

  // Random way, stepped every cycle
  logic [15:0] lfsr;

  always_ff @(posedge clk) begin
    if (rst) begin
      lfsr <= 16'hACE1;
    end else begin
      lfsr <= {lfsr[14:0], lfsr[15] ^ lfsr[13] ^ lfsr[12] ^ lfsr[10]};
    end
  end

  logic [3:0][8:0] fill_index;
  logic [1:0]      fill_way;
  logic [3:0]      usable;
  logic [2:0]      usable_turned;
  logic [1:0]      free_way;

  for (genvar w = 0; w < 4; w++) begin : g_fill_hash
    iommu_hash #(
      .WAY (w)
    ) u_hash (
      .ctx   (stage_fill.ctx),
      .vpn   (stage_fill.vpn),
      .key   (keys[w]),
      .index (fill_index[w])
    );
  end

  // Way choice, settled before the hashes: the first empty way from a random start, else
  // the random way. Only one way is flushed at a time, so its neighbour is always free.
  // An empty slot may have been filled since the miss saw it, which costs what a random
  // choice would.
  assign usable        = stage_free & ~flush_mask;
  assign usable_turned = 3'({usable, usable} >> lfsr[1:0]);

  always_comb begin
    if (usable_turned[0]) begin
      free_way = lfsr[1:0];
    end else if (usable_turned[1]) begin
      free_way = lfsr[1:0] + 2'd1;
    end else if (usable_turned[2]) begin
      free_way = lfsr[1:0] + 2'd2;
    end else begin
      free_way = lfsr[1:0] + 2'd3;
    end
  end

  always_comb begin
    if (usable != '0) begin
      fill_way = free_way;
    end else if (flush_mask[lfsr[1:0]]) begin
      fill_way = lfsr[1:0] + 2'd1;
    end else begin
      fill_way = lfsr[1:0];
    end
  end

  always_ff @(posedge clk) begin
    if (stage_valid && !stage_hashed) begin
      stage_slot      <= {fill_way, fill_index[fill_way]};
      stage_preferred <= usable != '0;
    end
    if (fill_accept) begin
      stage_free <= fill.free_ways;
    end else if (fill_conflict) begin
      stage_free[stage_slot[10:9]] <= 1'b0;
    end
  end

  always_comb begin
    fill_conflict = 1'b0;
    for (int f = 0; f < FILLED; f++) begin
      fill_conflict = fill_conflict || (filled_valid[f] && filled_slot[f] == stage_slot);
    end
    fill_conflict = fill_conflict && stage_valid && stage_hashed && stage_preferred;
  end

  // New write: a hashed fill first, else a hint
  logic     fill_request;
  logic     hint_request;
  logic     new_is_fill;
  logic [10:0] new_slot;
  content_t new_content;

  assign fill_request = stage_valid && stage_hashed && !fill_conflict;
  assign hint_request = hint_valid && !block && !flush_mask[hint.tlb_way] && !fill_request;
  assign new_is_fill  = fill_request;

  always_comb begin
    if (fill_request) begin
      new_slot               = stage_slot;
      new_content.alias_flag = stage_fill.alias_flag;
      new_content.hint_way   = 3'd0;
      new_content.hint_valid = 1'b0;
      new_content.perms      = stage_fill.perms;
      new_content.size       = stage_fill.size;
      new_content.ppn        = stage_fill.ppn;
      new_content.vpn        = stage_fill.vpn;
      new_content.ctx        = stage_fill.ctx;
    end else begin
      new_slot               = {hint.tlb_way, hint.tlb_bank, hint.tlb_row};
      new_content.alias_flag = hint.entry.alias_flag;
      new_content.hint_way   = hint.hint_way;
      new_content.hint_valid = 1'b1;
      new_content.perms      = hint.entry.perms;
      new_content.size       = hint.entry.size;
      new_content.ppn        = hint.entry.ppn;
      new_content.vpn        = hint.entry.vpn;
      new_content.ctx        = hint.entry.ctx;
    end
  end

  // Queue state
  logic [DEPTH-1:0]       valid;
  logic [POINTER_W-1:0]   head;
  logic [POINTER_W-1:0]   tail;
  logic [DEPTH-1:0][10:0] slot;
  content_t [DEPTH-1:0]   content;
  logic [DEPTH-1:0]       is_fill;

  // Merge or append
  logic [DEPTH-1:0] match;
  logic             merge;
  logic             stale_hint;
  logic             can_append;
  logic             enqueue;
  logic             append;
  logic [DEPTH-1:0] load;

  always_comb begin
    for (int q = 0; q < DEPTH; q++) begin
      match[q] = valid[q] && slot[q] == new_slot && !(head_taken && head == POINTER_W'(q));
    end
  end

  // A hint read the slot before a fill still queued for it, so the fill must win
  assign merge      = |match;
  assign stale_hint = !new_is_fill && |(match & is_fill);
  assign can_append = !valid[tail] || (head_taken && head == tail);
  assign enqueue    = (fill_request || hint_request) && !stale_hint && (merge || can_append);
  assign append     = enqueue && !merge;

  always_comb begin
    for (int q = 0; q < DEPTH; q++) begin
      load[q] = enqueue && (merge ? match[q] : tail == POINTER_W'(q));
    end
  end

  for (genvar q = 0; q < DEPTH; q++) begin : g_entry
    logic        entry_clk;
    logic [10:0] entry_slot_q;
    content_t    entry_content;
    logic        entry_is_fill;

    iommu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load[q]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_slot_q  <= new_slot;
      entry_content <= new_content;
      entry_is_fill <= new_is_fill;
    end

    assign slot[q]    = entry_slot_q;
    assign content[q] = entry_content;
    assign is_fill[q] = entry_is_fill;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      valid        <= '0;
      head         <= '0;
      tail         <= '0;
      stage_valid  <= 1'b0;
      stage_hashed <= 1'b0;
    end else begin
      for (int q = 0; q < DEPTH; q++) begin
        if (append && tail == POINTER_W'(q)) begin
          valid[q] <= 1'b1;
        end else if (head_taken && head == POINTER_W'(q)) begin
          valid[q] <= 1'b0;
        end
      end
      if (append) begin
        tail <= tail + 1'b1;
      end
      if (head_taken) begin
        head <= head + 1'b1;
      end
      if (fill_accept) begin
        stage_valid <= 1'b1;
      end else if (fill_request && enqueue) begin
        stage_valid <= 1'b0;
      end
      stage_hashed <= stage_valid && !(fill_request && enqueue) && !fill_conflict;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      filled_valid <= '0;
      filled_next  <= '0;
    end else if (fill_request && enqueue) begin
      filled_valid[filled_next] <= 1'b1;
      filled_next               <= filled_next + 3'd1;
    end
    if (fill_request && enqueue) begin
      filled_slot[filled_next] <= stage_slot;
    end
  end

  // Outputs
  assign head_valid = valid[head];
  assign head_slot  = slot[head];
  assign head_word  = {8'd0, content[head], 1'b1};
  assign empty      = !stage_valid && valid == '0;

  always_comb begin
    for (int q = 0; q < DEPTH; q++) begin
      entry_valid[q] = valid[q];
      entry_slot[q]  = slot[q];
      entry_word[q]  = {8'd0, content[q], 1'b1};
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

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) $onehot0(match));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) head_taken |-> head_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) fill_request && !enqueue |=> fill_request);
`endif

endmodule
