// Page walker: WALKERS concurrent page walks over the AXI read master, a walk cache, and the park queue for every lookup the tracker could not complete.
// A TLB miss joins the walk in flight for its (context, VPN), starts one on a free walker, or waits for any walker; when a walk for it filled within the last sixteen cycles it is ready at once.
// A walk ends by offering its fill to the TLB, or with a fault or a mark, and then wakes the lookups parked on it, which replay through the front end.
module iommu_walker
  import iommu_pkg::*;
#(
  parameter int WALKERS = 8
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        rst_port,
  input  logic        hold_all,
  input  logic        scan_en,
  input  logic [27:0] ctx_base,

  input  logic        lk_done_valid,
  // The status, frame and permission of a decision are not read here
  /* verilator lint_off UNUSEDSIGNAL */
  input  lk_result_t  lk_done,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        set_free_valid,
  input  logic [7:0]  set_free_set,
  input  logic [2:0]  set_free_way,
  input  logic        binvq_retired,
  output logic        park_room,

  output logic        rp_valid,
  input  logic        rp_ready,
  output treq_t       rp_req,
  output logic [2:0]  rp_status,

  output logic        fill_valid,
  input  logic        fill_ready,
  output fill_t       fill,

  input  logic        mark_walks,
  input  logic        wc_inv_valid,
  input  logic [1:0]  wc_inv_kind,
  input  logic [15:0] wc_inv_ctx,

  output logic        axi_arvalid,
  input  logic        axi_arready,
  output logic [39:0] axi_araddr,
  output logic [3:0]  axi_arid,
  input  logic        axi_rvalid,
  output logic        axi_rready,
  input  logic [63:0] axi_rdata,
  input  logic [3:0]  axi_rid,
  input  logic [1:0]  axi_rresp,
  input  logic        axi_rlast,

  output logic        cnt_walk
);

  localparam int RECENT = 8;
  localparam int ID_W   = $clog2(WALKERS);

  function automatic logic [ID_W-1:0] lowest(input logic [WALKERS-1:0] vector);
    logic [ID_W-1:0] index;
    index = '0;
    for (int w = WALKERS - 1; w >= 0; w--) begin
      if (vector[w]) begin
        index = ID_W'(w);
      end
    end
    return index;
  endfunction

  // A walk cache invalidation also marks the walks in flight, since any of
  // them may have started from an entry it removes.
  logic mark;

  assign mark = mark_walks || wc_inv_valid;

  // Arriving lookup
  logic       arrive_valid;
  treq_t      arrive_req;
  logic [2:0] arrive_action;
  logic [7:0] arrive_set;
  logic [2:0] arrive_way;
  logic       arrive_any_way;
  logic [3:0] arrive_free_ways;
  logic       arrive_done;
  logic       arrive_clk;

  always_ff @(posedge clk) begin
    if (rst) begin
      arrive_valid <= 1'b0;
      arrive_done  <= 1'b0;
    end else begin
      arrive_valid <= lk_done_valid && lk_done.action != ACT_COMPLETE;
      arrive_done  <= lk_done_valid;
    end
  end

  iommu_clock_gate u_arrive_gate (
    .clk         (clk),
    .enable      (lk_done_valid),
    .test_enable (scan_en),
    .gclk        (arrive_clk)
  );

  always_ff @(posedge arrive_clk) begin
    arrive_req       <= lk_done.req;
    arrive_action    <= lk_done.action;
    arrive_set       <= lk_done.set;
    arrive_way       <= lk_done.way;
    arrive_any_way   <= lk_done.any_way;
    arrive_free_ways <= lk_done.free_ways;
  end

  // Walkers
  logic [WALKERS-1:0] walker_start;
  logic [WALKERS-1:0] walker_request;
  logic [WALKERS-1:0] walker_grant;
  logic [WALKERS-1:0] walker_beat;
  logic [WALKERS-1:0] walker_insert;
  logic [WALKERS-1:0] walker_busy;
  logic [WALKERS-1:0] walker_reading;
  logic [WALKERS-1:0] walker_marked;
  logic [WALKERS-1:0] walker_leaf;
  logic [WALKERS-1:0] walker_offer;
  logic [WALKERS-1:0] walker_ending;
  logic [WALKERS-1:0] walker_finish;
  logic [WALKERS-1:0] walker_same_page;
  logic [WALKERS-1:0] walker_alias;
  logic [36:0]        walker_address      [WALKERS];
  logic [1:0]         walker_insert_level [WALKERS];
  logic [15:0]        walker_ctx          [WALKERS];
  logic [35:0]        walker_vpn          [WALKERS];
  logic [3:0]         walker_free_ways    [WALKERS];
  logic [2:0]         walker_status       [WALKERS];
  logic [1:0]         walker_size         [WALKERS];
  logic [31:0]        walker_perms        [WALKERS];

  logic [36:0] context_address;
  logic        cache_hit;
  logic [1:0]  cache_level;
  logic [27:0] cache_ppn;
  logic        beat_valid;
  logic [3:0]  beat_id;
  logic [63:0] beat_data;
  logic        beat_error;

  // Context entry address: CTX_BASE page plus 8 bytes per context
  assign context_address = {ctx_base + 28'(arrive_req.ctx[15:9]), arrive_req.ctx[8:0]};

  for (genvar w = 0; w < WALKERS; w++) begin : g_walker
    assign walker_beat[w]      = beat_valid && beat_id == 4'(w);
    assign walker_same_page[w] = walker_busy[w]
                              && walker_ctx[w] == arrive_req.ctx
                              && walker_vpn[w] == arrive_req.vpn;

    iommu_walker_walk u_walk (
      .clk             (clk),
      .rst             (rst),
      .scan_en         (scan_en),
      .mark            (mark),
      .start           (walker_start[w]),
      .start_ctx       (arrive_req.ctx),
      .start_vpn       (arrive_req.vpn),
      .start_free_ways (arrive_free_ways),
      .context_address (context_address),
      .cache_hit       (cache_hit),
      .cache_level     (cache_level),
      .cache_ppn       (cache_ppn),
      .request         (walker_request[w]),
      .address         (walker_address[w]),
      .grant           (walker_grant[w]),
      .beat_valid      (walker_beat[w]),
      .beat_data       (beat_data),
      .beat_error      (beat_error),
      .insert          (walker_insert[w]),
      .insert_level    (walker_insert_level[w]),
      .busy            (walker_busy[w]),
      .reading         (walker_reading[w]),
      .marked          (walker_marked[w]),
      .ctx             (walker_ctx[w]),
      .vpn             (walker_vpn[w]),
      .free_ways       (walker_free_ways[w]),
      .leaf_ready      (walker_leaf[w]),
      .offer           (walker_offer[w]),
      .ending          (walker_ending[w]),
      .status          (walker_status[w]),
      .size            (walker_size[w]),
      .perms           (walker_perms[w]),
      .alias_flag      (walker_alias[w]),
      .finish          (walker_finish[w])
    );
  end

  // Recently filled walks, kept by their whole (context, VPN). A shorter fold matched
  // other pages, and the extra replay let lookups woken later walk first.
  logic [RECENT-1:0]  recent_valid;
  logic [3:0]         recent_age [RECENT];
  logic [51:0]        recent_key [RECENT];
  logic [2:0]         recent_next;
  logic [RECENT-1:0]  recent_hit;
  logic [51:0]        arrive_key;
  logic [51:0]        fill_key;
  logic               filled;
  logic [ID_W-1:0]    fill_walker;

  assign arrive_key = {arrive_req.ctx, arrive_req.vpn};
  assign fill_key   = {fill.ctx, fill.vpn};

  for (genvar r = 0; r < RECENT; r++) begin : g_recent
    logic        recent_write;
    logic        recent_clk;
    logic [51:0] entry_key;

    assign recent_write  = filled && recent_next == 3'(r);
    assign recent_hit[r] = recent_valid[r] && recent_key[r] == arrive_key;

    iommu_clock_gate u_gate (
      .clk         (clk),
      .enable      (recent_write),
      .test_enable (scan_en),
      .gclk        (recent_clk)
    );

    always_ff @(posedge recent_clk) begin
      entry_key <= fill_key;
    end

    assign recent_key[r] = entry_key;

    // An entry counts for sixteen cycles after its fill. A lookup that compared just
    // before the fill was visible can reach us up to 6 cycles later plus its wait in the
    // tracker request queue, and missing it starts a second walk of the page.
    always_ff @(posedge clk) begin
      if (rst) begin
        recent_valid[r] <= 1'b0;
      end else if (recent_write) begin
        recent_valid[r] <= 1'b1;
      end else if (recent_age[r] == 4'd15) begin
        recent_valid[r] <= 1'b0;
      end
      recent_age[r] <= recent_write ? 4'd0 : recent_age[r] + 4'd1;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      recent_next <= '0;
    end else if (filled) begin
      recent_next <= recent_next + 3'd1;
    end
  end

  // Walkers promised to lookups woken for them from the line, and to the lookups of a marked
  // walk. A lookup woken from the line is counted from its wake until the front end takes
  // its replay. From then on both kinds are known by engine and tag, which are unique among
  // outstanding lookups, until their decisions come back. A lookup is woken from the line
  // only while a free walker is left over for it, and that walker is kept until it returns:
  // when woken lookups could take each other's walkers, the one whose replay came back last
  // went back to the line, and the same one could lose round after round. A promised lookup
  // that replays at once on a recent fill keeps its promise, and so its place, in case the
  // replay misses again.
  localparam int PROMISED = WALKERS + 2;

  logic [ID_W:0]            free_count;
  logic [ID_W:0]            woken_count;
  logic [PROMISED-1:0]      promised_valid;
  logic [PROMISED-1:0]      promised_woken;
  logic [PROMISED-1:0][9:0] promised_id;
  logic [PROMISED-1:0]      promised_match;
  logic [PROMISED-1:0]      promised_first_free;
  logic                     returning;
  logic                     replay_again;
  logic [ID_W+1:0]          kept_count;
  logic                     walker_unkept;
  logic                     woken_taken;
  logic                     walker_spare;
  logic [ID_W+1:0]          promised_count;
  logic                     walker_waiters;
  logic                     walker_woken;
  logic                     rp_woken;
  logic                     rp_rewalk;
  logic                     promise_taken;

  always_comb begin
    free_count = '0;
    for (int w = 0; w < WALKERS; w++) begin
      free_count = free_count + (ID_W+1)'(!walker_busy[w]);
    end
  end

  assign woken_taken         = rp_valid && rp_ready && rp_woken;
  assign promise_taken       = rp_valid && rp_ready && (rp_woken || rp_rewalk);
  assign promised_first_free = ~promised_valid & (promised_valid + 1'b1);
  assign returning           = arrive_done && |promised_match;
  assign promised_count      = (ID_W+2)'(woken_count) + (ID_W+2)'($countones(promised_valid));
  assign kept_count          = (ID_W+2)'(woken_count) + (ID_W+2)'($countones(promised_valid & promised_woken));
  assign walker_spare        = (ID_W+2)'(free_count) > promised_count;
  assign walker_unkept       = (ID_W+2)'(free_count) > kept_count;

  always_comb begin
    for (int p = 0; p < PROMISED; p++) begin
      promised_match[p] = promised_valid[p] && promised_id[p] == {arrive_req.tag, arrive_req.engine};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      woken_count    <= '0;
      promised_valid <= '0;
    end else begin
      woken_count <= woken_count + (ID_W+1)'(walker_woken) - (ID_W+1)'(woken_taken);
      for (int p = 0; p < PROMISED; p++) begin
        if (promise_taken && promised_first_free[p]) begin
          promised_valid[p] <= 1'b1;
        end else if (arrive_done && promised_match[p] && !replay_again) begin
          promised_valid[p] <= 1'b0;
        end
      end
    end
  end

  // Whether a promise is a walker kept for a lookup woken from the line
  always_ff @(posedge clk) begin
    for (int p = 0; p < PROMISED; p++) begin
      if (promise_taken && promised_first_free[p]) begin
        promised_woken[p] <= rp_woken;
      end
    end
  end

  for (genvar p = 0; p < PROMISED; p++) begin : g_promised
    logic       promised_clk;
    logic [9:0] entry_id;

    iommu_clock_gate u_gate (
      .clk         (clk),
      .enable      (promise_taken && promised_first_free[p]),
      .test_enable (scan_en),
      .gclk        (promised_clk)
    );

    always_ff @(posedge promised_clk) begin
      entry_id <= {rp_req.tag, rp_req.engine};
    end

    assign promised_id[p] = entry_id;
  end

  // Walk decision for a TLB miss. A new miss starts a walk only on a spare walker and when
  // no lookup waits for one, so that waiting lookups are served in order. A lookup woken from
  // the line takes the walker kept for it, and one of a marked walk only a walker kept for no one.
  logic                walk_arrival;
  logic                filled_recently;
  logic                joins;
  logic                walker_free;
  logic [PROMISED-1:0] promised_allow;
  logic                returning_start;
  logic                start;
  logic [ID_W-1:0]     start_walker;
  logic [ID_W-1:0]     wait_walker;

  assign walk_arrival    = arrive_valid && arrive_action == ACT_WALK;
  assign filled_recently = |recent_hit;
  assign replay_again    = walk_arrival && filled_recently;
  assign joins           = |walker_same_page;
  assign walker_free     = !(&walker_busy);
  assign promised_allow  = (promised_woken & {PROMISED{walker_free}}) | (~promised_woken & {PROMISED{walker_unkept}});
  assign returning_start = |(promised_match & promised_allow);
  assign start           = walk_arrival && !filled_recently && !joins
                        && (returning ? returning_start : walker_spare && !walker_waiters);
  assign start_walker    = lowest(~walker_busy);
  assign wait_walker     = joins ? lowest(walker_same_page) : start_walker;

  for (genvar w = 0; w < WALKERS; w++) begin : g_start
    assign walker_start[w] = start && start_walker == ID_W'(w);
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cnt_walk <= 1'b0;
    end else begin
      cnt_walk <= start;
    end
  end

  // Walk cache
  logic            insert;
  logic [ID_W-1:0] insert_walker;
  logic            event_valid;
  logic [ID_W-1:0] event_walker;

  // A walk marked in this cycle already caches nothing
  assign insert        = |walker_insert && !mark;
  assign insert_walker = lowest(walker_insert);

  iommu_walker_cache u_cache (
    .clk            (clk),
    .rst            (rst),
    .scan_en        (scan_en),
    .lookup_ctx     (arrive_req.ctx),
    .lookup_vpn     (arrive_req.vpn[35:9]),
    .hit            (cache_hit),
    .hit_level      (cache_level),
    .hit_ppn        (cache_ppn),
    .insert         (insert),
    .insert_owner   (4'(insert_walker)),
    .insert_ctx     (walker_ctx[insert_walker]),
    .insert_vpn     (walker_vpn[insert_walker][35:9]),
    .insert_level   (walker_insert_level[insert_walker]),
    .insert_ppn     (beat_data[31:4]),
    .invalidate     (wc_inv_valid),
    .invalidate_all (wc_inv_kind == HINV_PA || wc_inv_kind == HINV_ALL),
    .invalidate_ctx (wc_inv_ctx),
    .resolve        (event_valid),
    .resolve_owner  (4'(event_walker)),
    .resolve_keep   (filled)
  );

  // AXI read address, round-robin over the walkers
  logic               ar_load;
  logic [ID_W-1:0]    ar_pointer;
  logic [WALKERS-1:0] request_above;
  logic [ID_W-1:0]    ar_walker;
  logic               ar_take;
  logic               ar_clk;

  assign ar_load       = !axi_arvalid || axi_arready;
  assign request_above = walker_request & ({WALKERS{1'b1}} << ar_pointer);
  assign ar_walker     = |request_above ? lowest(request_above) : lowest(walker_request);

  for (genvar w = 0; w < WALKERS; w++) begin : g_grant
    assign walker_grant[w] = ar_load && walker_request[w] && ar_walker == ID_W'(w);
  end

  always_ff @(posedge clk) begin
    if (rst_port) begin
      axi_arvalid <= 1'b0;
    end else if (ar_load) begin
      axi_arvalid <= |walker_request;
    end
  end

  assign ar_take = ar_load && |walker_request;

  always_ff @(posedge clk) begin
    if (rst) begin
      ar_pointer <= '0;
    end else if (ar_take) begin
      ar_pointer <= ar_walker + ID_W'(1);
    end
  end

  iommu_clock_gate u_ar_gate (
    .clk         (clk),
    .enable      (ar_take),
    .test_enable (scan_en),
    .gclk        (ar_clk)
  );

  always_ff @(posedge ar_clk) begin
    axi_araddr[39:3] <= walker_address[ar_walker];
    axi_arid         <= 4'(ar_walker);
  end

  assign axi_araddr[2:0] = 3'b000;

  // AXI read data, registered at the edge
  logic beat_clk;

  always_ff @(posedge clk) begin
    if (rst_port) begin
      axi_rready <= 1'b0;
    end else begin
      axi_rready <= !hold_all;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
    end else begin
      beat_valid <= axi_rvalid && axi_rready;
    end
  end

  iommu_clock_gate u_beat_gate (
    .clk         (clk),
    .enable      (axi_rvalid),
    .test_enable (scan_en),
    .gclk        (beat_clk)
  );

  always_ff @(posedge beat_clk) begin
    beat_id    <= axi_rid;
    beat_data  <= axi_rdata;
    beat_error <= axi_rresp != 2'b00 || !axi_rlast;
  end

  // Fill offer. A walk marked while its fill is offered takes the offer back,
  // so that nothing from before a host invalidation reaches the TLB after it.
  logic            offer_active;
  logic            offer_marked;
  logic            offer_done;
  logic            offer_free;
  logic [ID_W-1:0] leaf_walker;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_active <= 1'b0;
    end else if (offer_free) begin
      offer_active <= |walker_leaf;
    end
    if (offer_free) begin
      fill_walker <= leaf_walker;
    end
  end

  assign offer_marked = walker_marked[fill_walker];
  assign fill_valid   = offer_active && !offer_marked;
  assign filled       = fill_valid && fill_ready;
  assign offer_done   = filled || (offer_active && offer_marked);
  assign offer_free   = !offer_active || offer_done;
  assign leaf_walker  = lowest(walker_leaf);

  for (genvar w = 0; w < WALKERS; w++) begin : g_offer
    assign walker_offer[w] = offer_free && walker_leaf[w] && leaf_walker == ID_W'(w);
  end

  assign fill.ctx        = walker_ctx[fill_walker];
  assign fill.vpn        = walker_vpn[fill_walker];
  assign fill.ppn        = walker_address[fill_walker][36:9];
  assign fill.size       = walker_size[fill_walker];
  assign fill.perms      = walker_perms[fill_walker];
  assign fill.alias_flag = walker_alias[fill_walker];
  assign fill.free_ways  = walker_free_ways[fill_walker];

  // End of a walk: the offer first, then walks that fault or were marked
  logic            ending_any;
  logic [ID_W-1:0] ending_walker;
  logic [2:0]      event_status;
  logic            event_marked;

  assign ending_any    = |walker_ending;
  assign ending_walker = lowest(walker_ending);
  assign event_valid   = offer_done || ending_any;
  assign event_walker  = offer_done ? fill_walker : ending_walker;
  assign event_status  = (offer_done || walker_marked[ending_walker]) ? ST_OK : walker_status[ending_walker];
  assign event_marked  = offer_done ? offer_marked : walker_marked[ending_walker];

  for (genvar w = 0; w < WALKERS; w++) begin : g_finish
    assign walker_finish[w] = event_valid && event_walker == ID_W'(w);
  end

  // Wake-up of the lookups parked on a walk. Those of a marked walk need a walker again,
  // so their replays are promised one like lookups woken from the line.
  logic       wake_valid;
  logic [3:0] wake_walker;
  logic [2:0] wake_status;
  logic       wake_marked;

  always_ff @(posedge clk) begin
    if (rst) begin
      wake_valid <= 1'b0;
    end else begin
      wake_valid <= event_valid;
    end
    wake_walker <= 4'(event_walker);
    wake_status <= event_status;
    wake_marked <= event_marked;
  end

  // Park queue
  logic [5:0]  free_slot;
  logic        free_slot_valid;
  logic        read_enable;
  logic [5:0]  read_slot;
  logic [63:0] read_data;

  iommu_walker_slots u_slots (
    .clk              (clk),
    .rst              (rst),
    .scan_en          (scan_en),
    .park_valid       (arrive_valid),
    .park_action      (arrive_action),
    .park_set         (arrive_set),
    .park_way         (arrive_way),
    .park_any_way     (arrive_any_way),
    .park_walk_filled (filled_recently),
    .park_walk_wait   (joins || start),
    .park_walker      (4'(wait_walker)),
    .walker_room      (walker_spare),
    .park_head        (returning),
    .walker_waiters   (walker_waiters),
    .walker_woken     (walker_woken),
    .free_slot        (free_slot),
    .free_slot_valid  (free_slot_valid),
    .park_room        (park_room),
    .walk_done_valid  (wake_valid),
    .walk_done_walker (wake_walker),
    .walk_done_status (wake_status),
    .walk_done_marked (wake_marked),
    .set_free_valid   (set_free_valid),
    .set_free_set     (set_free_set),
    .set_free_way     (set_free_way),
    .binvq_retired    (binvq_retired),
    .read_enable      (read_enable),
    .read_slot        (read_slot),
    .read_data        (read_data),
    .rp_valid         (rp_valid),
    .rp_ready         (rp_ready),
    .rp_req           (rp_req),
    .rp_status        (rp_status),
    .rp_woken         (rp_woken),
    .rp_rewalk        (rp_rewalk)
  );

  iommu_regfile_64x64 u_park (
    .clk   (clk),
    .ren   (read_enable),
    .raddr (read_slot),
    .rdata (read_data),
    .wen   (arrive_valid),
    .waddr (free_slot),
    .wdata (arrive_req),
    .wmask ({64{1'b1}})
  );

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

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) arrive_valid |-> free_slot_valid);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) $onehot0(walker_same_page));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) $onehot0(walker_insert));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) beat_valid |-> |(walker_beat & walker_reading));
  assert property (@(posedge clk) disable iff (rst_port !== 1'b0 || !reset_seen) axi_arvalid && !axi_arready |=> axi_arvalid && $stable(axi_araddr) && $stable(axi_arid));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) fill_valid && !fill_ready |=> fill_valid || offer_marked);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) $onehot0(promised_match));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (ID_W+2)'(free_count) >= kept_count);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) arrive_done && |(promised_match & promised_woken) && walk_arrival && !filled_recently && !joins |-> start);
`endif

endmodule
