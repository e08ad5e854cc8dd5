// Permission tracker, 8 way macros of 256 sets, inclusive of the engines' TLBs. Checks,
// lookups, drain ends and sweep steps go in order through one pipeline: a read slot that
// addresses the way macros and the LRU ranks, a compare stage beside the macros and a
// decision stage. Entry writes wait in a write queue for a macro that the slot leaves free,
// and each operation sees the writes and rank updates of those ahead of it through the
// queue bypass at the compare stage and forwarding at the decision stage.
module iommu_tracker
  import iommu_pkg::*;
  import iommu_tracker_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        issue_valid,
  input  issue_t      issue,
  input  logic        lk_valid,
  input  lookup_t     lk,
  output logic        trk_room_lookup,
  output logic        trk_room_check,
  input  logic [15:0] quarantine,

  output logic        lk_done_valid,
  output lk_result_t  lk_done,
  output logic        vrd_done_valid,
  output vrd_t        vrd_done,
  output logic        hint_valid,
  output hint_t       hint,

  output logic        drain_valid,
  output drain_t      drain,
  input  logic        binvq_room,
  input  logic        drain_end_valid,
  output logic        drain_end_ready,
  input  logic [7:0]  drain_end_set,
  input  logic [2:0]  drain_end_way,
  output logic        set_free_valid,
  output logic [7:0]  set_free_set,
  output logic [2:0]  set_free_way,

  input  logic        sweep_valid,
  input  sweep_t      sweep,
  output logic        sweep_done,
  output logic        sweep_active,
  output logic        cnt_tlb_miss
);

  localparam logic [31:0] RESET_RANKS = 32'h76543210;

  function automatic logic [31:0] pack_ranks(input logic [7:0][2:0] ranks);
    logic [31:0] half;
    half = 32'd0;
    for (int way = 0; way < 8; way++) begin
      half[4*way +: 3] = ranks[way];
    end
    return half;
  endfunction

  function automatic logic [7:0][2:0] unpack_ranks(input logic [31:0] half);
    logic [7:0][2:0] ranks;
    for (int way = 0; way < 8; way++) begin
      ranks[way] = half[4*way +: 3];
    end
    return ranks;
  endfunction

  // Arrivals
  // verilator lint_off UNUSEDSIGNAL
  // The reserved bits of the check header are ignored.
  chk_t chk;
  // verilator lint_on UNUSEDSIGNAL
  op_t  check_op;
  op_t  lookup_op;
  logic check_arrival;

  assign chk           = chk_t'(issue.data);
  assign check_arrival = issue_valid && issue.check;

  always_comb begin
    check_op        = '0;
    check_op.check  = 1'b1;
    check_op.status = issue.status;
    check_op.engine = chk.engine;
    check_op.access = chk.access;
    check_op.tag    = chk.tag;
    check_op.ppn    = chk.ppn;
  end

  always_comb begin
    lookup_op            = '0;
    lookup_op.status     = lk.status;
    lookup_op.miss       = lk.miss;
    lookup_op.engine     = lk.req.engine;
    lookup_op.access     = lk.req.access;
    lookup_op.tag        = {2'd0, lk.req.tag};
    lookup_op.ppn        = lk.ppn;
    lookup_op.vpn        = lk.req.vpn;
    lookup_op.ctx        = lk.req.ctx;
    lookup_op.perms      = lk.perms;
    lookup_op.size       = lk.size;
    lookup_op.alias_flag = lk.alias_flag;
    lookup_op.hint_valid = lk.hint_valid;
    lookup_op.hint_way   = lk.hint_way;
    lookup_op.tlb_way    = lk.tlb_way;
    lookup_op.tlb_bank   = lk.tlb_bank;
    lookup_op.tlb_row    = lk.tlb_row;
    lookup_op.free_ways  = lk.free_ways;
  end

  // Signals between the stages
  logic            slot_valid;
  stage_t          slot;
  logic            r1_valid;
  stage_t          r1;
  logic            c_valid;
  stage_t          c;
  entry_t [7:0]    c_entry;
  way_info_t [7:0] c_info;
  logic [7:0][2:0] c_rank;
  logic [7:0][4:0] c_count;
  logic [7:0][4:0] c_score;
  logic [7:0][4:0] c_score_less;
  logic [7:0]      c_forwarded;
  logic            c_forward_rank;
  decision_flags_t next_flags;
  decision_t       next_decision;
  decision_flags_t d_flags;
  decision_t       d;
  logic            last_rank_write;
  logic [7:0][2:0] last_ranks;

  // Request queue
  logic [2:0] queue_count;
  op_t        queue_head;
  logic       head_valid;
  logic       op_present;
  logic       op_take;
  logic       push_lookup;
  logic       push_check;
  op_t        slot_op;

  assign head_valid = queue_count != 3'd0;
  assign op_present = head_valid || lk_valid || check_arrival;
  assign slot_op    = head_valid ? queue_head : (lk_valid ? lookup_op : check_op);

  // A lookup is served ahead of a check that arrives with it
  assign push_lookup = lk_valid && !(op_take && !head_valid);
  assign push_check  = check_arrival && !(op_take && !head_valid && !lk_valid);

  iommu_tracker_queue u_queue (
    .clk         (clk),
    .rst         (rst),
    .scan_en     (scan_en),
    .push_lookup (push_lookup),
    .lookup      (lookup_op),
    .push_check  (push_check),
    .check       (check_op),
    .pop         (op_take && head_valid),
    .count       (queue_count),
    .head        (queue_head)
  );

  // Credits count the operations issued and not yet through the slot. With one issue a cycle
  // they never exceed four, and room must also allow for the issue still unseen and the next
  // one, which makes six. The seventh place absorbs a slot lost to a stall or a drain end
  // without throttling the front end.
  logic [2:0] issued;
  logic [2:0] issued_next;
  logic [3:0] room_need;

  assign issued_next = issued + {2'd0, issue_valid} - {2'd0, op_take};
  assign room_need   = {1'b0, issued_next} + {3'd0, trk_room_lookup} + 4'd1;

  // Checks and lookups get the same room. Neither is held back for the write queue: a write
  // that finds no place, or a spare that has held a write for 32 cycles, makes the read slot
  // read nothing for one cycle instead.
  assign trk_room_check = trk_room_lookup;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued          <= 3'd0;
      trk_room_lookup <= 1'b0;
    end else begin
      issued          <= issued_next;
      trk_room_lookup <= room_need <= 4'(QUEUE_DEPTH);
    end
  end

  // Drain end waiting for a slot
  logic       drain_held;
  logic [7:0] held_set;
  logic [2:0] held_way;
  logic [1:0] held_age;
  logic       drain_take;

  assign drain_end_ready = !drain_held && !rst;

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_held <= 1'b0;
      held_age   <= 2'd0;
    end else if (drain_end_valid && !drain_held) begin
      drain_held <= 1'b1;
      held_age   <= 2'd0;
    end else if (drain_take) begin
      drain_held <= 1'b0;
    end else if (drain_held && held_age != 2'd3) begin
      held_age <= held_age + 2'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (drain_end_valid && !drain_held) begin
      held_set <= drain_end_set;
      held_way <= drain_end_way;
    end
  end

  // Sweeps
  logic        sweep_request;
  logic        sweep_clearing;
  logic [7:0]  sweep_set;
  logic [1:0]  sweep_kind;
  logic [15:0] sweep_ctx;
  logic [35:0] sweep_vpn;
  logic [27:0] sweep_ppn;
  logic        sweep_take;
  logic        clear_take;
  logic        pipeline_idle;
  logic        wq_empty;
  op_t         sweep_op;

  iommu_tracker_sweep u_sweep (
    .clk          (clk),
    .rst          (rst),
    .scan_en      (scan_en),
    .sweep_valid  (sweep_valid),
    .sweep        (sweep),
    .granted      (sweep_take || clear_take),
    .step_done    (d_flags.sweep_step),
    .step_redo    (d_flags.sweep_redo),
    .request      (sweep_request),
    .clearing     (sweep_clearing),
    .set          (sweep_set),
    .kind         (sweep_kind),
    .ctx          (sweep_ctx),
    .vpn          (sweep_vpn),
    .ppn          (sweep_ppn),
    .sweep_done   (sweep_done),
    .sweep_active (sweep_active)
  );

  always_comb begin
    sweep_op     = '0;
    sweep_op.ppn = sweep_ppn;
    sweep_op.vpn = sweep_vpn;
    sweep_op.ctx = sweep_ctx;
  end

  assign pipeline_idle = !r1_valid && !c_valid && d_flags == '0 && wq_empty;

  // Read slot: a drain end that has waited three cycles, then the queue in order, then drain
  // ends and sweep steps in cycles that no check or lookup needs. The slot takes what it
  // picked unless the write queue asks for a stall, which leaves every macro free for writes.
  logic       stall;
  logic [7:0] waiting_ways;
  logic [7:0] hint_select;
  logic       drain_pick;
  logic       op_pick;
  logic       sweep_pick;
  logic       reads_all;
  logic       lookup_reads;
  logic       rank_read;
  logic       slot_compares;

  assign drain_pick = drain_held && (held_age == 2'd3 || !op_present);
  assign op_pick    = op_present && !drain_pick;
  assign sweep_pick = !op_present && !drain_held && sweep_request && !sweep_clearing;
  assign clear_take = !op_present && !drain_held && sweep_request && sweep_clearing && pipeline_idle;

  assign drain_take = drain_pick && !stall;
  assign op_take    = op_pick && !stall;
  assign sweep_take = sweep_pick && !stall;
  assign slot_valid = op_take || drain_take || sweep_take;

  // A lookup reads its hinted way and every way without a waiting write, which can then go.
  // Without a hint it reads all eight, as it will most likely need a victim.
  assign hint_select  = slot_op.hint_valid ? 8'd1 << slot_op.hint_way : 8'hff;
  assign reads_all    = (op_pick && slot_op.check && slot_op.status == 3'd0) || sweep_pick;
  assign lookup_reads = op_pick && !slot_op.check && slot_op.status == 3'd0 && !slot_op.miss;
  assign rank_read    = op_pick && slot_op.status == 3'd0 && (slot_op.check || !slot_op.miss);

  always_comb begin
    slot.kind       = drain_pick ? OP_DRAIN_END : (sweep_pick ? OP_SWEEP : (slot_op.check ? OP_CHECK : OP_LOOKUP));
    slot.set        = drain_pick ? held_set : (sweep_pick ? sweep_set : slot_op.ppn[7:0]);
    slot.way        = held_way;
    slot.sweep_kind = sweep_kind;
    slot.op         = (drain_pick || sweep_pick) ? sweep_op : slot_op;
    if (reads_all) begin
      slot.read = 8'hff;
    end else if (lookup_reads) begin
      slot.read = hint_select | ~waiting_ways;
    end else begin
      slot.read = 8'd0;
    end
  end

  assign slot_compares = (reads_all || lookup_reads) && !stall;

  // Write queue
  logic [7:0]      macro_write;
  logic [7:0][7:0] macro_set;
  entry_t [7:0]    macro_data;
  logic [7:0]      bypass_hit;
  entry_t [7:0]    bypass_data;
  logic [7:0][4:0] bypass_count;

  iommu_tracker_write_queue u_write_queue (
    .clk           (clk),
    .rst           (rst),
    .scan_en       (scan_en),
    .write_valid   (d_flags.write),
    .write_set     (d.set),
    .write_way     (d.way),
    .write_select  (d.way_select),
    .write_data    (d.data),
    .write_count   (d.count),
    .slot_read     (slot.read),
    .slot_compares (slot_compares),
    .slot_set      (slot.set),
    .decision_set  (c.set),
    .clear         (clear_take),
    .waiting_ways  (waiting_ways),
    .stall         (stall),
    .empty         (wq_empty),
    .macro_write   (macro_write),
    .macro_set     (macro_set),
    .macro_data    (macro_data),
    .bypass_hit    (bypass_hit),
    .bypass_data   (bypass_data),
    .bypass_count  (bypass_count)
  );

  // Way macros and the compare stage beside each
  logic [7:0][2:0] ranks_now;

  for (genvar way = 0; way < WAYS; way++) begin : g_way
    logic         ce;
    logic         we;
    logic [7:0]   addr;
    logic [127:0] wdata;
    // verilator lint_off UNUSEDSIGNAL
    // The three reserved bits of the macro word are written 0 and never read.
    logic [127:0] rdata;
    // verilator lint_on UNUSEDSIGNAL
    entry_t       read_entry;
    entry_t       entry;
    way_info_t    info;
    logic [4:0]   read_count;
    logic [4:0]   count;
    logic [4:0]   score;

    assign ce    = (slot.read[way] && !stall) || macro_write[way] || clear_take;
    assign we    = macro_write[way] || clear_take;
    assign addr  = clear_take ? sweep_set : (macro_write[way] ? macro_set[way] : slot.set);
    assign wdata = clear_take ? 128'd0 : to_word(macro_data[way]);

    iommu_sram_256x128 u_ram (
      .clk   (clk),
      .ce    (ce),
      .we    (we),
      .addr  (addr),
      .wdata (wdata),
      .rdata (rdata)
    );

    assign read_entry = entry_t'(rdata[124:0]);
    assign entry      = bypass_data[way] | (bypass_hit[way] ? '0 : read_entry);

    iommu_tracker_compare u_compare (
      .entry   (entry),
      .covered (r1.read[way] || bypass_hit[way]),
      .stage   (r1),
      .info    (info)
    );

    // Victim score; a queued write carries the count of its mask
    always_comb begin
      read_count = 5'd0;
      for (int engine = 0; engine < ENGINES; engine++) begin
        read_count = read_count + {4'd0, read_entry.mask[engine]};
      end
    end

    assign count = bypass_count[way] | (bypass_hit[way] ? 5'd0 : read_count);
    assign score = {2'd0, ranks_now[way]} + count;

    always_ff @(posedge clk) begin
      c_entry[way]      <= entry;
      c_info[way]       <= info;
      c_count[way]      <= count;
      c_score[way]      <= score;
      c_score_less[way] <= score - 5'd1;
    end
  end

  // LRU ranks, read with the ways and written from the decision register
  logic [63:0]     lru_rdata;
  logic [63:0]     lru_wdata;
  logic [63:0]     lru_wmask;
  logic [7:0][2:0] read_ranks;

  assign lru_wdata = clear_take ? {RESET_RANKS, RESET_RANKS} : {pack_ranks(d.ranks), pack_ranks(d.ranks)};
  assign lru_wmask = clear_take ? 64'hffff_ffff_ffff_ffff : (d.set[0] ? 64'hffff_ffff_0000_0000 : 64'h0000_0000_ffff_ffff);

  iommu_regfile_128x64 u_lru (
    .clk   (clk),
    .ren   (rank_read && !stall),
    .raddr (slot.set[7:1]),
    .rdata (lru_rdata),
    .wen   (d_flags.rank_write || clear_take),
    .waddr (clear_take ? sweep_set[7:1] : d.set[7:1]),
    .wdata (lru_wdata),
    .wmask (lru_wmask)
  );

  // Ranks of the set at the compare stage, with the two updates the read missed. Whether
  // those updates are to the same set is found in the slot cycle.
  logic r1_ahead_same;
  logic r1_decision_same;
  logic r1_last_same;

  always_ff @(posedge clk) begin
    r1_ahead_same    <= r1_valid && r1.set == slot.set;
    r1_decision_same <= c.set == slot.set;
    r1_last_same     <= d.set == slot.set;
  end

  assign read_ranks = unpack_ranks(r1.set[0] ? lru_rdata[63:32] : lru_rdata[31:0]);

  always_comb begin
    if (d_flags.rank_write && r1_decision_same) begin
      ranks_now = d.ranks;
    end else if (last_rank_write && r1_last_same) begin
      ranks_now = last_ranks;
    end else begin
      ranks_now = read_ranks;
    end
  end

  // Pipeline registers
  always_ff @(posedge clk) begin
    if (rst) begin
      r1_valid        <= 1'b0;
      c_valid         <= 1'b0;
      d_flags         <= '0;
      last_rank_write <= 1'b0;
    end else begin
      r1_valid        <= slot_valid;
      c_valid         <= r1_valid;
      d_flags         <= next_flags;
      last_rank_write <= d_flags.rank_write;
    end
  end

  always_ff @(posedge clk) begin
    r1         <= slot;
    c          <= r1;
    c_rank     <= ranks_now;
    d          <= next_decision;
    last_ranks <= d.ranks;
  end

  // Write and rank update of the operation ahead, kept for the decision when it was on the
  // same set
  always_ff @(posedge clk) begin
    c_forwarded    <= (r1_ahead_same && next_flags.write) ? next_decision.way_select : 8'd0;
    c_forward_rank <= r1_ahead_same && next_flags.rank_write;
  end

  // Decision
  iommu_tracker_decide u_decide (
    .valid             (c_valid),
    .stage             (c),
    .entry             (c_entry),
    .info              (c_info),
    .rank              (c_rank),
    .count             (c_count),
    .score             (c_score),
    .score_less        (c_score_less),
    .forwarded         (c_forwarded),
    .forward_rank      (c_forward_rank),
    .ahead_select      (d.way_select),
    .ahead_data        (d.data),
    .ahead_count       (d.count),
    .ahead_ranks       (d.ranks),
    .ahead_lowered     (d.lowered),
    .ahead_touch_score (d.touch_score),
    .quarantine        (quarantine),
    .binvq_room        (binvq_room),
    .flags             (next_flags),
    .decision          (next_decision)
  );

  // Outputs
  assign lk_done_valid      = d_flags.lookup_done;
  assign lk_done.req        = '{vpn: d.op.vpn, ctx: d.op.ctx, access: d.op.access, tag: d.op.tag[5:0], engine: d.op.engine};
  assign lk_done.action     = d.action;
  assign lk_done.status     = d.status;
  assign lk_done.ppn        = d.op.ppn;
  assign lk_done.perm       = d.perm;
  assign lk_done.set        = d.set;
  assign lk_done.way        = d.way;
  assign lk_done.any_way    = d.way_select == 8'd0;
  assign lk_done.free_ways  = d.op.free_ways;

  assign vrd_done_valid     = d_flags.verdict;
  assign vrd_done.reason    = d.reason;
  assign vrd_done.allow     = d.allow;
  assign vrd_done.tag       = d.op.tag;
  assign vrd_done.engine    = d.op.engine;

  assign hint_valid         = d_flags.hint;
  assign hint.tlb_way       = d.op.tlb_way;
  assign hint.tlb_bank      = d.op.tlb_bank;
  assign hint.tlb_row       = d.op.tlb_row;
  assign hint.entry         = '{ctx: d.op.ctx, vpn: d.op.vpn, ppn: d.op.ppn, size: d.op.size, perms: d.op.perms,
                                alias_flag: d.op.alias_flag, free_ways: 4'd0};
  assign hint.hint_way      = d.way;

  assign drain_valid        = d_flags.drain;
  assign drain.mask         = d.data.mask;
  assign drain.vpn          = d.data.vpn;
  assign drain.flush        = d.data.alias_flag;
  assign drain.set          = d.set;
  assign drain.way          = d.way;

  assign set_free_valid     = d_flags.set_free;
  assign set_free_set       = d.set;
  assign set_free_way       = d.way;
  assign cnt_tlb_miss       = d_flags.walk;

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

  function automatic logic is_permutation(input logic [7:0][2:0] ranks);
    logic [7:0] seen;
    seen = 8'd0;
    for (int way = 0; way < 8; way++) begin
      seen[ranks[way]] = 1'b1;
    end
    return seen == 8'hff;
  endfunction

  credit_bound: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) issued <= 3'(QUEUE_DEPTH) && queue_count <= issued);
  one_slot_user: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) $onehot0({op_take, drain_take, sweep_take, clear_take}));
  lookup_expected: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) lk_valid |-> issued != 3'd0);
  one_hit: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) c_valid |-> $onehot0(u_decide.hit));
  one_way_written: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) d_flags.write |-> $onehot(d.way_select));
  drain_with_room: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) d_flags.drain |-> $past(binvq_room));
  ranks_stay_permutation: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) d_flags.rank_write |-> is_permutation(d.ranks));
  clear_alone: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) clear_take |-> pipeline_idle && !d_flags.rank_write);
`endif

endmodule
