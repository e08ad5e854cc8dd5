// Tracker write queue. Every write of the decision register takes a place here, the register
// of its way macro or one of two spares shared by all ways, and goes to the macro in the first
// cycle that the read slot leaves it free, often at once. A write stays visible to the compare
// stage for one cycle after it went, and each (set, way) holds one place at most, so the bypass
// needs no priority among the places. Which places will hold the set of the operation in the
// slot is found in the slot cycle and registered for the bypass.
module iommu_tracker_write_queue
  import iommu_tracker_pkg::*;
(
  input  logic            clk,
  input  logic            rst,
  input  logic            scan_en,

  input  logic            write_valid,
  input  logic [7:0]      write_set,
  input  logic [2:0]      write_way,
  input  logic [7:0]      write_select,
  input  entry_t          write_data,
  input  logic [4:0]      write_count,

  input  logic [7:0]      slot_read,
  input  logic            slot_compares,
  input  logic [7:0]      slot_set,
  input  logic [7:0]      decision_set,
  input  logic            clear,
  output logic [7:0]      waiting_ways,
  output logic            stall,
  output logic            empty,

  output logic [7:0]      macro_write,
  output logic [7:0][7:0] macro_set,
  output entry_t [7:0]    macro_data,

  output logic [7:0]      bypass_hit,
  output entry_t [7:0]    bypass_data,
  output logic [7:0][4:0] bypass_count
);

  localparam int SPARES = 2;

  // Places: valid while they hold a write, waiting until it is in the macro
  logic [7:0]             way_valid;
  logic [7:0]             way_waiting;
  logic [7:0][7:0]        way_set;
  entry_t [7:0]           way_data;
  logic [7:0][4:0]        way_count;
  logic [SPARES-1:0]      spare_valid;
  logic [SPARES-1:0]      spare_waiting;
  logic [SPARES-1:0][7:0] spare_set;
  logic [SPARES-1:0][2:0] spare_way;
  entry_t [SPARES-1:0]    spare_data;
  logic [SPARES-1:0][4:0] spare_count;

  logic                   match_way;
  logic [SPARES-1:0]      match_spare;
  logic                   matched;
  logic [7:0]             free;
  logic [SPARES-1:0][7:0] spare_first;
  logic [7:0]             spare_candidate;
  logic [7:0]             way_candidate;
  logic [7:0]             direct_candidate;
  logic [SPARES-1:0]      spare_go;
  logic [7:0]             way_go;
  logic                   direct;
  logic                   way_open;
  logic [SPARES-1:0]      spare_open;
  logic [SPARES-1:0]      spare_target;
  logic [7:0]             load_way;
  logic [SPARES-1:0]      load_spare;
  logic [7:0]             way_valid_next;
  logic [7:0]             way_waiting_next;
  logic [SPARES-1:0]      spare_valid_next;
  logic [SPARES-1:0]      spare_waiting_next;
  logic [7:0]             way_hit;
  logic [SPARES-1:0][7:0] spare_hit;
  logic                   decision_hit;
  logic [7:0]             queue_hit;
  entry_t [7:0]           queue_data;
  logic [7:0][4:0]        queue_count;
  logic [7:0]             decision_way_hit;
  logic [7:0]             queue_only;

  // Ways with a write still to go, which a hinted lookup does not read
  always_comb begin
    for (int way = 0; way < 8; way++) begin
      waiting_ways[way] = (way_valid[way] && way_waiting[way]) || (write_valid && write_way == 3'(way));
      for (int spare = 0; spare < SPARES; spare++) begin
        waiting_ways[way] = waiting_ways[way]
                            || (spare_valid[spare] && spare_waiting[spare] && spare_way[spare] == 3'(way));
      end
    end
  end

  // The decision register's write replaces a held write to the same entry
  assign match_way = way_valid[write_way] && way_set[write_way] == write_set;

  always_comb begin
    for (int spare = 0; spare < SPARES; spare++) begin
      match_spare[spare] = spare_valid[spare] && spare_way[spare] == write_way && spare_set[spare] == write_set;
    end
  end

  assign matched = match_way || match_spare != '0;

  // A new write whose way register and both spares still wait has no place: the slot then
  // reads nothing, so that the waiting writes go, and their places are free at once. The slot
  // also reads nothing once a spare has held a write for 32 cycles without a stall, because
  // hinted lookups that write nothing can otherwise keep a write from its macro for good.
  logic no_place;
  logic overdue;

  always_comb begin
    no_place = write_valid && !matched && way_valid[write_way] && way_waiting[write_way];
    for (int spare = 0; spare < SPARES; spare++) begin
      no_place = no_place && spare_valid[spare] && spare_waiting[spare];
    end
  end

  assign stall = no_place || overdue;

  // The write each macro would take, from the registers alone: the first waiting spare of
  // that way, else the way's register, else a new write that nothing older waits ahead of
  always_comb begin
    for (int way = 0; way < 8; way++) begin
      free[way]            = !(slot_read[way] && !stall) && !clear;
      spare_candidate[way] = 1'b0;
      for (int spare = 0; spare < SPARES; spare++) begin
        spare_first[spare][way] = spare_valid[spare] && spare_waiting[spare] && spare_way[spare] == 3'(way)
                                  && !spare_candidate[way];
        spare_candidate[way]    = spare_candidate[way] || spare_first[spare][way];
      end
      way_candidate[way]    = !spare_candidate[way] && way_valid[way] && way_waiting[way];
      direct_candidate[way] = !spare_candidate[way] && !(way_valid[way] && way_waiting[way])
                              && write_valid && write_select[way] && !matched;
    end
  end

  always_comb begin
    for (int way = 0; way < 8; way++) begin
      macro_set[way]  = way_candidate[way] ? way_set[way] : write_set;
      macro_data[way] = way_candidate[way] ? way_data[way] : write_data;
      for (int spare = 0; spare < SPARES; spare++) begin
        if (spare_first[spare][way]) begin
          macro_set[way]  = spare_set[spare];
          macro_data[way] = spare_data[spare];
        end
      end
    end
  end

  // Writes into the macros that the slot leaves free
  assign way_go       = way_candidate & free;
  assign macro_write  = (spare_candidate | way_candidate | direct_candidate) & free;
  assign direct       = (direct_candidate & free) != 8'd0;

  always_comb begin
    for (int spare = 0; spare < SPARES; spare++) begin
      spare_go[spare] = (spare_first[spare] & free) != 8'd0;
    end
  end

  // Places free for a new write at this edge: empty, visible for the last cycle, or written
  // now in a cycle whose slot compares nothing
  assign way_open = !way_valid[write_way] || !way_waiting[write_way] || (way_go[write_way] && !slot_compares);

  always_comb begin
    for (int spare = 0; spare < SPARES; spare++) begin
      spare_open[spare] = !spare_valid[spare] || !spare_waiting[spare] || (spare_go[spare] && !slot_compares);
    end
    spare_target = '0;
    for (int spare = SPARES - 1; spare >= 0; spare--) begin
      if (spare_open[spare]) begin
        spare_target = SPARES'(1) << spare;
      end
    end
  end

  always_comb begin
    for (int way = 0; way < 8; way++) begin
      load_way[way] = write_valid && write_way == 3'(way)
                      && (match_way || (match_spare == '0 && (direct || way_open)));
    end
    for (int spare = 0; spare < SPARES; spare++) begin
      load_spare[spare] = write_valid && !match_way
                          && (match_spare[spare] || (match_spare == '0 && !direct && !way_open && spare_target[spare]));
    end
  end

  assign empty = spare_valid == '0 && way_valid == 8'd0;

  // Age of the writes waiting in spares, cleared by a stall, in which every way takes one. A
  // write alone in its way register holds up nothing, so it may wait for as long as lookups
  // read its way.
  logic       spare_held;
  logic [4:0] wait_age;

  assign spare_held = (spare_valid & spare_waiting) != '0;

  always_ff @(posedge clk) begin
    if (rst || !spare_held || stall) begin
      wait_age <= 5'd0;
      overdue  <= 1'b0;
    end else begin
      wait_age <= wait_age + 5'd1;
      overdue  <= wait_age == 5'd31;
    end
  end

  // Held writes, one clock gate per place
  for (genvar way = 0; way < 8; way++) begin : g_way
    logic       way_clk;
    logic [7:0] stored_set;
    entry_t     stored_data;
    logic [4:0] stored_count;

    iommu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_way[way]),
      .test_enable (scan_en),
      .gclk        (way_clk)
    );

    always_ff @(posedge way_clk) begin
      stored_set   <= write_set;
      stored_data  <= write_data;
      stored_count <= write_count;
    end

    assign way_set[way]   = stored_set;
    assign way_data[way]  = stored_data;
    assign way_count[way] = stored_count;
  end

  for (genvar spare = 0; spare < SPARES; spare++) begin : g_spare
    logic       spare_clk;
    logic [7:0] stored_set;
    logic [2:0] stored_way;
    entry_t     stored_data;
    logic [4:0] stored_count;

    iommu_clock_gate u_gate (
      .clk         (clk),
      .enable      (load_spare[spare]),
      .test_enable (scan_en),
      .gclk        (spare_clk)
    );

    always_ff @(posedge spare_clk) begin
      stored_set   <= write_set;
      stored_way   <= write_way;
      stored_data  <= write_data;
      stored_count <= write_count;
    end

    assign spare_set[spare]   = stored_set;
    assign spare_way[spare]   = stored_way;
    assign spare_data[spare]  = stored_data;
    assign spare_count[spare] = stored_count;
  end

  // Place states: a write stays visible for one cycle after it went, if the slot compared
  always_comb begin
    for (int way = 0; way < 8; way++) begin
      way_valid_next[way]   = way_valid[way] && way_waiting[way];
      way_waiting_next[way] = way_valid[way] && way_waiting[way];
      if (load_way[way]) begin
        way_valid_next[way]   = !(direct && !slot_compares);
        way_waiting_next[way] = !direct;
      end else if (way_go[way]) begin
        way_valid_next[way]   = slot_compares;
        way_waiting_next[way] = 1'b0;
      end
    end
    for (int spare = 0; spare < SPARES; spare++) begin
      spare_valid_next[spare]   = spare_valid[spare] && spare_waiting[spare];
      spare_waiting_next[spare] = spare_valid[spare] && spare_waiting[spare];
      if (load_spare[spare]) begin
        spare_valid_next[spare]   = 1'b1;
        spare_waiting_next[spare] = 1'b1;
      end else if (spare_go[spare]) begin
        spare_valid_next[spare]   = slot_compares;
        spare_waiting_next[spare] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      way_valid     <= 8'd0;
      way_waiting   <= 8'd0;
      spare_valid   <= '0;
      spare_waiting <= '0;
    end else begin
      way_valid     <= way_valid_next;
      way_waiting   <= way_waiting_next;
      spare_valid   <= spare_valid_next;
      spare_waiting <= spare_waiting_next;
    end
  end

  // Places that will hold the set of the operation in the slot, for its compare stage, and
  // for a spare the way it will hold
  always_ff @(posedge clk) begin
    for (int way = 0; way < 8; way++) begin
      way_hit[way] <= way_valid_next[way] && (load_way[way] ? write_set == slot_set : way_set[way] == slot_set);
      for (int spare = 0; spare < SPARES; spare++) begin
        spare_hit[spare][way] <= spare_valid_next[spare]
                                 && (load_spare[spare] ? write_set == slot_set && write_way == 3'(way)
                                                       : spare_set[spare] == slot_set && spare_way[spare] == 3'(way));
      end
    end
    decision_hit <= decision_set == slot_set;
  end

  // Bypass for the compare stage: a held write, or the decision register's, which is newer.
  // Each select drives its own bits, so that one fan-out tree lies on the path.
  always_comb begin
    for (int way = 0; way < 8; way++) begin
      queue_hit[way]   = way_hit[way];
      queue_data[way]  = way_hit[way] ? way_data[way] : '0;
      queue_count[way] = way_hit[way] ? way_count[way] : 5'd0;
      for (int spare = 0; spare < SPARES; spare++) begin
        queue_hit[way]   = queue_hit[way] || spare_hit[spare][way];
        queue_data[way]  = queue_data[way] | (spare_hit[spare][way] ? spare_data[spare] : '0);
        queue_count[way] = queue_count[way] | (spare_hit[spare][way] ? spare_count[spare] : 5'd0);
      end
      decision_way_hit[way] = decision_hit && write_valid && write_select[way];
      queue_only[way]       = queue_hit[way] && !decision_way_hit[way];
      bypass_hit[way]       = queue_hit[way] || decision_way_hit[way];
      bypass_data[way]      = (decision_way_hit[way] ? write_data : '0) | (queue_only[way] ? queue_data[way] : '0);
      bypass_count[way]     = (decision_way_hit[way] ? write_count : 5'd0) | (queue_only[way] ? queue_count[way] : 5'd0);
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

  placed: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) write_valid |-> load_way != 8'd0 || load_spare != '0);
  free_macro: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) (macro_write & slot_read & {8{!stall}}) == 8'd0);
  one_place: assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) $onehot0({load_way, load_spare}));
`endif

endmodule
