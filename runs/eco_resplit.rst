ECO closed: splits built again on their own timing
==================================================

The kit-update ECO of the mended RTL's layout missed setup at SS by 94.9 ps (commit
``63e77c3``, ``runs/relayout.rst``), and the hand-off checks of the grade's views failed by
0.1 ps. This record gives the cause of each, the change, and the whole run of commit
``9eacfb4`` that signed off all four databases.

The worst path after the swaps
------------------------------

On a build of commit ``98d59da``, ``make eco`` gave the same stages as before
(worst setup at SS on the updated extraction): 0_frozen +40.5 ps, 1_swap -179.1, 2_repair
-117.8, 3_repair -104.6. The worst path after the swaps, from ``build/eco/logs/1_swap_spef.log``::

    u_walker.u_cache.valid[9]  -> OR2, INV, AND3, OR4, OR5, OR2, OR4, OA211, BUF
      eco_split_13530 OR3x1      53.4     _095390_ OA211x2   42.5     _095391_ OA21x2  22.6
      eco_split_13635 OA31x2     32.1     _095509_ OA31x2    32.6
      eco_split_13636 OA31x2     32.2     _095510_ OA31x2    33.9
      ... four more such pairs ...
      eco_split_23867 AND3x1     37.1     _113948_ AO211x2   30.3
      eco_split_24208 AND3x1     30.6     _115084_ AO21x1    21.3
    -> u_walker.g_walker[1].u_walk.address[30]/D                  slack -179.1 ps

Six ``OA331`` cells in a chain had each been split into two ``OA31x2``, with the chained term
on the inner cell: two more stages at every link. None of them had been flagged critical,
since on the frozen layout they had more than 50 ps of slack; only 7 of the 19,470 AND-OR and
OR-AND instances had less (a probe of the frozen database under the updated extraction: 822
under 100 ps, 5,248 under 150 ps, 9,739 under 200 ps). The frozen slack does not tell how many
splits a path will take.

Two trials
----------

- Two inverting levels. The split was allowed a NAND (AND-OR) or NOR (OR-AND) output whose
  inputs are inverting cells over groups of terms, and a critical cell took the split with the
  fewest stages. After the swaps: -347.6 ps, from ``u_tracker.c_forward_rank`` through
  ``NOR3x1`` output cells that now drove the old loads (121 ps on one of them); -97.2 ps after
  the repairs. Dropped.
- A second pass. Once every cell is split, each split whose worst input pin has under 60 ps of
  setup slack on the unrouted splits (the frozen wires' extraction, the new nets without wires)
  is built again as critical, its terms ordered by the slack then read at their pins, so that
  the late term reaches the output cell. 2,664 splits were built again; the worst slack in that
  session went from -166.9 to -41.7 ps (``report_worst_slack`` before and after the pass). Its
  first run cached the plans by the terms' sizes alone, and a cell whose terms were put in a
  new order of the same sizes took another cell's wiring: sign-off's ``equiv`` failed on 6,018
  registers' next states. The plans are now cached by the terms themselves, and ``make
  eco-equivalence`` then proved the ECO netlist equal to the ECO's RTL.

The second pass is in commit ``77deb9d``. Stages, worst setup and hold at SS on the updated
extraction, identical in the working build and the whole run::

    eco: 0_frozen, updated extraction, worst setup 40.5 ps and hold 40.9 ps at ss
    eco: 1_swap, updated extraction, worst setup -53.1 ps and hold 27.9 ps at ss
    eco: 2_repair, updated extraction, worst setup 5.1 ps and hold 45.7 ps at ss
    eco: 3_repair, updated extraction, worst setup 9.6 ps and hold 45.7 ps at ss
    eco: ECO database, updated extraction, worst setup 9.6 ps and hold 45.7 ps at ss

The swaps now add 25,259 cells (25,014 before) and keep 14,871 output cells in the old cell's
place (15,765 before). ``make eco-changes``: 19,712 withdrawn instances swapped (242 clock
gates, 19,470 AND-OR and OR-AND), 119 threshold swaps, 25,259 second cells of splits and 58 hold
buffers added, 4,557 swapped cells moved.

The hand-off check
------------------

``make handoff`` failed on the ECO's views (``axi_araddr[38]`` late at SS 470.4 ps in the model
and 473.4 ps in the slice, 3.01 ps against 3 ps) and ``make GRADE=1000 handoff`` on the grade's
(``eng_tcpl_data[15]`` early, 522.1 against 525.3 ps). Every clock-to-output difference had the
model below the slice. The model gives each output pin its own capacitance (0.26 to 0.84 fF,
the port's net inside the slice), and its load index counts it: the timer's ``report_dcalc`` on
a top holding the grade's SS model reads ``eng_tcpl_data[15]``'s tables at 4.84 fF for a
``set_load`` of 4. The check read them at 4.0. Read at the load plus the pin's capacitance
(commit ``82add40``), the largest differences, model minus slice, were +1.05 ps (frozen), +1.06
ps (ECO) and +0.81 ps (grade), all late at SS, and the tolerance went from 3 to 2 ps. ``make
handoff-check-fails`` still catches every bad view.

The whole run
-------------

``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` of commit ``9eacfb4`` in a clean checkout
gave::

    SIGNOFF PASS iommu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iommu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iommu_slice_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iommu_slice_1000_block: 30 passed; not applicable: antenna, rebuilt, levels, record

=====================  ==========  =========  =========  ========  ==========  ==========
database               setup (ps)  hold (ps)  synth      placed    power (mW)  IR drop
=====================  ==========  =========  =========  ========  ==========  ==========
frozen                 +56.0       +12.9      64,782     82,089    126.5       1.43%
ECO                    +16.8       +9.7       72,404     107,406   127.7       1.43%
1.0 GHz grade          +46.0       +13.1      73,069     90,146    142.3       1.59%
grade with             +48.6       +15.0      73,914     93,166    143.0       1.59%
``ENGINE_BLOCK``
=====================  ==========  =========  =========  ========  ==========  ==========

The frozen layout, the grade and the grade with ``ENGINE_BLOCK`` repeat the figures of commit
``63e77c3``: their inputs did not change. The ECO's record rows changed in setup (-94.9 to
+16.8 ps), hold (+9.6 to +9.7 ps), power, cell area (14,521.7 to 14,645.5 um2) and wire length
(991,618 to 995,664 um). The run took 101 minutes at 8 threads.

Every check of the project's own in the run passed: ``make signoff-own``, ``make eco-own`` (the
equivalence checker proved the ECO netlist equal to the ECO's RTL; no withdrawn cell among
298,845 instances), the hand-off views of all four databases with their checks (largest
clock-to-output differences, model minus slice, at SS: +1.05 ps frozen, +1.06 ps ECO, +0.81 ps
grade, +0.70 ps grade with ``ENGINE_BLOCK``), and the SDC checks with their failing cases. The
shift tolerances between the clock pins came out lower than the integration notes had said:
``core_clk`` may lead ``ring_clk`` by 28.9 ps and trail it by 11.6 ps on the frozen layout
(25.8 and 16.9 ps before), 36.5 and 10.8 ps on the ECO, 19.3 and 11.7 ps on the grade and 18.0
and 18.3 ps on the grade with ``ENGINE_BLOCK``; the notes now give these.

Sign-off reports, excerpts::

    iommu_slice_eco  slack: setup_slack_func_SS +16.8 ps, hold_slack_shift_FF +9.7 ps
    iommu_slice_eco  ir:    drop/VDD 1.0941 %, drop/VSS 1.4314 % (at most 2)
    iommu_slice_eco  equiv: 15321 of 15321 registers' next states proved equal to the synthesised netlist
    iommu_slice_eco  rtl:   15281 of 15321 registers' next states proved equal to the RTL
    iommu_slice_eco  drc:   0 judged markers; the deck ran on 101 of the die's 504 windows

Further DRC draws of the ECO
----------------------------

The ECO changes the most wiring of the four, so sign-off's DRC ran on two more draws of its
windows on the whole run's build: ``signoff run signoff/iommu_slice_eco.toml -D flow=build/flow
-D eco_rtl=build/eco -D kit=build/kit_update -D eco=build/eco --only drc --seed N`` for N = 2 and
3, each into a folder of its own. Both passed with no judged marker (576 and 582 s). With the
whole run's draw, ``scripts/drc_coverage.py`` counts 197 distinct windows of the die's 504
(39.1%): 101, then 51 and 45 new ones.

The routed ECO of the whole run, without the supply grid (``make runs/images/eco_layout.png``):

.. image:: images/eco_layout.png
   :alt: Routed layout of the kit-update ECO without the supply grid
   :width: 240
