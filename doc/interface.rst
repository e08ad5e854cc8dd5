Interface specification
=======================

The slice exchanges valid/ready transfers with its 16 engines on the north edge, reads page tables over an AXI4 read master and takes host invalidations on the south edge, and is programmed through the register ring on the west edge. This page fixes every port, field and register, and the outcome wherever two requests meet on one address or resource. A testbench written from it alone should be able to judge every response.

Conventions
-----------

Every interface uses the AXI handshake rules. A transfer completes at a rising clock edge at which both ``valid`` and ``ready`` are high. Once a sender raises ``valid`` it keeps ``valid`` high and ``data`` stable until the transfer completes. The slice never withdraws an offered transfer, and it requires the same of its neighbours. A ``ready`` may be high without ``valid``.

Latency is counted in core clock cycles from the edge at which the request transfer completes to the first edge at which the response's ``valid`` is sampled high. A latency of 1 therefore means that ``valid`` rises right after the request edge.

Bit fields are given as ``[msb:lsb]``. Fields marked reserved are driven 0 by the slice and ignored when received.

Addresses
~~~~~~~~~

Physical addresses are 40 bits, so a 4 KiB physical page number (PPN) is 28 bits. Virtual addresses are 48 bits, so a virtual page number (VPN) is 36 bits. The context is a 16-bit address-space identifier. Engines are numbered 0 to 15 within the slice.

Permissions and access types share one 2-bit code.

======  ====================
code    meaning
======  ====================
``00``  none
``01``  read
``10``  write
``11``  read and write
======  ====================

An access of type ``a`` is permitted by a permission ``p`` when ``p != 00`` and ``(a & ~p) == 00``. An access type of ``00`` is a probe: it is permitted by any permission other than none.

Ports
-----

=====================  =====  =====  ===========  =============================================
port                   dir    width  clock        function
=====================  =====  =====  ===========  =============================================
``core_clk``           in     1      --           core clock, 900 MHz
``ring_clk``           in     1      --           ring clock, 200 MHz, asynchronous to the core
``core_rst_n``         in     1      async        core domain reset, active low
``ring_rst_n``         in     1      async        ring domain reset, active low
``eng_treq_valid``     in     1      core         translation request
``eng_treq_ready``     out    1      core
``eng_treq_data``      in     64     core
``eng_tcpl_valid``     out    1      core         translation completion
``eng_tcpl_ready``     in     1      core
``eng_tcpl_data``      out    64     core
``eng_chk_valid``      in     1      core         access-check header
``eng_chk_ready``      out    1      core
``eng_chk_data``       in     64     core
``eng_vrd_valid``      out    1      core         verdict
``eng_vrd_ready``      in     1      core
``eng_vrd_data``       out    16     core
``eng_binv_valid``     out    1      core         back-invalidation
``eng_binv_ready``     in     1      core
``eng_binv_data``      out    64     core
``eng_ack_valid``      in     1      core         back-invalidation acknowledgment
``eng_ack_ready``      out    1      core
``eng_ack_data``       in     20     core
``axi_arvalid``        out    1      core         AXI4 read address
``axi_arready``        in     1      core
``axi_araddr``         out    40     core
``axi_arid``           out    4      core
``axi_rvalid``         in     1      core         AXI4 read data
``axi_rready``         out    1      core
``axi_rdata``          in     64     core
``axi_rid``            in     4      core
``axi_rresp``          in     2      core
``axi_rlast``          in     1      core
``hinv_valid``         in     1      core         host invalidation
``hinv_ready``         out    1      core
``hinv_data``          in     64     core
``ring_in_valid``      in     1      ring         register ring, upstream
``ring_in_ready``      out    1      ring
``ring_in_data``       in     48     ring
``ring_out_valid``     out    1      ring         register ring, downstream
``ring_out_ready``     in     1      ring
``ring_out_data``      out    48     ring
``scan_en``            in     1      --           scan shift enable, 0 in functional mode
``scan_mode``          in     1      --           scan test mode, 0 in functional mode
``scan_in``            in     16     --           scan chain inputs
``scan_out``           out    16     --           scan chain outputs
=====================  =====  =====  ===========  =============================================

The engine ports are shared by the 16 engines through the SoC fabric, which carries the engine number in each transfer. Every engine-side input and output is registered at the block edge.

Translation request and completion
----------------------------------

``eng_treq_data``:

===========  ========  ==============================================
bits         field     meaning
===========  ========  ==============================================
``[3:0]``    engine    requesting engine
``[9:4]``    tag       returned unchanged in the completion
``[11:10]``  access    access type the engine intends
``[27:12]``  context   address-space identifier
``[63:28]``  vpn       virtual page number
===========  ========  ==============================================

``eng_tcpl_data``:

===========  ==========  ========================================================
bits         field       meaning
===========  ==========  ========================================================
``[3:0]``    engine      engine of the request
``[9:4]``    tag         tag of the request
``[37:10]``  ppn         4 KiB frame number (0 unless status is OK)
``[39:38]``  permission  the engine's permission from the TLB entry (0 unless OK)
``[42:40]``  status      see below
``[63:43]``  reserved
===========  ==========  ========================================================

======  ===========  ==============================================================================
status  name         cause
======  ===========  ==============================================================================
0       OK           translation returned and recorded in the permission tracker
1       PAGE_FAULT   invalid context entry, invalid PTE at any level, or a leaf at level 0
2       PERM_FAULT   the leaf's permission for this engine does not permit the access type
3       BUS_ERROR    a page-table read returned ``axi_rresp`` other than OKAY, or ``axi_rlast`` low
4       DISABLED     translation is disabled in ``CONTROL``
======  ===========  ==============================================================================

Only an OK completion enters the tracker. Every accepted request gets exactly one completion, unless a core reset intervenes. Completions are not ordered among themselves: a hit can overtake an earlier miss. Completions with the same engine and tag are not allowed to be outstanding together, and the slice does not check this.

Access check and verdict
------------------------

``eng_chk_data``:

===========  ========  =========================================
bits         field     meaning
===========  ========  =========================================
``[3:0]``    engine    engine making the access
``[11:4]``   tag       returned unchanged in the verdict
``[13:12]``  access    access type
``[41:14]``  ppn       frame of the access
``[63:42]``  reserved
===========  ========  =========================================

``eng_vrd_data``:

===========  ========  =========================================
bits         field     meaning
===========  ========  =========================================
``[3:0]``    engine    engine of the check
``[11:4]``   tag       tag of the check
``[12]``     allow     1 when the access may proceed
``[15:13]``  reason    see below
===========  ========  =========================================

======  ============  ==========================================================================
reason  name          cause
======  ============  ==========================================================================
0       ALLOWED       the tracker holds the frame and the engine's permission permits the access
1       MISS          the tracker does not hold the frame
2       NO_PERM       the frame is held, but the engine's permission does not permit the access
3       QUARANTINED   the engine owes a full-flush acknowledgment (see back-invalidation)
4       DISABLED      checking is disabled in ``CONTROL``
======  ============  ==========================================================================

Verdicts leave in the order the checks were accepted. A check that hits an entry in the draining state is judged like one that hits a valid entry, so an engine can finish its in-flight accesses while the back-invalidation is on its way. An allowed check sets the engine's bit in the entry's access mask.

Permission tracker
------------------

The tracker holds 2,048 frames in 256 sets of 8 ways, and a frame's set is ``ppn[7:0]``. An entry keeps the frame, the VPN and context of the lookup that filled it, the page size, the merged permissions of all engines, the access mask (one bit per engine that was given the frame), an alias flag and a draining flag. Each set keeps an LRU rank from 0 to 7 for each way, 7 the most recent, and after a core reset way ``w`` has rank ``w``.

A lookup that hits a valid entry sets its engine's mask bit, ORs the TLB entry's permissions into the entry's, and sets the alias flag when the lookup's VPN or context differs from the entry's or the leaf's alias bit was set. An allowed check that hits a valid entry sets its engine's mask bit. Both make the entry most recent (rank 7) and move the ways above its old rank down by one. Checks that are denied, and any access to a draining entry, leave mask and ranks alone.

A lookup that misses takes an invalid way, the first found from way ``ppn[2:0]`` upward and wrapping past way 7, so that fills spread over the eight macros. With no invalid way it takes the non-draining way with the lowest sum of rank and mask population, the lowest way on a tie. The victim is drained, and the lookup completes once the drain has ended. When every way of the set is draining, the lookup waits for one to end.

Back-invalidation and acknowledgment
------------------------------------

``eng_binv_data``:

===========  ===========  ===============================================================================================
bits         field        meaning
===========  ===========  ===============================================================================================
``[15:0]``   engine mask  engines that must act on it (bit ``e`` for engine ``e``)
``[51:16]``  vpn          virtual page to drop, in every context (page and alias kinds; 0 in a full flush)
``[53:52]``  kind         ``00`` page, ``01`` full flush, ``10`` alias flush, ``11`` reserved
``[59:54]``  tag          queue tag of a page or alias back-invalidation, low bits of the sequence number of a full flush
``[63:60]``  sequence     high bits of the sequence number of a full flush (0 otherwise)
===========  ===========  ===============================================================================================

``eng_ack_data``:

===========  ========  ==========================================================================
bits         field     meaning
===========  ========  ==========================================================================
``[3:0]``    engine    acknowledging engine
``[9:4]``    tag       tag of the back-invalidation acknowledged
``[10]``     flush     1 when it acknowledges a full flush
``[14:11]``  sequence  high bits of the full flush's sequence number (``tag`` holds the low bits)
``[19:15]``  reserved
===========  ========  ==========================================================================

An acknowledgment echoes the tag and sequence fields of the back-invalidation it answers. A page or alias back-invalidation is owed by every engine in the tracker entry's access mask when it is queued, except those whose full flush is then still waiting to be offered. A quarantined engine whose flush has already been offered does owe it, because it may have looked up the frame after that flush. The engine mask sent is the engines that still owe it when it is offered: a quarantine before that releases an engine, whose full flush then goes out first and covers it, and leaving it out means it can never answer late under a reused tag. The mask of a full flush is every engine owed one when it enters the port register. An engine that times out while the flush waits there is sent the next full flush, which follows it. A back-invalidation whose mask ends up empty may still be offered.

A page back-invalidation tells each engine in the mask to drop every translation of the VPN, in every context, after its in-flight accesses through them have finished. A full flush tells each engine in the mask to drop every translation. The fabric delivers one transfer to every engine in the mask, and it never holds ``eng_binv_ready`` low because one engine has not taken its copy. Each engine applies completions and back-invalidations in the order of their handshakes, and acknowledges back-invalidations in the order it received them, one acknowledgment for each.

An entry of the tracker whose engines must be back-invalidated enters the draining state. It leaves the tracker when every engine owed has acknowledged, or when the acknowledgment timeout (register ``BINV_TIMEOUT``) expires. The timeout counts from the cycle the back-invalidation was queued, in steps of 16 cycles, so the oldest entry expires between 16 x ``BINV_TIMEOUT`` - 15 and 16 x ``BINV_TIMEOUT`` cycles after it was queued (49 to 64 cycles for ``BINV_TIMEOUT`` = 4), and at once for ``BINV_TIMEOUT`` = 0. Each entry's age is compared with the register's current value, so a new ``BINV_TIMEOUT`` applies at once to every queued entry. At the timeout every engine that still owes an acknowledgment is quarantined, and its per-engine timeout counter is incremented. The timeout is judged at the oldest entry still draining, in queue order, so an entry behind one that is held on a stalled port expires only after that one has. Entries retire one at a time, so an entry that expires together with the one ahead of it does so at least five cycles after it, and later while the tracker is busy.

The time from the last owed acknowledgment to the end of the drain is free. A drain end waits at most three cycles for a tracker slot, drain ends go through the tracker one at a time, and lookups parked on the entry replay after its drain end. A back-invalidation still unsent at its timeout is dropped, unless it is already in the port register. One waiting there behind completions is offered without the engines that the timeout released, and one already being offered stays offered until taken.

A quarantined engine's checks are denied with reason QUARANTINED. The slice sends it a full flush, and its acknowledgments are ignored until it acknowledges that flush with ``flush = 1`` and the flush's sequence number. An engine's quarantine also releases it from every acknowledgment it owed: the flush covers them. An engine that times out again before it acknowledges its flush is sent a new one, and only the acknowledgment of the newest counts.

Full flushes carry a 10-bit sequence number. It is 0 for the first full flush after a core reset and counts 1 to 1,023 after that, wrapping to 1, so that an acknowledgment of a flush sent before a reset can match only the first flush after a later reset by chance of an equal number, never 0 unless it answers the first flush after an earlier reset. Integration must reset the engine-side fabric with ``core_rst_n``, as it does the AXI interconnect, so that acknowledgments in flight are dropped. The one case left open is an engine that answers the first flush after one core reset only after a second core reset.

A back-invalidation, full flush included, is not offered before every completion registered before it was queued has been accepted on ``eng_tcpl``. An engine therefore never receives a completion after the back-invalidation that revokes it.

An entry whose alias flag is set is back-invalidated with an alias flush (kind ``10``) of the engines in its mask, since other VPNs map the same frame. The engines drop every translation, as for a full flush, but the alias flush is a queue entry like a page back-invalidation: it carries a queue tag and sequence bits of 0, and each engine acknowledges it with ``flush = 0`` and that tag. Only full flushes (kind ``01``) are numbered and acknowledged with ``flush = 1``.

Acknowledgments that match no owed back-invalidation (a wrong tag, an engine that owes nothing, or a quarantined engine's page acknowledgment) are ignored and counted in ``STRAY_ACKS``. ``eng_ack_ready`` is high except in reset.

Host invalidation
-----------------

``hinv_data``:

===========  ========  =================================================================================
bits         field     meaning
===========  ========  =================================================================================
``[1:0]``    kind      ``00`` by virtual address, ``01`` by context, ``10`` by physical page, ``11`` all
``[7:2]``    tag       reported in ``HINV_STATUS`` when done
``[23:8]``   context   for kinds 00 and 01
``[59:24]``  vpn       for kind 00
``[35:8]``   ppn       for kind 10 (overlays context and the low VPN bits)
``[63:60]``  reserved
===========  ========  =================================================================================

An invalidation applies to the TLB, the walk cache and the tracker:

======================  ===========================================  =========================================
kind                    TLB and walk cache                           tracker
======================  ===========================================  =========================================
by virtual address      entries of the context whose page covers     entries of the context whose page covers
                        the VPN; walk cache entries of the context   the VPN, and every aliased entry
by context              entries of the context                       entries of the context, and every aliased entry
by physical page        entries whose frame is the PPN; whole walk   the entry of the PPN
                        cache
all                     everything                                   everything
======================  ===========================================  =========================================

A matching tracker entry is drained as above. (A valid entry always has at least one engine in its mask, because a fill sets the requesting engine's bit and nothing clears one.) An invalidation is ordered after every lookup accepted before it and before every lookup accepted after it: lookups are held at ``eng_treq`` while it is applied, and lookups parked before it replay after it. Lookups are held from the cycle after its acceptance, so a lookup accepted in the same cycle as the invalidation, or still waiting at the port then, may be ordered after it. Checks continue while it is applied, because a draining entry still allows them. Every page walk in flight when the invalidation is applied is marked, fills neither the TLB nor the walk cache, and replays its requests once the invalidation has been applied. A walk that ends between acceptance and application fills the TLB and the walk cache, and the application's sweeps, which first wait for queued TLB fills, remove whatever the invalidation covers. A walk that starts in between is marked. A marked walk may stop issuing reads at any point, even before its first.

``hinv_ready`` stays low from the acceptance of an invalidation until it is complete. It is complete when it has been applied to both arrays and every drain that was started before or by it has ended. ``HINV_STATUS`` then counts it and shows its tag. Its duration is free. On an idle slice one takes about 1,034 cycles (about 525 by physical page), and longer under checks and while its drains wait.

AXI4 read master
----------------

The walker reads one 8-byte page-table entry per transaction. The signals that are not ports take these values at the interconnect: ARLEN 0, ARSIZE 3 (8 bytes), ARBURST INCR, ARLOCK 0, ARCACHE 0, ARPROT 0, ARQOS 0. ``axi_araddr`` is 8-byte aligned. ``axi_arid`` is the walker number, so each ID has at most one read outstanding and read data may return in any order across IDs. A response with ``axi_rresp`` other than OKAY, or with ``axi_rlast`` low, ends the walk with BUS_ERROR. ``axi_rready`` is high except in reset. The interconnect port must be reset with ``core_rst_n``.

Page tables
~~~~~~~~~~~

The context table starts at ``CTX_BASE`` and holds one 8-byte entry for each of the 65,536 contexts, at ``CTX_BASE + 8 * context``. A context entry holds a valid bit in ``[0]`` and the root table's PPN in ``[31:4]``. Its other bits are ignored.

Each table level is a 4 KiB page of 512 entries, indexed by nine VPN bits: level 0 by ``vpn[35:27]``, level 1 by ``vpn[26:18]``, level 2 by ``vpn[17:9]`` and level 3 by ``vpn[8:0]``. A PTE is laid out as follows.

===========  ===========  ===========================================================
bits         field        meaning
===========  ===========  ===========================================================
``[0]``      valid
``[1]``      leaf         1 for a leaf, 0 for a pointer to the next table
``[2]``      alias        the frame is mapped by more than one VPN
``[3]``      reserved
``[31:4]``   ppn          next table, or the first frame of the page
``[63:32]``  permissions  two bits for each engine, engine ``e`` in ``[33+2e:32+2e]``
===========  ===========  ===========================================================

A leaf at level 1 maps a 1 GiB page, at level 2 a 2 MiB page and at level 3 a 4 KiB page; a leaf at level 0 is a PAGE_FAULT. A huge page's PPN must be aligned to its size, and the low PPN bits of a huge leaf are ignored. Huge pages are fractured: the completion, the TLB entry and the tracker entry hold the 4 KiB frame ``leaf.ppn + (vpn mod page size)``, and the TLB entry keeps the page size for invalidation matching.

A walk that finds an invalid entry, a level-0 leaf or a pointer at level 3 ends with PAGE_FAULT and caches nothing. A pointer that a walk reads can be used by other walks at once, and it is dropped again if that walk faults or is marked.

Register ring
-------------

The ring carries 48-bit packets from node to node through ``ring_in`` and ``ring_out``, in the ``ring_clk`` domain.

===========  ========  ======================================================================
bits         field     meaning
===========  ========  ======================================================================
``[47:42]``  hops      nodes still to pass before the addressed one
``[41:40]``  opcode    ``00`` read, ``01`` write, ``10`` read response, ``11`` write response
``[39:32]``  address   register word address
``[31:0]``   data      write data, or read data in a read response
===========  ========  ======================================================================

A request whose hops field is not zero is forwarded with hops decreased by one. A request with hops zero is for this node: the node performs the access on the core's registers and sends the response downstream in place of the request, with hops set to 63, the address copied, and the data field holding the read data or, for a write, the write data. Responses are forwarded unchanged. The node handles one packet at a time, so ``ring_in_ready`` is low while a register access is in progress. A read of an unmapped address returns 0 and a write to one is dropped; both get a response.

The registers live in the core domain behind a handshake crossing. A core reset alone holds an access until the core leaves reset. A write whose response raced the reset may be applied a second time after it, and a read whose response raced the reset returns the value read before the reset. A ring reset alone restarts the node, drops the packet it held and leaves the core's registers untouched. The register map is in :doc:`registers`.

Scan
----

In functional mode ``scan_en`` and ``scan_mode`` are 0. In shift mode ``scan_en`` is 1 and both clocks run at 100 MHz from the tester. There are 16 chains from ``scan_in[i]`` to ``scan_out[i]``. ``scan_mode`` bypasses the reset synchronizers so that the tester controls reset.

Throughput and latency
----------------------

The slice accepts one lookup or check per cycle in total, and sustains that rate indefinitely on warm traffic (lookups that hit the TLB and the tracker, and checks that hit the tracker) while the following rule holds. A request that sets a new access-mask bit writes its tracker entry, and each way macro is single-port: the write goes to the entry's way only in a cycle in which that way is not read. Every check reads all eight way macros, and a lookup that hits reads the way of its entry. So one request a cycle is kept only while, counted over the stream, the requests that set new bits in any one way are no more than the lookups that hit entries in other ways; beyond that, the waiting writes fill the write queue, and the tracker gives up request cycles in which it reads nothing, so that they go. Checks that set new bits in one way, offered one for one with lookups that hit entries in another way, are accepted at one a cycle whatever the phase of the two streams. Checks alone, or lookups alone, whose new bits all fall in one way are accepted at 500 per 1,000 cycles, since each takes that way's macro for two cycles, one to read and one to write; no warm request takes a macro for more, so this is the slowest warm traffic. Checks alone whose new bits fall on the ways in turn are accepted at about 890 per 1,000 cycles, since a cycle that reads nothing lets every way take one write, and four such checks with their new bits in one way to each lookup of an entry in another way, at about 630 requests per 1,000 cycles. The figures are those of the bench runs ``check_paired_rate`` (``make bench-paired-rate``: 1,000 in each of twelve such streams, with the first lookup from six cycles before to five cycles after the first check), ``check_one_way_rate`` (``make bench-one-way-rate``: streams of 960 requests on 64 entries, counted over their second half, where two writes that wait longest in the write queue merge with the next engine's requests to the same entries and so give 506 for checks or lookups alone, and 633 to 635 with the lookups) and ``check_new_bits_rate`` (``make bench-new-bits-rate``, 889). Without contention a lookup that hits returns its completion with a latency of at most 10 cycles, tracker update included, and a check returns its verdict with a latency of at most 7. Contention means a request waiting for another at the front end, at the tracker or at a full output.

Requests that meet
------------------

The outcome where two requests meet on one address or resource:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - case
     - outcome
   * - lookup and check on one tracker set
     - They are applied in the order they reach the tracker, each seeing every update queued before it. Which one is first is free when they are accepted within four cycles of each other. A lookup that is replayed (after a walk, a drain, a retry, room in the back-invalidation queue, or a tracker way it skipped) reaches the tracker at its replay, in either order with checks accepted in the meantime, and is judged against ``CONTROL`` there. Both outcomes are correct verdicts and completions for one of the two orders.
   * - lookup and check on one entry, the check before the lookup's update
     - The check sees the entry as it was. A check by an engine whose mask bit the lookup is about to set is judged by the permission already in the entry.
   * - fill beside a lookup
     - A TLB or tracker entry counts as written once its write is queued: a lookup or check that reads it later sees the new contents.
   * - two misses on one page
     - The second waits for the first's walk and replays when it ends. Both get the same completion.
   * - host invalidation against lookups
     - Lookups accepted before it complete with the old mappings, before it is applied, apart from one accepted in its cycle or still waiting at the port (see Host invalidation). Lookups accepted after it see the new page tables.
   * - host invalidation against a walk in flight
     - A walk in flight when the invalidation is applied is marked, fills nothing and its requests replay after the invalidation, so they see the new page tables.
   * - host invalidation against checks
     - Checks are neither held nor reordered. A check allowed while the entry drains is correct, since the engine may still hold the translation.
   * - lookup on a draining entry
     - The lookup waits until the drain ends and then replays, so it installs a fresh entry.
   * - check on a draining entry
     - Judged as on a valid entry.
   * - eviction of an entry with a completion still unaccepted
     - The back-invalidation waits for the completion's handshake.
   * - late acknowledgment after a timeout
     - The engine is quarantined, so it is ignored.
   * - rekey of way w under traffic
     - While way w is flushed, lookups treat it as missing and fills avoid it. Completions stay correct, only slower. The new key applies to lookups accepted after ``REKEY[31]`` shows the flush done.
   * - core reset alone
     - See below.
   * - ring reset alone
     - See below.

Resets
------

A reset must stay low for at least four cycles of its domain's clock, with the clock running, and at power-up both resets must be applied so. Each reset is asserted asynchronously at the pin and synchronized in its own domain for both assertion and release, so the logic sees it two to three cycles after the pin falls. During that time transfers still complete normally at every port. From the first synchronized reset cycle every ``valid`` and ``ready`` output of that domain is low, driven from flops, and the logic behind them is reset one cycle later. ``scan_mode`` bypasses the synchronizers in test.

Core reset alone
~~~~~~~~~~~~~~~~

Every request in the slice is discarded without a response: translations, checks, walks, parked requests, queued back-invalidations and acknowledgments. Registers return to their reset values. After reset the slice clears the TLB, the walk cache and the tracker by a sweep of 256 cycles, during which no engine-side, AXI or host port accepts a transfer and no output is valid. Every port's ``ready`` rises on the same edge when the sweep ends, so that the first transfer can complete at the 266th or 267th rising edge of ``core_clk`` after ``core_rst_n`` rises (266 in simulation). The ring node keeps running, and registers can be read and written during the sweep (``STATUS[0]`` reads 1).

Engines are not reset with the slice, so every engine is quarantined after a core reset. The first back-invalidation the slice sends is a full flush to all 16 engines, and each engine's acknowledgments are ignored until it has acknowledged that flush.

The first access after the sweep: a lookup misses the TLB and is walked (translation must be enabled again in ``CONTROL``, which resets to 0, so it completes DISABLED until then), and a check is denied with reason DISABLED until ``CONTROL`` enables checks, then with QUARANTINED until its engine has acknowledged the flush, then with MISS until a lookup has installed the frame.

Ring reset alone
~~~~~~~~~~~~~~~~

The ring node returns to idle and drops the packet it held; no response is sent for it. The core's registers, traffic and state are untouched. The node does not start a new register access until the crossing's acknowledgment from the core is low. The first packet after the ring reset is handled normally.
