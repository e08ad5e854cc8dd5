Protocol and pipeline models
============================

The permission tracker must stay inclusive of the engines' own TLBs while lookups, checks, evictions, host invalidations and slow or silent engines all act on it at once. We check this in two Murphi models. ``model/murphi/protocol.m`` follows the messages between the slice and the engines. ``model/murphi/pipeline.m`` follows the tracker pipeline of :doc:`plan` cycle by cycle and compares every decision with a sequential reference. ``make model`` runs both through ``model/murphi/run.sh``, which needs the Debian package ``rumur`` and a C compiler. It runs outside CI.

Both models are explicit-state and exhaustive at the sizes below. ``run.sh`` sets the constants of each configuration and mutation in a copy of the model under ``build/murphi`` (``MODEL_BUILD`` moves it), compiles the generated C with ``cc -O2 -mcx16`` and runs it with a limit of five minutes (``MODEL_TIME_LIMIT``). A run that finds a violation, fails to build or reaches the limit fails, and a mutation run passes only when it stops with the expected property.

Protocol model
--------------

Contents
~~~~~~~~

The slice side is modelled as :doc:`interface` and :doc:`plan` state it, at the smallest size at which requests collide.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - model
   * - engines
     - 2. Each has at most one lookup outstanding and asks only for a page its own TLB lacks, at most ``LOOKUPS`` (2) times in a run. An honest engine applies completions, page back-invalidations and full flushes in the order of their handshakes and acknowledges each one in order. Engine 1 may turn rogue at any moment, after which it still takes every transfer but never acknowledges and checks any frame with any access.
   * - page tables
     - 2 VPNs, 2 frames, per-engine read and write bits. One host change per run (``HOST_OPS``): remap a VPN to the other frame or take write permission away (followed by an invalidation by VA), or unmap a frame (followed by an invalidation by PA). Two start states are run apart: pages on separate frames, and both pages on frame 0 (alias).
   * - TLB and walker
     - One shared TLB entry per VPN. A TLB miss reads the leaf at once and fills the TLB later, so a host invalidation can fall between the two (DR-7).
   * - tracker
     - 1 set of 1 way. An entry holds the frame, VPN, per-engine permissions, access mask, alias flag and its state (invalid, valid, draining).
   * - back-invalidation queue
     - 2 entries, so 2 tags, allocated and retired in order. Each entry keeps the engines that still owe an acknowledgment.
   * - completion queue
     - 2 entries in front of ``eng_tcpl``, in order.
   * - channels
     - Per engine, one ordered channel of depth 2 from the slice that carries completions and back-invalidations in handshake order, and one of depth 1 that carries acknowledgments back.
   * - back-invalidation port
     - The port register of the front end. It takes a pending full flush first, else the oldest entry not yet taken, and records how many completions are queued at that moment. It offers the transfer only after those have been accepted (DR-5).
   * - timeouts
     - The oldest entry of the queue may time out at any moment while an engine owes it. Every engine that owes it is quarantined, released from everything it owes and owed a full flush. An entry not yet taken is dropped, and one in the port register stays offered.
   * - host invalidation
     - Lookups are held from acceptance until the invalidation has been applied. It is applied once no lookup is between issue and decision. It then clears matching TLB entries, marks walks in flight and drains the matching tracker entries. It completes when every drain that was running when it was applied has ended.

A message that a state does not expect stops the run: a completion for an engine without a lookup outstanding, a page acknowledgment from an engine in good standing that matches nothing it owes, and a flush acknowledgment from an engine that owes none.

Properties
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - property
     - what is checked
   * - inclusion (ownership)
     - In every state, for every honest engine that is not quarantined and every translation V to P with permission p that it holds, the tracker has a valid or draining entry for P whose mask bit for the engine is set and whose permission for the engine includes p.
   * - revocation (data)
     - An honest engine's allowed check through a translation V to P needs the page tables to map V to P with that access, or a host change of V that has not yet been reported complete. A rogue engine's allowed check needs some VPN to grant it on P in the same sense.
   * - tracker permissions (data)
     - No valid or draining entry grants an engine an access on P that no mapping of P grants it, counting mappings whose change has not yet been reported complete.
   * - order
     - An acknowledgment is counted only for the queue entry that the engine received. A ghost generation bit per tag is carried in the back-invalidation and its acknowledgment, and a mismatch stops the run. Completion and back-invalidation order is covered by inclusion.
   * - drain bookkeeping
     - A draining entry always has a queue entry whose drain has not ended.
   * - progress
     - From every reachable state, every lookup can still be answered and every host invalidation can still complete, whatever the rogue engine does. The liveness proof is slow, so it runs on the configuration with one lookup per engine (``protocol_progress``).

Left out
~~~~~~~~

The model leaves out core and ring resets, rekeying, invalidation by context and ``all``, contexts themselves, the walk cache, merged walks, page sizes, fault statuses other than "no permission", the engines' silent TLB evictions, replacement of TLB entries and any victim policy (the victim is free among the ways that are not draining). A rogue engine never forges acknowledgments. The host changes the page tables once per run and never grants new permissions, so a permission upgrade followed by a hit on the same VPN is not covered. Lookups are limited to two per engine in each run to keep the state space under five minutes.

Pipeline model
--------------

Contents
~~~~~~~~

One tracker set with 2 ways, 3 frames and 2 engines, with the stages of :doc:`plan`. Each step of the model is one core clock edge.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - part
     - model
   * - front end
     - Issues at most one lookup, check or replay a cycle, replays first. It issues only while fewer than ``ISSUE_LIMIT`` (8) operations are issued and not yet decided, and while the write queue has a place for every operation in flight (see rule P-2). A drain end from the invalidation engine takes a cycle in which the front end issues nothing.
   * - request queue
     - ``REQUEST_DEPTH`` (5, see rule P-3). Lookups enter it four edges after issue, checks and drain ends at the issue edge. The read stage takes its head at every edge.
   * - read stage
     - A check reads every way. A lookup reads its hinted way and every way without a queued write. A way that is not read leaves its macro to the oldest queued write for it at that edge. Ranks are read with the ways, and a read at the edge of a rank write returns the old ranks.
   * - compare stage
     - The read data, overlaid with the newest queued write of each way (write bypass).
   * - decision stage
     - Overlays the decisions of the two operations directly ahead on the entries, and the rank updates of the three operations ahead on the ranks, then decides: hit, verdict, new mask bit, fill, drain mark, victim by invalid way first, then lowest rank plus mask count, never a draining way. A lookup that misses without having read every way is replayed.
   * - write queue
     - Takes the decided write one edge after the decision. ``WRITE_DEPTH`` is 4 in the main run.
   * - LRU
     - Written three edges after its read with the new ranks of the whole set. A hit on a valid entry or a fill makes that way most recent.

At every decision the model checks each way that the operation saw against a reference tracker, and its ranks against the reference ranks. The reference applies the same rules, one operation at a time, in the order in which operations reach the tracker. It also checks that the outcome and the written entry equal the reference's. The other properties are that neither queue overflows at its depth, that every issued operation is in flight or decided (none lost, none doubled), that the macros equal the reference whenever the pipeline is empty, and that from every state all operations can be decided and every write can reach its macro.

Two configurations are run. The main one (``pipeline``) issues 4 operations of any kind, frame, engine and hint, with any gaps, which covers every hazard between operations up to three apart. The queue configuration (``pipeline_queue``) uses 1 frame and 1 engine and issues 9 operations, enough for the pattern of DR-1 (four lookups, then four checks), with a write queue of 9.

Left out
~~~~~~~~

The TLB stages are a four-edge delay, and a replayed lookup waits in a single register before it is issued again. Sweeps, the 256 sets, the second set of an LRU word, hints written back to the TLB, park and wake-up, and the completion and verdict queues are not modelled. Permissions are left out, so a check that hits is allowed. The main configuration has only 4 operations, so longer interleavings are covered by the queue configuration alone, and only with one frame.

Rules for the specification
---------------------------

The runs found two faults in the drain and quarantine rules, one in the write queue rule and one in the depth of the request queue. The rules below are what the models settle. :doc:`interface` and :doc:`plan` state them, and the RTL follows them except where the table says otherwise.

.. list-table::
   :header-rows: 1
   :widths: 8 92

   * - rule
     - statement
   * - R-1
     - A drain is not owed by an engine only while that engine's full flush is still waiting to be taken into the back-invalidation port register. Once the port has taken the flush, the engine is owed by every new drain that has it in its mask, because a completion registered after the flush was taken can reach the engine after the flush. (Counterexample C-1.)
   * - R-2
     - When an engine times out while its full flush is in the port register or sent but not yet acknowledged, the acknowledgment of that flush does not end its quarantine. The slice sends the engine another full flush after it, and the engine leaves quarantine only with the acknowledgment of the last flush. One flag per engine is enough, so a rogue engine does not make the slice count flushes. (Counterexample C-2.)
   * - R-3
     - The back-invalidation port register records the completions queued when it takes a back-invalidation or full flush, and offers it only after they have been accepted (DR-5). A completion queued after that point may leave before or after it. (Counterexample C-3.)
   * - R-4
     - The engine mask sent with a page back-invalidation holds the engines that owe it when the port takes it. An entry whose drain ended before the port took it is not sent.
   * - R-5
     - A host invalidation holds lookups from its acceptance until it has been applied. Lookups issued after that are not held while its drains finish.
   * - R-6
     - An acknowledgment is matched by tag only, and the tag check is safe with in-order acknowledgments and the quarantine rules above: no acknowledgment was ever counted for a later use of its tag.
   * - P-1
     - The decision stage forwards tracker entries from the decisions of the two operations directly ahead and LRU ranks from the three operations ahead. A read at the edge of an LRU write returns the old ranks. (Mutations M-8 to M-10.)
   * - P-2
     - Stopping checks when the write queue is full is not enough, because every operation already in flight can still queue a write, and a lookup always reads its hinted way, so it can keep a waiting write from its macro. The front end issues any operation only while the write queue has a free place for it and for every operation issued and not yet queued (the decision register included). With the issue limit of 8, a write queue of 9 entries never throttles one operation a cycle. (Counterexample C-5.)
   * - P-3
     - The request queue needs five entries, not four. A check enters it at its issue edge and is read one edge later, so in the DR-1 pattern (lookups issued at edges 1 to 4, checks at 5 to 8) two operations enter at each of edges 5 to 8 while one leaves at each of edges 6 to 8, and five wait after edge 8. Limiting the operations in flight to 7 would also avoid it, but then a stream of lookups no longer sustains one a cycle. (Counterexample C-8.)
   * - P-4
     - The issue limit counts operations issued and not yet decided, and 8 of them keep one lookup a cycle, because a lookup is decided seven edges after its issue.
   * - P-5
     - A fill makes its way most recent. A drain mark and a drain end leave the ranks alone, and so does a hit on a draining entry, although a check that hits a draining entry still sets its engine's mask bit. A drain end enters the request queue in a cycle in which the front end issues nothing, and it is counted against the issue limit like a check.
   * - P-6
     - The write bypass at the compare stage includes the write queued at the edge at which the operation is read. A write that leaves the queue at that edge is seen by no bypass, so the lookup that skipped its way must replay on a miss.

The RTL departs from these rules in three places, and the pipeline model has not been run on the RTL's variants. For R-2 the RTL numbers full flushes and keeps the newest number sent to each engine (:doc:`interface`), in place of one flag per engine. For P-2 the RTL's write queue has one place for each way macro and two spares, a newer write to the same entry replaces the older one, and a write that would find no place, or a spare that has held a write for 32 cycles, makes the next slot read nothing; an assertion checks that every write finds a place. For P-5 the specification has an allowed check on a draining entry leave the mask alone, which the model does not.

Counterexamples as bench tests
------------------------------

Each scenario below is the shortest trace that the model found for a mutation, written as a directed test for the top-level testbench. P and Q are frames in one tracker set, V and W are VPNs, and the tracker set is full, so that a miss evicts the other entry. ``BINV_TIMEOUT`` is set small so that the timeout can be forced.

.. list-table::
   :header-rows: 1
   :widths: 8 62 30

   * - id
     - scenario
     - pass condition
   * - C-1
     - Engine 1 holds V to P. Engine 0 misses on Q and evicts P, and engine 1 takes the back-invalidation but does not acknowledge. Engine 1 asks for V again. The timeout quarantines engine 1. While its full flush waits on ``eng_binv_ready``, engine 1's lookup of V refills P and its completion is held by ``eng_tcpl_ready``. Engine 0 misses on Q again and evicts P. Engine 1 then takes the flush, then the completion, and acknowledges the flush.
     - Engine 1 is sent a back-invalidation for V after the completion, and until it acknowledges, its checks on P are denied or P is still held by the tracker.
   * - C-2
     - Engine 1 holds V to P. A miss on Q (page W) by engine 1 evicts P, and the timeout quarantines engine 1. The flush is taken and sent. Engine 1's replayed lookup of W fills Q, with its completion still queued. Engine 0 misses on P and evicts Q, and that back-invalidation times out too. Engine 1 acknowledges the first flush and then applies the completion of W.
     - Engine 1 stays quarantined (checks denied with QUARANTINED) until it has acknowledged a second full flush.
   * - C-3
     - Engine 0's completion for V to P is held by ``eng_tcpl_ready``. Engine 1 misses on Q and evicts P.
     - The back-invalidation of V is not offered before the completion's handshake (DR-5).
   * - C-4
     - The host takes a permission away from V (or remaps it) while a walk for V has read the leaf but not yet filled the TLB. The invalidation is applied and completes, then the walk ends.
     - The walk fills nothing and the lookup replays with the new tables (DR-7).
   * - C-5
     - One tracker set, back to back: lookups that fill or set new mask bits, each followed by checks of the same set by the other engine, so that the ways are read in every cycle while writes wait.
     - The write queue never overflows, and every verdict and completion is that of the operations applied one at a time.
   * - C-6
     - V and W both map P. Engine 0 looks up W and fills P, and engine 1 looks up V, which hits and sets the alias flag. The host remaps W to Q, and the invalidation drains P. Engine 0 does not acknowledge and times out. Engine 0's lookup of V refills P, and the invalidation completes. Engine 0, before it has taken its full flush, checks P through its old translation of W.
     - The check is denied with QUARANTINED.
   * - C-7
     - Engine 0 holds W to P. The host unmaps P and invalidates by PA.
     - The invalidation drains the tracker entry of P and completes only after the drain ends. Checks on P after the completion are denied.
   * - C-8
     - One set. Lookups are offered in four consecutive cycles and checks in the next four, all hitting.
     - No request is lost, and the next uncontended check has a latency of at most 7 (DR-1).

Of these, the bench covers C-1 and C-2 in its ``refuse`` run, C-3 in ``evict``, C-4 and C-7 in ``hostinv``, C-5 and C-8 in ``queue``, and C-6 in ``alias``.

Mutations
---------

Every property was seen to fail on a model with one rule removed. Each mutation is a run of ``run.sh`` that passes only when the named property fails.

.. list-table::
   :header-rows: 1
   :widths: 8 32 30 30

   * - id
     - mutation
     - property that failed
     - scenario
   * - M-1
     - port offers a back-invalidation without waiting for earlier completions
     - inclusion
     - C-3
   * - M-2
     - a flush in the port register exempts the engine from new drains
     - inclusion
     - C-1
   * - M-3
     - the acknowledgment of an earlier flush ends a second quarantine
     - inclusion, or, depending on the search order, the second flush's acknowledgment arriving unexpected
     - C-2
   * - M-4
     - host invalidation does not mark walks in flight
     - tracker permissions
     - C-4
   * - M-5
     - checks of quarantined engines are judged as usual
     - revocation (through a translation)
     - C-6
   * - M-6
     - host invalidation by PA does not drain the tracker
     - tracker permissions
     - C-7
   * - M-7
     - checks stop only when the write queue is full (write queue of 2, 6 operations)
     - write queue overflow
     - C-5
   * - M-8
     - no forwarding from the decision directly ahead
     - stale tracker entry
     - a lookup fills P, and a check of P reaches the tracker one cycle later
   * - M-9
     - no forwarding from the decision two ahead
     - stale tracker entry
     - a lookup fills way 0, and a lookup of another frame reaches the tracker two cycles later and must fill way 1
   * - M-10
     - no rank forwarding
     - stale LRU ranks
     - two lookups that fill, one cycle apart at the tracker
   * - M-11
     - no write bypass at the compare stage
     - stale tracker entry
     - a lookup reaches the tracker three cycles after a fill, before the fill has reached its macro
   * - M-12
     - a lookup that skipped a way decides a miss anyway
     - decision differs from the reference
     - a lookup whose hint names the other way is read at the edge at which the fill of its frame goes to the macro, so it sees neither (second review, case 6)
   * - M-13
     - request queue of 4 (the plan's depth)
     - request queue overflow
     - C-8

Run times
---------

The last run of ``run.sh`` on a 15-core machine gave the figures below. Every configuration was explored to the end, and every mutation stopped within the first second of its search, except the write queue mutation, which needs six operations. The whole script, builds included, took 13 minutes.

.. list-table::
   :header-rows: 1
   :widths: 34 26 14 26

   * - run
     - configuration
     - time (s)
     - result
   * - ``protocol``
     - separate frames
     - 125
     - 22,802,525 states, no error
   * - ``protocol_alias``
     - both pages on frame 0
     - 30
     - 5,321,268 states, no error
   * - ``protocol_progress``
     - 1 lookup per engine, liveness
     - 2
     - 163,972 states, no error
   * - ``pipeline``
     - 2 ways, 3 frames, 2 engines, 4 operations
     - 62
     - 557,763 states, no error
   * - ``pipeline_queue``
     - 1 frame, 1 engine, 9 operations
     - 37
     - 405,043 states, no error
   * - 13 mutations
     - as listed above
     - 0 to 70
     - each stopped with its property

With two host changes or three lookups per engine it did not finish within five minutes (more than 48 million states), which is why those are cut.
