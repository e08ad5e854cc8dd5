Release run, commit 1fe83cd
===========================

One ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` of commit ``1fe83cd`` in a clean
checkout. It synthesized the RTL, built the layout to GDS, ran the whole sign-off of
``signoff/iommu_slice.toml`` and the project's own checks, built the kit-update ECO from the
routed database and ran the whole sign-off of ``signoff/iommu_slice_eco.toml`` and the ECO's
own checks, and wrote the hand-off views of both databases. ``runs/signoff.csv`` is the
record that run wrote.

Frozen layout
-------------

::

    PASS  lock         2 of 2 items passed
    PASS  crossings    7 of 7 items passed
    PASS  equiv        6 of 6 items passed
    PASS  lvs          7 of 7 items passed
    PASS  slack        36 of 36 items passed
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    PASS  clocks       16 of 16 items passed
    SIGNOFF PASS iommu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========  ==============  ==============  ==============  ==============
mode        setup SS (ps)   setup FF (ps)   hold SS (ps)    hold FF (ps)
==========  ==============  ==============  ==============  ==============
func        +73.6           +299.9          +37.3           +11.5
shift       +349.0          +667.5          +37.3           +6.5
==========  ==============  ==============  ==============  ==============

The worst hold is the shift path from the ring node's request into the core side's
synchronizer, a path that the synchronous shift clocks time and the balanced ring tree
lets pass. Static drop 1.10% on VDD and 1.14% on VSS (7.9 mV), no DRC marker beyond the
stock rules (71,235 stock markers), port register skew 8.0 ps, 127.3 mW at TT.

The project's own checks all passed, each with its failing case: the four-state reset
check, the routed floorplan, pin, keep-out, layer and chain checks (16 chains of 938
flops), SLVT share 0%, clock skew 24.1 ps at SS and 23.6 ps at FF, the scan shift through
every chain of the final netlist (``SCAN SHIFT PASS``) and the timing report of each mode
and corner with every chain crossing.

ECO database
------------

``make eco`` swapped all 19,734 withdrawn instances of the frozen layout (19,492 AND-OR and
OR-AND cells of more than four inputs, split into 25,322 more cells, and 242 ``ICGx1``
taken to ``ICGx2``) and repaired it under the updated extraction in two rounds. The flow
read setup at SS go from +25.7 ps (frozen, updated extraction) to -135.9 ps after the
swap, -23.3 ps after the first round and +19.9 ps after the second. ``make eco-changes``
counted 2,131 cells resized (2,130 of them RVT to LVT), 876 setup and 88 hold buffers
added, none removed, 126 unchanged cells moved by a few sites beside new ones, and none of
the 1,123 clock buffers changed::

    PASS  slack        36 of 36 items passed
    PASS  equiv        6 of 6 items passed
    OPEN  frozen       5 of 6 items passed
            fail clock_tree: 251 changes: clkbuf_4_0__f_core_clk (was BUFx12f_ASAP7_75t_L on clkbuf_leaf_2_core_clk.Y+u_tracker.u_write_queue.g_way[0].u_gate.u_icg.CLK at 147.042 235.71 MX, is BUFx12f_ASAP7_75t_L on clkbuf_leaf_2_core_clk.Y at 147.042 235.71 MX), ...
            note: clock_tree: frozen.except allows 242 changes
    PASS  drc          3 of 3 items passed
    PASS  ir           2 of 2 items passed
    SIGNOFF OPEN iommu_slice_eco (not signed off): 28 passed; open: frozen; not applicable: antenna, rebuilt, levels, faults, record

==========  ==============  ==============  ==============  ==============
mode        setup SS (ps)   setup FF (ps)   hold SS (ps)    hold FF (ps)
==========  ==============  ==============  ==============  ==============
func        +29.1           +286.2          +38.7           +15.8
shift       +261.8          +626.2          +33.5           +2.8
==========  ==============  ==============  ==============  ==============

The ECO's own checks passed: no withdrawn instance among 304,202, the swap counts, the
floorplan against the frozen DEF (die, 19 macros, 3,143 rows, 5 blockages, 627 pins and
the 16 chains), the equivalence checker against the ECO's RTL, and the clock report (30.9
ps of skew at SS and 27.8 ps at FF; the gated registers' mean 3.0 ps before the free
ones' at FF). The ``frozen`` item is listed in ``signoff/pending`` as a fault of the
command: the buffers it names keep master, place and orientation, and the change it sees
is the swapped gates' clock pins leaving the sink list, which ``except`` already allows.

Hand-off
--------

The hand-off check stopped in the release run, in both databases, on ``core_rst_n``: its
worst path under the path delay bound now ends on a gate input with no clock, and the port
timing script asked that path for its clock's period. Commit ``ad5e936`` records no arc
for such a path (the check lists the resets as not compared anyway). ``make handoff`` on
the release run's databases then built every view and passed the check: the LEF's 629
pins within 0.0 nm of the DEF, and every model arc within 1.8 ps of the block's own timing
at SS, TT and FF (tolerance 3 ps) for both databases.
