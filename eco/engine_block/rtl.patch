ENGINE_BLOCK (ring address 0x0C) and revision 2 of ID: the register in the register block, and the tracker judges a blocked engine's lookups and checks at its read stage and decides them with status DISABLED, as CONTROL's at issue. Applied after the kit update's patch.

--- a/rtl/iommu_slice.sv
+++ b/rtl/iommu_slice.sv
@@ -144,6 +144,7 @@
   // Registers
   logic        ctl_translate_en;
   logic        ctl_check_en;
+  logic [15:0] engine_block;
   logic [27:0] ctx_base;
   logic [15:0] binv_timeout;
   logic [3:0][63:0] keys;
@@ -259,6 +260,7 @@
     .trk_room_lookup (trk_room_lookup),
     .trk_room_check  (trk_room_check),
     .quarantine      (quarantine),
+    .engine_block    (engine_block),
     .lk_done_valid   (lk_done_valid),
     .lk_done         (lk_done),
     .vrd_done_valid  (vrd_done_valid),
@@ -385,6 +387,7 @@
     .reg_rdata        (reg_rdata),
     .ctl_translate_en (ctl_translate_en),
     .ctl_check_en     (ctl_check_en),
+    .engine_block     (engine_block),
     .ctx_base         (ctx_base),
     .binv_timeout     (binv_timeout),
     .keys             (keys),
--- a/rtl/iommu_regs.sv
+++ b/rtl/iommu_regs.sv
@@ -19,6 +19,7 @@
 
   output logic             ctl_translate_en,
   output logic             ctl_check_en,
+  output logic [15:0]      engine_block,
   output logic [27:0]      ctx_base,
   output logic [15:0]      binv_timeout,
   output logic [3:0][63:0] keys,
@@ -43,7 +44,7 @@
   input  logic             cnt_walk
 );
 
-  localparam logic [31:0] BLOCK_ID = 32'h4D49_0001;
+  localparam logic [31:0] BLOCK_ID = 32'h4D49_0002;
 
   // Word addresses
   localparam logic [7:0] ADDR_ID           = 8'h00;
@@ -56,6 +57,7 @@
   localparam logic [7:0] ADDR_KEY_LO       = 8'h08;
   localparam logic [7:0] ADDR_KEY_HI       = 8'h09;
   localparam logic [7:0] ADDR_REKEY        = 8'h0A;
+  localparam logic [7:0] ADDR_ENGINE_BLOCK = 8'h0C;
   localparam logic [7:0] ADDR_TIMEOUTS0    = 8'h10;
   localparam logic [7:0] ADDR_TIMEOUTS1    = 8'h11;
   localparam logic [7:0] ADDR_TIMEOUTS2    = 8'h12;
@@ -156,6 +158,17 @@
     end
   end
 
+  // Engine blocking
+  // The register loads on the core clock with an enable, not behind the configuration
+  // clock gate, so that it can also be built from spare flops on the ungated tree.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      engine_block <= '0;
+    end else if (write_access && reg_addr == ADDR_ENGINE_BLOCK) begin
+      engine_block <= reg_wdata[15:0];
+    end
+  end
+
   // Active keys
   for (genvar w = 0; w < 4; w++) begin : g_key
     logic        key_clk;
@@ -299,6 +312,7 @@
       ADDR_KEY_LO:       read_word = key_lo;
       ADDR_KEY_HI:       read_word = key_hi;
       ADDR_REKEY:        read_word = {rekey_busy, 29'd0, rekey_way};
+      ADDR_ENGINE_BLOCK: read_word = {16'd0, engine_block};
       ADDR_TIMEOUTS0:    read_word = timeouts[3:0];
       ADDR_TIMEOUTS1:    read_word = timeouts[7:4];
       ADDR_TIMEOUTS2:    read_word = timeouts[11:8];
--- a/rtl/iommu_tracker.sv
+++ b/rtl/iommu_tracker.sv
@@ -19,6 +19,7 @@
   output logic        trk_room_lookup,
   output logic        trk_room_check,
   input  logic [15:0] quarantine,
+  input  logic [15:0] engine_block,
 
   output logic        lk_done_valid,
   output lk_result_t  lk_done,
@@ -479,9 +480,28 @@
   end
 
   // Decision
+  // Engine blocking
+  // A lookup or check of an engine blocked in ENGINE_BLOCK is judged as it passes the read
+  // stage, and decided with status DISABLED, as one that the front end issued while CONTROL
+  // disabled it. The judgement is registered beside the compare stage, since neither the
+  // issue nor the read stage has room for a lookup of the register.
+  logic   c_blocked;
+  stage_t c_judged;
+
+  always_ff @(posedge clk) begin
+    c_blocked <= (r1.kind == OP_CHECK || r1.kind == OP_LOOKUP) && engine_block[r1.op.engine];
+  end
+
+  always_comb begin
+    c_judged = c;
+    if (c_blocked) begin
+      c_judged.op.status = c.op.check ? RS_DISABLED : ST_DISABLED;
+    end
+  end
+
   iommu_tracker_decide u_decide (
     .valid             (c_valid),
-    .stage             (c),
+    .stage             (c_judged),
     .entry             (c_entry),
     .info              (c_info),
     .rank              (c_rank),
