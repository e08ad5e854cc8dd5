Machair-IOMMU slice: design plan
================================

The slice translates engine virtual addresses and checks every access that carries a pre-translated physical address, for the 16 accelerator engines of its group. Four identical slices serve the SoC's 64 engines. A translation request looks up a 2,048-entry shared TLB, walks the page tables on a miss, and records the translation in the permission tracker before the completion goes back to the engine. An access check looks up the tracker alone and returns a verdict. The tracker is inclusive of the engines' own TLBs, so every eviction from it back-invalidates the engines in the entry's access mask, and a check that misses is denied. The tracker's entry contents, its replacement policy and the inclusion rule follow "ShareMMU: Supporting Secure Address Translation Sharing among Untrusted Accelerators" (sections V-B and V-C). Invalidation timing follows "Address Translation Service for Confidential Computing" (section 7).

The ports, fields, registers and every ordering rule seen from outside are in :doc:`interface` and :doc:`registers`. This page covers the inside: the units, the pipeline, the clocks, the floorplan and the sizes derived from them.

The block is one flat level, ``iommu_slice``, in ASAP7. At about 48,000 instances and 19 macros a flat layout is quick, and a partition would add boundary budgets and a second sign-off without shortening any path.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 52 30

   * - unit (module)
     - function
     - storage
   * - front end (``iommu_frontend``)
     - port registers and skid buffers of the engine ports, issue of one lookup or check a cycle with replays first, credits for every queue behind it, completion and verdict output queues, back-invalidation port with its completion ordering
     - flops
   * - keyed hash (``iommu_hash``)
     - index function of (context, VPN) for one TLB way, keyed by that way's 64-bit key
     - keys in flops
   * - TLB (``iommu_tlb``)
     - 4 ways x 2 banks of 256 entries; a lookup reads one bank of each way; fills, hint updates and sweeps write through a fill queue into banks that lookups leave free; a fill takes a way whose slot the walk's miss found empty, else a random way
     - 8 x ``fakeram_256x128``
   * - permission tracker (``iommu_tracker``)
     - 8 ways x 256 sets, tracker request queue, read and write scheduling per way macro, write queue with bypass, AA-LRU victim choice, drains, sweeps
     - 8 x ``fakeram_256x128``, LRU ranks in 1 x ``fakeregfile_128x64``
   * - page walker (``iommu_walker``)
     - ``WALKERS`` concurrent walks (context entry, then four levels) over AXI, merge of misses to one page, 16-entry walk cache, park queue and wake-up of parked lookups
     - park queue in 1 x ``fakeregfile_64x64``, walk cache in flops
   * - invalidation engine (``iommu_inval``)
     - host invalidations, reset and rekey sweeps, back-invalidation queue, acknowledgment tracking, timeouts, quarantine and full flushes
     - back-invalidation queue in 1 x ``fakeregfile_64x64``
   * - registers (``iommu_regs``)
     - the ring register map in the core domain, counters
     - flops
   * - ring node (``iommu_ring_node``)
     - ring packets in the ring domain, register access through a handshake crossing
     - flops

Every SRAM, clock gate, synchronizer and reset synchronizer sits behind a wrapper (``iommu_sram_256x128``, ``iommu_regfile_128x64``, ``iommu_regfile_64x64``, ``iommu_clock_gate``, ``iommu_sync``, ``iommu_reset_sync``). Functional flops use synchronous reset, since no ASAP7 scan flop has an asynchronous one. Only the two-flop reset synchronizers stay out of the scan chains.

Pipeline
--------

We count edges from the request handshake, which loads the port register at edge 0. After issue the pipeline never stalls: every queue behind the front end is covered by a credit or a room signal that the front end checks before it issues, so an issued operation always has a place to go. The only queue with a variable delay is the tracker request queue.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - edge
     - lookup (hit: completion sampled at edge 10)
     - check (verdict sampled at edge 6)
   * - 0
     - port register
     - port register
   * - 1
     - issue register (one operation a cycle)
     - issue register; enters the tracker request queue
   * - 2
     - keyed hashes, index registers beside the TLB tier
     - tracker ways and LRU sample the set
   * - 3
     - TLB ways sample the row
     - per-way compare and permission select, with queue bypass
   * - 4
     - per-way tag compare in the channels
     - hit select, verdict, new entry (decision register)
   * - 5
     - way select, permission check; enters the tracker request queue
     - verdict register at the port
   * - 6
     - tracker ways and LRU sample the set
     -
   * - 7
     - per-way compare and victim score, with queue bypass
     -
   * - 8
     - hit or victim choice, new entry and ranks (decision register)
     -
   * - 9
     - tracker write queued, LRU written, completion register at the port
     -

Each tracker way is its own single-port macro, so reads and writes are scheduled per macro. A check reads all eight ways. A lookup reads every way except those that a queued write is waiting for, and always the way that its TLB entry's hint names. When no write waits, a lookup therefore reads all eight, and a stale hint costs nothing (second review, case 6). A lookup that misses without having read all eight ways is replayed.

A tracker entry is written only when it changes: a new mask bit, a fill, an alias, a drain mark or a drain end. Writes wait in a write queue and go to their macro in a cycle when no read needs it. Every operation sees every write of every operation ahead of it: at the compare stage through the write queue and, at the decision stage, by forwarding from the decisions of the two operations directly ahead. So an entry counts as updated once its operation has decided. The LRU macro is read with the ways and written three cycles later, with the same forwarding over the last three rank updates. A check or lookup that hits a valid entry makes it most recent (rank 7) and moves the ways above its old rank down by one.

The two streams reach the tracker four cycles apart, so a lookup issued in cycle n and a check issued in cycle n + 4 arrive together. Over any run of issues at one a cycle the excess of arrivals over tracker slots is at most four. The pipeline model found that five can wait at once, because a check enters the queue at its issue edge and leaves one edge later (:doc:`protocol_model`, rule P-3). The request queue has seven places: five for that, one for an issue that the registered room signal cannot see yet, and one for a slot lost to a drain end. The tracker counts operations issued and not yet through the queue and tells the front end whether one more fits (DR-1). Neither kind of request is held back for the write queue. A write that finds no place, or a spare that has held a write for 32 cycles, makes the slot read nothing for one cycle, and every way macro then takes a waiting write.

Victim choice on a tracker miss takes an invalid way first (searched from way ``ppn[2:0]``, so that fills of a cold tracker spread over the macros instead of queueing on way 0), else the non-draining way with the lowest sum of LRU rank and access-mask population (the lowest way on a tie), never a draining one. An invalid victim is filled at once. A valid one always has engines in its mask, so it is marked draining, its back-invalidation is queued, and the lookup parks until the drain ends. When every way of the set is draining the lookup parks on the set. When the back-invalidation queue has no room the lookup parks until it has.

A TLB miss parks in the park queue and waits for its walk. A walk starts when a walker is free and no walk to the same (context, VPN) is in flight; otherwise the lookup waits for that walk or for any walker. A finished walk queues its TLB fill and wakes the lookups waiting on it, which replay through the front end. Before a lookup parks it is compared with the walks that finished and the drains that ended since it read the arrays, and it replays at once if its event has already happened (DR-6). A walk that ends in a fault wakes its lookups with that status, and they complete with it without touching the tracker.

Every completion leaves the tracker's decision stage, in order, into the front end's completion queue. Lookups that are disabled, fault or miss pass through the tracker stages without reading the macros. Checks likewise produce every verdict at the decision stage, in issue order.

Drains and back-invalidations
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The back-invalidation queue holds up to 64 entries, allocated in order. Each entry keeps its payload in the macro and, in flops, the engines that still owe an acknowledgment, the time it was queued and the tracker location it drains. Entries retire in order. The entry at the retire point is the oldest, so the timeout is checked there alone. When every owed engine has acknowledged, the drain ends at once, even before the entry retires: the tracker entry is invalidated through the tracker's pipeline, and lookups parked on that set are woken.

An engine that still owes an acknowledgment at a timeout is quarantined (reason QUARANTINED for its checks), released from every acknowledgment it owes, counted, and owed a full flush. Entries queued while its flush is unsent do not wait for it, since the flush will cover them. The full flush goes out ahead of queued page entries. The front end offers a back-invalidation only after every completion held in its completion queue when it took the back-invalidation has been accepted (DR-5).

Host invalidations, resets and rekeying
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A host invalidation first holds lookups at the front end and waits until no lookup is between issue and decision. It then marks every walk in flight, invalidates the walk cache, sweeps the TLB (256 rows, all eight macros a step) and sweeps the tracker (256 sets), and finally waits until the back-invalidation queue has retired every entry queued up to the end of its sweep. Checks go on during the tracker sweep, which takes a tracker slot whenever the front end issued nothing, and the front end issues at most one check every other cycle while a sweep runs.

After a core reset the invalidation engine clears the TLB and tracker macros and writes each LRU word with the ranks 0 to 7 by way. The front end accepts nothing until the sweep ends. Every engine starts quarantined and owed a full flush.

Rekeying way w sweeps both banks of that way to invalid while lookups treat it as missing and fills avoid it, then copies the next key into way w.

Clocks and resets
-----------------

``core_clk`` at 900 MHz clocks everything but the ring node, the macros included. The ring node runs on ``ring_clk`` at 200 MHz. Its register accesses cross to the core domain by a four-phase handshake: a request level through a two-flop synchronizer, with address and data held stable, and an acknowledgment level back the same way. The crossing's timing bound is one core period. In scan shift the tester drives both clock ports from one source at 100 MHz, so there the two clocks are synchronous and every path between them, the chain crossings through the lockup latches among them, is timed on common edges with no exception (``runs/shift_clocks.rst``).

Each reset pin goes through a two-flop synchronizer in its own domain, for assertion as well as release, and a third flop delays the reset of the logic by one cycle behind the reset of the port handshake flops (second review, case 4). In scan test ``scan_mode`` selects the raw reset pin.

Clock gates (``ICGx1_ASAP7_75t_R`` with its test enable on ``scan_en``) gate register banks that load rarely: keys, walk cache entries, the park and back-invalidation queues' flop state, and the counters.

The clock trees are built after placement (``flow/cts.tcl``) of LVT buffers, with clock wires estimated on M5 and a skew bound of 40 ps. Each clock gate is first moved to the centre of the registers it clocks, since placement leaves it beside its enable logic, up to 35 um away, and the tree builder would start the gate's subtree there. The SRAMs' clock pins are taken off the net while the tree is built, since the tree builder would otherwise give the macros a tree of their own. Each SRAM clock pin then gets a buffer of its own beside it, of the nearest leaf buffer's cell and on that leaf's input net. The trunk nets are routed at double spacing.

The tree builder balances gated against free branches coarsely, and the result moves with the placement. So the tree is balanced again after it is built, branch by branch, by measured arrival. A branch is a clock gate with its whole subtree, or a leaf buffer or SRAM clock buffer with its own sinks. The branches are held in a window 10 ps wide, whose top is the 99th percentile of all sink arrivals at SS as the tree comes out. A branch outside it gets the size of its buffer (for a gate, the buffer behind it) that brings its mean arrival nearest the window's middle, from ``BUFx4`` to ``BUFx16f`` and within 48 ps of sink slew. A branch that is still early gets a delay buffer in front of it, sized the same way, and one that is still late is driven from an earlier net of its own clock domain within 10 um. This is done for the gates and then the leaves, three rounds in all, before repair, and repair leaves the delay buffers alone. The balance reads the wires from the layout tool's estimate that foretells extraction, which came within 7 ps of each leaf's routed arrival against 16 ps for the M5 values (``tools/README.rst``). For example, the walker's promised-entry gates, each with 10 registers and a buffer behind the gate, came out of the tree builder about 25 ps after the free leaves' mean. The settings are in the clock tree section of ``flow/settings.tcl``, and ``runs/clock_skew.rst`` has the runs behind this structure.

The tree's figures are measured by ``make clock-report``: the late arrival of the rising edge at every register and SRAM clock pin, from the routed design's extracted wires, one corner a run and without the OCV derates. On the layouts of the release runs of 1.0 and 1.0.1 (commits ``1fe83cd`` and ``ce921bc``, ``make signoff``), whose trees are the same, they are:

=====================  ===============  ===============  ===========
figure                 SS               FF               bound
=====================  ===============  ===============  ===========
core_clk insertion     269 to 294 ps    154 to 177 ps    400 ps
core_clk skew          24.1 ps          23.6 ps          40 ps
SRAM clock pins        274 to 285 ps    161 to 174 ps
port registers spread  8.4 ps           11.8 ps
ring_clk insertion     266 to 274 ps    155 to 160 ps    400 ps
core_clk levels        6 to 8
ring_clk levels        11 (root delay)
clock delay buffers    394
=====================  ===============  ===============  ===========

The balance was first built and measured on the placement before the present power grid, where it gave 21.7 ps at SS and 24.5 ps at FF (``runs/clock_skew.rst``). On two other placements, at densities of 0.58 and 0.66 instead of 0.62, the skew was 25.3 and 22.7 ps at SS and 22.2 and 26.3 ps at FF, where the tree without the balance gave 43.5 and 44.2 ps at SS and 29.2 and 33.1 ps at FF. Before the balance the main placement gave 45.9 ps at SS, with the promised-entry registers last (293 ps) and the walker's slot-service registers first (248 ps). At FF the gated branches come a few ps later, relative to the free ones, than at SS. We take this to be because the clock gates are RVT cells, whose delay grows less from FF to SS than that of the LVT buffers.

The ring tree, with 59 sinks, comes out some 250 ps shallower than the core tree. A chain of clock buffers at its root then brings its mean insertion to the core tree's (nine buffers on the main placement), because in shift the two clocks come from one source and every ring-to-core path missed hold there by up to 160 ps without it (``runs/shift_clocks.rst``).

The insertion bound is ten times the skew bound, since the 5% derates cost up to a tenth of the insertion delay.

Scan has 16 chains, balanced to within 5% in length and stitched after a first global placement. A chain runs through the flops of one clock gate at a time, the gates in the order of their centres and each gate's flops by location. Flops behind one gate share its subtree, so neighbours in a chain are clocked within a few ps of each other and their shift paths need few hold buffers. Ordered by location alone, 6,700 of the 7,300 shift paths that took hold buffers ran between flops of different gates, whose subtrees arrive up to 30 ps apart, and the design took 13,200 hold buffers instead of 3,800 (``runs/signoff_second.rst``). A chain that passes between the two clock domains does so through a lockup latch, and no chain ends on a synchronizer's first stage.

Floorplan
---------

The die is a rectangle 1.6 times as tall as it is wide. The ratio is the die's, since the die is what the SoC places. A landscape outline would need the 16 large macros (each 16.72 x 84 um) in one tier at least 300 um wide, or two tiers in a height of at least 176 um, and either would leave the cells far below the 52% starting utilization. The core follows from the rule of 52% of the area left by macros, halos and the keep-out:

    core = macros + halos + keep-out + cell area / 0.52

With the synthesized cell area of the RTL at its freeze (commit ``9ed4648``, 9,622.5 um2 by LEF area) this is 23,221 + 3,528 + 625 + 18,505 = 45,879 um2. The die adds the 1.62 um margin on each side, so its width w follows from (w - 3.24)(1.6 w - 3.24) = 45,879 um2, with the core on whole sites and rows: a die of 171.990 x 275.130 um (47,320 um2, ratio 1.5997) around a core of 168.750 x 271.890 um. This outline is frozen in ``flow/settings.tcl``: the floorplan step still prints the size it would derive, but keeps the frozen one, and the floorplan check fails on any other and on a die ratio more than 0.001 from 1.6. The mended RTL's netlist (9,779.9 um2) starts at 52.8% of the free area in it.

From north to south the core holds (the band heights as ``flow/macros.tcl`` places them in this die, from its log line in ``make floorplan``):

============== ======== ================================================================
region         height   contents
============== ======== ================================================================
north band     34.0 um  engine port registers, front end, output queues; the 25 x 25 um keep-out at its east end
tracker tier   84 um    8 tracker way macros in four mirrored pairs, per-way compare in the channels
middle band    47.8 um  tracker decision logic, LRU, park and back-invalidation register files at the east end, hashes, invalidation engine
TLB tier       84 um    8 TLB macros in four mirrored pairs, per-way compare in the channels
south band     22.1 um  walkers, walk cache, AXI and host invalidation registers
============== ======== ================================================================

A tier needs 133.8 um of macros and four pin channels of at least 5 um, 153.8 um in all, and has 168.75 um, so each pin channel is 8.75 um wide (DR-10). The macros of a pair are placed back to back, one in R0 and one in MY, so that their pins (all on one long edge, on M4) face the channel on either side of the pair. The outer macros sit on the core edge. Macros are placed by ``flow/macros.tcl``, found by master and instance name, on the manufacturing grid.

Pins are placed by side: the engine ports on the north edge (304 pins, clear of the keep-out's span), the AXI and host invalidation ports on the south edge (185), and the ring, scan, clock and reset ports on the west edge (138), with ``core_clk`` near mid-height. The keep-out has no rows, a placement blockage and a routing blockage on M1 to M4, so only M5 and above cross it.

Timing repair and routing
~~~~~~~~~~~~~~~~~~~~~~~~~

Setup is repaired with a 50 ps margin at placement, after the tree and on the global routes, and hold with a 20 ps margin after the tree and on the global routes, at SS and FF together. Signals route on M2 to M7 with a global routing adjustment of 0.25. These repairs read the functional constraints with the test controls free, in which the two clocks have no hold check between them, and their wires are estimates. So the routed design is extracted once more and a hold ECO follows (``flow/hold_eco.tcl``, run by the step ``eco`` of ``flow/route.tcl``). It times the extraction in sign-off's own two modes, each with its case analysis, at SS and FF in one session of four scenes, puts a hold buffer in front of every endpoint under 15 ps of hold slack in any of them, with the other cells locked, and routes only the nets it touched again. An endpoint whose setup slack in some scene is under 30 ps would be left and named in the log. None has been. Fill follows. The kit-update ECO runs the same step after its last repair.

The hold margin is set at sign-off. Every hold check at FF, in both modes, keeps 10 ps beyond the 8 ps hold uncertainty, since a hold miss in shift fails scan test on every part just as a functional one fails the part. The 10 ps covers the 4 to 6 ps by which flat timing at a chip level has been seen to read hold inside an ASAP7 block worse than the block alone. The ECO's target lies further out by the most that the flow's timer has read hold at FF better than sign-off's. Read one corner a session with each mode's constraints (``make timing-report``) on the release 1.0 layouts of both databases, that was 3.5 ps on the frozen layout and 4.2 ps on the ECO database, both on the path from the ring node's request into the core side's synchronizer in shift. Elsewhere the two timers agreed on hold within 1.2 ps, and on the critical setup paths the flow read up to 19 ps worse than sign-off (``runs/hold_modes.rst``). So the target is 10 + 4.2 ps, rounded up to 15 ps. The gap on hold is the flow's extraction, not its timer: on the same extraction the two timers agree within 0.1 ps on hold, and sign-off's extraction carries the kit's via resistances, which the flow's does not take in the same way (``make correlation``, ``runs/timer_correlation.rst``).

1.0 GHz grade
~~~~~~~~~~~~~

``iommu_slice_1000`` is a second implementation of the same RTL (with the ECO's patches) at 1.0 GHz at SS, on the updated kit, in the same die with the same pins, rows, keep-out and macro places, so that it can take the 900 MHz slice's place. It runs the flow's own scripts with ``GRADE=1000``, which selects its constraints, a settings file read after ``flow/settings.tcl``, the updated kit's Liberty and layer RC, and a build folder of its own (``doc/grade_1000.rst``). What differs, and why:

- Synthesis leaves out ``FAx1``. The kit's only full adder drives weakly and has no SLVT twin after the update, and the tracker's victim-score adders built of it missed the placed clock by 161 ps.
- SLVT is held back from synthesis and from every repair, and then spent by swaps on the paths that still miss a 50 ps margin after placement and after the tree. Offered to synthesis, it gave a placement 10 ps worse for the same share. The routed grade holds 2.3% SLVT, most of it in the tracker, the walker and the invalidation engine.
- The layout leaves the setup of paths from ``scan_en`` and ``scan_mode`` untimed, and keeps their hold. Sign-off holds both constant in each mode, and their 450 ps functional budget was binding the clock gates' enables, which the tree clocks about 175 ps before their registers.
- The netlist is larger (72,597 cells against 64,108), so it starts at 56.4% of the free area in the 900 MHz die.

Routed, its first whole sign-off read +43.4 ps of setup at SS and +14.2 ps of hold at FF, and the clock skew is 28.8 ps at SS and 33.6 ps at FF (``runs/grade_route.rst``). The release run of release 1.1 rebuilt it from a clean checkout with the same figures and signed it off (``runs/release_1_1.rst``).

Power grid
~~~~~~~~~~

Rails on M1 and M2 follow the rows. Every layer above them carries straps of its own and is joined only to the layers next to it, each crossing with a full via array:

=====  ==========  =======================================================  ==========================
layer  direction   straps (width, pitch for each net)                        joined to
=====  ==========  =======================================================  ==========================
M5     vertical    0.216 um, six pairs every two SRAMs and a channel          rails (M2), M6
                   (7.056 um), one pair centred in each macro channel
M6     horizontal  0.288 um, under each M8 strap (10.8 um)                    M5, M7 (cut pitch 0.34 by
                                                                              0.08 um)
M7     vertical    0.288 um, over each M5 pair (7.056 um)                     M6, M8
M8     horizontal  1.6 um, 10.8 um                                            M7, M9
M9     vertical    1.6 um, 9.6 um; the block's supply pins                    M8
=====  ==========  =======================================================  ==========================

Over each SRAM and register file a macro grid joins the M4 supply pins to M5 (0.216 um every 4.32 um), M6 and M7 (0.288 um every 4.32 um), and its M7 straps meet the core grid's M8 straps that cross the macro. A via stack from M5 straight to M8, or from M6 to M9, would leave M6 and M7 pads as long as the wide strap above them, over the kit's maximum width of 0.64 um, and at minimum width such stacks chain single cuts. The register files are narrower than the M9 pitch, so their grids span the whole 1 um halo, and they reach M9 sideways over the M8 straps that cross them. A macro grid cuts the core's M5 straps that cross it, so the M5 straps repeat every 7.056 um, which leaves no rail more than about 7 um from a strap beside a macro.

The drop is derived before it is measured. Sign-off takes the power of its own workload at TT (0.7 V) and adds 3 mW to each 256 x 128 macro and 1.5 mW to each smaller one. On the layout of the grid's first version that was 125.7 mW: 5.55 mW for each SRAM (7.9 mA), 6.47 mW for each register file (9.2 mA) and 17.4 mW for the standard cells (25 mA spread over the rows). The limit of 2% is 14 mV, so the worst macro, a register file, needs less than 1.5 ohm from M9 to its pins. Its feed, with the kit's resistances (per cut: V5 11.8 ohm, V6 and V7 8.2 ohm, V8 6.3 ohm; M8 about 0.34 ohm a square), for one net of ``u_inval.u_binvq`` (8.36 x 28 um):

==============================================  =========  ==================
stage                                           crossings  resistance (ohm)
==============================================  =========  ==================
M5 to M6, four V5 bars each                     21         0.14
M6 to M7, four V6 bars each                     21         0.10
M7 to M8, 84 V7 cuts each                       9          0.01
M8 sideways to the M9 strap over the file,      3          about 0.2
at most 5 um of a 1.6 um strap
M8 to M9, 196 V8 cuts each                      3          0.01
total                                                      about 0.5
==============================================  =========  ==================

At 9.2 mA that is about 4.6 mV, or 0.7%, before the macro's own M4 pins and the rails. An SRAM has four times the crossings for less current. The rows draw little current each, and their drop is set by the length of rail to the nearest M5 strap.

================================================  ==============  ==============  ===========================
grid                                              VDD drop        VSS drop        run
================================================  ==============  ==============  ===========================
first grid (M8 every 21.6 um, 0.12 um M5)         2.58%           3.93%           ``runs/signoff_first.rst``
full M5-to-M8 and M6-to-M9 stacks                 0.89%           1.04%           ``runs/signoff_second.rst``
                                                                                  (broke M6.W.2, M7.W.2, V6.S)
stacks at minimum width                           3.51%           3.26%           ``runs/signoff_second.rst``
straps on every layer, three M5 pairs a period    1.41%           1.85%           ``runs/power_grid.rst``
straps on every layer, six M5 pairs a period      1.10%           1.14%           ``runs/power_grid.rst``
================================================  ==============  ==============  ===========================

With three M5 pairs a period the worst VSS drop sat in the rows just west of ``u_inval.u_binvq``, where the file's grid had cut the strap and the rails ran 13.8 um to the next one. Doubling the M5 straps took the flow's own drop estimate (``make ir-estimate``, flat activity, which reads two to three times sign-off's figure) from 3.05% and 3.22% to 1.28% and 1.16%, and sign-off's to 1.10% and 1.14%, both worst at the pins of ``u_inval.u_binvq``, with no DRC marker beyond the stock rules.
