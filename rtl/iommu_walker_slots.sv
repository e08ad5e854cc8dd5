// Wait state of the 64 park queue slots, whose payloads sit in the register file.
// A lookup that arrives takes the free slot chosen a cycle ahead and waits on its walk, the drain of a tracker way (or of any way in a set), any walker or back-invalidation queue room, unless its event is already past, in which case it is ready at once.
// Lookups waiting for any walker hold tickets and are woken in ticket order while the walker unit has a walker to keep for each; a replay of a marked walk that finds no walker free goes to the head of the line.
// Ready slots are picked round-robin, their payload is read from the register file into a two-entry output queue, and a slot is freed when the front end takes its replay.
module iommu_walker_slots
  import iommu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,

  input  logic        park_valid,
  input  logic [2:0]  park_action,
  input  logic [7:0]  park_set,
  input  logic [2:0]  park_way,
  input  logic        park_any_way,
  input  logic        park_walk_filled,
  input  logic        park_walk_wait,
  input  logic [3:0]  park_walker,
  input  logic        walker_room,
  input  logic        park_head,
  output logic        walker_waiters,
  output logic        walker_woken,
  output logic [5:0]  free_slot,
  output logic        free_slot_valid,
  output logic        park_room,

  input  logic        walk_done_valid,
  input  logic [3:0]  walk_done_walker,
  input  logic [2:0]  walk_done_status,
  input  logic        walk_done_marked,
  input  logic        set_free_valid,
  input  logic [7:0]  set_free_set,
  input  logic [2:0]  set_free_way,
  input  logic        binvq_retired,

  output logic        read_enable,
  output logic [5:0]  read_slot,
  input  logic [63:0] read_data,

  output logic        rp_valid,
  input  logic        rp_ready,
  output treq_t       rp_req,
  output logic [2:0]  rp_status,
  output logic        rp_woken,
  output logic        rp_rewalk
);

  localparam int SLOTS = 64;
  localparam int ROOM  = 20;

  typedef enum logic [2:0] {
    FREE,
    WAIT_WALK,
    WAIT_WAY,
    WAIT_SET,
    WAIT_ANY,
    WAIT_BINVQ,
    READY,
    SENT
  } slot_state_t;

  // Lowest set bit: the group of eight first, then the bit in that group
  function automatic logic [2:0] lowest8(input logic [7:0] vector);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (vector[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  function automatic logic [5:0] lowest64(input logic [63:0] vector);
    logic [7:0]      group_any;
    logic [7:0][2:0] bit_index;
    logic [2:0]      group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |vector[8*g +: 8];
      bit_index[g] = lowest8(vector[8*g +: 8]);
    end
    group = lowest8(group_any);
    return {group, bit_index[group]};
  endfunction

  // Events are registered like the arriving lookup, which keeps their timing relative to it
  logic            set_free_q;
  logic [7:0]      set_free_set_q;
  logic [2:0]      set_free_way_q;
  logic            binvq_retired_q;
  logic [2:0]      set_free_history;
  logic [2:0][7:0] set_history;
  logic [2:0][2:0] way_history;

  always_ff @(posedge clk) begin
    if (rst) begin
      set_free_q       <= 1'b0;
      binvq_retired_q  <= 1'b0;
      set_free_history <= '0;
    end else begin
      set_free_q       <= set_free_valid;
      binvq_retired_q  <= binvq_retired;
      set_free_history <= {set_free_history[1:0], set_free_q};
    end
    set_free_set_q <= set_free_set;
    set_free_way_q <= set_free_way;
    set_history    <= {set_history[1:0], set_free_set_q};
    way_history    <= {way_history[1:0], set_free_way_q};
  end

  // Lost wake-up check for a lookup parked on a drain: this cycle and the three before
  logic set_seen;

  always_comb begin
    set_seen = set_free_q && set_free_set_q == park_set && (park_any_way || set_free_way_q == park_way);
    for (int h = 0; h < 3; h++) begin
      set_seen = set_seen
              || (set_free_history[h] && set_history[h] == park_set && (park_any_way || way_history[h] == park_way));
    end
  end

  // Lookups waiting for any walker, served in ticket order. Waking them all at each walk
  // end let the same few win every free walker while others starved, and their replays
  // crowded out new requests. A replay that was promised a walker and still found none
  // takes the ticket ahead of the oldest. That happens only while the walker unit has no
  // room, so no one is woken in that cycle, and the wake need not wait for the decision.
  // The next lookup is woken only once the last one has been picked for replay, since the
  // round-robin pick could otherwise send two woken lookups out of their order.
  logic [6:0] any_next;
  logic [6:0] any_serve;
  logic       any_waiting;
  logic       any_head;
  logic       any_wake;
  logic       any_unpicked;

  assign any_waiting    = any_next != any_serve;
  assign any_head       = park_valid && arrive_state == WAIT_ANY && park_head;
  assign any_wake       = any_waiting && walker_room && !any_unpicked;
  assign walker_waiters = any_waiting;
  assign walker_woken   = any_wake;

  // Where an arriving lookup waits
  slot_state_t arrive_state;
  logic [10:0] arrive_info;

  always_comb begin
    arrive_state = READY;
    arrive_info  = {8'd0, ST_OK};
    case (park_action)
      ACT_WALK: begin
        if (park_walk_filled) begin
          arrive_state = READY;
        end else if (park_walk_wait) begin
          arrive_state = WAIT_WALK;
          arrive_info  = {7'd0, park_walker};
        end else begin
          arrive_state = WAIT_ANY;
          arrive_info  = {5'd0, park_head ? any_serve[5:0] - 6'd1 : any_next[5:0]};
        end
      end
      ACT_WAIT_DRAIN: begin
        if (!set_seen) begin
          arrive_state = park_any_way ? WAIT_SET : WAIT_WAY;
          arrive_info  = {park_way, park_set};
        end
      end
      ACT_WAIT_BINVQ: begin
        if (!binvq_retired_q) begin
          arrive_state = WAIT_BINVQ;
        end
      end
      default: begin
        arrive_state = READY;
      end
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      any_next  <= '0;
      any_serve <= '0;
    end else begin
      if (park_valid && arrive_state == WAIT_ANY && !park_head) begin
        any_next <= any_next + 7'd1;
      end
      if (any_head) begin
        any_serve <= any_serve - 7'd1;
      end else if (any_wake) begin
        any_serve <= any_serve + 7'd1;
      end
    end
  end

  // Replay pick and output queue handshake
  logic       pick;
  logic [5:0] pick_slot;
  logic       taken;
  logic [5:0] taken_slot;

  // Slots. The info field holds the walker, the set and way, or the ticket waited
  // on, and once the slot is ready the forced status, in bit 3 whether it was woken
  // from the line for a walker and in bit 4 whether its walk was marked. WAIT_WAY waits for the drain of one way, WAIT_SET for a
  // drain of any way in the set.
  slot_state_t      state [SLOTS];
  logic [10:0]      info  [SLOTS];
  logic [SLOTS-1:0] free;
  logic [SLOTS-1:0] ready;
  logic [SLOTS-1:0] waiting_any;

  for (genvar i = 0; i < SLOTS; i++) begin : g_slot
    logic        allocate;
    logic        wake_walk;
    logic        wake_drain;
    logic        wake_any;
    logic        wake;
    logic        change;
    logic        slot_clk;
    slot_state_t slot_state;
    logic [10:0] slot_info;
    slot_state_t next_state;
    logic [10:0] next_info;

    assign allocate   = park_valid && free_slot == 6'(i);
    assign wake_walk  = state[i] == WAIT_WALK && walk_done_valid && info[i][3:0] == walk_done_walker;
    assign wake_drain = set_free_q && info[i][7:0] == set_free_set_q
                     && (state[i] == WAIT_SET || (state[i] == WAIT_WAY && info[i][10:8] == set_free_way_q));
    assign wake_any   = state[i] == WAIT_ANY && any_wake && info[i][5:0] == any_serve[5:0];
    assign wake       = wake_walk
                     || wake_drain
                     || wake_any
                     || (state[i] == WAIT_BINVQ && binvq_retired_q);

    always_comb begin
      next_state = state[i];
      next_info  = info[i];
      if (allocate) begin
        next_state = arrive_state;
        next_info  = arrive_info;
      end else if (wake) begin
        next_state = READY;
        next_info  = wake_walk ? {6'd0, walk_done_marked, 1'b0, walk_done_status} : {7'd0, wake_any, ST_OK};
      end else if (pick && pick_slot == 6'(i)) begin
        next_state = SENT;
      end else if (taken && taken_slot == 6'(i)) begin
        next_state = FREE;
      end
    end

    assign change = rst
                 || allocate
                 || wake
                 || (pick && pick_slot == 6'(i))
                 || (taken && taken_slot == 6'(i));

    iommu_clock_gate u_gate (
      .clk         (clk),
      .enable      (change),
      .test_enable (scan_en),
      .gclk        (slot_clk)
    );

    always_ff @(posedge slot_clk) begin
      if (rst) begin
        slot_state <= FREE;
      end else begin
        slot_state <= next_state;
      end
      slot_info <= next_info;
    end

    assign state[i] = slot_state;
    assign info[i]  = slot_info;

    assign free[i]        = state[i] == FREE;
    assign ready[i]       = state[i] == READY;
    assign waiting_any[i] = state[i] == WAIT_ANY;
  end

  // Free slot for the next arrival, chosen a cycle ahead
  logic [SLOTS-1:0] still_free;

  always_comb begin
    still_free = free;
    if (park_valid) begin
      still_free[free_slot] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      free_slot_valid <= 1'b0;
    end else begin
      free_slot_valid <= |still_free;
    end
    free_slot <= lowest64(still_free);
  end

  // Room for every lookup the front end may have in flight
  logic [6:0] free_count;
  logic [6:0] next_free_count;

  assign next_free_count = free_count - 7'(park_valid) + 7'(taken);

  always_ff @(posedge clk) begin
    if (rst) begin
      free_count <= 7'(SLOTS);
      park_room  <= 1'b0;
    end else begin
      free_count <= next_free_count;
      park_room  <= next_free_count >= 7'(ROOM);
    end
  end

  // Round-robin pick, one stage ahead of the register file read
  logic [5:0]       pointer;
  logic [SLOTS-1:0] ready_above;
  logic             select_valid;
  logic [5:0]       select_slot;
  logic [4:0]       select_status;
  logic             read_valid;
  logic [5:0]       read_queue_slot;
  logic [4:0]       read_status;
  logic [1:0]       queue_count;

  assign ready_above = ready & ({SLOTS{1'b1}} << pointer);
  assign pick        = |ready && (3'(queue_count) + 3'(select_valid) + 3'(read_valid)) < 3'd2;
  assign pick_slot   = |ready_above ? lowest64(ready_above) : lowest64(ready);

  always_ff @(posedge clk) begin
    if (rst) begin
      pointer      <= '0;
      select_valid <= 1'b0;
      read_valid   <= 1'b0;
    end else begin
      if (pick) begin
        pointer <= pick_slot + 6'd1;
      end
      select_valid <= pick;
      read_valid   <= select_valid;
    end
    select_slot     <= pick_slot;
    select_status   <= info[pick_slot][4:0];
    read_queue_slot <= select_slot;
    read_status     <= select_status;
  end

  assign read_enable = select_valid;
  assign read_slot   = select_slot;

  // A lookup woken from the line, not yet picked
  always_ff @(posedge clk) begin
    if (rst) begin
      any_unpicked <= 1'b0;
    end else if (any_wake) begin
      any_unpicked <= 1'b1;
    end else if (select_valid && select_status[3]) begin
      any_unpicked <= 1'b0;
    end
  end

  // Output queue
  treq_t      queue_req    [2];
  logic [4:0] queue_status [2];
  logic [5:0] queue_slot   [2];
  logic       head;
  logic       tail;

  assign taken      = rp_valid && rp_ready;
  assign taken_slot = queue_slot[head];

  always_ff @(posedge clk) begin
    if (rst) begin
      head        <= 1'b0;
      tail        <= 1'b0;
      queue_count <= '0;
    end else begin
      if (read_valid) begin
        tail <= !tail;
      end
      if (taken) begin
        head <= !head;
      end
      queue_count <= queue_count + 2'(read_valid) - 2'(taken);
    end
  end

  for (genvar e = 0; e < 2; e++) begin : g_queue
    logic       entry_clk;
    treq_t      entry_req;
    logic [4:0] entry_status;
    logic [5:0] entry_slot;

    iommu_clock_gate u_gate (
      .clk         (clk),
      .enable      (read_valid && tail == 1'(e)),
      .test_enable (scan_en),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry_req    <= read_data;
      entry_status <= read_status;
      entry_slot   <= read_queue_slot;
    end

    assign queue_req[e]    = entry_req;
    assign queue_status[e] = entry_status;
    assign queue_slot[e]   = entry_slot;
  end

  assign rp_valid  = queue_count != 2'd0;
  assign rp_req    = queue_req[head];
  assign rp_status = queue_status[head][2:0];
  assign rp_woken  = queue_status[head][3];
  assign rp_rewalk = queue_status[head][4];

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

  // Woken from the line and waiting for the pick
  logic [SLOTS-1:0] woken_ready;

  always_comb begin
    for (int i = 0; i < SLOTS; i++) begin
      woken_ready[i] = ready[i] && info[i][3];
    end
  end

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) park_valid |-> free_slot_valid && free[free_slot]);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) free_count == 7'($countones(free)));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) 7'($countones(waiting_any)) == any_next - any_serve);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) read_valid |-> queue_count < 2'd2);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) $onehot0(woken_ready));
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) any_head |-> !walker_room);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) read_enable |-> state[read_slot] == SENT);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) taken |-> state[taken_slot] == SENT);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) rp_valid && !rp_ready |=> rp_valid && $stable(rp_req) && $stable(rp_status));
`endif

endmodule
