Release run, commit dee6e37 (release 1.1)
==========================================

Release 1.1 adds the 1.0 GHz grade, ``iommu_slice_1000``, to the two databases of release
1.0.1. ``make signoff`` now builds and judges all three: the frozen layout, the kit-update
ECO from it, and the grade, each with its whole sign-off, its own checks and its hand-off
views.

First run: commit ``adb265d`` (failed on the grade's sign-off run)
------------------------------------------------------------------

One ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` of commit ``adb265d`` in a clean
checkout, 149 minutes, beside a CI run and the correlation study (``runs/timer_correlation.rst``)
for parts of it.

- Frozen layout: ``SIGNOFF PASS iommu_slice: 28 passed`` (3,548 s), every own check passed
  with its failing case.
- ECO database: ``SIGNOFF PASS iommu_slice_eco: 29 passed`` (2,426 s), every own check
  passed.
- Both databases came out byte for byte as in release 1.0.1 (the final DEF of each), and the
  rows that ``--record`` wrote for them in ``runs/signoff.csv`` were the same as release
  1.0.1's, figure for figure.
- Hand-off views of both databases built and checked.
- The grade was built to GDS, and its own checks and hand-off views all passed, but its
  whole sign-off stopped at once on every check with ``error run: design: there is no file
  build/grade_1000/design.json``: ``SIGNOFF FAIL iommu_slice_1000 (not signed off): 1
  passed``. The grade's sign-off run did not depend on its design description, which the
  trial builds had written by hand (``make GRADE=1000 design``). Commit ``dee6e37`` makes it
  a prerequisite, and the release run was made again from a clean checkout.

Second run: commit dee6e37
--------------------------

One ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` of commit ``dee6e37`` in a clean
checkout, 163 minutes, beside the correlation study for its first half hour. It built the frozen
layout, the kit-update ECO and the 1.0 GHz grade, ran the whole sign-off and the own checks
of each, and wrote and checked the hand-off views of all three. ``runs/signoff.csv`` is the
record that run wrote: the rows of the frozen layout and the ECO are those of release 1.0.1
figure for figure, and the grade's 17 rows are new. Every stage's DEF and the routed
netlist of all three databases, and the synthesized netlists of the frozen layout and the
grade, came out byte for byte as in the builds that ``runs/release_1_0_1.rst`` and
``runs/grade_route.rst`` record.

::

    SIGNOFF PASS iommu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iommu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iommu_slice_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The frozen layout's sign-off took 3,022 s, the ECO's 1,910 s and the grade's 2,200 s. The
first two gave the figures of release 1.0.1 (``runs/release_1_0_1.rst``): setup +73.4 and
+30.0 ps at SS, hold +14.2 and +14.0 ps at FF, and every own check passed with its failing
case, as did their hand-off views.

1.0 GHz grade
~~~~~~~~~~~~~

The grade's sign-off, in the order its checks ended::

    PASS  slack        36 of 36 items passed, 629 s
    PASS  corners      17 of 17 items passed, 639 s
    PASS  lvs          7 of 7 items passed, 764 s
    PASS  power        4 of 4 items passed, 1306 s
    PASS  drc          3 of 3 items passed, 1532 s
    PASS  mutants      2 of 2 items passed, 1603 s
    PASS  ir           2 of 2 items passed, 1641 s
    PASS  clocks       16 of 16 items passed, 2199 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iommu_slice_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========  ==============  ==============  ==============  ==============
mode        setup SS (ps)   setup FF (ps)   hold SS (ps)    hold FF (ps)
==========  ==============  ==============  ==============  ==============
func        +43.4           +249.2          +36.9           +15.0
shift       +151.2          +502.9          +36.9           +14.2
==========  ==============  ==============  ==============  ==============

The worst setup is the walker's AXI read pointer from ``axi_arready``, and the worst hold at
FF the ring request into the core synchronizer in shift, 4.2 ps over the margin of 10 ps.
Static drop 1.22% on VDD and 1.26% on VSS, no DRC marker beyond the stock rules (69,836
stock markers), port register skew 13.2 ps against 50 ps, 142.2 mW at TT (SRAMs 120.2 mW),
72,578 cells after synthesis and 92,348 placed, the bench at 1,000 operations per 1,000
cycles with a hit in 10 cycles and a verdict in 6, 27 of 30 mutants caught (18 of 20 in
control), 99.5% of lines and 98.7% of branches.

Its own checks (``make GRADE=1000 signoff-own``) all passed with their failing cases: the
four-state reset check on the ECO's RTL; the routed floorplan with die, 19 macros, 3,143
rows, 5 blockages and 627 pins as in the 900 MHz slice, the keep-out, pin sides, 16 chains
of 938 flops and the layers; SLVT 2.3% of 92,348 cells (2.6% of the tracker, 2.4% of the
walker, 2.8% of the invalidation engine, 1.8% of the TLB); the clock report, 28.8 ps of
skew at SS and 33.6 ps at FF, insertion 313.2 and 191.4 ps; the 16 chains shifting in
simulation; the timing of each mode and corner with every chain crossing; and no withdrawn
cell among 329,443 instances.

``make GRADE=1000 handoff`` built and checked its views as for the other two databases:
every model arc within 1.9 ps of the block's own timing, every delivered SDC timing as the
slice does within 0.001 ps in a fresh session, and a shift tolerance between the clock pins
of 17.1 ps ahead and 13.5 ps behind (``doc/integration.rst``, The 1.0 GHz grade).

.. image:: images/grade_1000_layout.png
   :alt: Routed layout of the 1.0 GHz grade without the supply grid
   :width: 240

The picture is of the routed grade of ``runs/grade_route.rst``, whose DEF this run rebuilt
byte for byte.
