// Four-state check: no control output of the slice is unknown once reset has acted
`timescale 1ns/1ps
module xcheck_tb;

  logic core_clk = 1'b0;
  logic ring_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic ring_rst_n = 1'b0;

  always #0.5555 core_clk = !core_clk;
  always #2.5 ring_clk = !ring_clk;

  logic        eng_treq_ready;
  logic        eng_tcpl_valid;
  logic [63:0] eng_tcpl_data;
  logic        eng_chk_ready;
  logic        eng_vrd_valid;
  logic [15:0] eng_vrd_data;
  logic        eng_binv_valid;
  logic [63:0] eng_binv_data;
  logic        eng_ack_ready;
  logic        axi_arvalid;
  logic [39:0] axi_araddr;
  logic [3:0]  axi_arid;
  logic        axi_rready;
  logic        hinv_ready;
  logic        ring_in_ready;
  logic        ring_out_valid;
  logic [47:0] ring_out_data;
  logic [15:0] scan_out;

  iommu_slice dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .eng_treq_valid (1'b0),
    .eng_treq_ready (eng_treq_ready),
    .eng_treq_data  (64'd0),
    .eng_tcpl_valid (eng_tcpl_valid),
    .eng_tcpl_ready (1'b1),
    .eng_tcpl_data  (eng_tcpl_data),
    .eng_chk_valid  (1'b0),
    .eng_chk_ready  (eng_chk_ready),
    .eng_chk_data   (64'd0),
    .eng_vrd_valid  (eng_vrd_valid),
    .eng_vrd_ready  (1'b1),
    .eng_vrd_data   (eng_vrd_data),
    .eng_binv_valid (eng_binv_valid),
    .eng_binv_ready (1'b0),
    .eng_binv_data  (eng_binv_data),
    .eng_ack_valid  (1'b0),
    .eng_ack_ready  (eng_ack_ready),
    .eng_ack_data   (20'd0),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (1'b1),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_rvalid     (1'b0),
    .axi_rready     (axi_rready),
    .axi_rdata      (64'd0),
    .axi_rid        (4'd0),
    .axi_rresp      (2'd0),
    .axi_rlast      (1'b0),
    .hinv_valid     (1'b0),
    .hinv_ready     (hinv_ready),
    .hinv_data      (64'd0),
    .ring_in_valid  (1'b0),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (48'd0),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (1'b1),
    .ring_out_data  (ring_out_data),
    .scan_en        (1'b0),
    .scan_mode      (1'b0),
    .scan_in        (16'd0),
    .scan_out       (scan_out)
  );

  // Control outputs, and the data of every output whose valid is high
  function automatic bit unknown_control();
    return $isunknown({eng_treq_ready, eng_tcpl_valid, eng_chk_ready, eng_vrd_valid, eng_binv_valid,
                       eng_ack_ready, axi_arvalid, axi_rready, hinv_ready, ring_in_ready, ring_out_valid,
                       scan_out});
  endfunction

  function automatic bit unknown_data();
    return (eng_tcpl_valid && $isunknown(eng_tcpl_data)) || (eng_vrd_valid && $isunknown(eng_vrd_data))
        || (eng_binv_valid && $isunknown(eng_binv_data)) || (axi_arvalid && $isunknown({axi_araddr, axi_arid}))
        || (ring_out_valid && $isunknown(ring_out_data));
  endfunction

  // With +no_reset the resets never assert, which the check must catch
  int errors = 0;

  initial begin
    if (!$test$plusargs("no_reset")) begin
      repeat (8) @(posedge ring_clk);
    end
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // From the fourth edge after release through the reset sweep and beyond
    repeat (4) @(posedge core_clk);
    repeat (600) begin
      @(negedge core_clk);
      if (unknown_control() || unknown_data()) begin
        errors++;
        if (errors <= 5) $display("unknown output at %0t ns", $time);
      end
    end

    if (errors != 0) begin
      $error("%0d cycles with an unknown control output after reset", errors);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  end

endmodule
