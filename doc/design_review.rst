Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and again later by reading the plan against the requirements. Each row gives the failing case, its severity, the fix taken into the plan or the reason for none, and the test or run that covers it. Bench runs are named as in ``tb/runs.txt`` and model runs as in :doc:`protocol_model`. The status of each covering run on the current RTL is in the README.

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Lookups accepted in cycles 0 to 3 and checks in 4 to 7, all on one tracker set, reach the tracker read two a cycle. A queue of three drops one, and its engine waits forever.
     - serious
     - The request queue holds the stage difference of four plus the operations in flight, the front end issues only while the tracker reports room, and an assertion guards overflow.
     - bench ``queue``; tracker overflow assertion; ``pipeline.m``
   * - DR-2
     - Engines 1 to 15 translate pages that engine 0 brought in, one a cycle, each setting a new mask bit. With an 8-way read and a write for each on single-port macros, the tracker delivers half a lookup a cycle.
     - serious
     - Lookups read all ways except those a queued write waits for, writes go to macros that reads leave free, and entries are written only when they change, visible through the bypass. Where all the pages lie in one tracker way this does not help: each lookup reads that way and its new bit must be written there, so such lookups are accepted at 500 per 1,000 cycles, a listed miss (``signoff/pending``, ``new_bit_checks_per_kcycle``; :doc:`interface`, Throughput and latency).
     - bench ``workload`` (figure ``ops_per_kcycle``) and ``queue``; the one-way case by ``check_one_way_rate`` (figure ``one_way_new_bit_lookups_per_kcycle``, which fails at 506); checks with new bits in one way paired one for one with lookups of another way by ``check_paired_rate`` (figure ``paired_rate_per_kcycle_min``, 1,000)
   * - DR-3
     - Engine 0 keeps page P hot by checks alone while ways 1 to 7 fill with single-use pages. At the next miss P scores lowest and is evicted under use.
     - serious
     - Checks update the LRU ranks as lookups do, and an allowed check with a clear mask bit sets it.
     - bench ``evict``
   * - DR-4
     - P is mapped at VPN1 (engine 2 read) and VPN2 (engine 2 read and write). After VPN1 creates the entry, engine 2's writes through VPN2 are denied.
     - serious
     - A hit with another VPN or context sets the alias flag, permission vectors merge by OR, the completion carries the TLB entry's permission, and an aliased entry is evicted with a full flush.
     - bench ``alias``
   * - DR-5
     - Engine 3's completion for a new entry waits on ``eng_tcpl_ready``, the entry is evicted, and the back-invalidation reaches engine 3 first. The completion then installs a translation the tracker no longer covers.
     - serious
     - The front end offers a back-invalidation only after every completion queued before it has been accepted, and engines apply the two in handshake order.
     - bench ``evict``; ``protocol.m``
   * - DR-6
     - A lookup reads a draining entry in cycle 6, the drain ends in cycle 7, and the lookup parks in cycle 9 with nothing left to wake it. The same holds for a miss that sees a walk end just before it parks.
     - serious
     - A lookup being parked is compared with the set-free events and finished walks of the last cycles, and replays at once if its event has happened.
     - bench ``queue`` (races and per-request watchdog)
   * - DR-7
     - The host unmaps P while a walk for V, which maps to P, waits for its leaf. The walk fills the TLB and the tracker, and engine 3 keeps access after the invalidation is reported done.
     - serious
     - Every host invalidation marks every walk in flight. A marked walk fills nothing and its lookups replay after the invalidation.
     - bench ``hostinv``
   * - DR-8
     - Engine 9 never takes back-invalidations. The queue head waits forever, then the queue and the park queue fill, and all lookups stop.
     - serious
     - The timeout runs from the time an entry is queued, an unsent entry is dropped at its timeout, the owing engines are quarantined, and the fabric never stalls back-invalidations on one engine.
     - bench ``refuse``
   * - DR-9
     - A registered ready still high at the first edge after ``core_rst_n`` falls takes a header that is then dropped, and after a core reset a stale acknowledgment is credited to new work.
     - serious
     - Resets are synchronized for assertion and release, port valid and ready flops are cleared first and the logic one cycle later, every engine is quarantined after a core reset and its acknowledgments are ignored until it acknowledges the full flush.
     - bench ``reset`` and ``ring``
   * - DR-10
     - At 7,000 um2 of cells the 52% outline is 159.8 x 255.6 um, narrower than a tier of eight macros with channels.
     - serious
     - Pinless macro backs abut, outer macros sit on the core edge, and the fit of the tiers is checked each time the outline is derived.
     - floorplan run in ``runs/``; ``scripts/check_floorplan.py``

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R2-1
     - Contexts 1 and 2 map V1 and V2 to frame P. The tracker entry keeps V1 and no context, so a host invalidation of (context 2, V2) or of context 2 cannot find it, and engine 4 keeps V2 to P after the invalidation is reported done.
     - serious
     - The tracker entry stores the context, the alias flag is set when the VPN or the context differs, and an aliased entry matches every invalidation by VA or context.
     - bench ``alias``
   * - R2-2
     - Invalidating a 2 MiB page with more than 64 frames in the tracker fills the back-invalidation queue, while the acknowledgments wait for checks that the invalidation holds back.
     - serious
     - A host invalidation holds back lookups only. Checks go on during the sweep, and the sweep waits for queue room.
     - bench ``hostinv``
   * - R2-3
     - A dropped back-invalidation leaves an honest engine holding V to P. When P returns to the tracker for another mapping, the engine's stale translation passes checks.
     - serious
     - An offered transfer stays offered until taken. Every engine still owed at a timeout is quarantined, denied with reason QUARANTINED, and sent a full flush that it must acknowledge.
     - bench ``refuse``; ``protocol.m``
   * - R2-4
     - Valid and ready outputs forced low asynchronously by a reset in mid-traffic can fall inside the setup window of an engine's flops, which are not reset.
     - serious
     - Reset assertion is synchronized too. Valid and ready are driven low from flops, and the logic behind them is reset one cycle later.
     - bench ``reset``
   * - R2-5
     - A late acknowledgment with a reused tag, after a timeout or a core reset, is counted for a newer back-invalidation.
     - serious
     - Acknowledgments are in order per engine. After a timeout or a core reset the engine is quarantined, and its acknowledgments are ignored until it acknowledges its full flush, which carries its own flag.
     - bench ``refuse`` and ``reset``; ``protocol.m``
   * - R2-6
     - A lookup with a stale way hint reads the hinted way first, misses and reads all eight, which takes it past 10 cycles.
     - serious
     - A lookup reads all ways but those a queued write waits for, so without contention a stale hint costs nothing.
     - bench ``latency``

Closure review
--------------

The committed constraints, run records, scripts and bench notes were read against the requirements after the first whole sign-off runs.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The shift constraints declared ``core_clk`` and ``ring_clk`` asynchronous, with hold false paths both ways, so the chain crossings through the lockup latches, which the tester clocks from one source, were checked for neither setup against their real edges nor hold.
     - serious
     - Both clocks share period and waveform in shift, with no exception between them. The ring tree's root is delayed to the core tree's mean insertion, since the 127 ring-to-core paths then missed hold by up to 160 ps. The resets keep a written reason for their bound and missing hold check.
     - ``make timing-report`` (every chain crossing at SS and FF), sign-off ``slack``; ``runs/shift_clocks.rst``
   * - R3-2
     - The flow's routed hold at FF read up to 7 ps better than sign-off's, and a blanket hold ECO covered the difference.
     - moderate
     - Timing read from the flow's extraction one corner a session with each mode's constraints agreed with sign-off's within 5 ps on the layout of commit 3ad5d4d. On the release 1.0 layouts of both databases the flow read hold at FF up to 4.2 ps better, on the ring-to-core synchronizer path in shift, and the critical setup paths up to 19 ps worse. Hold is now held to 10 ps at FF in both modes at sign-off, and the hold ECO, which reads both modes, aims at 15 ps. Timed by both timers on both extractions, the hold gap is the flow's extraction alone (3.5 ps at FF on the frozen layout, 3.6 ps on the 1.0 GHz grade), and the setup gap half extraction and half the flow's delay calculation.
     - ``make timing-report``, ``make correlation``; ``runs/shift_clocks.rst``, ``runs/hold_modes.rst``, ``runs/timer_correlation.rst``
   * - R3-3
     - Started from Verilator's random values with ``--assert``, the bench saw RTL assertions fire at 1 ns, before reset reached the logic, so the assertions named as coverage ran only in the four-state simulator.
     - moderate
     - Every assertion waits until its reset has been seen high at three edges in a row. CI runs five bench tests with assertions from two random starts each.
     - ``make bench-assert``, ``make bench-assert-fails``

ENGINE_BLOCK review
-------------------

The late change that adds ``ENGINE_BLOCK`` (the patches in ``eco/engine_block/``) was read against the whole specification by a reviewer who had no part in it, hunting failures at limits, errors and mode changes, with the RTL patch in its first form, which judged blocked engines at the front end's issue. The review stopped at five serious findings. The patched bench (``eco/engine_block/bench.patch``) holds the tests, inside the locked twelve runs. The faults named below are listed in ``signoff/iommu_slice_1000_metal.toml`` and planted by sign-off's ``faults`` check in the patched RTL (``tests/cases/engine_block_faults/``); the patched bench failed on each in the run of commit ``b9c9ce7``.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - EB-1
     - Every run of the locked bench ends by reading ``ID`` and expects revision 1, so all twelve fail on the patched RTL, and no model or bench test judges a blocked lookup or check.
     - serious
     - The model and the bench are changed by patches of their own (``model.patch``, ``bench.patch``), applied to copies with the RTL's. The locked ``tb/`` stays as it is and still passes on the grade's RTL. The patched bench expects revision 2 and tracks each engine's block bit in a window, as it tracks ``CONTROL``.
     - patched bench, all twelve runs; ``tests/test_engine_block_model.py``; locked bench on the grade's RTL; sign-off's faults ``engine_block_checks_unjudged``, ``engine_block_lookups_unjudged``, ``engine_block_wrong_engine`` and ``engine_block_old_revision``
   * - EB-2
     - A lookup of engine 5 issued before the write parks for a walk and replays after it. The first text said both that such a lookup completes as it would have and that a parked lookup is judged again, and that nothing is walked for a blocked engine, while its walk went ahead.
     - serious
     - The specification now says that every pass through the tracker's read stage is judged, a parked lookup again at its replay, and that the walk or eviction started by its first pass goes ahead, is counted and fills the TLB and walk cache. "Nothing is walked" applies to a lookup judged blocked.
     - bench ``misses`` (engine 6 blocked while its walk waits for the leaf: its replay completes DISABLED, engine 7's lookup on the same walk completes OK, the walk fills)
   * - EB-3
     - Lookups issued before the write can wait in the tracker's request queue for more than the "up to eight cycles" that the first text gave, and the write's core cycle is not seen at the ports, so a bench could not judge a request that met the write.
     - serious
     - The bound was removed. The specification counts cycles as the unit interfaces do, names the read stage as the point of judgement, and gives the rule that the ports see: a request accepted after the write's ring response gets the new value, one answered before the packet reached the node the old one, and any other either. A row for the case was added to the interface's table of requests that meet.
     - bench ``queue`` (writes of ``CONTROL`` and ``ENGINE_BLOCK`` under a stream of one engine's lookups or checks, then both ports at once); sign-off's fault ``engine_block_late``, which only ``queue`` fails
   * - EB-4
     - After a core reset alone ``ENGINE_BLOCK`` reads 0, and the bring-up sequence of the integration notes sets ``CONTROL`` without it, so a blocked engine's lookups complete OK again. Software on a revision-1 slice writes 0x0C without effect.
     - serious
     - The register map says to write ``ENGINE_BLOCK`` again after every core reset, before ``CONTROL``, and to read ``ID[15:0]`` first. The integration notes name the changed database and its register.
     - bench ``reset`` (cleared by the core reset, kept by both ring resets); ``ring`` (read, write, unused bits, new ID); sign-off's faults ``engine_block_no_reset`` and ``engine_block_unused_bits``
   * - EB-5
     - The first RTL looked up the register by the engine of the request being issued, after the late ``take_check`` choice, on the path into the issue register, and wrote the register behind the configuration clock gate. Built from x1 spare cells in islands 25 um apart, that lookup missed 1.0 GHz by 0.84 to 1.83 ns in three layouts (``runs/engine_block_closure.rst``).
     - serious
     - The register is written on the core clock with an enable, as spare flops can build it. The judgement moved to the tracker: the read stage's engine selects the register's bit, a flop beside the compare stage holds the result, and the decision reads the compare stage's status as DISABLED when it is set. The specification states the read stage as the point of judgement.
     - equivalence of the changed database's netlist with the patched RTL; sign-off's ``slack`` on ``iommu_slice_1000_metal``; ``runs/engine_block_metal.rst``
