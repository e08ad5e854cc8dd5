// Top-level testbench of iommu_slice; the run is chosen with +test=NAME
`timescale 1ns/1ps

module iommu_slice_tb;
  import iommu_tb_pkg::*;
  import iommu_tables_pkg::*;
  import iommu_model_pkg::*;

  logic        core_clk = 0;
  logic        ring_clk = 0;
  logic        core_rst_n = 0;
  logic        ring_rst_n = 0;

  logic        eng_treq_valid;
  logic        eng_treq_ready;
  logic [63:0] eng_treq_data;
  logic        eng_tcpl_valid;
  logic        eng_tcpl_ready;
  logic [63:0] eng_tcpl_data;
  logic        eng_chk_valid;
  logic        eng_chk_ready;
  logic [63:0] eng_chk_data;
  logic        eng_vrd_valid;
  logic        eng_vrd_ready;
  logic [15:0] eng_vrd_data;
  logic        eng_binv_valid;
  logic        eng_binv_ready;
  logic [63:0] eng_binv_data;
  logic        eng_ack_valid;
  logic        eng_ack_ready;
  logic [19:0] eng_ack_data;
  logic        axi_arvalid;
  logic        axi_arready;
  logic [39:0] axi_araddr;
  logic [3:0]  axi_arid;
  logic        axi_rvalid;
  logic        axi_rready;
  logic [63:0] axi_rdata;
  logic [3:0]  axi_rid;
  logic [1:0]  axi_rresp;
  logic        axi_rlast;
  logic        hinv_valid;
  logic        hinv_ready;
  logic [63:0] hinv_data;
  logic        ring_in_valid;
  logic        ring_in_ready;
  logic [47:0] ring_in_data;
  logic        ring_out_valid;
  logic        ring_out_ready;
  logic [47:0] ring_out_data;
  logic        scan_en = 0;
  logic        scan_mode = 0;
  logic [15:0] scan_in = 0;
  logic [15:0] scan_out;

  iommu_slice dut (
    .core_clk       (core_clk),
    .ring_clk       (ring_clk),
    .core_rst_n     (core_rst_n),
    .ring_rst_n     (ring_rst_n),
    .eng_treq_valid (eng_treq_valid),
    .eng_treq_ready (eng_treq_ready),
    .eng_treq_data  (eng_treq_data),
    .eng_tcpl_valid (eng_tcpl_valid),
    .eng_tcpl_ready (eng_tcpl_ready),
    .eng_tcpl_data  (eng_tcpl_data),
    .eng_chk_valid  (eng_chk_valid),
    .eng_chk_ready  (eng_chk_ready),
    .eng_chk_data   (eng_chk_data),
    .eng_vrd_valid  (eng_vrd_valid),
    .eng_vrd_ready  (eng_vrd_ready),
    .eng_vrd_data   (eng_vrd_data),
    .eng_binv_valid (eng_binv_valid),
    .eng_binv_ready (eng_binv_ready),
    .eng_binv_data  (eng_binv_data),
    .eng_ack_valid  (eng_ack_valid),
    .eng_ack_ready  (eng_ack_ready),
    .eng_ack_data   (eng_ack_data),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .axi_rdata      (axi_rdata),
    .axi_rid        (axi_rid),
    .axi_rresp      (axi_rresp),
    .axi_rlast      (axi_rlast),
    .hinv_valid     (hinv_valid),
    .hinv_ready     (hinv_ready),
    .hinv_data      (hinv_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  iommu_engine_agent engines (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .eng_treq_valid (eng_treq_valid),
    .eng_treq_ready (eng_treq_ready),
    .eng_treq_data  (eng_treq_data),
    .eng_tcpl_valid (eng_tcpl_valid),
    .eng_tcpl_ready (eng_tcpl_ready),
    .eng_tcpl_data  (eng_tcpl_data),
    .eng_chk_valid  (eng_chk_valid),
    .eng_chk_ready  (eng_chk_ready),
    .eng_chk_data   (eng_chk_data),
    .eng_vrd_valid  (eng_vrd_valid),
    .eng_vrd_ready  (eng_vrd_ready),
    .eng_vrd_data   (eng_vrd_data),
    .eng_binv_valid (eng_binv_valid),
    .eng_binv_ready (eng_binv_ready),
    .eng_binv_data  (eng_binv_data),
    .eng_ack_valid  (eng_ack_valid),
    .eng_ack_ready  (eng_ack_ready),
    .eng_ack_data   (eng_ack_data)
  );

  iommu_axi_slave memory (
    .core_clk    (core_clk),
    .core_rst_n  (core_rst_n),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_arid    (axi_arid),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rid     (axi_rid),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast)
  );

  iommu_ring_master ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data)
  );

  iommu_hinv_driver host (
    .core_clk   (core_clk),
    .hinv_valid (hinv_valid),
    .hinv_ready (hinv_ready),
    .hinv_data  (hinv_data)
  );

  iommu_scoreboard scoreboard (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .eng_treq_valid (eng_treq_valid),
    .eng_treq_ready (eng_treq_ready),
    .eng_treq_data  (eng_treq_data),
    .eng_tcpl_valid (eng_tcpl_valid),
    .eng_tcpl_ready (eng_tcpl_ready),
    .eng_tcpl_data  (eng_tcpl_data),
    .eng_chk_valid  (eng_chk_valid),
    .eng_chk_ready  (eng_chk_ready),
    .eng_chk_data   (eng_chk_data),
    .eng_vrd_valid  (eng_vrd_valid),
    .eng_vrd_ready  (eng_vrd_ready),
    .eng_vrd_data   (eng_vrd_data),
    .eng_binv_valid (eng_binv_valid),
    .eng_binv_ready (eng_binv_ready),
    .eng_binv_data  (eng_binv_data),
    .eng_ack_valid  (eng_ack_valid),
    .eng_ack_ready  (eng_ack_ready),
    .eng_ack_data   (eng_ack_data),
    .axi_arvalid    (axi_arvalid),
    .axi_arready    (axi_arready),
    .axi_araddr     (axi_araddr),
    .axi_arid       (axi_arid),
    .axi_rvalid     (axi_rvalid),
    .axi_rready     (axi_rready),
    .hinv_valid     (hinv_valid),
    .hinv_ready     (hinv_ready),
    .hinv_data      (hinv_data)
  );

  iommu_tests tests ();

  // clocks
  real period_ns = 1.111;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    #0.3;
    forever #(period_ns / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #0.7;
    forever #2.5 ring_clk = ~ring_clk;
  end

endmodule
