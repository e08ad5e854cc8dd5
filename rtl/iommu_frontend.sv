// Engine-side front end. Requests and check headers wait in two-entry port buffers, and
// one operation a cycle goes into the issue register: a replay first, else a lookup or a
// check in turn. An operation is issued only when every queue behind it has a place for
// it, counting the ones already in flight, so nothing after the issue register stalls.
// Completions and verdicts leave through output queues, and a back-invalidation is held
// back until the completions queued ahead of it have been accepted. A page entry held so
// drops the engines that a timeout releases before it is offered.
module iommu_frontend
  import iommu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,

  input  logic        eng_treq_valid,
  output logic        eng_treq_ready,
  input  logic [63:0] eng_treq_data,
  output logic        eng_tcpl_valid,
  input  logic        eng_tcpl_ready,
  output logic [63:0] eng_tcpl_data,
  input  logic        eng_chk_valid,
  output logic        eng_chk_ready,
  input  logic [63:0] eng_chk_data,
  output logic        eng_vrd_valid,
  input  logic        eng_vrd_ready,
  output logic [15:0] eng_vrd_data,
  output logic        eng_binv_valid,
  input  logic        eng_binv_ready,
  output logic [63:0] eng_binv_data,
  input  logic        eng_ack_valid,
  output logic        eng_ack_ready,
  // Reserved bits, and the set of a tracker decision, are not used here
  // verilator lint_off UNUSEDSIGNAL
  input  logic [19:0] eng_ack_data,
  // verilator lint_on UNUSEDSIGNAL

  input  logic        ctl_translate_en,
  input  logic        ctl_check_en,
  input  logic        hold_lookups,
  input  logic        hold_all,
  input  logic        tlb_write_waiting,
  input  logic        sweep_active,
  input  logic        trk_room_lookup,
  input  logic        trk_room_check,
  input  logic        park_room,

  output logic        issue_valid,
  output issue_t      issue,

  input  logic        rp_valid,
  output logic        rp_ready,
  input  treq_t       rp_req,
  input  logic [2:0]  rp_status,

  input  logic        lk_done_valid,
  // verilator lint_off UNUSEDSIGNAL
  input  lk_result_t  lk_done,
  // verilator lint_on UNUSEDSIGNAL
  input  logic        vrd_done_valid,
  input  vrd_t        vrd_done,
  output logic        lookups_busy,

  input  logic        binv_valid,
  output logic        binv_ready,
  input  binv_t       binv,
  input  logic [15:0] timeout_engines,
  input  logic        timeout_due,

  output logic        ack_valid,
  output ack_t        ack,

  output logic        cnt_lookup,
  output logic        cnt_check,
  output logic        cnt_deny
);

  // Ten completion places carry one lookup a cycle: eight between issue and decision, one
  // at the port and one being issued. Six verdict places do the same for checks. The spare
  // places cover waits in the tracker's request queue.
  localparam int COMPLETION_DEPTH = 12;
  localparam int VERDICT_DEPTH    = 10;
  localparam int COMPLETION_W     = $clog2(COMPLETION_DEPTH + 1);
  localparam int VERDICT_W        = $clog2(VERDICT_DEPTH + 1);

  // Port buffers
  logic        lookup_waiting;
  logic [63:0] lookup_request;
  logic        check_waiting;
  logic [63:0] check_request;
  logic        take_replay;
  logic        take_lookup;
  logic        take_check;

  iommu_frontend_skid #(
    .WIDTH (64)
  ) u_treq (
    .clk       (clk),
    .rst       (rst),
    .rst_port  (rst_port),
    .hold      (hold_all),
    .in_valid  (eng_treq_valid),
    .in_ready  (eng_treq_ready),
    .in_data   (eng_treq_data),
    .out_valid (lookup_waiting),
    .out_data  (lookup_request),
    .out_take  (take_lookup)
  );

  iommu_frontend_skid #(
    .WIDTH (64)
  ) u_chk (
    .clk       (clk),
    .rst       (rst),
    .rst_port  (rst_port),
    .hold      (hold_all),
    .in_valid  (eng_chk_valid),
    .in_ready  (eng_chk_ready),
    .in_data   (eng_chk_data),
    .out_valid (check_waiting),
    .out_data  (check_request),
    .out_take  (take_check)
  );

  // Places reserved in the output queues
  logic [COMPLETION_W-1:0] completion_reserved;
  logic [VERDICT_W-1:0]    verdict_reserved;
  logic                    completion_room;
  logic                    verdict_room;

  assign completion_room = completion_reserved < COMPLETION_W'(COMPLETION_DEPTH);
  assign verdict_room    = verdict_reserved < VERDICT_W'(VERDICT_DEPTH);

  // Issue choice
  logic replay_allowed;
  logic lookup_allowed;
  logic check_allowed;
  logic lookup_ready;
  logic check_ready;
  logic prefer_lookup;
  logic lookup_issued;

  // A replay frees its park slot as it issues, so only new lookups wait for park room.
  // Gating replays on it too deadlocks once the parked lookups fill the queue.
  assign replay_allowed = !hold_all && !hold_lookups && !tlb_write_waiting && trk_room_lookup && completion_room;
  assign lookup_allowed = replay_allowed && park_room;
  assign check_allowed  = !hold_all && trk_room_check && verdict_room
                          && !(sweep_active && issue_valid && issue.check);

  assign lookup_ready  = lookup_waiting && lookup_allowed;
  assign check_ready   = check_waiting && check_allowed;
  assign take_replay   = rp_valid && replay_allowed;
  assign take_lookup   = !take_replay && lookup_ready && (!check_ready || prefer_lookup);
  assign take_check    = !take_replay && check_ready && (!lookup_ready || !prefer_lookup);
  assign lookup_issued = take_replay || take_lookup;
  assign rp_ready      = take_replay;

  always_ff @(posedge clk) begin
    if (rst) begin
      issue_valid   <= 1'b0;
      prefer_lookup <= 1'b0;
    end else begin
      issue_valid <= lookup_issued || take_check;
      if (take_lookup) begin
        prefer_lookup <= 1'b0;
      end else if (take_check) begin
        prefer_lookup <= 1'b1;
      end
    end
  end

  // Issue register
  // The data loads every cycle, and the replay-or-request choice uses rp_valid alone, so
  // that the late hold and room inputs only steer the last mux in front of it.
  logic [63:0] lookup_data;

  assign lookup_data = rp_valid ? rp_req : lookup_request;

  always_ff @(posedge clk) begin
    issue.check <= take_check;
    issue.data  <= take_check ? check_request : lookup_data;
    if (take_check) begin
      issue.status <= ctl_check_en ? RS_ALLOWED : RS_DISABLED;
    end else if (!ctl_translate_en) begin
      issue.status <= ST_DISABLED;
    end else if (take_replay) begin
      issue.status <= rp_status;
    end else begin
      issue.status <= ST_OK;
    end
  end

  // Completions
  logic                    completion_push;
  logic                    completion_pop;
  logic [42:0]             completion;
  logic [COMPLETION_W-1:0] completion_count;
  logic [42:0]             completion_data;

  assign completion = {lk_done.status,
                       lk_done.status == ST_OK ? lk_done.perm : 2'd0,
                       lk_done.status == ST_OK ? lk_done.ppn : 28'd0,
                       lk_done.req.tag,
                       lk_done.req.engine};

  assign completion_push = lk_done_valid && lk_done.action == ACT_COMPLETE;
  assign completion_pop  = eng_tcpl_valid && eng_tcpl_ready;

  iommu_frontend_outq #(
    .WIDTH (43),
    .DEPTH (COMPLETION_DEPTH)
  ) u_tcpl (
    .clk       (clk),
    .rst       (rst),
    .rst_port  (rst_port),
    .in_valid  (completion_push),
    .in_data   (completion),
    .out_valid (eng_tcpl_valid),
    .out_ready (eng_tcpl_ready),
    .out_data  (completion_data),
    .count     (completion_count)
  );

  assign eng_tcpl_data = {21'd0, completion_data};

  // Verdicts
  logic                 verdict_pop;
  logic [VERDICT_W-1:0] verdict_count;

  assign verdict_pop = eng_vrd_valid && eng_vrd_ready;

  iommu_frontend_outq #(
    .WIDTH (16),
    .DEPTH (VERDICT_DEPTH)
  ) u_vrd (
    .clk       (clk),
    .rst       (rst),
    .rst_port  (rst_port),
    .in_valid  (vrd_done_valid),
    .in_data   (vrd_done),
    .out_valid (eng_vrd_valid),
    .out_ready (eng_vrd_ready),
    .out_data  (eng_vrd_data),
    .count     (verdict_count)
  );

  // In flight. A parked lookup gives its completion place back, since its replay takes a new one.
  logic                    lookup_parked;
  logic [COMPLETION_W-1:0] lookups_in_flight;
  logic [COMPLETION_W-1:0] lookups_in_flight_next;

  assign lookup_parked          = lk_done_valid && lk_done.action != ACT_COMPLETE;

  // The port's ready is late: it only takes one off the reservations formed without it
  logic [COMPLETION_W-1:0] completion_kept;
  logic [VERDICT_W-1:0]    verdict_kept;

  assign completion_kept = completion_reserved + COMPLETION_W'(lookup_issued) - COMPLETION_W'(lookup_parked);
  assign verdict_kept    = verdict_reserved + VERDICT_W'(take_check);
  assign lookups_in_flight_next = lookups_in_flight + COMPLETION_W'(lookup_issued)
                                  - COMPLETION_W'(lk_done_valid);

  always_ff @(posedge clk) begin
    if (rst) begin
      completion_reserved <= '0;
      verdict_reserved    <= '0;
      lookups_in_flight   <= '0;
      lookups_busy        <= 1'b0;
    end else begin
      completion_reserved <= completion_pop ? completion_kept - 1'b1 : completion_kept;
      verdict_reserved    <= verdict_pop ? verdict_kept - 1'b1 : verdict_kept;
      lookups_in_flight   <= lookups_in_flight_next;
      lookups_busy        <= lookups_in_flight_next != '0;
    end
  end

  // Back-invalidation port
  // The count of completions ahead is taken after this edge's push and pop, so a
  // completion that enters the queue together with the back-invalidation goes out first.
  // Both values, with and without a completion accepted in this cycle, are formed ahead
  // of the port's late ready, which only picks one of them.
  //
  // A page or alias entry waiting here with valid low loses each engine that a timeout
  // releases, since that engine's full flush goes out next and covers it. The releases
  // arrive a cycle late on timeout_engines, so valid does not rise in a cycle where
  // timeout_due warns that a release may come. Such a release then clears its bit before
  // the entry is offered. A held full flush keeps its mask, and an engine that times out
  // meanwhile gets the flush that the queue sends next.
  logic                    binv_held;
  logic                    binv_unoffered;
  logic                    binv_take;
  logic                    binv_sent;
  logic                    binv_held_next;
  logic [COMPLETION_W-1:0] completions_ahead;
  logic [COMPLETION_W-1:0] completions_ahead_next;
  logic [COMPLETION_W-1:0] ahead_kept;
  logic [COMPLETION_W-1:0] ahead_popped;
  binv_t                   binv_data;

  assign binv_ready = !binv_held;
  assign binv_take  = binv_valid && !binv_held;
  assign binv_sent  = eng_binv_valid && eng_binv_ready;

  assign binv_held_next = binv_take || (binv_held && !binv_sent);
  assign binv_unoffered = binv_held && !eng_binv_valid && binv_data.kind != BINV_FLUSH;

  always_comb begin
    if (binv_take) begin
      ahead_kept   = completion_count + COMPLETION_W'(completion_push);
      ahead_popped = ahead_kept - 1'b1;
    end else begin
      ahead_kept   = completions_ahead;
      ahead_popped = completions_ahead == '0 ? '0 : completions_ahead - 1'b1;
    end
  end

  assign completions_ahead_next = completion_pop ? ahead_popped : ahead_kept;

  always_ff @(posedge clk) begin
    if (rst) begin
      binv_held         <= 1'b0;
      completions_ahead <= '0;
    end else begin
      binv_held         <= binv_held_next;
      completions_ahead <= completions_ahead_next;
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      eng_binv_valid <= 1'b0;
    end else begin
      eng_binv_valid <= binv_held_next && (eng_binv_valid || !timeout_due)
                        && (completion_pop ? ahead_popped == '0 : ahead_kept == '0);
    end
  end

  // The mask loads whenever the register is free, so that binv_take, which is late and
  // drives the other 48 bits, does not also steer its update
  always_ff @(posedge clk) begin
    if (binv_take) begin
      binv_data.sequence_high <= binv.sequence_high;
      binv_data.tag           <= binv.tag;
      binv_data.kind          <= binv.kind;
      binv_data.vpn           <= binv.vpn;
    end
    if (!binv_held) begin
      binv_data.mask <= binv.mask;
    end else if (binv_unoffered) begin
      binv_data.mask <= binv_data.mask & ~timeout_engines;
    end
  end

  assign eng_binv_data = binv_data;

  // Acknowledgments
  logic [14:0] ack_data;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      eng_ack_ready <= 1'b0;
    end else begin
      eng_ack_ready <= !hold_all;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      ack_valid <= 1'b0;
    end else begin
      ack_valid <= eng_ack_valid && eng_ack_ready;
    end
  end

  always_ff @(posedge clk) begin
    ack_data <= eng_ack_data[14:0];
  end

  assign ack = {5'd0, ack_data};

  // Counters
  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_lookup <= 1'b0;
      cnt_check  <= 1'b0;
      cnt_deny   <= 1'b0;
    end else begin
      cnt_lookup <= eng_treq_valid && eng_treq_ready;
      cnt_check  <= eng_chk_valid && eng_chk_ready;
      cnt_deny   <= vrd_done_valid && !vrd_done.allow;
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

  assert property (@(posedge clk) disable iff (rst_port !== 1'b0 || !reset_seen) $onehot0({take_replay, take_lookup, take_check}));
  assert property (@(posedge clk) disable iff (rst_port !== 1'b0 || !reset_seen) lk_done_valid |-> lookups_in_flight != '0);
  assert property (@(posedge clk) disable iff (rst_port !== 1'b0 || !reset_seen) completion_reserved == completion_count + lookups_in_flight);
  assert property (@(posedge clk) disable iff (rst_port !== 1'b0 || !reset_seen) completion_reserved <= COMPLETION_W'(COMPLETION_DEPTH));
  assert property (@(posedge clk) disable iff (rst_port !== 1'b0 || !reset_seen) verdict_reserved <= VERDICT_W'(VERDICT_DEPTH));
  assert property (@(posedge clk) disable iff (rst_port !== 1'b0 || !reset_seen) verdict_count <= verdict_reserved);
  assert property (@(posedge clk) disable iff (rst_port !== 1'b0 || !reset_seen) rp_valid && !rp_ready |=> rp_valid);
  assert property (@(posedge clk) disable iff (rst_port !== 1'b0 || !reset_seen) eng_binv_valid && !eng_binv_ready |=> eng_binv_valid && $stable(eng_binv_data));
  assert property (@(posedge clk) disable iff (rst_port !== 1'b0 || !reset_seen) eng_binv_valid |-> completions_ahead == '0);
  // The queue offers no page entry in the cycle after a release, and none is offered here
  // naming an engine released in the cycle before
  assert property (@(posedge clk) disable iff (rst_port !== 1'b0 || !reset_seen)
                   binv_take && binv.kind != BINV_FLUSH |-> (binv.mask & timeout_engines) == '0);
  assert property (@(posedge clk) disable iff (rst_port !== 1'b0 || !reset_seen)
                   (binv_take && binv.kind != BINV_FLUSH) || binv_unoffered
                   |=> !eng_binv_valid || (binv_data.mask & timeout_engines) == '0);
`endif

endmodule
