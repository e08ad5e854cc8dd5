// Walk cache of sixteen table pointers in flops, shared by all walkers.
// An entry maps a context to its root table, or a context and the VPN bits above a level to that level's table.
// The lookup compares every entry in one cycle and selects the deepest hit in the next, so the walker that starts there skips the reads above it.
// Entries written by a walk stay pending under that walker until the walk fills; a walk that faults or is marked takes its pending entries back out.
module iommu_walker_cache (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic [15:0] lookup_ctx,
  input  logic [35:9] lookup_vpn,
  output logic        hit,
  output logic [1:0]  hit_level,
  output logic [27:0] hit_ppn,

  input  logic        insert,
  input  logic [3:0]  insert_owner,
  input  logic [15:0] insert_ctx,
  input  logic [35:9] insert_vpn,
  input  logic [1:0]  insert_level,
  input  logic [27:0] insert_ppn,

  input  logic        invalidate,
  input  logic        invalidate_all,
  input  logic [15:0] invalidate_ctx,

  input  logic        resolve,
  input  logic [3:0]  resolve_owner,
  input  logic        resolve_keep
);

  localparam int ENTRIES = 16;

  logic [ENTRIES-1:0] valid;
  logic [ENTRIES-1:0] pending;
  logic [3:0]         owner  [ENTRIES];
  logic [1:0]         level  [ENTRIES];
  logic [15:0]        ctx    [ENTRIES];
  logic [26:0]        prefix [ENTRIES];
  logic [27:0]        ppn    [ENTRIES];
  logic [3:0]         victim;

  // Replacement
  always_ff @(posedge clk) begin
    if (rst) begin
      victim <= '0;
    end else if (insert) begin
      victim <= victim + 4'd1;
    end
  end

  // Entries
  logic [ENTRIES-1:0] match;
  logic [ENTRIES-1:0] written;

  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        entry_clk;
    logic [3:0]  entry_owner;
    logic [1:0]  entry_level;
    logic [15:0] entry_ctx;
    logic [26:0] entry_prefix;
    logic [27:0] entry_ppn;
    logic        ctx_equal;
    logic [2:0]  part_equal;

    assign written[i] = insert && victim == 4'(i);

    iommu_clock_gate u_gate (
      .clk         (clk),
      .enable      (written[i]),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_owner  <= insert_owner;
      entry_level  <= insert_level;
      entry_ctx    <= insert_ctx;
      entry_prefix <= insert_vpn;
      entry_ppn    <= insert_ppn;
    end

    assign owner[i]  = entry_owner;
    assign level[i]  = entry_level;
    assign ctx[i]    = entry_ctx;
    assign prefix[i] = entry_prefix;
    assign ppn[i]    = entry_ppn;

    always_ff @(posedge clk) begin
      if (rst) begin
        valid[i] <= 1'b0;
      end else if (invalidate && (invalidate_all || ctx[i] == invalidate_ctx)) begin
        valid[i] <= 1'b0;
      end else if (written[i]) begin
        valid[i] <= 1'b1;
      end else if (resolve && pending[i] && owner[i] == resolve_owner && !resolve_keep) begin
        valid[i] <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (written[i]) begin
        pending[i] <= 1'b1;
      end else if (resolve && owner[i] == resolve_owner) begin
        pending[i] <= 1'b0;
      end
    end

    // Compare by level: the root needs the context only, level 3 needs vpn[35:9]
    assign ctx_equal     = ctx[i] == lookup_ctx;
    assign part_equal[2] = prefix[i][26:18] == lookup_vpn[35:27];
    assign part_equal[1] = prefix[i][17:9] == lookup_vpn[26:18];
    assign part_equal[0] = prefix[i][8:0] == lookup_vpn[17:9];

    always_comb begin
      case (level[i])
        2'd0:    match[i] = ctx_equal;
        2'd1:    match[i] = ctx_equal && part_equal[2];
        2'd2:    match[i] = ctx_equal && part_equal[2] && part_equal[1];
        default: match[i] = ctx_equal && (&part_equal);
      endcase
    end
  end

  // Compare stage. An entry replaced at this edge drops out, and one
  // invalidated or taken back is removed by the valid mask below.
  logic [ENTRIES-1:0] match_q;

  always_ff @(posedge clk) begin
    match_q <= valid & match & ~written;
  end

  // Select stage: deepest level, then the lowest entry
  logic [ENTRIES-1:0] current;
  logic [3:0][ENTRIES-1:0] at_level;
  logic [ENTRIES-1:0] candidate;
  logic [ENTRIES-1:0] chosen;

  assign current = match_q & valid;

  always_comb begin
    for (int l = 0; l < 4; l++) begin
      for (int i = 0; i < ENTRIES; i++) begin
        at_level[l][i] = current[i] && level[i] == 2'(l);
      end
    end
  end

  always_comb begin
    if (|at_level[3]) begin
      hit_level = 2'd3;
      candidate = at_level[3];
    end else if (|at_level[2]) begin
      hit_level = 2'd2;
      candidate = at_level[2];
    end else if (|at_level[1]) begin
      hit_level = 2'd1;
      candidate = at_level[1];
    end else begin
      hit_level = 2'd0;
      candidate = at_level[0];
    end
  end

  always_comb begin
    logic seen;
    seen = 1'b0;
    for (int i = 0; i < ENTRIES; i++) begin
      chosen[i] = candidate[i] && !seen;
      seen      = seen || candidate[i];
    end
  end

  always_comb begin
    hit_ppn = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      hit_ppn = hit_ppn | (chosen[i] ? ppn[i] : 28'd0);
    end
  end

  assign hit = |current;

`ifndef SYNTHESIS
  // Assertions
  // Two-state simulation starts every flop at random, the reset synchronizer's included, so rst
  // can pulse for a cycle or two before the pin's level arrives. The checks begin once rst has
  // been high at three edges in a row.
  logic [1:0] reset_history = 2'b00;
  logic       reset_seen    = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[0], rst};
    if (rst && reset_history == 2'b11) reset_seen <= 1'b1;
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) !(insert && invalidate));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) $onehot0(chosen));
`endif

endmodule
