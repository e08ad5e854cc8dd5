// TLB write queue. A fill waits one cycle in a stage register while a second set of
// hashes gives its bank and row in a random way, then enters the queue. Hint updates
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
  fill_t       stage_fill;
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

  // Only one way is flushed at a time, so its neighbour is always free
  assign fill_way = flush_mask[lfsr[1:0]] ? lfsr[1:0] + 2'd1 : lfsr[1:0];

  always_ff @(posedge clk) begin
    if (stage_valid && !stage_hashed) begin
      stage_slot <= {fill_way, fill_index[fill_way]};
    end
  end

  // New write: a hashed fill first, else a hint
  logic     fill_request;
  logic     hint_request;
  logic     new_is_fill;
  logic [10:0] new_slot;
  content_t new_content;

  assign fill_request = stage_valid && stage_hashed;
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
      stage_hashed <= stage_valid && !(fill_request && enqueue);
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

  // Checks
  assert property (@(posedge clk) disable iff (rst !== 1'b0) $onehot0(match));
  assert property (@(posedge clk) disable iff (rst !== 1'b0) head_taken |-> head_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0) fill_request && !enqueue |=> fill_request);

endmodule
