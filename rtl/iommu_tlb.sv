// Shared TLB: four ways of two 256 x 128 banks, each way indexed by its own keyed hash of
// (context, VPN). A lookup registers the four indexes at edge 2, reads one bank of every
// way at edge 3, registers the tag compare of each way at edge 4 and the way select and
// permission check at edge 5. Fills, hint updates and sweeps write into banks that the
// lookups leave free, and the compare sees every write that is still queued. A miss
// reports which of its four slots were empty, and the fill of its walk takes one of them.
module iommu_tlb
  import iommu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,
  input  logic [3:0][63:0] keys,

  input  logic             issue_valid,
  input  issue_t           issue,
  output logic             lk_valid,
  output lookup_t          lk,

  input  logic             fill_valid,
  output logic             fill_ready,
  input  fill_t            fill,
  input  logic             hint_valid,
  input  hint_t            hint,

  input  logic             sweep_valid,
  input  sweep_t           sweep,
  output logic             sweep_done,

  output logic             write_waiting
);

  localparam int QUEUE_DEPTH = 4;

  treq_t issue_request;
  logic  lookup_issue;

  assign issue_request = treq_t'(issue.data);
  assign lookup_issue  = issue_valid && !issue.check;

  // Sweeps and the write queue
  logic                         sweep_block;
  logic                         sweep_exclusive;
  logic [3:0]                   flush_mask;
  logic [3:0][1:0]              sweep_ce;
  logic [3:0][1:0]              sweep_we;
  logic [3:0]                   sweep_zero;
  logic [7:0]                   sweep_row;
  logic                         queue_empty;
  logic                         head_valid;
  logic [10:0]                  head_slot;
  tlb_entry_t                   head_word;
  logic                         head_taken;
  logic [QUEUE_DEPTH-1:0]       queued_valid;
  logic [QUEUE_DEPTH-1:0][10:0] queued_slot;
  tlb_entry_t [QUEUE_DEPTH-1:0] queued_word;
  tlb_entry_t [3:0][1:0]        read_word;

  iommu_tlb_writeq #(
    .DEPTH (QUEUE_DEPTH)
  ) u_writeq (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .keys        (keys),
    .fill_valid  (fill_valid),
    .fill_ready  (fill_ready),
    .fill        (fill),
    .hint_valid  (hint_valid),
    .hint        (hint),
    .block       (sweep_block),
    .flush_mask  (flush_mask),
    .head_valid  (head_valid),
    .head_slot   (head_slot),
    .head_word   (head_word),
    .head_taken  (head_taken),
    .entry_valid (queued_valid),
    .entry_slot  (queued_slot),
    .entry_word  (queued_word),
    .empty       (queue_empty)
  );

  iommu_tlb_sweep u_sweep (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .sweep_valid (sweep_valid),
    .sweep       (sweep),
    .sweep_done  (sweep_done),
    .queue_empty (queue_empty),
    .read_word   (read_word),
    .ce          (sweep_ce),
    .we          (sweep_we),
    .zero_way    (sweep_zero),
    .row_address (sweep_row),
    .block       (sweep_block),
    .exclusive   (sweep_exclusive),
    .flush_mask  (flush_mask)
  );

  // Index stage, edge 2
  logic            index_valid;
  treq_t           index_request;
  logic [2:0]      index_status;
  logic [3:0][8:0] index;
  logic [3:0][8:0] issue_index;
  logic [3:0]      read_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      index_valid <= 1'b0;
    end else begin
      index_valid <= lookup_issue;
    end
  end

  always_ff @(posedge clk) begin
    index_request <= issue_request;
    index_status  <= issue.status;
    index         <= issue_index;
  end

  // Forced lookups read nothing, and a way under flush is not read
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      read_way[w] = index_valid && index_status == ST_OK && !flush_mask[w];
    end
  end

  // Read stage, edge 3
  logic            read_valid;
  treq_t           read_request;
  logic [2:0]      read_status;
  logic [3:0]      read_enable;
  logic [3:0][8:0] read_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= index_valid;
    end
  end

  always_ff @(posedge clk) begin
    read_request <= index_request;
    read_status  <= index_status;
    read_enable  <= read_way;
    read_index   <= index;
  end

  // Compare stage, edge 4
  logic            compare_valid;
  treq_t           compare_request;
  logic [2:0]      compare_status;
  logic [3:0][8:0] compare_index;
  logic [3:0]      hit;
  logic [3:0]      slot_empty;
  logic [3:0][27:0] hit_ppn;
  logic [3:0][31:0] hit_perms;
  logic [3:0][1:0]  hit_size;
  logic [3:0]       hit_alias;
  logic [3:0]       hit_hint_valid;
  logic [3:0][2:0]  hit_hint_way;

  always_ff @(posedge clk) begin
    if (rst) begin
      compare_valid <= 1'b0;
    end else begin
      compare_valid <= read_valid;
    end
  end

  always_ff @(posedge clk) begin
    compare_request <= read_request;
    compare_status  <= read_status;
    compare_index   <= read_index;
  end

  // Ways and banks
  logic [3:0][1:0] lookup_read;
  logic [3:0][1:0] bank_busy;
  logic [3:0][1:0] queue_write;

  // A queued write waits while a lookup holds its bank. The flush mask and the sweep are
  // left out of this test to keep it short: no write is queued for a way under a sweep.
  always_comb begin
    for (int w = 0; w < 4; w++) begin
      for (int b = 0; b < 2; b++) begin
        bank_busy[w][b] = index_valid && index_status == ST_OK && index[w][8] == 1'(b);
      end
    end
  end

  for (genvar w = 0; w < 4; w++) begin : g_way
    iommu_hash #(
      .WAY (w)
    ) u_hash (
      .ctx   (issue_request.ctx),
      .vpn   (issue_request.vpn),
      .key   (keys[w]),
      .index (issue_index[w])
    );

    for (genvar b = 0; b < 2; b++) begin : g_bank
      logic         ce;
      logic         we;
      logic [7:0]   address;
      logic [127:0] wdata;
      logic [127:0] rdata;

      assign lookup_read[w][b] = read_way[w] && index[w][8] == 1'(b);
      assign queue_write[w][b] = head_valid && head_slot[10:8] == {2'(w), 1'(b)} && !bank_busy[w][b];

      assign ce = lookup_read[w][b] || sweep_ce[w][b] || queue_write[w][b];
      assign we = sweep_we[w][b] || queue_write[w][b];

      always_comb begin
        if (lookup_read[w][b]) begin
          address = index[w][7:0];
        end else if (sweep_ce[w][b]) begin
          address = sweep_row;
        end else begin
          address = head_slot[7:0];
        end
      end

      assign wdata = sweep_zero[w] ? '0 : head_word;

      iommu_sram_256x128 u_ram (
        .clk   (clk),
        .ce    (ce),
        .we    (we),
        .addr  (address),
        .wdata (wdata),
        .rdata (rdata)
      );

      assign read_word[w][b] = tlb_entry_t'(rdata);
    end

    iommu_tlb_compare #(
      .WAY   (w),
      .DEPTH (QUEUE_DEPTH)
    ) u_compare (
      .clk          (clk),
      .read_word    (read_word[w]),
      .read_enable  (read_enable[w]),
      .read_bank    (read_index[w][8]),
      .read_row     (read_index[w][7:0]),
      .ctx          (read_request.ctx),
      .vpn          (read_request.vpn),
      .queued_valid (queued_valid),
      .queued_slot  (queued_slot),
      .queued_word  (queued_word),
      .hit          (hit[w]),
      .empty        (slot_empty[w]),
      .ppn          (hit_ppn[w]),
      .perms        (hit_perms[w]),
      .size         (hit_size[w]),
      .alias_flag   (hit_alias[w]),
      .hint_valid   (hit_hint_valid[w]),
      .hint_way     (hit_hint_way[w])
    );
  end

  assign head_taken = |queue_write;

  // Starved write
  // Lookups that keep reading the head write's bank would hold it off for good, so after
  // eight cycles the front end is asked to leave out lookups until the write has gone.
  logic [3:0] head_wait;

  always_ff @(posedge clk) begin
    if (rst || !head_valid || head_taken) begin
      head_wait <= '0;
    end else if (head_wait != 4'd8) begin
      head_wait <= head_wait + 1'b1;
    end
  end

  assign write_waiting = head_wait == 4'd8;

  // Way select and permission check, edge 5
  logic [3:0] first_hit;
  logic [1:0] hit_way;
  lookup_t    selected;

  assign first_hit = hit & ~{hit[2:0], 1'b0} & ~{hit[1:0], 2'b0} & ~{hit[0], 3'b0};
  assign hit_way   = {first_hit[3] || first_hit[2], first_hit[3] || first_hit[1]};

  always_comb begin
    selected            = '0;
    selected.req        = compare_request;
    selected.tlb_way    = hit_way;
    for (int w = 0; w < 4; w++) begin
      if (first_hit[w]) begin
        selected.ppn        = selected.ppn | hit_ppn[w];
        selected.perms      = selected.perms | hit_perms[w];
        selected.size       = selected.size | hit_size[w];
        selected.alias_flag = selected.alias_flag | hit_alias[w];
        selected.hint_valid = selected.hint_valid | hit_hint_valid[w];
        selected.hint_way   = selected.hint_way | hit_hint_way[w];
        selected.tlb_bank   = selected.tlb_bank | compare_index[w][8];
        selected.tlb_row    = selected.tlb_row | compare_index[w][7:0];
      end
    end
    if (compare_status != ST_OK) begin
      selected.status = compare_status;
    end else if (hit != '0
                 && !permits(compare_request.access, engine_perm(selected.perms, compare_request.engine))) begin
      selected.status = ST_PERM_FAULT;
    end else begin
      selected.status = ST_OK;
    end
    selected.miss      = compare_status == ST_OK && hit == '0;
    selected.free_ways = slot_empty;
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      lk_valid <= 1'b0;
    end else begin
      lk_valid <= compare_valid;
    end
  end

  always_ff @(posedge clk) begin
    lk <= selected;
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

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (lookup_read & sweep_ce) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (queue_write & sweep_ce) == '0);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) index_valid && index_status == ST_OK |-> !sweep_exclusive);
`endif

endmodule
