The ECO's frozen clock tree item: a cause of our configuration
===============================================================

Release 1.0 left ``iommu_slice_eco:frozen:clock_tree`` open as a ``tool:`` row. The item
compares the clock tree of the ECO database with that of the frozen layout (the start), and
with the 242 swapped clock gates under ``except`` it still counted 251 changes, one at each
clock buffer above a gate. The row blamed the command. It was wrong about the cause.

What the report says
--------------------

The first change in the release run's report, and again in a run of ``--only frozen`` on the
same two databases (``build/signoff/eco_frozen``)::

    clkbuf_4_0__f_core_clk (was BUFx12f_ASAP7_75t_L on clkbuf_leaf_2_core_clk.Y+u_tracker.u_write_queue.g_way[0].u_gate.u_icg.CLK
    at 147.042 235.71 MX, is BUFx12f_ASAP7_75t_L on clkbuf_leaf_2_core_clk.Y at 147.042 235.71 MX)

The buffer's master, place and orientation are the same on both sides. What differs is the
description of the net it sits on. In the start, the clock pin of an ICGx1 gate
(``...u_icg.CLK``) is listed beside ``clkbuf_leaf_2_core_clk.Y`` among the net's drivers. In
the ECO database the gate is an ICGx2 and its clock pin is a sink, as it should be.

The check writes the start's netlist from its DEF with the LEFs only
(``frozen/start.tcl``), and reads the netlists with the corners' Liberty of the
configuration. That is the updated kit's Liberty, which withdraws ICGx1. With no view of the
cell, the timer has no direction for its pins, so the gate's clock pin counts among the
drivers of its net, and every buffer above a gate reads as changed. The ECO database's
ICGx2 is in the updated Liberty and reads correctly. So the cause is the configuration: it
gave the check no view of a cell that the start holds.

Runs
----

All three runs judge the same databases (the frozen layout and the ECO database of release
1.0), with ``--only frozen``.

=====================================================  ================  ============================
Liberty of the corners                                 clock_tree        run folder
=====================================================  ================  ============================
updated kit (release 1.0 configuration)                251 changes       ``build/signoff/eco_frozen``
the kit's own (``-D libs=$PLATFORM_DIR/lib/NLDM``)     passes            ``eco_frozen_kitlibs``
updated kit, plus the withdrawn ICGx1 views alone      passes            ``eco_frozen2``
=====================================================  ================  ============================

The second run rules out the command. The buffers are unchanged, as ``make eco-changes`` had
found. Timing the ECO with the kit's own Liberty would hide a withdrawn cell from sign-off,
so the configuration keeps the updated Liberty and gains ``extra_lib`` entries with the
kit's views of the withdrawn clock gates alone. ``make kit-update`` writes these from the
kit's sequential Liberty, as libraries of their own name (``build/kit_update/start``). The
ECO database holds none of those cells, which ``make check-withdrawn`` shows on every run.

The row is gone from ``signoff/pending``. The release 1.0.1 run judges the item in the
ECO's whole sign-off.
