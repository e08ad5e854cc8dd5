Unit interfaces
===============

The units talk through the buses of ``iommu_pkg`` and the wires of ``iommu_slice``. This page fixes what each signal means and in which cycle it is valid, so that each unit can be built and tested against it. Edges are counted from the request handshake as in :doc:`plan`. "Registered" means driven straight from a flop. Every unit takes ``rst``, the synchronous core reset (active high). Units with outputs at the block edge also take ``rst_port``, which asserts one cycle before ``rst`` and clears their port ``valid`` and ``ready`` flops.

No queue behind the front end ever refuses an issued operation. An operation issued at edge 1 reaches the tracker's decision register and leaves it exactly once, as a completion, a park or a verdict.

Front end
---------

=====================  ===  ==============================================================================================================================================================================================================================================
signal                 dir  meaning
=====================  ===  ==============================================================================================================================================================================================================================================
``issue_valid``        out  registered; one operation issued at this edge (edge 1 of its timeline)
``issue``              out  ``issue_t``: ``check`` 1 for a check; ``status`` a forced outcome (lookups: ``ST_DISABLED`` when translation is off, else the replay's status; checks: ``RS_DISABLED`` when checking is off), 0 otherwise; ``data`` the request as on the port
``rp_valid/ready``     in   a replay offered by the walker (``rp_req``, ``rp_status``); replays issue ahead of new requests
``trk_room_lookup``    in   registered; the tracker can take one more lookup issued this cycle
``trk_room_check``     in   registered; the tracker can take one more check issued this cycle
``park_room``          in   registered; the park queue has room for every lookup the front end could have in flight; only new lookups wait for it, since a replay frees its own slot when it issues
``hold_lookups``       in   issue no lookup and no replay (host invalidation)
``hold_all``           in   accept and issue nothing, all port ``ready`` low, ``eng_ack_ready`` included (reset sweep)
``sweep_active``       in   a tracker sweep runs: issue at most one check every other cycle
``tlb_write_waiting``  in   issue no lookup and no replay, so that a TLB write starved by lookups of its bank can go
``lk_done_valid``      in   a lookup left the tracker's decision register (``lk_done``); when ``lk_done.action`` is ``ACT_COMPLETE`` its completion enters the completion queue at the next edge
``vrd_done_valid``     in   a check left the decision register with verdict ``vrd_done``; it enters the verdict queue at the next edge
``lookups_busy``       out  registered; some lookup is between issue and decision
``binv_valid/ready``   in   a back-invalidation from the invalidation engine (``binv``), taken into the port register when that is free
``ack_valid``          out  registered; a port acknowledgment, passed on (``ack``)
``cnt_*``              out  one-cycle pulses: lookup accepted, check accepted, verdict with allow 0 queued
=====================  ===  ==============================================================================================================================================================================================================================================

The completion and verdict queues are deep enough for every operation the front end lets into flight, so a lookup or check is issued only while its queue has a free place for it counted against those in flight. The front end keeps the back-invalidation in its port register with ``valid`` low until every completion that was in the completion queue when it took the back-invalidation has been accepted (DR-5). While it waits, a page or alias back-invalidation drops from its mask each engine on ``timeout_engines``, and ``valid`` does not rise in a cycle in which ``timeout_due`` is high.

TLB
---

====================  ===  ==============================================================================================================================================================================================================================================================================================================================
signal                dir  meaning
====================  ===  ==============================================================================================================================================================================================================================================================================================================================
``issue_valid``       in   every issued operation; the TLB acts on lookups
``keys``              in   active index keys, one per way
``lk_valid``          out  registered at edge 5 for every lookup issued at edge 1
``lk``                out  ``lookup_t``: ``status`` forced (from the issue, or ``ST_PERM_FAULT`` for a hit whose permission does not permit the access), ``miss`` 1 on a TLB miss, else the hit entry's fields, its place (``tlb_way``, ``tlb_bank``, ``tlb_row``) and its hint; ``free_ways`` the ways whose slot for this (context, VPN) was read empty
``fill_valid/ready``  in   a new translation from the walker, which withdraws the offer if its walk is marked before the handshake; the TLB picks the way (one that ``fill.free_ways`` marks empty and none of the last eight fills took, else random, never a way being flushed), computes its row and bank, and queues the write
``hint_valid``        in   rewrite the entry at (``hint.tlb_way``, ``tlb_bank``, ``tlb_row``) with ``hint.entry`` and the new hint; may be dropped when the fill queue is full, since a hint only saves tracker reads
``sweep_valid``       in   start a sweep (``sweep_t``): ``SWEEP_CLEAR`` writes every row of every macro to zero, ``SWEEP_INVALIDATE`` invalidates the entries that match (kinds as in :doc:`interface`), ``SWEEP_FLUSH_WAY`` invalidates both banks of ``sweep.way``
``sweep_done``        out  one-cycle pulse when the sweep's last write is queued
``write_waiting``     out  registered; the oldest queued write has waited eight cycles for its bank, and the front end issues no lookup or replay until it has gone
====================  ===  ==============================================================================================================================================================================================================================================================================================================================

A queued fill counts as written: a lookup that compares after the fill was queued sees it (fill queue bypass at the compare stage). During ``SWEEP_FLUSH_WAY`` lookups treat that way as missing. Lookups are held by the front end during the other two sweeps.

Tracker
-------

==================  ===  ====================================================================================================================================================================================================================================================================================================================================================================
signal              dir  meaning
==================  ===  ====================================================================================================================================================================================================================================================================================================================================================================
``issue_valid``     in   every issued operation: checks enter the request queue from the issue register (edge 1); lookups are counted as in flight until they arrive
``lk_valid``        in   lookups arrive at edge 5
``trk_room_*``      out  registered; the request queue cannot overflow if the front end issues one more operation of that kind this cycle; the two are equal
``quarantine``      in   engines whose checks are denied with ``RS_QUARANTINED``
``lk_done_valid``   out  registered decision of a lookup (edge 8 when it did not wait): ``lk_done.action`` is ``ACT_COMPLETE`` (with ``status``, ``ppn``, ``perm``), ``ACT_WALK`` (TLB miss, with the TLB's ``free_ways``), ``ACT_WAIT_DRAIN`` (on the drain of way ``way`` in ``set``, or of any way of the set when ``any_way`` is 1), ``ACT_RETRY`` (replay at once) or ``ACT_WAIT_BINVQ``
``vrd_done_valid``  out  registered verdict of a check (edge 4 when it did not wait)
``hint_valid``      out  registered with the decision: the TLB entry's hint is missing or names another way
``drain_valid``     out  registered with the decision: queue a back-invalidation for the entry at (``set``, ``way``); issued only while ``binvq_room`` is high
``binvq_room``      in   registered; the back-invalidation queue has at least four free entries
``drain_end_*``     in   valid/ready; the drain of (set, way) ended: invalidate that entry
``set_free_valid``  out  registered; the drain of way ``set_free_way`` in ``set_free_set`` ended and its invalidation has been decided, so lookups parked on it can replay
``sweep_valid``     in   ``SWEEP_CLEAR`` zeroes every way and writes each LRU set with ranks 0 to 7 by way; ``SWEEP_INVALIDATE`` drains every matching entry (a drain per step, waiting for ``binvq_room``); by physical page it visits only the frame's set
``sweep_done``      out  one-cycle pulse at the end of a sweep
``sweep_active``    out  registered; a sweep is running
``cnt_tlb_miss``    out  pulse with each ``ACT_WALK`` decision
==================  ===  ====================================================================================================================================================================================================================================================================================================================================================================

Page walker
-----------

====================  ===  ==================================================================================================================================================================================
signal                dir  meaning
====================  ===  ==================================================================================================================================================================================
``lk_done_valid``     in   the walker takes every decision whose action is not ``ACT_COMPLETE`` and parks the lookup
``set_free_*``        in   wakes lookups waiting on that way, or on any way of that set; the walker compares a lookup it is parking with the set-free events of the last three cycles, so none is lost (DR-6)
``binvq_retired``     in   pulse: a back-invalidation queue entry retired; wakes lookups waiting for room
``park_room``         out  registered; at least 20 park queue slots are free
``rp_valid/ready``    out  replay of a woken lookup (``rp_req``) with a forced status (``rp_status``, 0 for a plain replay, else the fault of its walk)
``fill_valid/ready``  out  a finished walk's translation for the TLB, fractured to the 4 KiB frame of the lookup that started the walk, with that lookup's ``free_ways`` (passed from ``lk_done.free_ways``)
``mark_walks``        in   pulse: mark every walk in flight; a marked walk fills nothing and wakes its lookups with status 0
``wc_inv_*``          in   invalidate walk cache entries: kinds ``HINV_VA`` and ``HINV_CTX`` those of ``wc_inv_ctx``, ``HINV_PA`` and ``HINV_ALL`` every entry
``ctx_base``          in   PPN of the context table
``hold_all``          in   from reset until the reset sweep ends: ``axi_rready`` low
``axi_*``             --   the AXI4 read master of :doc:`interface`
``cnt_walk``          out  pulse for each walk started
====================  ===  ==================================================================================================================================================================================

A lookup with ``ACT_WALK`` starts a walk when a walker is free and no walk to the same (context, VPN) is in flight, and waits for that walk; it waits for the walk already in flight for the same page; otherwise it waits for any walker. Lookups waiting for any walker are woken one at a time in the order they parked, each only while a free walker is left that no other woken lookup holds, and a new miss does not start a walk while any of them waits. That walker is kept for the woken lookup until its replay comes back, so woken lookups start their walks in the order they parked. A replayed lookup of a marked walk takes only a walker kept for no one, and waits at the head of that line when there is none. A walk that finished within the last 16 cycles for the same (context, VPN) makes the lookup replay at once. The window covers the six cycles from the fill to the decision of a lookup that just missed it, plus that lookup's wait in the tracker request queue.

Invalidation engine
-------------------

====================  ===  ========================================================================================================================================================================================================
signal                dir  meaning
====================  ===  ========================================================================================================================================================================================================
``hinv_*``            --   the host invalidation port (registered at the edge)
``ack_valid``         in   an engine's acknowledgment
``drain_valid``       in   queue a back-invalidation; owed engines are ``drain.mask`` less those whose full flush is still unsent; ``drain.flush`` (alias) sends it as a full flush of the mask
``binvq_room``        out  registered; at least four entries free
``binvq_retired``     out  pulse when an entry retires
``binv_valid/ready``  out  the next back-invalidation for the front end's port register, offered only while that register is free: a pending full flush first, else the oldest unsent entry
``drain_end_*``       out  the drain of a tracker entry ended (all owed engines acknowledged, or timeout)
``quarantine``        out  registered; quarantined engines
``lookups_busy``      in   from the front end; a host invalidation waits until it is low
``hold_lookups``      out  registered; during a host invalidation
``hold_all``          out  registered; from reset until the reset sweep ends
``*_sweep_*``         --   sweep commands to the TLB and the tracker, and their done pulses
``mark_walks``        out  pulse when a host invalidation starts to apply
``wc_inv_*``          out  the walk cache invalidation of that host invalidation
``binv_timeout``      in   in units of 16 core cycles
``rekey_start``       in   pulse with ``rekey_way``; ignored while a rekey runs
``key_commit``        out  pulse at the end of a rekey sweep: copy the next key into way ``key_commit_way``
status outputs        out  ``sweep_busy``, ``hinv_busy``, ``rekey_busy``, ``hinv_done`` with ``hinv_done_tag``, ``timeout_engines`` (pulse vector, one bit per engine timed out), ``timeout_due`` (registered; the oldest entry may time out in this cycle), ``stray_ack``, ``evict`` (pulse per drain queued)
====================  ===  ========================================================================================================================================================================================================

Registers and ring node
-----------------------

The ring node holds ``reg_req`` high with ``reg_write``, ``reg_addr`` and ``reg_wdata`` stable until it sees ``reg_ack`` high, then drops ``reg_req``. The register block synchronizes ``reg_req`` into the core domain, performs the access, and raises ``reg_ack`` with ``reg_rdata`` stable until it sees ``reg_req`` low, then drops ``reg_ack``. The ring node synchronizes ``reg_ack`` into the ring domain, and after its own reset it starts no access while the synchronized ``reg_ack`` is high. Registers can be accessed during the reset sweep.
