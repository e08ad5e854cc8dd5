// Invalidation engine: host invalidations, reset and rekey sweeps, back-invalidation queue
//
// After a core reset we clear the TLB and the tracker by sweeps while every port is held. A host
// invalidation holds lookups, waits for the pipeline to empty, marks the walks and the walk cache,
// sweeps both arrays side by side and completes once every drain queued up to the end of its tracker
// sweep has ended. A rekey flushes one TLB way and then commits the new key. The TLB takes one sweep
// at a time, so host invalidations and rekeys queue for it.
module iommu_inval
  import iommu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        scan_en,

  input  logic        hinv_valid,
  output logic        hinv_ready,
  input  logic [63:0] hinv_data,

  input  logic        ack_valid,
  input  ack_t        ack,

  input  logic        drain_valid,
  input  drain_t      drain,
  output logic        binvq_room,
  output logic        binvq_retired,

  output logic        binv_valid,
  input  logic        binv_ready,
  output binv_t       binv,

  output logic        drain_end_valid,
  input  logic        drain_end_ready,
  output logic [7:0]  drain_end_set,
  output logic [2:0]  drain_end_way,

  output logic [15:0] quarantine,

  input  logic        lookups_busy,
  output logic        hold_lookups,
  output logic        hold_all,

  output logic        tlb_sweep_valid,
  output sweep_t      tlb_sweep,
  input  logic        tlb_sweep_done,
  output logic        trk_sweep_valid,
  output sweep_t      trk_sweep,
  input  logic        trk_sweep_done,

  output logic        mark_walks,
  output logic        wc_inv_valid,
  output logic [1:0]  wc_inv_kind,
  output logic [15:0] wc_inv_ctx,

  input  logic [15:0] binv_timeout,
  input  logic        rekey_start,
  input  logic [1:0]  rekey_way,
  output logic        key_commit,
  output logic [1:0]  key_commit_way,

  output logic        sweep_busy,
  output logic        hinv_busy,
  output logic        rekey_busy,
  output logic        hinv_done,
  output logic [5:0]  hinv_done_tag,
  output logic [15:0] timeout_engines,
  output logic        timeout_due,
  output logic        stray_ack,
  output logic        evict
);

  typedef enum logic [1:0] {
    HINV_IDLE,
    HINV_QUIET,
    HINV_SWEEP,
    HINV_DRAIN
  } hinv_state_t;

  typedef enum logic [1:0] {
    OWNER_CLEAR,
    OWNER_HINV,
    OWNER_REKEY
  } tlb_owner_t;

  // Back-invalidation queue
  logic        barrier_set;
  logic        barrier_clear;
  logic        payload_write;
  logic [5:0]  payload_write_index;
  logic [63:0] payload_write_data;
  logic        payload_read;
  logic [5:0]  payload_read_index;
  logic [63:0] payload_read_data;

  iommu_inval_queue u_queue (
    .clk                 (clk),
    .rst                 (rst),
    .scan_en             (scan_en),
    .send_enable         (!hold_all),
    .binv_timeout        (binv_timeout),
    .drain_valid         (drain_valid),
    .drain               (drain),
    .ack_valid           (ack_valid),
    .ack                 (ack),
    .binv_valid          (binv_valid),
    .binv_ready          (binv_ready),
    .binv                (binv),
    .drain_end_valid     (drain_end_valid),
    .drain_end_ready     (drain_end_ready),
    .drain_end_set       (drain_end_set),
    .drain_end_way       (drain_end_way),
    .barrier_set         (barrier_set),
    .barrier_clear       (barrier_clear),
    .payload_write       (payload_write),
    .payload_write_index (payload_write_index),
    .payload_write_data  (payload_write_data),
    .payload_read        (payload_read),
    .payload_read_index  (payload_read_index),
    .payload_read_data   (payload_read_data),
    .binvq_room          (binvq_room),
    .binvq_retired       (binvq_retired),
    .quarantine          (quarantine),
    .timeout_engines     (timeout_engines),
    .timeout_due         (timeout_due),
    .stray_ack           (stray_ack),
    .evict               (evict)
  );

  iommu_regfile_64x64 u_binvq (
    .clk   (clk),
    .ren   (payload_read),
    .raddr (payload_read_index),
    .rdata (payload_read_data),
    .wen   (payload_write),
    .waddr (payload_write_index),
    .wdata (payload_write_data),
    .wmask ('1)
  );

  // Reset sweep
  logic clear_start;
  logic clearing;
  logic clear_tlb_done;
  logic clear_trk_done;
  logic clearing_next;

  // Host invalidation
  hinv_state_t hinv_state;
  hinv_t       request;
  logic        request_clk;
  logic        hinv_accept;
  logic [1:0]  quiet_wait;
  logic        hinv_start;
  logic        hinv_tlb_wait;
  logic        hinv_tlb_done;
  logic        hinv_trk_done;
  logic        hinv_finish;
  logic        hinv_idle_next;

  // Rekey
  logic        rekey_wait;
  logic [1:0]  rekey_target;

  // TLB sweep port
  logic        tlb_busy;
  tlb_owner_t  tlb_owner;
  logic [1:0]  tlb_op;
  logic        trk_invalidate;
  logic        grant_clear;
  logic        grant_hinv;
  logic        grant_rekey;
  logic        tlb_done_clear;
  logic        tlb_done_hinv;
  logic        tlb_done_rekey;
  logic        trk_done_clear;
  logic        trk_done_hinv;

  assign grant_clear = !tlb_busy && clear_start;
  assign grant_hinv  = !tlb_busy && !clear_start && hinv_tlb_wait;
  assign grant_rekey = !tlb_busy && !clear_start && !hinv_tlb_wait && rekey_wait;

  assign tlb_done_clear = tlb_sweep_done && (tlb_owner == OWNER_CLEAR);
  assign tlb_done_hinv  = tlb_sweep_done && (tlb_owner == OWNER_HINV);
  assign tlb_done_rekey = tlb_sweep_done && (tlb_owner == OWNER_REKEY);
  assign trk_done_clear = trk_sweep_done && clearing;
  assign trk_done_hinv  = trk_sweep_done && !clearing && (hinv_state == HINV_SWEEP);

  always_ff @(posedge clk) begin
    if (rst) begin
      tlb_busy        <= 1'b0;
      tlb_sweep_valid <= 1'b0;
    end else begin
      tlb_sweep_valid <= grant_clear || grant_hinv || grant_rekey;
      if (grant_clear || grant_hinv || grant_rekey) begin
        tlb_busy <= 1'b1;
      end else if (tlb_sweep_done) begin
        tlb_busy <= 1'b0;
      end
    end
    if (grant_clear) begin
      tlb_owner <= OWNER_CLEAR;
      tlb_op    <= SWEEP_CLEAR;
    end else if (grant_hinv) begin
      tlb_owner <= OWNER_HINV;
      tlb_op    <= SWEEP_INVALIDATE;
    end else if (grant_rekey) begin
      tlb_owner <= OWNER_REKEY;
      tlb_op    <= SWEEP_FLUSH_WAY;
    end
  end

  // Tracker sweep commands
  always_ff @(posedge clk) begin
    if (rst) begin
      trk_sweep_valid <= 1'b0;
    end else begin
      trk_sweep_valid <= clear_start || hinv_start;
    end
    if (clear_start || hinv_start) begin
      trk_invalidate <= hinv_start;
    end
  end

  // The PPN of an invalidation by physical page overlays the context and the low VPN bits
  assign tlb_sweep.op   = tlb_op;
  assign tlb_sweep.kind = request.kind;
  assign tlb_sweep.ctx  = request.ctx;
  assign tlb_sweep.vpn  = request.vpn;
  assign tlb_sweep.ppn  = {request.vpn[11:0], request.ctx};
  assign tlb_sweep.way  = rekey_target;

  assign trk_sweep.op   = trk_invalidate ? SWEEP_INVALIDATE : SWEEP_CLEAR;
  assign trk_sweep.kind = request.kind;
  assign trk_sweep.ctx  = request.ctx;
  assign trk_sweep.vpn  = request.vpn;
  assign trk_sweep.ppn  = {request.vpn[11:0], request.ctx};
  assign trk_sweep.way  = 2'd0;

  // Reset sweep
  assign clearing_next = clearing && !(clear_tlb_done && clear_trk_done);

  always_ff @(posedge clk) begin
    if (rst) begin
      clear_start    <= 1'b1;
      clearing       <= 1'b1;
      clear_tlb_done <= 1'b0;
      clear_trk_done <= 1'b0;
    end else begin
      clear_start <= 1'b0;
      clearing    <= clearing_next;
      if (tlb_done_clear) begin
        clear_tlb_done <= 1'b1;
      end
      if (trk_done_clear) begin
        clear_trk_done <= 1'b1;
      end
    end
  end

  assign hold_all   = clearing;
  assign sweep_busy = clearing;

  // Host invalidation request
  assign hinv_accept = hinv_valid && hinv_ready;

  iommu_clock_gate u_request_gate (
    .clk         (clk),
    .enable      (hinv_accept),
    .test_enable (scan_en),
    .gclk        (request_clk)
  );

  always_ff @(posedge request_clk) begin
    request <= hinv_data;
  end

  // Host invalidation sequence
  // We look at lookups_busy only from the third cycle of the hold, so that a lookup issued in the
  // cycle the hold began has already shown up in it.
  assign hinv_start  = (hinv_state == HINV_QUIET) && (quiet_wait == 2'd0) && !lookups_busy;
  assign hinv_finish = (hinv_state == HINV_DRAIN) && barrier_clear;
  assign barrier_set = trk_done_hinv;

  assign hinv_idle_next = ((hinv_state == HINV_IDLE) && !hinv_accept) || hinv_finish;

  always_ff @(posedge clk) begin
    if (rst) begin
      hinv_state    <= HINV_IDLE;
      hold_lookups  <= 1'b0;
      hinv_tlb_wait <= 1'b0;
      hinv_tlb_done <= 1'b0;
      hinv_trk_done <= 1'b0;
      mark_walks    <= 1'b0;
      wc_inv_valid  <= 1'b0;
      hinv_done     <= 1'b0;
    end else begin
      mark_walks   <= hinv_start;
      wc_inv_valid <= hinv_start;
      hinv_done    <= hinv_finish;

      if (grant_hinv) begin
        hinv_tlb_wait <= 1'b0;
      end
      if (tlb_done_hinv) begin
        hinv_tlb_done <= 1'b1;
      end
      if (trk_done_hinv) begin
        hinv_trk_done <= 1'b1;
      end

      case (hinv_state)
        HINV_IDLE: begin
          if (hinv_accept) begin
            hinv_state   <= HINV_QUIET;
            hold_lookups <= 1'b1;
            quiet_wait   <= 2'd2;
          end
        end
        HINV_QUIET: begin
          if (quiet_wait != 2'd0) begin
            quiet_wait <= quiet_wait - 2'd1;
          end else if (hinv_start) begin
            hinv_state    <= HINV_SWEEP;
            hinv_tlb_wait <= 1'b1;
            hinv_tlb_done <= 1'b0;
            hinv_trk_done <= 1'b0;
          end
        end
        HINV_SWEEP: begin
          if (hinv_tlb_done && hinv_trk_done) begin
            hinv_state   <= HINV_DRAIN;
            hold_lookups <= 1'b0;
          end
        end
        default: begin
          if (hinv_finish) begin
            hinv_state <= HINV_IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      hinv_ready <= 1'b0;
    end else begin
      // Opens with the engine ports, one cycle after the sweep ends
      hinv_ready <= hinv_idle_next && !clearing;
    end
  end

  assign hinv_busy     = (hinv_state != HINV_IDLE);
  assign hinv_done_tag = request.tag;
  assign wc_inv_kind   = request.kind;
  assign wc_inv_ctx    = request.ctx;

  // Rekey
  always_ff @(posedge clk) begin
    if (rst) begin
      rekey_busy <= 1'b0;
      rekey_wait <= 1'b0;
      key_commit <= 1'b0;
    end else begin
      key_commit <= tlb_done_rekey;
      if (rekey_start && !rekey_busy) begin
        rekey_busy <= 1'b1;
        rekey_wait <= 1'b1;
      end else begin
        if (grant_rekey) begin
          rekey_wait <= 1'b0;
        end
        if (key_commit) begin
          rekey_busy <= 1'b0;
        end
      end
    end
  end

  // Reset because every TLB sweep carries this way, not only the rekey flush
  always_ff @(posedge clk) begin
    if (rst) begin
      rekey_target <= '0;
    end else if (rekey_start && !rekey_busy) begin
      rekey_target <= rekey_way;
    end
  end

  assign key_commit_way = rekey_target;

`ifndef SYNTHESIS
  // Invariants
  // Two-state simulation starts every flop at random, the reset synchronizer's included, so rst
  // can pulse for a cycle or two before the pin's level arrives. The checks begin once rst has
  // been high at three edges in a row.
  logic [1:0] reset_history = 2'b00;
  logic       reset_seen    = 1'b0;

  always @(posedge clk) begin
    reset_history <= {reset_history[0], rst};
    if (rst && reset_history == 2'b11) reset_seen <= 1'b1;
  end

  property one_tlb_sweep;
    @(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) tlb_sweep_valid |-> !tlb_sweep_done;
  endproperty
  assert property (one_tlb_sweep);

  property accept_when_idle;
    @(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) hinv_accept |-> (hinv_state == HINV_IDLE) && !clearing;
  endproperty
  assert property (accept_when_idle);

  property hold_during_sweeps;
    @(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (hinv_state == HINV_SWEEP) |-> hold_lookups;
  endproperty
  assert property (hold_during_sweeps);

  property done_when_busy;
    @(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) tlb_sweep_done |-> tlb_busy;
  endproperty
  assert property (done_when_busy);
`endif

endmodule
