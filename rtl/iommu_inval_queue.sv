// Back-invalidation queue with acknowledgment, timeout and quarantine state
//
// Drains from the tracker are queued in order, their payload in the register file and the engines
// that still owe an acknowledgment in flops. Entries go out oldest first, behind any full flush that
// a quarantined engine is owed, and end their drain once every owed engine has acknowledged. The
// oldest entry alone is checked against the timeout, which quarantines its late engines, releases
// them everywhere and drops the entry if it has not left yet. An entry loaded for sending waits
// unoffered while the port register is busy, and gives way to a full flush that falls due meanwhile.
module iommu_inval_queue
  import iommu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        send_enable,
  input  logic [15:0] binv_timeout,

  input  logic        drain_valid,
  input  drain_t      drain,
  input  logic        ack_valid,
  input  ack_t        ack,

  output logic        binv_valid,
  input  logic        binv_ready,
  output binv_t       binv,

  output logic        drain_end_valid,
  input  logic        drain_end_ready,
  output logic [7:0]  drain_end_set,
  output logic [2:0]  drain_end_way,

  input  logic        barrier_set,
  output logic        barrier_clear,

  output logic        payload_write,
  output logic [5:0]  payload_write_index,
  output logic [63:0] payload_write_data,
  output logic        payload_read,
  output logic [5:0]  payload_read_index,
  input  logic [63:0] payload_read_data,

  output logic        binvq_room,
  output logic        binvq_retired,
  output logic [15:0] quarantine,
  output logic [15:0] timeout_engines,
  output logic        timeout_due,
  output logic        stray_ack,
  output logic        evict
);

  localparam int ENTRIES = 64;
  localparam logic [6:0] ROOM_LIMIT = 7'(ENTRIES - 4);

  // Flush sequence numbers run 0, 1, ..., 1023, 1, 2, ... from reset
  function automatic logic [9:0] next_sequence(input logic [9:0] sequence_number);
    return (&sequence_number) ? 10'd1 : sequence_number + 10'd1;
  endfunction

  // Per-entry state, gathered from g_entry
  logic [ENTRIES-1:0] live;
  logic [ENTRIES-1:0] sent;
  logic [ENTRIES-1:0] ended;
  logic [ENTRIES-1:0] owes_any;
  logic [15:0]        owed      [ENTRIES];
  logic [15:0]        stamp     [ENTRIES];
  logic [7:0]         entry_set [ENTRIES];
  logic [2:0]         entry_way [ENTRIES];

  // Pointers and occupancy
  logic [5:0] allocate_index;
  logic [5:0] send_index;
  logic [5:0] retire_index;
  logic [6:0] count;
  logic [6:0] count_next;
  logic       allocate;
  logic       retire;

  // Engine state
  logic [15:0]      flush_pending;
  logic [15:0]      flush_taking;
  logic [15:0]      flush_unsent;
  logic [15:0][9:0] last_sequence;
  logic [9:0]       sequence_counter;

  // Offer register
  logic        offer_loaded;
  logic        offer_flush;
  logic [5:0]  offer_index;
  logic [15:0] offer_mask;
  logic [9:0]  offer_sequence;
  logic [15:0] flush_mask;
  logic        offer_free;
  logic        offer_yield;
  logic        taken;
  logic        load_flush;
  logic        load_entry;

  // Queue time
  // The 64 stamps load a copy of the tick count, so that neither the counter's carry chain nor the
  // age compare runs through that fan-out. A stamp can therefore be one tick old, which lets an
  // entry time out up to 16 cycles early.
  logic [3:0]  prescale;
  logic [15:0] ticks;
  logic [15:0] now;

  always_ff @(posedge clk) begin
    if (rst) begin
      prescale <= '0;
      ticks    <= '0;
      now      <= '0;
    end else begin
      prescale <= prescale + 4'd1;
      if (&prescale) begin
        ticks <= ticks + 16'd1;
      end
      now <= ticks;
    end
  end

  // Acknowledgment decode
  logic [15:0] ack_engine;
  logic [9:0]  ack_sequence;
  logic        engine_free;
  logic        ack_for_flush;
  logic        ack_for_entry;

  assign ack_engine   = 16'd1 << ack.engine;
  assign ack_sequence = {ack.sequence_high, ack.tag};
  assign engine_free  = !quarantine[ack.engine];

  assign ack_for_flush = ack_valid && ack.flush && !engine_free && !flush_pending[ack.engine]
                      && (ack_sequence == last_sequence[ack.engine]);

  assign ack_for_entry = ack_valid && !ack.flush && (ack.sequence_high == 4'd0) && engine_free
                      && live[ack.tag] && sent[ack.tag] && owed[ack.tag][ack.engine];

  // Timeout at the head
  // The age compare is registered and used a cycle later. Ages only grow, so this delays a timeout
  // by one cycle and takes the subtractor off the path into the owed bits.
  logic        late;
  logic [5:0]  late_index;
  logic        head_expired;
  logic [15:0] head_owed;
  logic [15:0] head_age;
  logic        head_unhanded;
  logic        fire;
  logic        drop;
  logic [15:0] head_acked;
  logic [15:0] release_engines;

  assign head_owed = owed[retire_index];
  assign head_age  = ticks - stamp[retire_index];

  always_ff @(posedge clk) begin
    if (rst) begin
      late <= 1'b0;
    end else begin
      late <= live[retire_index] && (head_age >= binv_timeout);
    end
    late_index <= retire_index;
  end

  // The head has not been handed to the offer register when the send pointer still points at it
  assign head_unhanded = !sent[retire_index] && (send_index == retire_index);

  assign fire = late && (late_index == retire_index) && !head_expired
             && ((|head_owed) || head_unhanded);

  // An entry that gave way to a flush after its own timeout fired is dropped once it is unhanded
  assign drop = late && (late_index == retire_index) && head_unhanded;

  assign head_acked = (ack_for_entry && (ack.tag == retire_index)) ? ack_engine : '0;

  assign release_engines = fire ? (head_owed & ~head_acked) : '0;

  // Registered warning that a release may come in this cycle. The head's owed set only shrinks
  // while it stays the head, so the last cycle's owed set bounds this one's.
  logic head_owes;

  always_ff @(posedge clk) begin
    head_owes <= owes_any[retire_index];
  end

  assign timeout_due = late && !head_expired && head_owes;

  always_ff @(posedge clk) begin
    if (rst || retire) begin
      head_expired <= 1'b0;
    end else if (fire) begin
      head_expired <= 1'b1;
    end
  end

  // Allocation
  logic [15:0] new_owed;

  assign allocate = drain_valid;

  // An engine whose flush is taken in this cycle is treated as flushed already, so it owes the new
  // entry. Its completions may reach it after that flush.
  assign new_owed = drain.mask & ~flush_unsent & ~release_engines;

  assign payload_write       = allocate;
  assign payload_write_index = allocate_index;
  // The mask sent is the owed set, so an engine excused by its unsent flush gets no copy and
  // can never answer it late under a reused tag.
  assign payload_write_data  = {10'd0, drain.flush ? BINV_ALIAS : BINV_PAGE, drain.vpn, new_owed};

  // Sending
  // A loaded page entry is offered only while the port register is free and no flush is pending.
  // Offered earlier, it could sit behind a held transfer while a timeout releases one of its
  // engines, and then go out naming that engine ahead of the engine's flush. Instead it hands the
  // offer register to the flush and is loaded again, with its mask taken afresh, after it.
  assign binv_valid   = offer_loaded && binv_ready && (offer_flush || !(|flush_pending));
  assign taken        = binv_valid;
  assign offer_yield  = offer_loaded && !offer_flush && (|flush_pending);
  assign offer_free   = !offer_loaded || taken || offer_yield;
  assign flush_taking = (taken && offer_flush) ? flush_mask : '0;
  assign flush_unsent = flush_pending & ~flush_taking;

  assign load_flush = offer_free && send_enable && (|flush_unsent);
  assign load_entry = offer_free && send_enable && !(|flush_unsent)
                   && live[send_index] && !sent[send_index] && !drop;

  assign payload_read       = load_entry;
  assign payload_read_index = send_index;

  always_ff @(posedge clk) begin
    if (rst) begin
      offer_loaded     <= 1'b0;
      sequence_counter <= '0;
    end else begin
      if (offer_free) begin
        offer_loaded <= load_flush || load_entry;
      end
      if (load_flush) begin
        sequence_counter <= next_sequence(sequence_counter);
      end
    end
    if (load_flush) begin
      offer_flush    <= 1'b1;
      flush_mask     <= flush_unsent;
      offer_sequence <= sequence_counter;
    end else if (load_entry) begin
      offer_flush <= 1'b0;
      offer_index <= send_index;
      offer_mask  <= owed[send_index] & ~release_engines;
    end
  end

  // A full flush carries its sequence number in place of the queue tag
  assign binv.sequence_high = offer_flush ? offer_sequence[9:6] : 4'd0;
  assign binv.tag  = offer_flush ? offer_sequence[5:0] : offer_index;
  assign binv.kind = offer_flush ? BINV_FLUSH : payload_read_data[53:52];
  assign binv.vpn  = offer_flush ? '0 : payload_read_data[51:16];
  // Engines released by a quarantine since the entry was queued get no copy: their flush goes
  // out first, and a copy after it could be answered late under a reused tag.
  assign binv.mask = offer_flush ? flush_mask : offer_mask;

  // Quarantine and full flushes
  logic [15:0] quarantine_cleared;

  assign quarantine_cleared = ack_for_flush ? ack_engine : '0;

  always_ff @(posedge clk) begin
    if (rst) begin
      quarantine    <= '1;
      flush_pending <= '1;
    end else begin
      quarantine    <= (quarantine & ~quarantine_cleared) | release_engines;
      flush_pending <= flush_unsent | release_engines;
    end
  end

  for (genvar e = 0; e < 16; e++) begin : g_engine
    logic       sequence_clk;
    logic [9:0] newest;

    iommu_clock_gate u_sequence_gate (
      .clk         (clk),
      .enable      (flush_taking[e]),
      .test_enable (scan_en),
      .gclk        (sequence_clk)
    );

    always_ff @(posedge sequence_clk) begin
      newest <= offer_sequence;
    end

    assign last_sequence[e] = newest;
  end

  // Drain ends
  logic [ENTRIES-1:0] end_wanted;
  logic [ENTRIES-1:0] end_pick;
  logic [5:0]         end_index;
  logic [5:0]         pick_index;
  logic [7:0]         pick_set;
  logic [2:0]         pick_way;
  logic               end_free;
  logic               end_load;

  assign end_wanted = live & ~owes_any & ~ended;
  assign end_pick   = end_wanted & (~end_wanted + 1'b1);
  assign end_free   = !drain_end_valid || drain_end_ready;
  assign end_load   = end_free && (|end_wanted);

  always_comb begin
    pick_index = '0;
    pick_set   = '0;
    pick_way   = '0;
    for (int i = 0; i < ENTRIES; i++) begin
      pick_index |= {6{end_pick[i]}} & 6'(i);
      pick_set   |= {8{end_pick[i]}} & entry_set[i];
      pick_way   |= {3{end_pick[i]}} & entry_way[i];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      drain_end_valid <= 1'b0;
    end else if (end_free) begin
      drain_end_valid <= end_load;
    end
    if (end_load) begin
      end_index     <= pick_index;
      drain_end_set <= pick_set;
      drain_end_way <= pick_way;
    end
  end

  // Retirement
  assign retire = live[retire_index] && ended[retire_index] && sent[retire_index]
               && !(drain_end_valid && (end_index == retire_index));

  assign count_next = count + {6'd0, allocate} - {6'd0, retire};

  always_ff @(posedge clk) begin
    if (rst) begin
      allocate_index <= '0;
      send_index     <= '0;
      retire_index   <= '0;
      count          <= '0;
    end else begin
      if (allocate) begin
        allocate_index <= allocate_index + 6'd1;
      end
      if (offer_yield) begin
        send_index <= offer_index;
      end else if (load_entry || drop) begin
        send_index <= send_index + 6'd1;
      end
      if (retire) begin
        retire_index <= retire_index + 6'd1;
      end
      count <= count_next;
    end
  end

  // Entries
  for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
    logic        here;
    logic        entry_live;
    logic        entry_sent;
    logic        entry_ended;
    logic [15:0] entry_owed;
    logic [15:0] acked_here;
    logic        location_clk;
    logic [15:0] entry_stamp;
    logic [7:0]  location_set;
    logic [2:0]  location_way;

    assign here = allocate && (allocate_index == 6'(i));

    assign acked_here = (ack_for_entry && (ack.tag == 6'(i))) ? ack_engine : '0;

    always_ff @(posedge clk) begin
      if (rst) begin
        entry_live <= 1'b0;
      end else if (here) begin
        entry_live <= 1'b1;
      end else if (retire && (retire_index == 6'(i))) begin
        entry_live <= 1'b0;
      end
    end

    always_ff @(posedge clk) begin
      if (here) begin
        entry_sent  <= 1'b0;
        entry_ended <= 1'b0;
        entry_owed  <= new_owed;
      end else begin
        if ((taken && !offer_flush && (offer_index == 6'(i))) || (drop && (retire_index == 6'(i)))) begin
          entry_sent <= 1'b1;
        end
        if (end_load && end_pick[i]) begin
          entry_ended <= 1'b1;
        end
        entry_owed <= entry_owed & ~release_engines & ~acked_here;
      end
    end

    // Queue time and tracker location
    iommu_clock_gate u_location_gate (
      .clk         (clk),
      .enable      (here),
      .test_enable (scan_en),
      .gclk        (location_clk)
    );

    always_ff @(posedge location_clk) begin
      entry_stamp  <= now;
      location_set <= drain.set;
      location_way <= drain.way;
    end

    assign live[i]      = entry_live;
    assign sent[i]      = entry_sent;
    assign ended[i]     = entry_ended;
    assign owes_any[i]  = |entry_owed;
    assign owed[i]      = entry_owed;
    assign stamp[i]     = entry_stamp;
    assign entry_set[i] = location_set;
    assign entry_way[i] = location_way;
  end

  // Host invalidation barrier
  logic [6:0] barrier_count;

  always_ff @(posedge clk) begin
    if (rst) begin
      barrier_count <= '0;
    end else if (barrier_set) begin
      barrier_count <= count_next;
    end else if (retire && (barrier_count != 7'd0)) begin
      barrier_count <= barrier_count - 7'd1;
    end
  end

  assign barrier_clear = (barrier_count == 7'd0);

  // Status pulses
  always_ff @(posedge clk) begin
    if (rst) begin
      binvq_room      <= 1'b1;
      binvq_retired   <= 1'b0;
      timeout_engines <= '0;
      stray_ack       <= 1'b0;
      evict           <= 1'b0;
    end else begin
      binvq_room      <= (count_next <= ROOM_LIMIT);
      binvq_retired   <= retire;
      timeout_engines <= release_engines;
      stray_ack       <= ack_valid && !ack_for_flush && !ack_for_entry;
      evict           <= allocate;
    end
  end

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

  property no_overflow;
    @(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) allocate |-> (count != 7'(ENTRIES));
  endproperty
  assert property (no_overflow);

  property offer_held;
    @(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      (binv_valid && !binv_ready) |=> (binv_valid && $stable(binv));
  endproperty
  assert property (offer_held);

  property drain_end_held;
    @(posedge clk) disable iff (rst !== 1'b0 || !reset_seen)
      (drain_end_valid && !drain_end_ready) |=> (drain_end_valid && $stable(drain_end_set) && $stable(drain_end_way));
  endproperty
  assert property (drain_end_held);

  property pending_quarantined;
    @(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (flush_pending & ~quarantine) == 16'd0;
  endproperty
  assert property (pending_quarantined);

  property count_matches_live;
    @(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) count == 7'($countones(live));
  endproperty
  assert property (count_matches_live);
`endif

endmodule
