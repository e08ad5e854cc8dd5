// Scan shift through every chain of the gate-level slice
`timescale 1ns/1ps
module scan_shift_tb;

  import scan_chains_pkg::*;

  function automatic int longest_chain();
    int longest = 1;
    foreach (CHAIN_LENGTH[chain]) longest = CHAIN_LENGTH[chain] > longest ? CHAIN_LENGTH[chain] : longest;
    return longest;
  endfunction

  // Zeros and then ones, each long enough to flush the longest chain, then a pseudo-random
  // stream that runs through every chain and 64 cycles beyond it.
  localparam int LONGEST = longest_chain();
  localparam int ONES_START = LONGEST;
  localparam int RANDOM_START = 2 * LONGEST;
  localparam int CYCLES = 4 * LONGEST + 64;

  // One tester clock drives both clock ports
  logic shift_clk = 1'b0;
  always #5 shift_clk = !shift_clk;

  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  // In scan mode the reset pins reach the logic without the synchronizers, so they are held
  // released for the whole shift.
  iommu_slice dut (
    .core_clk       (shift_clk),
    .ring_clk       (shift_clk),
    .core_rst_n     (1'b1),
    .ring_rst_n     (1'b1),
    .eng_treq_valid (1'b0),
    .eng_treq_ready (),
    .eng_treq_data  (64'd0),
    .eng_tcpl_valid (),
    .eng_tcpl_ready (1'b0),
    .eng_tcpl_data  (),
    .eng_chk_valid  (1'b0),
    .eng_chk_ready  (),
    .eng_chk_data   (64'd0),
    .eng_vrd_valid  (),
    .eng_vrd_ready  (1'b0),
    .eng_vrd_data   (),
    .eng_binv_valid (),
    .eng_binv_ready (1'b0),
    .eng_binv_data  (),
    .eng_ack_valid  (1'b0),
    .eng_ack_ready  (),
    .eng_ack_data   (20'd0),
    .axi_arvalid    (),
    .axi_arready    (1'b0),
    .axi_araddr     (),
    .axi_arid       (),
    .axi_rvalid     (1'b0),
    .axi_rready     (),
    .axi_rdata      (64'd0),
    .axi_rid        (4'd0),
    .axi_rresp      (2'd0),
    .axi_rlast      (1'b0),
    .hinv_valid     (1'b0),
    .hinv_ready     (),
    .hinv_data      (64'd0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (),
    .ring_in_data   (48'd0),
    .ring_out_valid (),
    .ring_out_ready (1'b0),
    .ring_out_data  (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Stimulus of each cycle, by chain
  logic [CHAINS-1:0] applied [CYCLES];
  logic [31:0] lfsr [CHAINS];

  function automatic logic [31:0] lfsr_step(logic [31:0] state);
    return {1'b0, state[31:1]} ^ (state[0] ? 32'h8020_0003 : 32'h0);
  endfunction

  function automatic logic [CHAINS-1:0] stimulus(int cycle);
    logic [CHAINS-1:0] bits;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (cycle < ONES_START) begin
        bits[chain] = 1'b0;
      end else if (cycle < RANDOM_START) begin
        bits[chain] = 1'b1;
      end else begin
        lfsr[chain] = lfsr_step(lfsr[chain]);
        bits[chain] = lfsr[chain][0];
      end
    end
    return bits;
  endfunction

  // Results by chain
  int mismatches [CHAINS];
  int unknowns [CHAINS];
  int first_fault [CHAINS];

  initial begin
    int failed;
    int expected_index;
    logic expected;

    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr[chain] = 32'h1234_5678 ^ (32'h9e37_79b9 * (chain + 1));
      mismatches[chain] = 0;
      unknowns[chain] = 0;
      first_fault[chain] = -1;
    end

    // Drive on the falling edge, compare on the next one
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      applied[cycle] = stimulus(cycle);
      scan_in = applied[cycle];
      @(posedge shift_clk);
      @(negedge shift_clk);

      for (int chain = 0; chain < CHAINS; chain++) begin
        expected_index = cycle - CHAIN_LENGTH[chain] + 1;
        if (CHAIN_LENGTH[chain] == 0 || expected_index < 0) continue;
        expected = applied[expected_index][chain] ^ CHAIN_INVERTED[chain];
        if ($isunknown(scan_out[chain])) begin
          unknowns[chain]++;
        end else if (scan_out[chain] !== expected) begin
          mismatches[chain]++;
        end
        if (first_fault[chain] < 0 && mismatches[chain] + unknowns[chain] != 0) first_fault[chain] = cycle;
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (CHAIN_LENGTH[chain] == 0) begin
        failed++;
        $display("chain %2d  length    0  not traced to scan_out[%0d]  FAIL", chain, chain);
      end else if (mismatches[chain] != 0 || unknowns[chain] != 0) begin
        failed++;
        $display("chain %2d  length %4d  %s  FAIL  %0d wrong and %0d unknown bits from cycle %0d", chain,
                 CHAIN_LENGTH[chain], CHAIN_INVERTED[chain] ? "inverting    " : "non-inverting",
                 mismatches[chain], unknowns[chain], first_fault[chain]);
      end else begin
        $display("chain %2d  length %4d  %s  PASS", chain, CHAIN_LENGTH[chain],
                 CHAIN_INVERTED[chain] ? "inverting    " : "non-inverting");
      end
    end

    $display("%0d shift cycles", CYCLES);
    if (failed != 0) begin
      $error("%0d of %0d chains failed the shift", failed, CHAINS);
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  end

endmodule
