First layout of the full RTL, through detailed placement
========================================================

This run took the first complete RTL (``WALKERS`` = 8) through synthesis,
floorplan, power grid, scan insertion and placement with ``make ci-flow place
check-floorplan``. It fixed the outline and the power grid's M9 pitch, and it is
the floorplan run that the plan asks for after the first synthesis.

Synthesis
---------

Synthesis gave 65,702 cells, 15,358 of them registers, and 32,618 um2 with the
macros (23,221 um2), so about 9,400 um2 of standard cells by Liberty area and
9,869 um2 by LEF area. That is above the plan's estimate of 48,000 instances and
well under the ceiling of 96,000. A second synthesis with the units kept apart
(66,695 cells in all) split them as follows.

=================== ======= =====================================
Unit                Cells   Note
=================== ======= =====================================
u_tracker           18,776  8 way compares, victim choice, queues
u_walker            17,285  8 walkers, walk cache, park queue
u_inval             11,938  back-invalidation queue, counters
u_tlb               7,262   compares, write queue, sweep
u_tlb hashes        4,101   8 keyed hash instances
u_frontend          4,247
u_regs              2,795
u_ring_node         231
top and reset syncs 60
=================== ======= =====================================

Floorplan
---------

The outline follows from the cell area and the 52% rule:

    core = 23,221 (macros) + 3,528 (1 um halos) + 625 (keep-out) + 9,869 / 0.52 = 46,370 um2

At a height of 1.6 times the width this is 170.208 x 272.430 um (die 173.448 x
275.670 um with a 1.62 um margin). The tier and stack figures printed by the
floorplan step are:

============================= ========== =========
Figure                        Needed     Got
============================= ========== =========
tier width (8 macros, 4 x 5)  153.76 um  170.21 um
pin channel                   5.0 um     9.112 um
north band (keep-out + halo)  26.0 um    34.53 um
middle band (LRU + halos)     35.6 um    47.76 um
south band                               22.14 um
============================= ========== =========

The keep-out is 146.828 to 171.828 um in x and 249.050 to 274.050 um in y. The
checker found the starting utilization at 52.0% of the area left by macros,
halos and keep-out, 61.4% after scan insertion and repair, pins on their sides
(304 north, 185 south, 138 west) and the keep-out free of cells and rows.

Power grid
----------

The first attempt stopped in the grid step::

    [WARNING PSM-0039] Unconnected instance u_inval.u_binvq.u_macro/VDD at location (155.288um, 139.200um).
    [ERROR PSM-0069] Check connectivity failed on VDD.

The SRAM grid joins the core grid where its M6 straps cross the M9 straps. With
M9 pairs every 21.6 um, an 8.36 um wide register file can fall between two VDD
straps, which the back-invalidation queue did at this outline. We set the M9
pitch to 9.6 um, so that a strap of each net (1.6 um wide) always overlaps any
macro at least 8 um wide. The grid then passed ``check_power_grid`` on both nets
without any repair by the grid generator.

Scan and placement
------------------

15,352 flops became scan flops (15,297 on core_clk, 55 on ring_clk) and the six
reset synchronizer flops stayed plain. Stitching gave 16 chains of 959 and 960
flops, with the ring node's flops in one chain between two lockup latches.

========================= ============ ========= ========== =============
Stage                     Setup WNS    TNS       Hold WNS   Cell area
========================= ============ ========= ========== =============
3_1 global placement      -58.9 ps     -247 ps
3_3 after stitching       -30.6 ps     -193 ps
3_4 repair and detail     +20.6 ps     0         -7.2 ps    35,099 um2 [1]_
3_4 with M2-M7 cap +12%   +0.5 ps
========================= ============ ========= ========== =============

.. [1] Cells and macros, 75.9% of the core.

Clocks are ideal at this stage, with the 33 ps setup uncertainty and the 5% and
10% derates in. Hold is repaired after the clock tree. No SLVT cell is used:
81.5% of the 74,185 cells are RVT and 18.5% LVT.

The worst core_clk paths run from ``u_tlb.u_writeq.stage_fill`` to
``u_tlb.u_writeq.stage_slot`` (three full adders and ten gates, +20.6 ps), from
``u_walker.u_slots.pointer`` to ``u_walker.u_slots.select_status`` (+23.0 ps)
and into ``u_inval.u_queue.late`` (+24.5 ps). The longest crossing path, from
``u_ring_node.packet`` to ``u_regs.reg_rdata``, has 299 ps to spare under the
1,111 ps bound.

Not checked
-----------

No clock tree, routing, extraction or sign-off timing was run. Figures that
involve the SRAMs rest on their typical-only Liberty and are estimates.
