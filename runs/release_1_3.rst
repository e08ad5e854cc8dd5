Release run, commit 4576920 (release 1.3)
==========================================

Release 1.3 adds the fourth database, ``iommu_slice_1000_metal``: the 1.0 GHz grade with
``ENGINE_BLOCK`` made in metal only on its base (``runs/engine_block_closure.rst``,
``runs/engine_block_metal.rst``). One ``make THREADS=8 signoff SIGNOFF_FLAGS=--release`` of
commit ``4576920`` in a clean checkout, 154 minutes (9,258 s), with a CI run of the same
commit beside its first ten minutes (passed) and five further DRC draws of the changed
database in the working build beside its middle part. It built the frozen layout, the
kit-update ECO from it, the grade with spare cells and the change on the grade's base, ran
the whole sign-off of each under the release bars (every ``record`` check compared its
figures with ``runs/signoff.csv``, and nothing may stand open), the project's own checks of
each and the hand-off views of all four. Make ended with status 0.

::

    SIGNOFF PASS iommu_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iommu_slice_eco: 29 passed; not applicable: lock, antenna, rebuilt, levels, faults
    SIGNOFF PASS iommu_slice_1000: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS iommu_slice_1000_metal: 31 passed; not applicable: antenna, rebuilt, levels

``record`` passed 19 of 19 items on each of the four. The four sign-off runs took 36.5,
24.4, 21.2 and 27.7 minutes to their last check.

The lock
--------

Sign-off compares the project's locked copies with a folder of locked files that lies beside
the checkout. The clean checkout was made where no such folder lay beside it, so the first
two runs (frozen and ECO) said of ``lock`` that nothing was compared. The folder was made
visible beside the checkout while the ECO's run went on, and the grade's and the change's
runs then passed ``lock``. Two runs of ``lock`` alone in the same checkout
(``signoff run signoff/iommu_slice.toml --only lock`` and the same for
``signoff/iommu_slice_eco.toml``) passed it, 3 of 3 and 2 of 2 items. No file of the
project changed between them.

The new level
-------------

``iommu_slice_1000_metal`` passed every check that applies under the release bars, among
them those the record run of commit ``6ef8351`` did not have:

- ``faults``, 7 of 7: the seven faults listed in ``signoff/iommu_slice_1000_metal.toml`` were
  planted in the patched RTL (``tests/cases/engine_block_faults/``), and the patched bench
  failed on each (412 s).
- ``lock``, as above, and ``record``, 19 of 19 against the record run's rows.

Its figures equal the record run's rows of ``runs/signoff.csv`` at the file's precision:
setup +15.2 ps at SS (func), hold +15.9 ps at FF, 144.04 mW, 73,704 synthesized cells of the
patched RTL, 66,164 timed endpoints; ``frozen`` gave 0 cells added, removed, resized or moved
and 282 nets rerouted. Its draw of DRC windows was the record run's (101 windows, no judged
marker). The mutation draw left the same five survivors as the record run, all outside the
change's logic.

The change's own checks (``make GRADE=1000 metal-own``) passed with their failing cases: the
spare check (161 spares taken, the rest on their ties, and refused with a taken spare left
out of the list), the equivalence of the final netlist with the patched RTL (``Verdict:
EQUIVALENT``, and refused with an output inverted), the floorplan, pins and keep-out
against the grade, 16 chains of 950 to 951 flops shifting in simulation, SLVT 4.3%, no
withdrawn cell among 320,963 instances, core_clk skew 24.2 ps at SS and 23.7 ps at FF, and
``scan_en`` stable 2,608 ps before each capture edge and held 173 ps after it. Its hand-off
views were built and checked (``check_handoff: the views agree with the design``; the
delivered SDC stand alone and time as the block does).

What was rebuilt
----------------

The grade's base and the change came out byte for byte as in the working build that the
change was made on: every stage DEF and netlist of the grade, its synthesized netlist, and
the change's synthesized netlist, routed DEF, final netlist, mapping plan and list of
changed nets (27 files of the grade and six of the change compared with ``cmp``). The
change's routed DEF and final netlist are those of its record run (MD5 ``c52f92ae...`` and
``d21aca1f...``).

The build of release 1.2 is not on this machine, so the frozen layout and the ECO could not
be compared with it file by file. Their inputs are those of release 1.2, and every figure
of their rows and the grade's in ``runs/signoff.csv`` came out equal at the file's six
significant digits (17 of 17 on each). The hashes below (SHA-256, from this run) let a
later release compare byte for byte; the GDS files carry time stamps and are left out.

=============================  ====================================  ================
database                       file                                  SHA-256, first 16
=============================  ====================================  ================
iommu_slice                    build/flow/synth/iommu_slice.v        eafd9c9d3bc76663
iommu_slice                    build/flow/6_final.def                76390da46c1a04a8
iommu_slice                    build/flow/6_final.v                  427b9e34e55b2aad
iommu_slice_eco                build/eco/synth/iommu_slice.v         d0d5b44a25fa3ea7
iommu_slice_eco                build/eco/6_final.def                 d6505f24ce6614b8
iommu_slice_eco                build/eco/6_final.v                   1829f2bf0faec365
iommu_slice_1000               build/grade_1000/synth/iommu_slice.v  6db41bf8184c8727
iommu_slice_1000               build/grade_1000/6_final.def          f43756c1f637baf9
iommu_slice_1000               build/grade_1000/6_final.v            fbfdefe4037e583a
iommu_slice_1000_metal         build/change/synth/iommu_slice.v      aae1ca83c534028f
iommu_slice_1000_metal         build/grade_1000_metal/6_final.def    f66a2dc2db6d86b4
iommu_slice_1000_metal         build/grade_1000_metal/6_final.v      4da6b21f1daefede
=============================  ====================================  ================

Own checks of the other three
-----------------------------

Every own check of the frozen layout, the ECO and the grade passed with its failing case,
with the figures of release 1.2: on the frozen layout core_clk skew 24.1 / 23.6 ps (SS /
FF), ``scan_en`` 212 / 235 ps; on the ECO 30.6 / 27.3 ps over the registers and SRAMs,
``scan_en`` 232 / 235 ps, no withdrawn cell among 304,259 instances; on the grade 24.0 /
23.7 ps, SLVT 4.3%, ``scan_en`` 2,608 / 173 ps, no withdrawn cell among 320,963 instances,
the spare check with its failing case. The final netlists of all four were proved equal to
their RTL. The hand-off views of all four were built and checked.

Beside the run
--------------

CI (``.ci/run`` in a clean clone with an empty HOME) passed on commit ``4576920``. Seeds 4 to
8 of the changed database's DRC draw ran in the working build, whose change DEF equals this
run's; with the record run's draw and seeds 2 and 3 they covered 71 of the 84 windows that
hold the change's wires (``runs/engine_block_metal.rst``).

.. image:: images/grade_1000_metal.png
   :alt: The grade's routed layout with the change's cells and nets marked
   :width: 240

The picture is of the changed database of the record run, whose DEF this run rebuilt byte
for byte.
