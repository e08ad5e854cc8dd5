Release run, commit ce921bc (release 1.0.1)
============================================

One ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` of commit ``ce921bc`` in a clean
checkout, 126 minutes, with a CI run of the same commit beside it for the first half hour.
It built the frozen layout and the kit-update ECO, ran the whole sign-off and the own
checks of each, and wrote and checked the hand-off views of both. ``runs/signoff.csv`` is
the record that run wrote. The frozen layout and the ECO database came out byte for byte
the same as those of the trial builds in ``runs/hold_modes.rst``.

Frozen layout
-------------

::

    PASS  slack        36 of 36 items passed, 1353 s
    PASS  lvs          7 of 7 items passed, 1119 s
    PASS  drc          3 of 3 items passed, 2469 s
    PASS  ir           2 of 2 items passed, 2907 s
    PASS  clocks       16 of 16 items passed, 3134 s
    SIGNOFF PASS iommu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========  ==============  ==============  ==============  ==============
mode        setup SS (ps)   setup FF (ps)   hold SS (ps)    hold FF (ps)
==========  ==============  ==============  ==============  ==============
func        +73.4           +299.9          +37.2           +14.2
shift       +349.6          +667.5          +37.2           +14.2
==========  ==============  ==============  ==============  ==============

Release 1.0 had +6.5 ps of hold in shift at FF. Static drop 1.10% on VDD and 1.14% on VSS
(7.9 mV), no DRC marker beyond the stock rules (71,298 stock markers), port register skew
8.1 ps, 127.3 mW at TT. The own checks all passed with their failing cases: clock skew
24.1 ps at SS and 23.6 ps at FF, 16 chains of 938 flops shifting in simulation, SLVT 0%,
and the timing report of each mode and corner (worst hold at FF 15.3 ps on the flow's
timer, 14.2 ps at sign-off).

ECO database
------------

The flow read setup at SS go from +25.6 ps (frozen, updated extraction) to -134.3 ps after
the swap, -24.0 ps after the first repair and +15.3 ps after the second. The new hold
stage found no endpoint under 15 ps and added nothing. ``make eco-changes`` counted 19,734
withdrawn instances swapped, 2,067 threshold swaps and one size change, 865 setup and 82
hold buffers, none removed, 123 unchanged cells moved by a few sites, and none of the
1,123 clock buffers changed::

    PASS  slack        36 of 36 items passed, 670 s
    PASS  equiv        6 of 6 items passed, 768 s
    PASS  frozen       6 of 6 items passed, 878 s
    PASS  ir           2 of 2 items passed, 2339 s
    SIGNOFF PASS iommu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

==========  ==============  ==============  ==============  ==============
mode        setup SS (ps)   setup FF (ps)   hold SS (ps)    hold FF (ps)
==========  ==============  ==============  ==============  ==============
func        +30.0           +286.9          +39.0           +15.9
shift       +257.7          +624.3          +34.0           +14.0
==========  ==============  ==============  ==============  ==============

The ``frozen`` check now reads the start with the withdrawn clock gates' own views
(``runs/eco_frozen_clock_tree.rst``) and passes all six items, the clock tree with 0
changes. Static drop 1.10% and 1.14%, 82,955 stock DRC markers and none beyond, port
register skew 11.0 ps, 128.7 mW. The ECO's own checks passed: no withdrawn instance among
304,259, the swap counts, the floorplan against the frozen DEF, the equivalence checker
against the ECO's RTL, the clock report (30.6 ps of skew at SS and 27.3 ps at FF), the
gate balance, SLVT 0%, and the 16 chains shifting in simulation (new in this release).

Hand-off
--------

``make handoff`` built and checked the views of both databases. The abstracts are 115 KB,
with M1 to M7 obstructed whole but at the 627 signal pins. Every delivered SDC (two modes,
three corners, two databases) passed the text scan and timed in a fresh session as the
slice does, within 0.001 ps, and the failing cases (a sourced helper, an input delay 50 ps
late) failed as they should. The shift tolerance between the clock pins came out at 25.8
ps ahead and 16.9 ps behind on the frozen layout, and 31.8 and 12.7 ps on the ECO
database. Every model arc lay within 3 ps of the block's own timing.
