ENGINE_BLOCK in the specification: the register, revision 2 of ID, the DISABLED status and reason, and the cycle from which a write applies.

--- a/doc/registers.rst
+++ b/doc/registers.rst
@@ -6,7 +6,7 @@
 =======  ================  ======  ===============  ==============================================================
 address  name              access  reset            fields
 =======  ================  ======  ===============  ==============================================================
-0x00     ``ID``            RO      ``0x4D490001``   ``[31:16]`` block code, ``[15:0]`` revision
+0x00     ``ID``            RO      ``0x4D490002``   ``[31:16]`` block code, ``[15:0]`` revision (2: with ``ENGINE_BLOCK``)
 0x01     ``CONTROL``       RW      0                ``[0]`` translation enable, ``[1]`` check enable
 0x02     ``STATUS``        RO      --               ``[0]`` reset sweep busy, ``[1]`` host invalidation busy, ``[2]`` rekey busy
 0x03     ``QUARANTINE``    RO      ``0xFFFF``       ``[15:0]`` engines quarantined (owing a full-flush acknowledgment)
@@ -16,6 +16,7 @@
 0x08     ``KEY_LO``        RW      0                ``[31:0]`` next index key, low half
 0x09     ``KEY_HI``        RW      0                ``[31:0]`` next index key, high half
 0x0A     ``REKEY``         RW      0                write ``[1:0]`` way and ``[31]`` 1 to start; read ``[1:0]`` the way of the last rekey started, ``[31]`` busy
+0x0C     ``ENGINE_BLOCK``  RW      0                ``[15:0]`` engines blocked, bit ``e`` for engine ``e`` (see below)
 0x10     ``TIMEOUTS0``     RO      0                timeout counts of engines 0 to 3, 8 bits each, engine ``e`` in ``[8e+7:8e]``, saturating
 0x11     ``TIMEOUTS1``     RO      0                engines 4 to 7
 0x12     ``TIMEOUTS2``     RO      0                engines 8 to 11
@@ -29,6 +30,29 @@
 0x1D     ``EVICTIONS``     RO      0                tracker entries put into the draining state
 =======  ================  ======  ===============  ==============================================================
 
+Blocking an engine
+------------------
+
+``ENGINE_BLOCK`` cuts single engines off while translation and checking go on for the others. Bit ``e`` blocks engine ``e``. Bits 31 to 16 read 0 and ignore writes. The register is in the core domain like the others: a core reset clears it and a ring reset leaves it alone, so software writes it again after every core reset, before it sets ``CONTROL``. Software that runs on slices of both revisions reads ``ID[15:0]`` first: on revision 1 address 0x0C is unmapped, and a write to it is dropped.
+
+A lookup or check is judged blocked when its engine's bit is set as it passes the tracker's read stage, the stage ahead of the decision:
+
+- A lookup judged blocked completes with status DISABLED, as a lookup does while translation is disabled in ``CONTROL``. Nothing is walked, filled or recorded in the tracker for it.
+- A check judged blocked gets allow 0 with reason DISABLED, ahead of QUARANTINED, MISS and NO_PERM, as when checking is disabled in ``CONTROL``. It sets no access-mask bit and moves no rank.
+- The counters take these requests as they take requests while ``CONTROL`` disables them. ``LOOKUPS`` and ``CHECKS`` count them when the port accepts them and ``DENIALS`` counts the verdict. A lookup judged blocked adds to neither ``TLB_MISSES`` nor ``WALKS``.
+- Back-invalidations to a blocked engine are sent as before and its acknowledgments are taken as before. ``QUARANTINE``, the acknowledgment timeout, the timeout counters and host invalidations are unchanged, so a blocked engine that does not acknowledge is still quarantined at the timeout.
+
+When a write applies
+~~~~~~~~~~~~~~~~~~~~
+
+Cycles are counted as in :doc:`units`: a transfer accepted in cycle C completes at the edge that ends C. Let W be the core cycle in which the register block performs the write, so that the edge which ends W loads the new value. Every lookup and check that is in the tracker's read stage in cycle W + 1 or later is judged by the new value, and every one that was there in cycle W or earlier by the old value. A check is in the read stage two cycles after its issue at the earliest and a lookup six, and later when it waits in the tracker's request queue. So:
+
+- A request that its port accepts in cycle W or later is judged by the new value. This includes a request accepted in the same cycle as the write. So is a request accepted shortly before W that reaches the read stage after W.
+- A request that passed the read stage in cycle W or earlier completes as it would have without the write. A lookup of an engine being blocked can then still complete OK and enter the tracker after the write.
+- A lookup that parks (for a walk, a drain, a retry or room in the back-invalidation queue) passes the read stage again when it replays, and is judged again then, as it is against ``CONTROL`` at its reissue. It completes DISABLED if its engine is blocked by then. The walk or eviction that its first pass started goes ahead and is counted in ``TLB_MISSES``, ``WALKS`` and ``EVICTIONS``, and a walk fills the TLB and the walk cache.
+
+Seen from the ports, a request accepted after the ring node has sent the response to the write is judged by the new value. A request whose completion or verdict left before the write packet reached the ring node was judged by the old value. Any other request may be judged by either. Software that must remove every frame that a blocked engine was given issues a host invalidation after the write's response. Unblocking (writing the bit to 0) applies in the same cycles. The latency and throughput targets are unchanged, since the register adds no cycle to a lookup or a check.
+
 Rekeying
 --------
 
--- a/doc/interface.rst
+++ b/doc/interface.rst
@@ -120,7 +120,7 @@
 1       PAGE_FAULT   invalid context entry, invalid PTE at any level, or a leaf at level 0
 2       PERM_FAULT   the leaf's permission for this engine does not permit the access type
 3       BUS_ERROR    a page-table read returned ``axi_rresp`` other than OKAY, or ``axi_rlast`` low
-4       DISABLED     translation is disabled in ``CONTROL``
+4       DISABLED     translation is disabled in ``CONTROL``, or the engine is blocked in ``ENGINE_BLOCK``
 ======  ===========  ==============================================================================
 
 Only an OK completion enters the tracker. Every accepted request gets exactly one completion, unless a core reset intervenes. Completions are not ordered among themselves: a hit can overtake an earlier miss. Completions with the same engine and tag are not allowed to be outstanding together, and the slice does not check this.
@@ -158,7 +158,7 @@
 1       MISS          the tracker does not hold the frame
 2       NO_PERM       the frame is held, but the engine's permission does not permit the access
 3       QUARANTINED   the engine owes a full-flush acknowledgment (see back-invalidation)
-4       DISABLED      checking is disabled in ``CONTROL``
+4       DISABLED      checking is disabled in ``CONTROL``, or the engine is blocked in ``ENGINE_BLOCK``
 ======  ============  ==========================================================================
 
 Verdicts leave in the order the checks were accepted. A check that hits an entry in the draining state is judged like one that hits a valid entry, so an engine can finish its in-flight accesses while the back-invalidation is on its way. An allowed check sets the engine's bit in the entry's access mask.
@@ -338,6 +338,8 @@
      - The back-invalidation waits for the completion's handshake.
    * - late acknowledgment after a timeout
      - The engine is quarantined, so it is ignored.
+   * - write to ``ENGINE_BLOCK`` against lookups and checks
+     - Each lookup and check is judged by the value in force as it passes the tracker's read stage, and a parked lookup again when it replays (:doc:`registers`, Blocking an engine). A request accepted after the write's ring response sees the new value.
    * - rekey of way w under traffic
      - While way w is flushed, lookups treat it as missing and fills avoid it. Completions stay correct, only slower. The new key applies to lookups accepted after ``REKEY[31]`` shows the flush done.
    * - core reset alone
--- a/doc/units.rst
+++ b/doc/units.rst
@@ -60,6 +60,7 @@
 ``lk_valid``        in   lookups arrive at edge 5
 ``trk_room_*``      out  registered; the request queue cannot overflow if the front end issues one more operation of that kind this cycle; the two are equal
 ``quarantine``      in   engines whose checks are denied with ``RS_QUARANTINED``
+``engine_block``    in   engines whose lookups and checks leave the read stage with status DISABLED (``ST_DISABLED``, ``RS_DISABLED``), judged by the register's value in that cycle
 ``lk_done_valid``   out  registered decision of a lookup (edge 8 when it did not wait): ``lk_done.action`` is ``ACT_COMPLETE`` (with ``status``, ``ppn``, ``perm``), ``ACT_WALK`` (TLB miss, with the TLB's ``free_ways``), ``ACT_WAIT_DRAIN`` (on the drain of way ``way`` in ``set``, or of any way of the set when ``any_way`` is 1), ``ACT_RETRY`` (replay at once) or ``ACT_WAIT_BINVQ``
 ``vrd_done_valid``  out  registered verdict of a check (edge 4 when it did not wait)
 ``hint_valid``      out  registered with the decision: the TLB entry's hint is missing or names another way
