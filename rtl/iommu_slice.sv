// Machair-IOMMU translation and access-check slice
module iommu_slice
  import iommu_pkg::*;
#(
  parameter int WALKERS = 4
) (
  input  logic        core_clk,
  input  logic        ring_clk,
  input  logic        core_rst_n,
  input  logic        ring_rst_n,

  input  logic        eng_treq_valid,
  output logic        eng_treq_ready,
  input  logic [63:0] eng_treq_data,
  output logic        eng_tcpl_valid,
  input  logic        eng_tcpl_ready,
  output logic [63:0] eng_tcpl_data,
  input  logic        eng_chk_valid,
  output logic        eng_chk_ready,
  input  logic [63:0] eng_chk_data,
  output logic        eng_vrd_valid,
  input  logic        eng_vrd_ready,
  output logic [15:0] eng_vrd_data,
  output logic        eng_binv_valid,
  input  logic        eng_binv_ready,
  output logic [63:0] eng_binv_data,
  input  logic        eng_ack_valid,
  output logic        eng_ack_ready,
  input  logic [19:0] eng_ack_data,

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

  input  logic        hinv_valid,
  output logic        hinv_ready,
  input  logic [63:0] hinv_data,

  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  input  logic [47:0] ring_in_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,
  output logic [47:0] ring_out_data,

  input  logic        scan_en,
  input  logic        scan_mode,
  input  logic [15:0] scan_in,
  output logic [15:0] scan_out
);

  // Scan chains are stitched in the layout
  assign scan_out = '0;

  // Resets
  logic core_rst_port;
  logic core_rst;
  logic ring_rst_port;
  logic ring_rst;

  iommu_reset_sync u_core_rst_sync (
    .clk       (core_clk),
    .rst_n     (core_rst_n),
    .scan_mode (scan_mode),
    .rst_port  (core_rst_port),
    .rst       (core_rst)
  );

  iommu_reset_sync u_ring_rst_sync (
    .clk       (ring_clk),
    .rst_n     (ring_rst_n),
    .scan_mode (scan_mode),
    .rst_port  (ring_rst_port),
    .rst       (ring_rst)
  );

  // Front end to the arrays
  logic       issue_valid;
  issue_t     issue;
  logic       lk_valid;
  lookup_t    lk;
  logic       trk_room_lookup;
  logic       trk_room_check;
  logic       lk_done_valid;
  lk_result_t lk_done;
  logic       vrd_done_valid;
  vrd_t       vrd_done;
  logic       lookups_busy;

  // Replays and fills
  logic       rp_valid;
  logic       rp_ready;
  treq_t      rp_req;
  logic [2:0] rp_status;
  logic       park_room;
  logic       fill_valid;
  logic       fill_ready;
  fill_t      fill;
  logic       hint_valid;
  hint_t      hint;
  logic       tlb_write_waiting;

  // Drains and back-invalidations
  logic       drain_valid;
  drain_t     drain;
  logic       binvq_room;
  logic       binvq_retired;
  logic       drain_end_valid;
  logic       drain_end_ready;
  logic [7:0] drain_end_set;
  logic [2:0] drain_end_way;
  logic       set_free_valid;
  logic [7:0] set_free_set;
  logic [2:0] set_free_way;
  logic       binv_valid;
  logic       binv_ready;
  binv_t      binv;
  logic       ack_valid;
  ack_t       ack;
  logic [15:0] quarantine;

  // Sweeps and holds
  logic       hold_lookups;
  logic       hold_all;
  logic       sweep_active;
  logic       tlb_sweep_valid;
  sweep_t     tlb_sweep;
  logic       tlb_sweep_done;
  logic       trk_sweep_valid;
  sweep_t     trk_sweep;
  logic       trk_sweep_done;
  logic       mark_walks;
  logic       wc_inv_valid;
  logic [1:0] wc_inv_kind;
  logic [15:0] wc_inv_ctx;

  // Registers
  logic        ctl_translate_en;
  logic        ctl_check_en;
  logic [27:0] ctx_base;
  logic [15:0] binv_timeout;
  logic [3:0][63:0] keys;
  logic        rekey_start;
  logic [1:0]  rekey_way;
  logic        key_commit;
  logic [1:0]  key_commit_way;
  logic        sweep_busy;
  logic        hinv_busy;
  logic        rekey_busy;
  logic        hinv_done;
  logic [5:0]  hinv_done_tag;
  logic [15:0] timeout_engines;
  logic        timeout_due;
  logic        stray_ack;
  logic        evict;
  logic        cnt_lookup;
  logic        cnt_check;
  logic        cnt_deny;
  logic        cnt_tlb_miss;
  logic        cnt_walk;

  // Ring crossing
  logic        reg_req;
  logic        reg_write;
  logic [7:0]  reg_addr;
  logic [31:0] reg_wdata;
  logic        reg_ack;
  logic [31:0] reg_rdata;

  iommu_frontend u_frontend (
    .clk              (core_clk),
    .rst              (core_rst),
    .rst_port         (core_rst_port),
    .eng_treq_valid   (eng_treq_valid),
    .eng_treq_ready   (eng_treq_ready),
    .eng_treq_data    (eng_treq_data),
    .eng_tcpl_valid   (eng_tcpl_valid),
    .eng_tcpl_ready   (eng_tcpl_ready),
    .eng_tcpl_data    (eng_tcpl_data),
    .eng_chk_valid    (eng_chk_valid),
    .eng_chk_ready    (eng_chk_ready),
    .eng_chk_data     (eng_chk_data),
    .eng_vrd_valid    (eng_vrd_valid),
    .eng_vrd_ready    (eng_vrd_ready),
    .eng_vrd_data     (eng_vrd_data),
    .eng_binv_valid   (eng_binv_valid),
    .eng_binv_ready   (eng_binv_ready),
    .eng_binv_data    (eng_binv_data),
    .eng_ack_valid    (eng_ack_valid),
    .eng_ack_ready    (eng_ack_ready),
    .eng_ack_data     (eng_ack_data),
    .ctl_translate_en (ctl_translate_en),
    .ctl_check_en     (ctl_check_en),
    .hold_lookups     (hold_lookups),
    .hold_all         (hold_all),
    .tlb_write_waiting (tlb_write_waiting),
    .sweep_active     (sweep_active),
    .trk_room_lookup  (trk_room_lookup),
    .trk_room_check   (trk_room_check),
    .park_room        (park_room),
    .issue_valid      (issue_valid),
    .issue            (issue),
    .rp_valid         (rp_valid),
    .rp_ready         (rp_ready),
    .rp_req           (rp_req),
    .rp_status        (rp_status),
    .lk_done_valid    (lk_done_valid),
    .lk_done          (lk_done),
    .vrd_done_valid   (vrd_done_valid),
    .vrd_done         (vrd_done),
    .lookups_busy     (lookups_busy),
    .binv_valid       (binv_valid),
    .binv_ready       (binv_ready),
    .binv             (binv),
    .timeout_engines  (timeout_engines),
    .timeout_due      (timeout_due),
    .ack_valid        (ack_valid),
    .ack              (ack),
    .cnt_lookup       (cnt_lookup),
    .cnt_check        (cnt_check),
    .cnt_deny         (cnt_deny)
  );

  iommu_tlb u_tlb (
    .clk          (core_clk),
    .rst          (core_rst),
    .scan_en      (scan_en),
    .keys         (keys),
    .issue_valid  (issue_valid),
    .issue        (issue),
    .lk_valid     (lk_valid),
    .lk           (lk),
    .fill_valid   (fill_valid),
    .fill_ready   (fill_ready),
    .fill         (fill),
    .hint_valid   (hint_valid),
    .hint         (hint),
    .sweep_valid  (tlb_sweep_valid),
    .sweep        (tlb_sweep),
    .sweep_done   (tlb_sweep_done),
    .write_waiting (tlb_write_waiting)
  );

  iommu_tracker u_tracker (
    .clk             (core_clk),
    .rst             (core_rst),
    .scan_en         (scan_en),
    .issue_valid     (issue_valid),
    .issue           (issue),
    .lk_valid        (lk_valid),
    .lk              (lk),
    .trk_room_lookup (trk_room_lookup),
    .trk_room_check  (trk_room_check),
    .quarantine      (quarantine),
    .lk_done_valid   (lk_done_valid),
    .lk_done         (lk_done),
    .vrd_done_valid  (vrd_done_valid),
    .vrd_done        (vrd_done),
    .hint_valid      (hint_valid),
    .hint            (hint),
    .drain_valid     (drain_valid),
    .drain           (drain),
    .binvq_room      (binvq_room),
    .drain_end_valid (drain_end_valid),
    .drain_end_ready (drain_end_ready),
    .drain_end_set   (drain_end_set),
    .drain_end_way   (drain_end_way),
    .set_free_valid  (set_free_valid),
    .set_free_set    (set_free_set),
    .set_free_way    (set_free_way),
    .sweep_valid     (trk_sweep_valid),
    .sweep           (trk_sweep),
    .sweep_done      (trk_sweep_done),
    .sweep_active    (sweep_active),
    .cnt_tlb_miss    (cnt_tlb_miss)
  );

  iommu_walker #(
    .WALKERS (WALKERS)
  ) u_walker (
    .clk            (core_clk),
    .rst            (core_rst),
    .rst_port       (core_rst_port),
    .hold_all       (hold_all),
    .scan_en        (scan_en),
    .ctx_base       (ctx_base),
    .lk_done_valid  (lk_done_valid),
    .lk_done        (lk_done),
    .set_free_valid (set_free_valid),
    .set_free_set   (set_free_set),
    .set_free_way   (set_free_way),
    .binvq_retired  (binvq_retired),
    .park_room      (park_room),
    .rp_valid       (rp_valid),
    .rp_ready       (rp_ready),
    .rp_req         (rp_req),
    .rp_status      (rp_status),
    .fill_valid     (fill_valid),
    .fill_ready     (fill_ready),
    .fill           (fill),
    .mark_walks     (mark_walks),
    .wc_inv_valid   (wc_inv_valid),
    .wc_inv_kind    (wc_inv_kind),
    .wc_inv_ctx     (wc_inv_ctx),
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
    .cnt_walk       (cnt_walk)
  );

  iommu_inval u_inval (
    .clk             (core_clk),
    .rst             (core_rst),
    .rst_port        (core_rst_port),
    .scan_en         (scan_en),
    .hinv_valid      (hinv_valid),
    .hinv_ready      (hinv_ready),
    .hinv_data       (hinv_data),
    .ack_valid       (ack_valid),
    .ack             (ack),
    .drain_valid     (drain_valid),
    .drain           (drain),
    .binvq_room      (binvq_room),
    .binvq_retired   (binvq_retired),
    .binv_valid      (binv_valid),
    .binv_ready      (binv_ready),
    .binv            (binv),
    .drain_end_valid (drain_end_valid),
    .drain_end_ready (drain_end_ready),
    .drain_end_set   (drain_end_set),
    .drain_end_way   (drain_end_way),
    .quarantine      (quarantine),
    .lookups_busy    (lookups_busy),
    .hold_lookups    (hold_lookups),
    .hold_all        (hold_all),
    .tlb_sweep_valid (tlb_sweep_valid),
    .tlb_sweep       (tlb_sweep),
    .tlb_sweep_done  (tlb_sweep_done),
    .trk_sweep_valid (trk_sweep_valid),
    .trk_sweep       (trk_sweep),
    .trk_sweep_done  (trk_sweep_done),
    .mark_walks      (mark_walks),
    .wc_inv_valid    (wc_inv_valid),
    .wc_inv_kind     (wc_inv_kind),
    .wc_inv_ctx      (wc_inv_ctx),
    .binv_timeout    (binv_timeout),
    .rekey_start     (rekey_start),
    .rekey_way       (rekey_way),
    .key_commit      (key_commit),
    .key_commit_way  (key_commit_way),
    .sweep_busy      (sweep_busy),
    .hinv_busy       (hinv_busy),
    .rekey_busy      (rekey_busy),
    .hinv_done       (hinv_done),
    .hinv_done_tag   (hinv_done_tag),
    .timeout_engines (timeout_engines),
    .timeout_due     (timeout_due),
    .stray_ack       (stray_ack),
    .evict           (evict)
  );

  iommu_regs u_regs (
    .clk              (core_clk),
    .rst              (core_rst),
    .scan_en          (scan_en),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .ctl_translate_en (ctl_translate_en),
    .ctl_check_en     (ctl_check_en),
    .ctx_base         (ctx_base),
    .binv_timeout     (binv_timeout),
    .keys             (keys),
    .rekey_start      (rekey_start),
    .rekey_way        (rekey_way),
    .key_commit       (key_commit),
    .key_commit_way   (key_commit_way),
    .quarantine       (quarantine),
    .sweep_busy       (sweep_busy),
    .hinv_busy        (hinv_busy),
    .rekey_busy       (rekey_busy),
    .hinv_done        (hinv_done),
    .hinv_done_tag    (hinv_done_tag),
    .timeout_engines  (timeout_engines),
    .stray_ack        (stray_ack),
    .evict            (evict),
    .cnt_lookup       (cnt_lookup),
    .cnt_check        (cnt_check),
    .cnt_deny         (cnt_deny),
    .cnt_tlb_miss     (cnt_tlb_miss),
    .cnt_walk         (cnt_walk)
  );

  iommu_ring_node u_ring_node (
    .clk            (ring_clk),
    .rst            (ring_rst),
    .rst_port       (ring_rst_port),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .ring_out_data  (ring_out_data),
    .reg_req        (reg_req),
    .reg_write      (reg_write),
    .reg_addr       (reg_addr),
    .reg_wdata      (reg_wdata),
    .reg_ack        (reg_ack),
    .reg_rdata      (reg_rdata)
  );

endmodule
