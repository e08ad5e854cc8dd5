// Port monitor and checker of the core clock domain
`timescale 1ns/1ps

module iommu_scoreboard
  import iommu_tb_pkg::*;
  import iommu_tables_pkg::*;
  import iommu_model_pkg::*;
(
  input logic        core_clk,
  input logic        core_rst_n,

  input logic        eng_treq_valid,
  input logic        eng_treq_ready,
  input logic [63:0] eng_treq_data,
  input logic        eng_tcpl_valid,
  input logic        eng_tcpl_ready,
  input logic [63:0] eng_tcpl_data,
  input logic        eng_chk_valid,
  input logic        eng_chk_ready,
  input logic [63:0] eng_chk_data,
  input logic        eng_vrd_valid,
  input logic        eng_vrd_ready,
  input logic [15:0] eng_vrd_data,
  input logic        eng_binv_valid,
  input logic        eng_binv_ready,
  input logic [63:0] eng_binv_data,
  input logic        eng_ack_valid,
  input logic        eng_ack_ready,
  input logic [19:0] eng_ack_data,

  input logic        axi_arvalid,
  input logic        axi_arready,
  input logic [39:0] axi_araddr,
  input logic [3:0]  axi_arid,
  input logic        axi_rvalid,
  input logic        axi_rready,

  input logic        hinv_valid,
  input logic        hinv_ready,
  input logic [63:0] hinv_data
);

  // reset phases, in core clock edges
  longint fall_edge = 0;
  longint rise_edge = 0;
  int edges_low = 0;
  bit pin_was_low = 0;
  bit in_reset = 0;
  longint sweep_end = 0;
  int resets_seen = 0;
  longint shift_edge = -100;

  // valid/ready state at the previous edge
  bit tcpl_pending = 0;
  bit [63:0] tcpl_held = 0;
  bit vrd_pending = 0;
  bit [15:0] vrd_held = 0;
  bit binv_pending = 0;
  bit [63:0] binv_held = 0;
  bit ar_pending = 0;
  bit [43:0] ar_held = 0;
  bit hinv_open = 0;

  // handshakes seen per port since time zero
  longint treq_handshakes = 0;
  longint chk_handshakes = 0;
  longint treq_first = 0;
  longint treq_last = 0;

  function automatic bit any_unknown();
    return $isunknown({eng_treq_ready, eng_tcpl_valid, eng_chk_ready, eng_vrd_valid, eng_binv_valid,
                       eng_ack_ready, axi_arvalid, axi_rready, hinv_ready});
  endfunction

  function automatic bit [8:0] outputs_high();
    return {eng_treq_ready === 1'b1, eng_tcpl_valid === 1'b1, eng_chk_ready === 1'b1, eng_vrd_valid === 1'b1,
            eng_binv_valid === 1'b1, eng_ack_ready === 1'b1, axi_arvalid === 1'b1, axi_rready === 1'b1,
            hinv_ready === 1'b1};
  endfunction

  always @(posedge core_clk) begin
    now = now + 1;

    // The pin is asynchronous and the slice sees it two to three edges later, so
    // transfers may still complete at the first three edges after it falls.
    if (core_rst_n !== 1'b1) begin
      if (!pin_was_low) begin
        fall_edge = now;
        edges_low = 0;
      end
      edges_low++;
      pin_was_low = 1;
      if (edges_low == 4) begin
        in_reset = 1;
        resets_seen++;
        core_reset(fall_edge, now);
        tcpl_pending = 0;
        vrd_pending = 0;
        binv_pending = 0;
        ar_pending = 0;
        hinv_open = 0;
      end
    end else if (pin_was_low) begin
      pin_was_low = 0;
      rise_edge = now;
    end

    // A shift with scan_en high moves test data through the output flops, and the
    // synchronizers need their usual edges to bring reset back after it.
    if (iommu_slice_tb.scan_en !== 1'b0) shift_edge = now;

    // ports closed from the fourth edge of reset until the sweep ends
    if (in_reset && now > shift_edge + 4) begin
      automatic bit [8:0] high = outputs_high();
      automatic bit release_window = core_rst_n === 1'b1 && !pin_was_low && now > rise_edge + 256;
      if (release_window && eng_ack_ready === 1'b1) begin
        in_reset = 0;
        sweep_end = now;
        if (axi_rready !== 1'b1) fail("axi_rready still low when eng_ack_ready rises after the sweep");
        if ((high & 9'b0_1_0_1_1_0_1_0_0) != 0) fail($sformatf("output valid high at the end of the sweep: %b", high));
      end else if (high != 0 || any_unknown())
        fail($sformatf("port valid/ready %b high or unknown during core reset or its sweep", high));
      else if (release_window && now > rise_edge + 256 + 24) begin
        fail("the sweep still holds the ports 280 cycles after reset release");
        in_reset = 0;
      end
    end

    if (!in_reset && core_rst_n === 1'b1 && resets_seen > 0) begin
      if (any_unknown()) fail("unknown value on a control output");
      if (eng_ack_ready !== 1'b1) fail("eng_ack_ready low outside reset");
      if (axi_rready !== 1'b1) fail("axi_rready low outside reset");
    end

    if (!in_reset && resets_seen > 0) monitor();
  end

  // one edge of traffic outside reset
  task automatic monitor();
    bit treq_fire = eng_treq_valid && eng_treq_ready === 1'b1;
    bit chk_fire = eng_chk_valid && eng_chk_ready === 1'b1;
    bit tcpl_fire = eng_tcpl_valid === 1'b1 && eng_tcpl_ready;
    bit vrd_fire = eng_vrd_valid === 1'b1 && eng_vrd_ready;
    bit binv_fire = eng_binv_valid === 1'b1 && eng_binv_ready;
    bit ack_fire = eng_ack_valid && eng_ack_ready === 1'b1;
    bit hinv_fire = hinv_valid && hinv_ready === 1'b1;

    // offered transfers stay offered and stable
    if (tcpl_pending && (eng_tcpl_valid !== 1'b1 || eng_tcpl_data !== tcpl_held))
      fail($sformatf("eng_tcpl withdrawn or changed before its handshake (%h -> %b %h)", tcpl_held, eng_tcpl_valid, eng_tcpl_data));
    if (vrd_pending && (eng_vrd_valid !== 1'b1 || eng_vrd_data !== vrd_held))
      fail($sformatf("eng_vrd withdrawn or changed before its handshake (%h -> %b %h)", vrd_held, eng_vrd_valid, eng_vrd_data));
    if (binv_pending && (eng_binv_valid !== 1'b1 || eng_binv_data !== binv_held))
      fail($sformatf("eng_binv withdrawn or changed before its handshake (%h -> %b %h)", binv_held, eng_binv_valid, eng_binv_data));
    if (ar_pending && (axi_arvalid !== 1'b1 || {axi_arid, axi_araddr} !== ar_held))
      fail("axi_ar withdrawn or changed before its handshake");

    // requests
    if (treq_fire) begin
      bit [9:0] key = {eng_treq_data[3:0], eng_treq_data[9:4]};
      int id = lookup_ids.exists(key) ? lookup_ids[key] : 0;
      if (id == 0) fail($sformatf("lookup %h accepted that the bench did not issue", eng_treq_data));
      else lookup_accepted(eng_treq_data, id);
      if (treq_handshakes == 0) treq_first = now;
      treq_handshakes++;
      treq_last = now;
    end
    if (chk_fire) begin
      check_accepted(eng_chk_data);
      chk_handshakes++;
    end

    // responses
    if (eng_tcpl_valid === 1'b1 && !tcpl_pending) completion_offered(eng_tcpl_data);
    if (tcpl_fire) completion_accepted(eng_tcpl_data);
    if (vrd_fire) verdict_accepted(eng_vrd_data);
    if (eng_binv_valid === 1'b1 && !binv_pending)
      binv_offered(eng_binv_data, eng_tcpl_valid === 1'b1, eng_tcpl_data);
    if (binv_fire) binv_accepted(eng_binv_data);
    if (ack_fire) ack_accepted(eng_ack_data);

    // host invalidation: ready stays low from acceptance until complete
    if (hinv_open && hinv_ready === 1'b1) begin
      hinv_completed();
      hinv_open = 0;
    end
    if (hinv_fire) begin
      hinv_accepted(hinv_data);
      hinv_open = 1;
    end

    drain_tick();

    tcpl_pending = eng_tcpl_valid === 1'b1 && !eng_tcpl_ready;
    tcpl_held = eng_tcpl_data;
    vrd_pending = eng_vrd_valid === 1'b1 && !eng_vrd_ready;
    vrd_held = eng_vrd_data;
    binv_pending = eng_binv_valid === 1'b1 && !eng_binv_ready;
    binv_held = eng_binv_data;
    ar_pending = axi_arvalid === 1'b1 && !axi_arready;
    ar_held = {axi_arid, axi_araddr};
  endtask

endmodule
