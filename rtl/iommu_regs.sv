// Ring register map in the core domain, with the core side of the register crossing
//
// The ring node holds a request level with stable address and data. We synchronize the level, perform
// the access once, and hold the acknowledgment and read data until the request falls. A request seen
// in reset waits for the reset to end. Accesses go on during the reset sweep.
module iommu_regs
  import iommu_pkg::*;
(
  input  logic             clk,
  input  logic             rst,
  input  logic             scan_en,

  input  logic             reg_req,
  input  logic             reg_write,
  input  logic [7:0]       reg_addr,
  input  logic [31:0]      reg_wdata,
  output logic             reg_ack,
  output logic [31:0]      reg_rdata,

  output logic             ctl_translate_en,
  output logic             ctl_check_en,
  output logic [27:0]      ctx_base,
  output logic [15:0]      binv_timeout,
  output logic [3:0][63:0] keys,
  output logic             rekey_start,
  output logic [1:0]       rekey_way,
  input  logic             key_commit,
  input  logic [1:0]       key_commit_way,

  input  logic [15:0]      quarantine,
  input  logic             sweep_busy,
  input  logic             hinv_busy,
  input  logic             rekey_busy,
  input  logic             hinv_done,
  input  logic [5:0]       hinv_done_tag,
  input  logic [15:0]      timeout_engines,
  input  logic             stray_ack,
  input  logic             evict,
  input  logic             cnt_lookup,
  input  logic             cnt_check,
  input  logic             cnt_deny,
  input  logic             cnt_tlb_miss,
  input  logic             cnt_walk
);

  localparam logic [31:0] BLOCK_ID = 32'h4D49_0001;

  // Word addresses
  localparam logic [7:0] ADDR_ID           = 8'h00;
  localparam logic [7:0] ADDR_CONTROL      = 8'h01;
  localparam logic [7:0] ADDR_STATUS       = 8'h02;
  localparam logic [7:0] ADDR_QUARANTINE   = 8'h03;
  localparam logic [7:0] ADDR_CTX_BASE     = 8'h04;
  localparam logic [7:0] ADDR_BINV_TIMEOUT = 8'h05;
  localparam logic [7:0] ADDR_HINV_STATUS  = 8'h06;
  localparam logic [7:0] ADDR_KEY_LO       = 8'h08;
  localparam logic [7:0] ADDR_KEY_HI       = 8'h09;
  localparam logic [7:0] ADDR_REKEY        = 8'h0A;
  localparam logic [7:0] ADDR_TIMEOUTS0    = 8'h10;
  localparam logic [7:0] ADDR_TIMEOUTS1    = 8'h11;
  localparam logic [7:0] ADDR_TIMEOUTS2    = 8'h12;
  localparam logic [7:0] ADDR_TIMEOUTS3    = 8'h13;
  localparam logic [7:0] ADDR_STRAY_ACKS   = 8'h14;
  localparam logic [7:0] ADDR_LOOKUPS      = 8'h18;
  localparam logic [7:0] ADDR_CHECKS       = 8'h19;
  localparam logic [7:0] ADDR_DENIALS      = 8'h1A;
  localparam logic [7:0] ADDR_TLB_MISSES   = 8'h1B;
  localparam logic [7:0] ADDR_WALKS        = 8'h1C;
  localparam logic [7:0] ADDR_EVICTIONS    = 8'h1D;

  // Request crossing
  logic request_seen;
  logic access;
  logic write_access;
  logic read_access;
  logic read_held;

  iommu_sync u_request_sync (
    .clk (clk),
    .d   (reg_req),
    .q   (request_seen)
  );

  assign access       = request_seen && !reg_ack && !rst;
  assign write_access = access && reg_write;
  assign read_access  = access && !reg_write;

  always_ff @(posedge clk) begin
    if (rst) begin
      reg_ack <= 1'b0;
    end else if (access) begin
      reg_ack <= 1'b1;
    end else if (!request_seen) begin
      reg_ack <= 1'b0;
    end
  end

  // Writable registers
  logic        config_clk;
  logic [31:0] key_lo;
  logic [31:0] key_hi;
  logic        rekey_accept;

  assign rekey_accept = write_access && (reg_addr == ADDR_REKEY) && reg_wdata[31] && !rekey_busy;

  iommu_clock_gate u_config_gate (
    .clk         (clk),
    .enable      (rst || write_access),
    .test_enable (scan_en),
    .gclk        (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (rst) begin
      ctl_translate_en <= 1'b0;
      ctl_check_en     <= 1'b0;
      ctx_base         <= '0;
      binv_timeout     <= 16'h0100;
      key_lo           <= '0;
      key_hi           <= '0;
      rekey_way        <= '0;
    end else begin
      case (reg_addr)
        ADDR_CONTROL: begin
          ctl_translate_en <= reg_wdata[0];
          ctl_check_en     <= reg_wdata[1];
        end
        ADDR_CTX_BASE: begin
          ctx_base <= reg_wdata[27:0];
        end
        ADDR_BINV_TIMEOUT: begin
          binv_timeout <= reg_wdata[15:0];
        end
        ADDR_KEY_LO: begin
          key_lo <= reg_wdata;
        end
        ADDR_KEY_HI: begin
          key_hi <= reg_wdata;
        end
        ADDR_REKEY: begin
          if (rekey_accept) begin
            rekey_way <= reg_wdata[1:0];
          end
        end
        default: begin
        end
      endcase
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      rekey_start <= 1'b0;
    end else begin
      rekey_start <= rekey_accept;
    end
  end

  // Active keys
  for (genvar w = 0; w < 4; w++) begin : g_key
    logic        key_clk;
    logic [63:0] key;

    iommu_clock_gate u_gate (
      .clk         (clk),
      .enable      (rst || (key_commit && (key_commit_way == 2'(w)))),
      .test_enable (scan_en),
      .gclk        (key_clk)
    );

    always_ff @(posedge key_clk) begin
      if (rst) begin
        key <= '0;
      end else begin
        key <= {key_hi, key_lo};
      end
    end

    assign keys[w] = key;
  end

  // Host invalidation status
  logic        hinv_clk;
  logic [15:0] hinv_count;
  logic [5:0]  hinv_tag;

  iommu_clock_gate u_hinv_gate (
    .clk         (clk),
    .enable      (rst || hinv_done),
    .test_enable (scan_en),
    .gclk        (hinv_clk)
  );

  always_ff @(posedge hinv_clk) begin
    if (rst) begin
      hinv_count <= '0;
      hinv_tag   <= '0;
    end else begin
      hinv_count <= hinv_count + 16'd1;
      hinv_tag   <= hinv_done_tag;
    end
  end

  // Counters
  logic [31:0]      lookups;
  logic [31:0]      checks;
  logic [31:0]      denials;
  logic [31:0]      tlb_misses;
  logic [31:0]      walks;
  logic [31:0]      evictions;
  logic [15:0]      stray_acks;
  logic [15:0][7:0] timeouts;

  iommu_regs_counter u_lookups (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .increment (cnt_lookup),
    .count     (lookups)
  );

  iommu_regs_counter u_checks (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .increment (cnt_check),
    .count     (checks)
  );

  iommu_regs_counter u_denials (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .increment (cnt_deny),
    .count     (denials)
  );

  iommu_regs_counter u_tlb_misses (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .increment (cnt_tlb_miss),
    .count     (tlb_misses)
  );

  iommu_regs_counter u_walks (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .increment (cnt_walk),
    .count     (walks)
  );

  iommu_regs_counter u_evictions (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .increment (evict),
    .count     (evictions)
  );

  iommu_regs_counter #(
    .WIDTH    (16),
    .SATURATE (1'b1)
  ) u_stray_acks (
    .clk       (clk),
    .rst       (rst),
    .scan_en   (scan_en),
    .increment (stray_ack),
    .count     (stray_acks)
  );

  for (genvar e = 0; e < ENGINES; e++) begin : g_timeouts
    iommu_regs_counter #(
      .WIDTH    (8),
      .SATURATE (1'b1)
    ) u_count (
      .clk       (clk),
      .rst       (rst),
      .scan_en   (scan_en),
      .increment (timeout_engines[e]),
      .count     (timeouts[e])
    );
  end

  // Read data
  logic        read_clk;
  logic [31:0] read_word;

  always_comb begin
    case (reg_addr)
      ADDR_ID:           read_word = BLOCK_ID;
      ADDR_CONTROL:      read_word = {30'd0, ctl_check_en, ctl_translate_en};
      ADDR_STATUS:       read_word = {29'd0, rekey_busy, hinv_busy, sweep_busy};
      ADDR_QUARANTINE:   read_word = {16'd0, quarantine};
      ADDR_CTX_BASE:     read_word = {4'd0, ctx_base};
      ADDR_BINV_TIMEOUT: read_word = {16'd0, binv_timeout};
      ADDR_HINV_STATUS:  read_word = {hinv_busy, 9'd0, hinv_tag, hinv_count};
      ADDR_KEY_LO:       read_word = key_lo;
      ADDR_KEY_HI:       read_word = key_hi;
      ADDR_REKEY:        read_word = {rekey_busy, 29'd0, rekey_way};
      ADDR_TIMEOUTS0:    read_word = timeouts[3:0];
      ADDR_TIMEOUTS1:    read_word = timeouts[7:4];
      ADDR_TIMEOUTS2:    read_word = timeouts[11:8];
      ADDR_TIMEOUTS3:    read_word = timeouts[15:12];
      ADDR_STRAY_ACKS:   read_word = {16'd0, stray_acks};
      ADDR_LOOKUPS:      read_word = lookups;
      ADDR_CHECKS:       read_word = checks;
      ADDR_DENIALS:      read_word = denials;
      ADDR_TLB_MISSES:   read_word = tlb_misses;
      ADDR_WALKS:        read_word = walks;
      ADDR_EVICTIONS:    read_word = evictions;
      default:           read_word = '0;
    endcase
  end

  // A core reset drops reg_ack while the node may already have seen it and be about to take the
  // data, so the read is marked until the request falls, with no reset, and a request held across
  // the reset is acknowledged again with the data it read before.
  always_ff @(posedge clk) begin
    if (!request_seen) begin
      read_held <= 1'b0;
    end else if (read_access) begin
      read_held <= 1'b1;
    end
  end

  iommu_clock_gate u_read_gate (
    .clk         (clk),
    .enable      (read_access && !read_held),
    .test_enable (scan_en),
    .gclk        (read_clk)
  );

  always_ff @(posedge read_clk) begin
    reg_rdata <= read_word;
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

  property one_access_per_request;
    @(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) access |=> !access;
  endproperty
  assert property (one_access_per_request);

  property read_data_held;
    @(posedge clk) disable iff (!reset_seen) (reg_ack || read_held) && request_seen |=> $stable(reg_rdata);
  endproperty
  assert property (read_data_held);

  property key_commit_in_rekey;
    @(posedge clk) disable iff (rst !== 1'b0 || !reset_seen) key_commit |-> rekey_busy;
  endproperty
  assert property (key_commit_in_rekey);
`endif

endmodule
