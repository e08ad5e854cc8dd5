ENGINE_BLOCK in the testbench: the register and each engine's block bit in the bench's model, the ring master's record of when a write reaches the node, and the new cases inside the existing runs.

--- a/tb/README.rst
+++ b/tb/README.rst
@@ -24,7 +24,7 @@
 
 A completion is compared with a walk of the page tables. Since a TLB may keep a translation until a host invalidation covers it, the walk is repeated at every table version between the last covering invalidation before the lookup was accepted and the completion, and any of those results is accepted. Status, frame, permission and the reserved bits are all compared.
 
-A verdict is judged by the tracker model. Each frame has a window in which it may be held and a shorter one in which it must be held, set from the completions, back-invalidations and acknowledgments seen at the ports. Quarantine and the two enables are tracked the same way. A timeout is known at the latest when the model's own deadline for its drain has passed, and earlier when a full flush goes to one of its engines, a lookup completes on its frame or a host invalidation waiting for it completes. The quarantine releases the engine from every drain queued before it. Because an engine named in an offered back-invalidation still owed it then, its timeout on that drain came after the offer, and a drain that names it was queued before its quarantine unless the flush of that quarantine went out first. The answer to a full flush ends a quarantine only when no later timeout has left the engine owed another flush. A check is also marked when its engine held a permitting translation at the time it issued it, and such a check must be allowed unless its engine may be quarantined or checking may be disabled. This is the inclusion rule seen from outside.
+A verdict is judged by the tracker model. Each frame has a window in which it may be held and a shorter one in which it must be held, set from the completions, back-invalidations and acknowledgments seen at the ports. Quarantine, the two enables and each engine's bit in ``ENGINE_BLOCK`` are tracked the same way. A write to ``CONTROL`` or ``ENGINE_BLOCK`` opens its window when its packet reaches the ring node and closes it when the ring answers, because requests meet it before the answer. A timeout is known at the latest when the model's own deadline for its drain has passed, and earlier when a full flush goes to one of its engines, a lookup completes on its frame or a host invalidation waiting for it completes. The quarantine releases the engine from every drain queued before it. Because an engine named in an offered back-invalidation still owed it then, its timeout on that drain came after the offer, and a drain that names it was queued before its quarantine unless the flush of that quarantine went out first. The answer to a full flush ends a quarantine only when no later timeout has left the engine owed another flush. A check is also marked when its engine held a permitting translation at the time it issued it, and such a check must be allowed unless its engine may be quarantined or blocked or checking may be disabled. This is the inclusion rule seen from outside.
 
 Every back-invalidation must match a tracker entry with a compatible mask, or be the numbered full flush owed to quarantined engines. An eviction from a set with a free way fails, and so does a back-invalidation offered while the completion that installed its frame still waits. Directed runs go one operation at a time and also predict each victim with a model of the set's ranks and masks, so the evicted VPN and mask are compared exactly.
 
@@ -52,18 +52,29 @@
                        DECERR and ``rlast`` low, 60 misses with long reordered latencies (4 to 12 reads
                        outstanding, most of them parked at once), two misses on one page read its leaf
                        once, walks from a root or first-level table held in each walk cache entry, each
-                       walk reading only that table and the levels below it
+                       walk reading only that table and the levels below it;
+                       a walk waiting for its leaf when its engine is blocked, which fills the TLB and the  ENGINE_BLOCK
+                       walk cache while the lookups parked on it are judged again, the blocked engine's
+                       completing DISABLED and left out of the tracker, later lookups of that engine
+                       refused with no walk and no count in ``TLB_MISSES`` or ``WALKS``, and the same
+                       replay while ``CONTROL`` turns translation off
 evict                  AA-LRU victims with mask population, invalid ways first, draining ways skipped, a    DR-3, DR-5,
                        page kept hot by checks, completion back-pressure while the new entry is evicted,    mutants 4, 16 and 100
                        four lookups parked on a draining entry, victims ranked by lookup hits alone and
                        across a host invalidation that matches nothing, rank updates of checks one cycle
-                       apart
+                       apart;
+                       lookups and checks of a blocked engine, a hit and a cold page among them, answered   ENGINE_BLOCK
+                       DISABLED and counted in ``LOOKUPS``, ``CHECKS`` and ``DENIALS`` only, the set's
+                       ranks, masks and victim left as they were
 refuse                 ``BINV_TIMEOUT`` of 64 cycles, an engine that never acknowledges, quarantine and     DR-8, cases 3 and 5,
                        its flush, a late acknowledgment under a reused tag, ``eng_binv_ready`` held low     C-1, C-2
                        past the timeout with a dropped back-invalidation; a frame refilled for a timed-out
                        engine and evicted again while its full flush waits in the port, the engine taking
                        the flush before the completion; a second timeout while the first flush is
-                       unanswered, the engine staying quarantined until it answers the second flush
+                       unanswered, the engine staying quarantined until it answers the second flush;
+                       a blocked engine back-invalidated and acknowledging, then timing out and             ENGINE_BLOCK
+                       quarantined, its checks refused as DISABLED ahead of QUARANTINED, and its flush
+                       answered while it is blocked
 alias                  one frame under two VPNs in two contexts with different permissions, alias flush on  DR-4, case 1, mutant 12,
                        eviction, invalidation by VA and by context of the second mapping, a wider           C-6
                        permission merged into an entry in each way of a set; an engine that times out on
@@ -78,20 +89,30 @@
                        each hitting right after its fill; six misses of one TLB bank while lookups of that
                        bank stream every cycle, held to the uncontended miss plus 16 cycles a fill
 ring                   register access, forwarding with hops, responses passed on, unmapped and read-only   ring node
-                       addresses, back-pressure on ``ring_out``, a ring reset alone in mid-traffic
+                       addresses, back-pressure on ``ring_out``, a ring reset alone in mid-traffic;
+                       ``ENGINE_BLOCK`` read and written with its unused bits, kept through writes to       ENGINE_BLOCK
+                       unmapped neighbours, a forwarded write and a ring reset, with engine 6 blocked
+                       under the traffic
 reset                  a core reset alone in mid-traffic at a random phase, the sweep, an access in the     DR-9, case 4, mutant 28
                        first cycle after it, register reads across it, the numbered full flush, stale
                        acknowledgments, a ring reset alone with a packet offered as it ends, then one in
-                       scan mode
+                       scan mode;
+                       ``ENGINE_BLOCK`` cleared by the core reset and kept by both ring resets              ENGINE_BLOCK
 queue                  four lookups then four checks on one tracker set and the next check's latency, 60    DR-1, DR-2, DR-6, C-5,
                        lookups with new mask bits in 60 cycles, checks with new mask bits alternating       mutants 5 and 22
                        between sets that fill all eight ways and a victim after them, for each way a
                        write held in a spare while checks of another set read that way, lookups with new
                        mask bits interleaved with checks of their set, lookups racing a drain's end and a
                        walk's end, the walk races also under a lookup of the page on every cycle for 40
-                       cycles, each leaf read once
+                       cycles, each leaf read once;
+                       ``CONTROL`` and ``ENGINE_BLOCK`` written under a stream of one engine's lookups or   ENGINE_BLOCK
+                       checks, one a cycle, ``CONTROL`` applying from the request accepted in the write's
+                       cycle and ``ENGINE_BLOCK`` from the one that reaches the tracker's read stage after
+                       it, then under both ports with the other engine unaffected, and a host invalidation
+                       after the block reaching the blocked engine
 random                 mixed random traffic, dishonest checks, table changes with host invalidations of     safety
-                       every kind, random back-pressure and acknowledgment delays
+                       every kind, random back-pressure and acknowledgment delays;
+                       one or two engines blocked at a time under the traffic                               ENGINE_BLOCK
 check_behind_lookups   16 frames that all take tracker way 3, looked up by engine 0 on every cycle; three   check port under a lookup
                        checks with new mask bits and a fourth behind them, then checks amid lookups from    stream
                        every engine; each check must be accepted and answered within 100 cycles while the
@@ -167,7 +188,7 @@
 What is not checked
 -------------------
 
-The model allows a window of several cycles around each state change that it infers from the ports, so a verdict that races a fill, a drain or a quarantine is only checked against the states possible in that window. The random run relies on these windows and on the inclusion rule, while the directed runs check exact victims, masks and verdicts. ``TLB_MISSES`` has only a lower bound, since random TLB replacement and replays are not modelled. ``scan_out`` is not checked and ``scan_in`` is held at 0. ``scan_en`` is raised only during the power-up reset of ``misses``, and ``scan_mode`` only for one ring reset. The fixed AR fields are not ports and are not seen. An engine acknowledging the first flush after one core reset only after a second core reset is not exercised. A back-invalidation that times out in the port, behind a completion held by ``eng_tcpl_ready``, leaves no trace at the ports until long after, so the C-2 test in ``refuse`` tells the model of that timeout once ``TIMEOUTS0`` shows it.
+The model allows a window of several cycles around each state change that it infers from the ports, so a verdict that races a fill, a drain or a quarantine is only checked against the states possible in that window. The random run relies on these windows and on the inclusion rule, while the directed runs check exact victims, masks and verdicts. ``TLB_MISSES`` has only a lower bound, since random TLB replacement and replays are not modelled. ``scan_out`` is not checked and ``scan_in`` is held at 0. ``scan_en`` is raised only during the power-up reset of ``misses``, and ``scan_mode`` only for one ring reset. The fixed AR fields are not ports and are not seen. An engine acknowledging the first flush after one core reset only after a second core reset is not exercised. The core cycle in which a register write applies is not seen at the ports either. The ``queue`` run takes it from its first ``CONTROL`` write as a distance from the ring edge that hands the packet to the node, and holds every later write to that distance, with the read-stage delays of the specification for ``ENGINE_BLOCK``, so a fault that moved ``CONTROL`` and ``ENGINE_BLOCK`` by the same cycle would pass. A back-invalidation that times out in the port, behind a completion held by ``eng_tcpl_ready``, leaves no trace at the ports until long after, so the C-2 test in ``refuse`` tells the model of that timeout once ``TIMEOUTS0`` shows it.
 
 Mutants
 -------
--- a/tb/iommu_model_pkg.sv
+++ b/tb/iommu_model_pkg.sv
@@ -1,5 +1,5 @@
 // Reference model of the slice as seen at its ports: tracker contents, drains,
-// quarantine, the engines' own TLBs and the register counters
+// quarantine, blocked engines, the engines' own TLBs and the register counters
 `timescale 1ns/1ps
 
 package iommu_model_pkg;
@@ -18,10 +18,14 @@
   // timeout can fire up to one tick before the full period.
   localparam longint TIMEOUT_TICK = 16;
 
-  // timelines of single bits whose change time is known within a window
+  // Timelines of single bits whose change time is known within a window: quarantine of
+  // each engine, the two enables, then the ENGINE_BLOCK bit of each engine. The array has
+  // a power-of-two size because Verilator 5.046 keeps only the last entry pushed onto a
+  // queue of an array of any other size when the index is a variable.
   localparam int TL_CHECK_ENABLE = 16;
   localparam int TL_TRANSLATE_ENABLE = 17;
-  localparam int TIMELINES = 18;
+  localparam int TL_BLOCKED = 18;
+  localparam int TIMELINES = 64;
 
   typedef struct {
     longint early;
@@ -61,6 +65,14 @@
     return possible;
   endfunction
 
+  // A register write is entered as its packet reaches the ring node, with no end to its
+  // window, since a request can meet it long before the ring answers. The answer closes
+  // the window.
+  function automatic void close_timeline(int id, longint late);
+    int last = timeline[id].size() - 1;
+    if (last >= 0 && timeline[id][last].late == FOREVER) timeline[id][last].late = late;
+  endfunction
+
   function automatic bit timeline_latest(int id);
     if (timeline[id].size() == 0) return timeline_base[id];
     return timeline[id][timeline[id].size() - 1].value;
@@ -241,6 +253,7 @@
   // Register model and counters since the last core reset
 
   bit [31:0] control = 0;
+  bit [15:0] engine_block = 0;
   bit [27:0] ctx_base_register = 0;
   bit [15:0] binv_timeout = BINV_TIMEOUT_RESET;
   longint queue_slack = 64;
@@ -281,6 +294,10 @@
     return timeline_range(TL_CHECK_ENABLE, first, last);
   endfunction
 
+  function automatic bit [1:0] blocked_range(int engine, longint first, longint last);
+    return timeline_range(TL_BLOCKED + engine, first, last);
+  endfunction
+
   // CONTROL written through the ring: the new value lands somewhere in [early, late]
   function automatic void control_written(bit [31:0] value, longint early, longint late);
     control = value & 32'h3;
@@ -288,6 +305,26 @@
     set_timeline(TL_CHECK_ENABLE, value[1], early, late);
   endfunction
 
+  function automatic void engine_block_written(bit [31:0] value, longint early, longint late);
+    engine_block = value[15:0];
+    for (int e = 0; e < 16; e++) set_timeline(TL_BLOCKED + e, value[e], early, late);
+  endfunction
+
+  function automatic void register_write_entered(bit [7:0] address, bit [31:0] value, longint early);
+    if (address == REG_CONTROL) control_written(value, early, FOREVER);
+    if (address == REG_ENGINE_BLOCK) engine_block_written(value, early, FOREVER);
+  endfunction
+
+  // the ring answered a write to CONTROL or ENGINE_BLOCK entered with no end
+  function automatic void register_write_answered(bit [7:0] address, longint late);
+    if (address == REG_CONTROL) begin
+      close_timeline(TL_TRANSLATE_ENABLE, late);
+      close_timeline(TL_CHECK_ENABLE, late);
+    end
+    if (address == REG_ENGINE_BLOCK)
+      for (int e = 0; e < 16; e++) close_timeline(TL_BLOCKED + e, late);
+  endfunction
+
   // ------------------------------------------------------------------
   // Stale translations: a lookup may use any table epoch from the last host
   // invalidation that covered it up to its completion.
@@ -367,6 +404,7 @@
     bit [27:0] ppn = data[37:10];
     bit [1:0] permission = data[39:38];
     bit [1:0] enabled = translate_range(item.accept_time, now);
+    bit [1:0] blocked = blocked_range(item.engine, item.accept_time, now);
     int unsigned at_epoch = item.floor_epoch;
     string seen = "";
     judged = '{default: 0};
@@ -375,14 +413,19 @@
     if (status != STATUS_OK && (ppn != 0 || permission != 0))
       fail($sformatf("completion %s carries ppn %0h permission %0b", status_name(status), ppn, permission));
     if (status == STATUS_DISABLED) begin
-      judged.matched = enabled[0];
-      if (!judged.matched) fail($sformatf("%s: DISABLED while translation was enabled", describe_lookup(item)));
+      judged.matched = enabled[0] || blocked[1];
+      if (!judged.matched)
+        fail($sformatf("%s: DISABLED while translation was enabled and the engine not blocked", describe_lookup(item)));
       return judged;
     end
     if (!enabled[1]) begin
       fail($sformatf("%s: %s while translation was disabled", describe_lookup(item), status_name(status)));
       return judged;
     end
+    if (!blocked[0]) begin
+      fail($sformatf("%s: %s while the engine was blocked", describe_lookup(item), status_name(status)));
+      return judged;
+    end
     for (int step = 0; step < 64; step++) begin
       for (int variant = 0; variant < 2; variant++) begin
         walk_t w = walk(item.context_id, item.vpn, at_epoch, variant);
@@ -548,10 +591,11 @@
   function automatic bit [7:0] allowed_reasons(check_t item, longint verdict_time);
     bit [7:0] reasons = 0;
     bit [1:0] checking = check_range(item.accept_time, verdict_time);
+    bit [1:0] blocked = blocked_range(item.engine, item.accept_time, verdict_time);
     bit [1:0] quarantined = quarantine_range(item.engine, item.accept_time, verdict_time);
     bit must_present = 0;
-    if (checking[0]) reasons[REASON_DISABLED] = 1;
-    if (!checking[1]) return reasons;
+    if (checking[0] || blocked[1]) reasons[REASON_DISABLED] = 1;
+    if (!checking[1] || !blocked[0]) return reasons;
     if (quarantined[1]) reasons[REASON_QUARANTINED] = 1;
     if (!quarantined[0]) return reasons;
     for (int pass = 0; pass < 2; pass++) begin
@@ -1019,7 +1063,12 @@
     reset_timeline(TL_CHECK_ENABLE, 0);
     set_timeline(TL_TRANSLATE_ENABLE, 0, asserted, synchronized);
     set_timeline(TL_CHECK_ENABLE, 0, asserted, synchronized);
+    for (int e = 0; e < 16; e++) begin
+      reset_timeline(TL_BLOCKED + e, 0);
+      set_timeline(TL_BLOCKED + e, 0, asserted, synchronized);
+    end
     control = 0;
+    engine_block = 0;
     ctx_base_register = 0;
     binv_timeout = BINV_TIMEOUT_RESET;
     lookups_accepted = 0;
--- a/tb/iommu_ring_master.sv
+++ b/tb/iommu_ring_master.sv
@@ -3,6 +3,7 @@
 
 module iommu_ring_master
   import iommu_tb_pkg::*;
+  import iommu_model_pkg::*;
 (
   input  logic        ring_clk,
   input  logic        ring_rst_n,
@@ -31,12 +32,14 @@
     bit done;
     bit [47:0] packet;
     longint core_time;
+    longint enter_time;
   } answer_t;
 
   send_t send_queue [$];
   expect_t expected [$];
   answer_t answers [int];
   int next_id = 1;
+  int offered_id = 0;
 
   // ready policy of the downstream neighbour: 0 always, 1 random, 2 held low
   int out_ready_mode = 0;
@@ -183,12 +186,18 @@
     out_pending = !closed && reset_seen && ring_out_valid === 1'b1 && !ring_out_ready;
     out_held = ring_out_data;
 
-    // upstream neighbour
+    // Upstream neighbour. The model learns of a write for this node at the edge that hands
+    // it to the node, since no request can see the new value before then.
+    if (ring_in_valid && ring_in_ready === 1'b1) begin
+      if (answers.exists(offered_id)) answers[offered_id].enter_time = now;
+      if (ring_in_data[47:40] == {6'd0, RING_WRITE}) register_write_entered(ring_in_data[39:32], ring_in_data[31:0], now);
+    end
     if (!in_busy) begin
       if (send_queue.size() > 0) begin
         automatic send_t item = send_queue.pop_front();
         ring_in_valid <= 1;
         ring_in_data <= item.packet;
+        offered_id = item.id;
       end else
         ring_in_valid <= 0;
     end
--- a/tb/iommu_tb_pkg.sv
+++ b/tb/iommu_tb_pkg.sv
@@ -45,6 +45,7 @@
   localparam bit [7:0] REG_KEY_LO       = 8'h08;
   localparam bit [7:0] REG_KEY_HI       = 8'h09;
   localparam bit [7:0] REG_REKEY        = 8'h0A;
+  localparam bit [7:0] REG_ENGINE_BLOCK = 8'h0C;
   localparam bit [7:0] REG_TIMEOUTS0    = 8'h10;
   localparam bit [7:0] REG_STRAY_ACKS   = 8'h14;
   localparam bit [7:0] REG_LOOKUPS      = 8'h18;
@@ -54,7 +55,7 @@
   localparam bit [7:0] REG_WALKS        = 8'h1C;
   localparam bit [7:0] REG_EVICTIONS    = 8'h1D;
 
-  localparam bit [31:0] ID_VALUE = 32'h4D49_0001;
+  localparam bit [31:0] ID_VALUE = 32'h4D49_0002;
   localparam bit [15:0] BINV_TIMEOUT_RESET = 16'h0100;
 
   localparam longint FOREVER = 64'h3FFF_FFFF_FFFF_FFFF;
--- a/tb/iommu_tests.sv
+++ b/tb/iommu_tests.sv
@@ -41,10 +41,9 @@
   endtask
 
   task automatic do_reg_write(bit [7:0] address, bit [31:0] data);
-    longint start = now;
     ring.write_register(address, data);
     case (address)
-      REG_CONTROL: control_written(data, start, now);
+      REG_CONTROL, REG_ENGINE_BLOCK: register_write_answered(address, now);
       REG_CTX_BASE: ctx_base_register = data[27:0];
       REG_BINV_TIMEOUT: binv_timeout = data[15:0];
       default: ;
@@ -55,6 +54,15 @@
     ring.read_register(address, data);
   endtask
 
+  // A write straight to the ring, for a process that runs beside the step server or must
+  // know when the packet entered the node.
+  task automatic ring_write(bit [7:0] address, bit [31:0] data, output int id);
+    bit [47:0] packet;
+    id = ring.send(pack_ring(0, RING_WRITE, address, data));
+    ring.wait_answer(id, packet);
+    register_write_answered(address, now);
+  endtask
+
   task automatic expect_register(bit [7:0] address, bit [31:0] expected, string name, bit [31:0] mask = '1);
     bit [31:0] data;
     reg_read(address, data);
@@ -247,6 +255,7 @@
     settle();
     expect_register(REG_ID, ID_VALUE, "ID");
     expect_register(REG_CONTROL, control, "CONTROL");
+    expect_register(REG_ENGINE_BLOCK, 32'(engine_block), "ENGINE_BLOCK");
     expect_register(REG_STATUS, 0, "STATUS");
     expect_register(REG_CTX_BASE, 32'(ctx_base_register), "CTX_BASE");
     expect_register(REG_BINV_TIMEOUT, 32'(binv_timeout), "BINV_TIMEOUT");
@@ -863,6 +872,94 @@
                          round, i, memory.total_reads - reads_before, expected_reads[i]));
       end
     end
+
+    blocked_replays();
+  endtask
+
+  task automatic expect_counter(bit [7:0] address, bit [31:0] start, int added, string name);
+    bit [31:0] value;
+    reg_read(address, value);
+    if (value != start + 32'(added))
+      fail($sformatf("%s moved from %0d to %0d, expected %0d more", name, start, value, added));
+  endtask
+
+  // Engine 6 is blocked while the walk of its miss waits for the leaf. The walk goes ahead
+  // and fills the TLB and the walk cache, and the lookups parked on it are judged again as
+  // they replay: engine 6 gets DISABLED and engine 7, on the same walk, its translation.
+  // A lookup parked while CONTROL turns translation off is judged again in the same way.
+  task automatic blocked_replays();
+    page_t walked = add_page(16'd62, 36'h0_0C00_0000, frame(8'hC8, 1));
+    page_t sibling = add_page(16'd62, 36'h0_0C00_0001, frame(8'hC8, 2));
+    page_t cold = add_page(16'd62, 36'h0_0C00_0002, frame(8'hC8, 3));
+    page_t replayed = add_page(16'd62, 36'h0_0C00_0003, frame(8'hC8, 4));
+    bit [63:0] data;
+    bit [31:0] misses_before;
+    bit [31:0] walks_before;
+    int blocked_id;
+    int open_id;
+    int reads;
+    int log_start;
+    int sent;
+    settle();
+    reads = memory.total_reads;
+    memory.held[walked.leaf] = 1;
+    blocked_id = engines.lookup(6, 62, walked.vpn, 2'b01);
+    open_id = engines.lookup(7, 62, walked.vpn, 2'b01);
+    while (!memory.reads_of.exists(walked.leaf)) cycles(1);
+    reg_write(REG_ENGINE_BLOCK, 32'h0040);
+    cycles(10);
+    memory.release_address(walked.leaf);
+    engines.wait_lookup(blocked_id, data);
+    if (data[42:40] != STATUS_DISABLED)
+      fail($sformatf("lookup parked on a walk and replayed after its engine was blocked completed %h", data));
+    engines.wait_lookup(open_id, data);
+    if (data[42:40] != STATUS_OK || data[37:10] != walked.ppn)
+      fail($sformatf("lookup sharing the walk of a blocked engine completed %h", data));
+    if (memory.total_reads - reads != 5)
+      fail($sformatf("the walk for a blocked engine read %0d entries, expected 5", memory.total_reads - reads));
+
+    // the TLB and the walk cache hold what the walk found
+    reads = memory.total_reads;
+    expect_page(8, walked, 2'b01);
+    if (memory.total_reads != reads) fail("the walk for a blocked engine did not fill the TLB");
+    expect_page(8, sibling, 2'b01);
+    if (memory.total_reads - reads >= 5) fail("the walk for a blocked engine did not fill the walk cache");
+
+    // lookups that engine 6 issues now are neither walked nor counted as misses
+    settle();
+    reg_read(REG_TLB_MISSES, misses_before);
+    reg_read(REG_WALKS, walks_before);
+    reads = memory.total_reads;
+    expect_translation(6, 62, cold.vpn, 2'b01, STATUS_DISABLED);
+    expect_translation(6, 62, sibling.vpn, 2'b01, STATUS_DISABLED);
+    if (memory.total_reads != reads) fail("a lookup of a blocked engine read the page tables");
+    expect_counter(REG_TLB_MISSES, misses_before, 0, "TLB_MISSES");
+    expect_counter(REG_WALKS, walks_before, 0, "WALKS");
+
+    // translation turned off while a walk waits: its lookup completes DISABLED
+    memory.held[replayed.leaf] = 1;
+    open_id = engines.lookup(9, 62, replayed.vpn, 2'b01);
+    while (!memory.reads_of.exists(replayed.leaf)) cycles(1);
+    reg_write(REG_CONTROL, 32'h2);
+    cycles(10);
+    memory.release_address(replayed.leaf);
+    engines.wait_lookup(open_id, data);
+    if (data[42:40] != STATUS_DISABLED)
+      fail($sformatf("lookup parked on a walk while translation was turned off completed %h", data));
+    reg_write(REG_CONTROL, 32'h3);
+
+    // engine 6 did not reach the tracker, so a host invalidation of the frame goes to
+    // engines 7 and 8 alone
+    log_start = binv_log.size();
+    host.invalidate(HINV_BY_PPN, 12, 0, 0, walked.ppn);
+    host.wait_done();
+    settle();
+    sent = 0;
+    for (int i = log_start; i < binv_log.size(); i++)
+      if (binv_log[i].data[51:16] == walked.vpn && binv_log[i].data[15:0] == 16'h0180) sent++;
+    if (sent != 1) fail("the host invalidation of a frame that engines 7 and 8 hold did not go to them alone");
+    reg_write(REG_ENGINE_BLOCK, 32'h0);
+    expect_page(6, walked, 2'b01);
   endtask
 
   // ------------------------------------------------------------------
@@ -1042,6 +1139,44 @@
       repeat (2) touch(other.ppn, 0, other, 0);
     end
     install(0, ranked[10]);
+
+    blocked_set();
+  endtask
+
+  // Lookups and checks of a blocked engine leave set 56 alone: no mask bit, no rank, no
+  // walk. They count in LOOKUPS, CHECKS and DENIALS only.
+  task automatic blocked_set();
+    page_t pages [10];
+    bit [7:0] counters [6] = '{REG_LOOKUPS, REG_CHECKS, REG_DENIALS, REG_TLB_MISSES, REG_WALKS, REG_EVICTIONS};
+    string names [6] = '{"LOOKUPS", "CHECKS", "DENIALS", "TLB_MISSES", "WALKS", "EVICTIONS"};
+    int added [6] = '{2, 3, 3, 0, 0, 0};
+    bit [31:0] start [6];
+    bit evicts;
+    int reads;
+    for (int i = 0; i < 10; i++) pages[i] = set_page(8'h56, i);
+    install(0, pages[0]);
+    for (int i = 1; i < 8; i++) install(1, pages[i]);
+    if (way_at(8'h56, choose_way(pages[8].ppn, evicts)).ppn != pages[0].ppn)
+      fail("blocked set: the model does not evict page 0");
+    settle();
+
+    reg_write(REG_ENGINE_BLOCK, 32'h0020);
+    foreach (counters[i]) reg_read(counters[i], start[i]);
+    reads = memory.total_reads;
+    expect_translation(5, 6, pages[0].vpn, 2'b01, STATUS_DISABLED);
+    expect_translation(5, 6, pages[9].vpn, 2'b11, STATUS_DISABLED);
+    expect_verdict(5, pages[0].ppn, 2'b01, REASON_DISABLED);
+    expect_verdict(5, pages[1].ppn, 2'b10, REASON_DISABLED);
+    expect_verdict(5, frame(8'h56, 20), 2'b01, REASON_DISABLED);
+    if (memory.total_reads != reads) fail("a lookup of a blocked engine read the page tables");
+    foreach (counters[i]) expect_counter(counters[i], start[i], added[i], names[i]);
+    allowed_check(1, pages[1].ppn);
+
+    // page 0 is still the least recent way, with engine 0 alone in its mask
+    install(2, pages[8]);
+    reg_write(REG_ENGINE_BLOCK, 32'h0);
+    install(5, pages[1]);
+    allowed_check(5, pages[1].ppn);
   endtask
 
   // ------------------------------------------------------------------
@@ -1140,6 +1275,60 @@
 
     refill_behind_flush();
     second_timeout();
+    blocked_drains();
+  endtask
+
+  // A blocked engine is back-invalidated and acknowledges as before, and when it does not
+  // acknowledge it times out and is quarantined as before.
+  task automatic blocked_drains();
+    page_t kept = add_page(7, 36'h0_0070_0600, frame(8'h92, 0));
+    page_t lost = add_page(7, 36'h0_0070_0601, frame(8'h93, 0));
+    int log_start;
+    int timeouts_before;
+    int timeouts;
+    int sent;
+    expect_page(11, kept, 2'b01);
+    expect_page(12, kept, 2'b01);
+    expect_page(11, lost, 2'b01);
+    settle();
+    reg_write(REG_ENGINE_BLOCK, 32'h0800);
+    expect_verdict(11, kept.ppn, 2'b01, REASON_DISABLED);
+    expect_verdict(12, kept.ppn, 2'b01, REASON_ALLOWED, 1);
+
+    log_start = binv_log.size();
+    host.invalidate(HINV_BY_PPN, 9, 0, 0, kept.ppn);
+    host.wait_done(2000);
+    settle();
+    sent = 0;
+    for (int i = log_start; i < binv_log.size(); i++)
+      if (binv_log[i].data[53:52] == BINV_PAGE && binv_log[i].data[51:16] == kept.vpn) begin
+        sent++;
+        if (binv_log[i].data[15:0] != 16'h1800)
+          fail($sformatf("back-invalidation of a frame that blocked engine 11 holds went to engines %h",
+                         binv_log[i].data[15:0]));
+      end
+    if (sent != 1) fail($sformatf("%0d back-invalidations of a frame that blocked engine 11 holds", sent));
+    expect_register(REG_QUARANTINE, 0, "QUARANTINE after blocked engine 11 acknowledged");
+
+    read_timeouts(11, timeouts_before);
+    ack_never[11] = 1;
+    host.invalidate(HINV_BY_PPN, 10, 0, 0, lost.ppn);
+    host.wait_done(2000);
+    expect_register(REG_QUARANTINE, 32'h0800, "QUARANTINE after blocked engine 11 timed out");
+    read_timeouts(11, timeouts);
+    if (timeouts != timeouts_before + 1)
+      fail($sformatf("blocked engine 11 timed out %0d times, expected 1", timeouts - timeouts_before));
+
+    // the block comes ahead of the quarantine, and the flush is answered while blocked
+    expect_verdict(11, lost.ppn, 2'b01, REASON_DISABLED);
+    reg_write(REG_ENGINE_BLOCK, 32'h0);
+    expect_verdict(11, lost.ppn, 2'b01, REASON_QUARANTINED);
+    reg_write(REG_ENGINE_BLOCK, 32'h0800);
+    ack_never[11] = 0;
+    settle();
+    expect_register(REG_QUARANTINE, 0, "QUARANTINE after blocked engine 11 answered its flush");
+    reg_write(REG_ENGINE_BLOCK, 32'h0);
+    expect_verdict(11, lost.ppn, 2'b01, REASON_MISS);
   endtask
 
   // C-1: a frame evicted while its engine's full flush waits in the port. The flush
@@ -1785,7 +1974,7 @@
   // ring: register access, forwarding, back-pressure and a ring reset alone
 
   task automatic run_ring();
-    bit [7:0] unmapped [8] = '{8'h07, 8'h0B, 8'h0F, 8'h15, 8'h17, 8'h1E, 8'h80, 8'hFF};
+    bit [7:0] unmapped [13] = '{8'h07, 8'h0B, 8'h0D, 8'h0E, 8'h0F, 8'h15, 8'h17, 8'h1E, 8'h2C, 8'h4C, 8'h80, 8'h8C, 8'hFF};
     bit [31:0] data;
     bit [47:0] packet;
     bit [31:0] key_before;
@@ -1810,6 +1999,12 @@
     expect_register(REG_CTX_BASE, 32'(ctx_base), "CTX_BASE");
     reg_write(REG_CONTROL, 32'hFFFF_FFFF);
     expect_register(REG_CONTROL, 32'h3, "CONTROL");
+
+    // ENGINE_BLOCK keeps bits 15 to 0, and engine 6 stays blocked under the traffic
+    reg_write(REG_ENGINE_BLOCK, 32'hFFFF_0000);
+    expect_register(REG_ENGINE_BLOCK, 32'h0, "ENGINE_BLOCK after a write of its unused bits");
+    reg_write(REG_ENGINE_BLOCK, 32'h5A5A_0040);
+    expect_register(REG_ENGINE_BLOCK, 32'h0040, "ENGINE_BLOCK");
     reg_write(REG_ID, 32'h0);
     expect_register(REG_ID, ID_VALUE, "ID after a write");
     reg_write(REG_QUARANTINE, 32'hFFFF);
@@ -1818,6 +2013,7 @@
       reg_write(unmapped[i], 32'hDEAD_BEEF);
       expect_register(unmapped[i], 0, $sformatf("unmapped %h", unmapped[i]));
     end
+    expect_register(REG_ENGINE_BLOCK, 32'h0040, "ENGINE_BLOCK after writes to unmapped addresses");
 
     // requests for other nodes and responses pass through
     for (int hops = 1; hops < 64; hops += 13) begin
@@ -1825,12 +2021,14 @@
       ids.push_back(ring.send(pack_ring(6'(hops), RING_WRITE, REG_KEY_LO, 32'h0BAD_0BAD)));
     end
     ids.push_back(ring.send(pack_ring(6'd63, RING_WRITE, REG_CONTROL, 32'h0)));
+    ids.push_back(ring.send(pack_ring(6'd9, RING_WRITE, REG_ENGINE_BLOCK, 32'hFFFF)));
     ids.push_back(ring.send(pack_ring(6'd0, RING_READ_RESP, REG_ID, 32'h1111_2222)));
     ids.push_back(ring.send(pack_ring(6'd5, RING_WRITE_RESP, REG_KEY_HI, 32'h3333_4444)));
     ids.push_back(ring.send(pack_ring(6'd63, RING_READ_RESP, REG_LOOKUPS, 32'h5555_6666)));
     foreach (ids[i]) ring.wait_answer(ids[i], packet);
     expect_register(REG_KEY_LO, 32'hA5A5_0F0F, "KEY_LO after forwarded writes");
     expect_register(REG_CONTROL, 32'h3, "CONTROL after forwarded writes");
+    expect_register(REG_ENGINE_BLOCK, 32'h0040, "ENGINE_BLOCK after forwarded writes");
 
     // back-pressure on ring_out
     ring.out_ready_mode = 2;
@@ -1844,6 +2042,7 @@
     ring.out_ready_mode = 0;
 
     // ring reset alone, with a write racing it and a read offered when it ends
+    reg_write(REG_ENGINE_BLOCK, 32'h8101);
     key_before = 32'hA5A5_0F0F;
     key_racing = 32'h7777_8888;
     completed = scoreboard.treq_handshakes;
@@ -1864,6 +2063,7 @@
       fail($sformatf("KEY_LO reads %h after a ring reset, expected %h or %h", packet[31:0], key_before, key_racing));
     if (scoreboard.treq_handshakes == completed) fail("core traffic stopped during the ring reset");
     expect_register(REG_KEY_HI, 32'h1234_5678, "KEY_HI after a ring reset");
+    expect_register(REG_ENGINE_BLOCK, 32'h8101, "ENGINE_BLOCK after a ring reset");
     reg_write(REG_KEY_LO, key_before);
     expect_register(REG_KEY_LO, key_before, "KEY_LO after a ring reset");
     stop_traffic();
@@ -1893,6 +2093,7 @@
     cycles(800);
     for (int i = 0; i < 6; i++) host.invalidate(HINV_BY_PPN, 6'(i + 1), 0, 0, pool[i].ppn);
     host.wait_done();
+    reg_write(REG_ENGINE_BLOCK, 32'h8421);
     cycles(150);
 
     // the reset falls at a random phase in mid-traffic
@@ -1931,6 +2132,7 @@
     // registers back at their reset values, every engine quarantined
     expect_register(REG_QUARANTINE, 32'hFFFF, "QUARANTINE after core reset");
     expect_register(REG_CONTROL, 0, "CONTROL after core reset");
+    expect_register(REG_ENGINE_BLOCK, 0, "ENGINE_BLOCK after core reset");
     expect_register(REG_CTX_BASE, 0, "CTX_BASE after core reset");
     expect_register(REG_BINV_TIMEOUT, 32'h100, "BINV_TIMEOUT after core reset");
     expect_register(REG_HINV_STATUS, 0, "HINV_STATUS after core reset");
@@ -1960,6 +2162,7 @@
     expect_verdict(5, held_page.ppn, 2'b01, REASON_ALLOWED, 1);
 
     // ring reset alone, with a packet offered when it ends
+    reg_write(REG_ENGINE_BLOCK, 32'h0300);
     start_traffic();
     cycles(200);
     #($urandom_range(4000, 500) / 1000.0);
@@ -1972,6 +2175,7 @@
     iommu_slice_tb.ring_rst_n = 1;
     ring.wait_answer(ring_id, packet);
     if (packet[31:0] != 32'h3) fail($sformatf("first register read after the ring reset returned %h", packet[31:0]));
+    expect_register(REG_ENGINE_BLOCK, 32'h0300, "ENGINE_BLOCK after a ring reset");
     cycles(300);
     stop_traffic();
     settle();
@@ -1985,6 +2189,7 @@
     repeat (6) @(posedge iommu_slice_tb.ring_clk);
     iommu_slice_tb.ring_rst_n = 1;
     expect_register(REG_CONTROL, 32'h3, "CONTROL after a ring reset in scan mode");
+    expect_register(REG_ENGINE_BLOCK, 32'h0300, "ENGINE_BLOCK after a ring reset in scan mode");
     expect_page(7, pool[40], 2'b01);
     iommu_slice_tb.scan_mode = 0;
     ring.scan_mode = 0;
@@ -2224,11 +2429,185 @@
     end
     memory.latency_min = 4;
     memory.latency_max = 12;
+
+    block_races();
+  endtask
+
+  // ------------------------------------------------------------------
+  // Register writes that meet a stream of requests. A request is judged against CONTROL as
+  // it issues, a cycle after its port accepts it, so every request accepted in the core
+  // cycle W of the write or later sees the new value. It is judged against ENGINE_BLOCK in
+  // the tracker's read stage, at the earliest 2 cycles after its issue for a check and 6
+  // for a lookup, so the requests accepted that much before W see the new value too.
+  //
+  // W is not seen at the ports. Its distance from the ring edge that hands the packet to
+  // the node is fixed while the ring period is a whole number of core periods, and the
+  // first write, to CONTROL, measures it as the first request of a one-port stream that
+  // sees the new value. At other periods the distance may move by a cycle with the phase
+  // of the two clocks, and the check allows that.
+  localparam int CHECK_READ_STAGE = 2;
+  localparam int LOOKUP_READ_STAGE = 6;
+
+  int race_lookups [$];
+  int race_checks [$];
+  longint write_offset = -1;
+
+  function automatic bit whole_ring_period();
+    real ratio = 5.0 / iommu_slice_tb.period_ns;
+    return ratio == real'(longint'(ratio));
+  endfunction
+
+  // Lookups of one engine and checks of another on one page, one a cycle on each port that
+  // is used (engine -1 for none), with the write sent once the streams are under way.
+  task automatic write_into_stream(bit [7:0] address, bit [31:0] value, int lookup_engine, int check_engine,
+                                   page_t page, output longint enter);
+    int ring_id;
+    race_lookups.delete();
+    race_checks.delete();
+    for (int i = 0; i < 48; i++) begin
+      if (lookup_engine >= 0) race_lookups.push_back(engines.lookup(lookup_engine, page.context_id, page.vpn, 2'b01));
+      if (check_engine >= 0) race_checks.push_back(engines.check(check_engine, page.ppn, 2'b01));
+    end
+    cycles(12);
+    ring_write(address, value, ring_id);
+    enter = ring.answers[ring_id].enter_time;
+    foreach (race_lookups[i]) while (!lookup_results[race_lookups[i]].done) cycles(1);
+    foreach (race_checks[i]) while (!check_results[race_checks[i]].done) cycles(1);
+    settle();
+  endtask
+
+  // The requests of one port, in the order they were accepted, go from the old outcome
+  // (DISABLED or not) to the new one once and never back. Returns the accept cycle of the
+  // first with the new outcome, or 0, and whether the request before it came one cycle
+  // earlier.
+  function automatic longint stream_cutoff(bit checks, bit old_disabled, bit new_disabled, string what,
+                                           output bit contiguous);
+    longint cutoff = 0;
+    longint previous = 0;
+    int count = checks ? race_checks.size() : race_lookups.size();
+    contiguous = 0;
+    for (int i = 0; i < count; i++) begin
+      int id = checks ? race_checks[i] : race_lookups[i];
+      longint accepted = checks ? check_results[id].accept_time : lookup_results[id].accept_time;
+      bit disabled = checks ? check_results[id].data[15:13] == REASON_DISABLED
+                            : lookup_results[id].data[42:40] == STATUS_DISABLED;
+      if (cutoff == 0 && disabled != old_disabled) begin
+        cutoff = accepted;
+        contiguous = i > 0 && accepted == previous + 1;
+      end else if (cutoff != 0 && disabled != new_disabled)
+        fail($sformatf("%s: request %0d accepted at %0d went back to the old value", what, i, accepted));
+      previous = accepted;
+    end
+    if (old_disabled == new_disabled && cutoff != 0)
+      fail($sformatf("%s: a request accepted at %0d changed outcome, but the write left it alone", what, cutoff));
+    return cutoff;
+  endfunction
+
+  function automatic int read_stage(bit block, bit checks);
+    if (!block) return 0;
+    return checks ? CHECK_READ_STAGE : LOOKUP_READ_STAGE;
+  endfunction
+
+  // A one-port stream, in which nothing waits: the first request with the new value is the
+  // one accepted in W, or for ENGINE_BLOCK the one that reaches the read stage in W + 1,
+  // and the one before it keeps the old value.
+  task automatic expect_exact_cutoff(bit checks, bit old_disabled, bit new_disabled, longint enter, string what,
+                                     bit block = 1);
+    bit contiguous;
+    longint cutoff = stream_cutoff(checks, old_disabled, new_disabled, what, contiguous);
+    if (cutoff != 0) cutoff += read_stage(block, checks);
+    if (cutoff == 0) fail($sformatf("%s: no request saw the new value", what));
+    else if (!contiguous) fail($sformatf("%s: the stream had a gap where the write applied", what));
+    else if (write_offset < 0) begin
+      write_offset = cutoff - enter;
+      note($sformatf("a register write applies from %0d cycles after its packet enters the node", write_offset));
+      if (write_offset < 2 || write_offset > 24)
+        fail($sformatf("%s: the write applied %0d cycles after the packet entered the node", what, write_offset));
+    end else if (cutoff - enter != write_offset &&
+                 (whole_ring_period() || cutoff - enter < write_offset - 1 || cutoff - enter > write_offset + 1))
+      fail($sformatf("%s: requests from %0d cycles after the packet entered the node see the new value, with %0d to their read stage, not from %0d as for CONTROL",
+                     what, cutoff - enter - read_stage(block, checks), read_stage(block, checks), write_offset));
+  endtask
+
+  // Two ports at once: a request may wait at the front end or in the tracker's queue, so
+  // only the requests that reach the read stage after W at the earliest are bound to the
+  // new value.
+  task automatic expect_late_cutoff(bit checks, bit old_disabled, bit new_disabled, longint enter, string what);
+    bit contiguous;
+    longint cutoff = stream_cutoff(checks, old_disabled, new_disabled, what, contiguous);
+    longint bound = enter + write_offset - read_stage(1, checks);
+    if (old_disabled != new_disabled && (cutoff == 0 || cutoff > bound))
+      fail($sformatf("%s: the first request with the new value was accepted %0d cycles after the packet entered the node, later than %0d",
+                     what, cutoff == 0 ? -1 : cutoff - enter, bound - enter));
+  endtask
+
+  task automatic block_races();
+    page_t page = add_page(16, 36'h0_0104_0000, frame(8'hF8, 1));
+    longint enter;
+    int log_start;
+    int sent;
+    install(3, page);
+    install(9, page);
+    settle();
+
+    // W of CONTROL, from translation and checking turned off and on under engine 6
+    write_into_stream(REG_CONTROL, 32'h2, 6, -1, page, enter);
+    expect_exact_cutoff(0, 0, 1, enter, "CONTROL cleared under lookups", 0);
+    write_into_stream(REG_CONTROL, 32'h1, -1, 6, page, enter);
+    expect_exact_cutoff(1, 0, 1, enter, "CONTROL cleared under checks", 0);
+    write_into_stream(REG_CONTROL, 32'h3, -1, 6, page, enter);
+    expect_exact_cutoff(1, 1, 0, enter, "CONTROL set under checks", 0);
+
+    // engine 6 blocked and unblocked under its own lookups and checks
+    write_into_stream(REG_ENGINE_BLOCK, 32'h0040, 6, -1, page, enter);
+    expect_exact_cutoff(0, 0, 1, enter, "engine 6 blocked under its lookups");
+    write_into_stream(REG_ENGINE_BLOCK, 32'h0, -1, 6, page, enter);
+    expect_exact_cutoff(1, 1, 0, enter, "engine 6 unblocked under its checks");
+    write_into_stream(REG_ENGINE_BLOCK, 32'h0040, -1, 6, page, enter);
+    expect_exact_cutoff(1, 0, 1, enter, "engine 6 blocked under its checks");
+    write_into_stream(REG_ENGINE_BLOCK, 32'h0, 6, -1, page, enter);
+    expect_exact_cutoff(0, 1, 0, enter, "engine 6 unblocked under its lookups");
+
+    // both ports at once, one engine changing and the other not
+    write_into_stream(REG_ENGINE_BLOCK, 32'h0040, 6, 9, page, enter);
+    expect_late_cutoff(0, 0, 1, enter, "engine 6 blocked under its lookups and checks of engine 9");
+    expect_late_cutoff(1, 0, 0, enter, "checks of engine 9 while engine 6 is blocked");
+    write_into_stream(REG_ENGINE_BLOCK, 32'h0200, 6, 9, page, enter);
+    expect_late_cutoff(0, 1, 0, enter, "engine 6 unblocked under its lookups and checks of engine 9");
+    expect_late_cutoff(1, 0, 1, enter, "engine 9 blocked under its checks and lookups of engine 6");
+    write_into_stream(REG_ENGINE_BLOCK, 32'h0040, 9, 6, page, enter);
+    expect_late_cutoff(0, 1, 0, enter, "engine 9 unblocked under its lookups and checks of engine 6");
+    expect_late_cutoff(1, 0, 1, enter, "engine 6 blocked under its checks and lookups of engine 9");
+
+    // Lookups accepted before W completed OK and stay in the tracker, so a host invalidation
+    // after the write still reaches engine 6.
+    log_start = binv_log.size();
+    host.invalidate(HINV_BY_PPN, 11, 0, 0, page.ppn);
+    host.wait_done();
+    settle();
+    sent = 0;
+    for (int i = log_start; i < binv_log.size(); i++)
+      if (binv_log[i].data[51:16] == page.vpn && binv_log[i].data[6]) sent++;
+    if (sent != 1) fail("the host invalidation after blocking engine 6 did not reach it");
+    reg_write(REG_ENGINE_BLOCK, 32'h0);
   endtask
 
   // ------------------------------------------------------------------
   // random: mixed traffic of every kind with the scoreboard's safety checks
 
+  longint random_stop = 0;
+
+  // one or two engines blocked at a time, and at times none
+  task automatic random_blocks();
+    while (now + 1500 < random_stop) begin
+      int id;
+      bit [31:0] value = 0;
+      cycles($urandom_range(1200, 400));
+      if ($urandom_range(3) != 0) value = 32'(1) << $urandom_range(15) | 32'(1) << $urandom_range(15);
+      ring_write(REG_ENGINE_BLOCK, value, id);
+    end
+  endtask
+
   task automatic run_random();
     bit [27:0] frames [$];
     longint stop_at;
@@ -2278,6 +2657,10 @@
     start_traffic();
 
     stop_at = now + 14000;
+    random_stop = stop_at;
+    fork
+      random_blocks();
+    join_none
     while (now < stop_at) begin
       cycles(1);
       if ($urandom_range(99) < 10)
