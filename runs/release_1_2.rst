Release run, commit 6e0aa81 (release 1.2)
==========================================

Release 1.2 puts spare cells into the 1.0 GHz grade's base (``runs/grade_spares.rst``) and
judges all three databases under sign-off's release bars for the first time. One ``make
THREADS=8 signoff SIGNOFF_FLAGS=--release`` of commit ``6e0aa81`` in a clean checkout,
192 minutes, beside a CI run of the same commit (20.0 minutes, passed), the grade's
correlation study and hand-off views in the working build, and two further DRC draws on the
grade for parts of it. It built the frozen layout, the kit-update ECO from it and the grade
with spare cells, ran the whole sign-off of each with ``--release`` (every ``record`` check
compared its figures with ``runs/signoff.csv``, and nothing may stand open), the project's
own checks of each and the hand-off views of all three.

::

    SIGNOFF PASS iommu_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iommu_slice_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
    SIGNOFF PASS iommu_slice_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

``record`` passed 19 of 19 items on each of the three. The frozen
layout's sign-off took 3,513 s to its last check, the ECO's 2,354 s and the grade's
1,994 s.

What was rebuilt
----------------

Every stage's DEF and the routed netlists of the frozen layout and the ECO came out byte for
byte as in release 1.1 (and so as in release 1.0.1), and every stage's DEF, the synthesized
and the routed netlist of the grade as in its record run's build (``runs/grade_spares.rst``,
build 2). The GDS files differ from the working build's only in their time stamps.

Own checks and views
--------------------

Every own check passed with its failing case on all three databases, among them the new ones:

- ``final-equivalence``: the delivered final netlist of the frozen layout and of the grade
  proved equal to their RTL (``Verdict: EQUIVALENT``), and refused with one output buffer made
  an inverter; the ECO's final netlist by ``eco-equivalence`` as before.
- ``scan-enable`` and ``eco-scan-enable``: ``scan_en`` stable 212 ps before each capture
  edge and held 235 ps after it on the frozen layout, 232 and 235 ps on the ECO,
  2,608 and 173 ps on the grade, each refused on constraints that cut ``scan_en``.
- ``check-spares`` on the grade: 1,404 spare cells in 90 islands, 1.49% of 94,489 placed cells, the farthest logic cell 25.6 um from an island, and refused with the south-west island
  taken out.

The hand-off views of all three databases were built and checked (``make handoff``, ``make
GRADE=1000 handoff``).

The grade's figures under the release bars are those of its record run: setup +15.3 ps at
SS (func) and +135.8 ps (shift), hold +15.9 ps at FF in both modes, static drop 1.22% on
VDD and 1.26% on VSS, 144.1 mW at TT, port register skew 10.9 ps, no DRC marker beyond the
stock rules on its draw of 101 windows, and all 47,948 compare points of ``rtl`` proved.
The grade's own checks (``make GRADE=1000 signoff-own``) gave the clock report at 24.0 ps of
core_clk skew at SS and 23.7 ps at FF, 16 chains of 950 to 951 flops shifting, SLVT 4.3%
(5.8% of the tracker), no withdrawn cell among 320,963 instances, and the timing of every
mode and corner with each chain crossing; all these figures are the grade's.

The frozen layout's ``rtl`` check again left 21 of 47,948 compare points to random cycles,
with a note, which the release bars accept; ``final-equivalence`` proves that netlist
whole.

.. image:: images/grade_1000_spares.png
   :alt: The grade's routed layout without wires, spare islands shaded
   :width: 240

The picture is of the grade with spare cells of ``runs/grade_spares.rst``, whose DEF this
run rebuilt byte for byte.
