// One page walk, from the context entry or the deepest walk cache hit down to the leaf
module iommu_walker_walk
  import iommu_pkg::*;
(
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        mark,

  input  logic        start,
  input  logic [15:0] start_ctx,
  input  logic [35:0] start_vpn,
  input  logic [3:0]  start_free_ways,
  input  logic [36:0] context_address,
  input  logic        cache_hit,
  input  logic [1:0]  cache_level,
  input  logic [27:0] cache_ppn,

  output logic        request,
  output logic [36:0] address,
  input  logic        grant,
  input  logic        beat_valid,
  // Bit 3 of a PTE is reserved
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0] beat_data,
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        beat_error,
  output logic        insert,
  output logic [1:0]  insert_level,

  output logic        busy,
  output logic        reading,
  output logic        marked,
  output logic [15:0] ctx,
  output logic [35:0] vpn,
  output logic [3:0]  free_ways,
  output logic        leaf_ready,
  input  logic        offer,
  output logic        ending,
  output logic [2:0]  status,
  output logic [1:0]  size,
  output logic [31:0] perms,
  output logic        alias_flag,
  input  logic        finish
);

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    REQUEST,
    READING,
    LEAF,
    OFFERED,
    ENDING
  } state_t;

  state_t     state;
  logic       at_context;
  logic [1:0] level;

  // Entry just read
  logic        pte_valid;
  logic        pte_leaf;
  logic        pte_alias;
  logic [27:0] pte_ppn;
  logic [31:0] pte_perms;
  logic        fault;
  logic        leaf;
  logic [1:0]  next_level;

  assign pte_valid = beat_data[0];
  assign pte_leaf  = beat_data[1] && !at_context;
  assign pte_alias = beat_data[2];
  assign pte_ppn   = beat_data[31:4];
  assign pte_perms = beat_data[63:32];

  // A valid non-leaf entry at level 3 has no table below it, so we take it as a fault
  assign fault = beat_error
              || !pte_valid
              || (pte_leaf && level == 2'd0)
              || (!pte_leaf && !at_context && level == 2'd3);
  assign leaf = pte_leaf && !fault;

  assign next_level = at_context ? 2'd0 : level + 2'd1;

  function automatic logic [8:0] table_index(input logic [1:0] table_level, input logic [35:0] page);
    case (table_level)
      2'd0:    return page[35:27];
      2'd1:    return page[26:18];
      2'd2:    return page[17:9];
      default: return page[8:0];
    endcase
  endfunction

  // Walk state
  always_ff @(posedge clk) begin
    if (rst) begin
      state <= IDLE;
    end else begin
      case (state)
        IDLE: begin
          if (start) begin
            state <= LOOKUP;
          end
        end
        LOOKUP: begin
          state <= REQUEST;
        end
        REQUEST: begin
          if (marked) begin
            state <= ENDING;
          end else if (grant) begin
            state <= READING;
          end
        end
        READING: begin
          if (beat_valid) begin
            if (marked || fault) begin
              state <= ENDING;
            end else if (leaf) begin
              state <= LEAF;
            end else begin
              state <= REQUEST;
            end
          end
        end
        LEAF: begin
          if (marked) begin
            state <= ENDING;
          end else if (offer) begin
            state <= OFFERED;
          end
        end
        // offered or ending
        default: begin
          if (finish) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      marked <= 1'b0;
    end else if (start) begin
      marked <= mark;
    end else if (busy && mark) begin
      marked <= 1'b1;
    end
  end

  // Page of the walk
  logic page_clk;

  iommu_clock_gate u_page_gate (
    .clk         (clk),
    .enable      (start),
    .test_enable (scan_en),
    .gclk        (page_clk)
  );

  always_ff @(posedge page_clk) begin
    ctx       <= start_ctx;
    vpn       <= start_vpn;
    free_ways <= start_free_ways;
  end

  // Walk data, loaded at the start, after the cache lookup and with each read.
  // The leaf fields take every entry read, so the last one is the leaf.
  logic data_load;
  logic data_clk;

  assign data_load = start
                  || (state == LOOKUP && cache_hit)
                  || (state == READING && beat_valid);

  iommu_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_load),
    .test_enable (scan_en),
    .gclk        (data_clk)
  );

  always_ff @(posedge data_clk) begin
    perms      <= pte_perms;
    alias_flag <= pte_alias;
    case (level)
      2'd1:    size <= SIZE_1G;
      2'd2:    size <= SIZE_2M;
      default: size <= SIZE_4K;
    endcase

    if (start) begin
      address    <= context_address;
      at_context <= 1'b1;
      level      <= 2'd0;
      status     <= ST_OK;
    end else if (state == LOOKUP) begin
      address    <= {cache_ppn, table_index(cache_level, vpn)};
      at_context <= 1'b0;
      level      <= cache_level;
    end else if (fault) begin
      status <= beat_error ? ST_BUS_ERROR : ST_PAGE_FAULT;
    end else if (leaf) begin
      // Fracture a huge page to the 4 KiB frame of our VPN
      case (level)
        2'd1:    address[36:9] <= {pte_ppn[27:18], vpn[17:0]};
        2'd2:    address[36:9] <= {pte_ppn[27:9], vpn[8:0]};
        default: address[36:9] <= pte_ppn;
      endcase
    end else begin
      address    <= {pte_ppn, table_index(next_level, vpn)};
      at_context <= 1'b0;
      level      <= next_level;
    end
  end

  assign busy         = state != IDLE;
  assign reading      = state == READING;
  assign request      = state == REQUEST && !marked;
  assign leaf_ready   = state == LEAF && !marked;
  assign ending       = state == ENDING;
  assign insert       = state == READING && beat_valid && !marked && !fault && !leaf;
  assign insert_level = next_level;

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

  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) start |-> state == IDLE);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) grant |-> request);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) offer |-> leaf_ready);
  assert property (@(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) finish |-> state == OFFERED || state == ENDING);
`endif

endmodule
