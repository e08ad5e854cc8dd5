1.0 GHz grade: routing and the first whole sign-off
====================================================

The grade's placement and trees (``runs/grade_place.rst``, ``runs/grade_tree.rst``) went on
through detailed routing, the two-mode hold ECO and fill with the flow's own scripts, in a
build of commit ``5c88b85`` (``make GRADE=1000 THREADS=8 gds``, from the floorplan on in
about 12 minutes at 8 threads).

Two steps failed the first time, both on SLVT cells that the 900 MHz flow never placed.
Fill stopped with ``[ERROR DPL-0050] No fillers found for SLVTN``, since the filler list
named the RVT and LVT fillers only, and the GDS merge found no layout for the 48 SLVT
masters, since it read the RVT and LVT cell libraries only. The grade's settings now add the
two SLVT fillers and the merge reads the cell GDS of every flavour that the build uses (R
and L for the 900 MHz slice, as before).

.. image:: images/grade_1000_layout.png
   :alt: Routed layout of the 1.0 GHz grade without the supply grid, the 900 MHz floorplan
   :width: 240

Routed timing
-------------

The flow's figures, on its own extraction with the updated rules, one corner a session with
each mode's constraints at 1.0 ns (``make GRADE=1000 timing-report``):

=====  ======  ============  ============
mode   corner  setup (ps)    hold (ps)
=====  ======  ============  ============
func   SS            +39.5         +36.6
func   FF           +249.6         +15.4
shift  SS           +150.6         +36.6
shift  FF           +504.8         +15.4
=====  ======  ============  ============

The global routes had read +50.3 ps after repair. Detailed routing left no violation and
no antenna fault, and the hold ECO buffered 5 endpoints under 15 ps, all worst in shift at
FF (from 6.4 ps at ``u_tlb.read_index[9]``). The worst setup path is the walker's AXI read
pointer (``u_walker.ar_pointer[0]``).

Clock tree and thresholds
-------------------------

``make GRADE=1000 clock-report``: ``core_clk`` sinks from 284.3 to 313.2 ps at SS (28.8 ps
of skew) and from 157.8 to 191.4 ps at FF (33.6 ps), within the plan's 40 ps; ``ring_clk``
4.5 and 2.8 ps. The routed database holds 2,098 SLVT cells of 92,348 (2.3%,
``scripts/check_vt.py --units``): 2.6% of the tracker, 2.4% of the walker, 2.8% of the
invalidation engine, 1.8% of the TLB. The global-route repair had given back to LVT some of
what the swaps after the tree spent (4.3% then).

First whole sign-off
--------------------

``signoff run signoff/iommu_slice_1000.toml`` on that build (62 minutes at ``-j 8``, in a
worktree without the lock folder, so ``lock`` read nothing)::

    PASS  equiv        6 of 6 items passed, 338 s
    PASS  slack        36 of 36 items passed, 1193 s
    PASS  ir           2 of 2 items passed, 2440 s
    PASS  drc          3 of 3 items passed, 3464 s
    PASS  clocks       16 of 16 items passed, 3672 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for iommu_slice_1000: run once with --record, and commit it
    SIGNOFF FAIL iommu_slice_1000 (not signed off): 27 passed; failed: record; not applicable: lock, frozen, antenna, rebuilt, levels, faults

==========  ==============  ==============  ==============  ==============
mode        setup SS (ps)   setup FF (ps)   hold SS (ps)    hold FF (ps)
==========  ==============  ==============  ==============  ==============
func        +43.4           +249.2          +36.9           +15.0
shift       +151.2          +502.9          +36.9           +14.2
==========  ==============  ==============  ==============  ==============

Every check of the grade's limits passed: setup at 1.0 GHz with 43.4 ps to spare (the
walker's AXI read pointer from ``axi_arready``), hold at FF 14.2 ps (the ring request into
the core synchronizer, in shift), static drop 1.22% on VDD and 1.26% on VSS, no DRC marker
beyond the stock rules, port register skew 13.2 ps, 142.2 mW at TT (SRAMs 120.2 mW), and
the bench, equivalence, mutants and coverage on the ECO's RTL. The one failure is the
``record`` check, which wants a row of the grade in ``runs/signoff.csv``: that comes from a
run with ``--record``, which belongs to the clean-checkout run of ``make signoff`` that is
still to be wired for the grade. The flow's timer had read setup 3.9 ps worse and hold at
FF 1.2 ps better than sign-off (39.5 and 15.4 ps), within the correlation of
``runs/hold_modes.rst``.

Own checks, first try
---------------------

``make -k GRADE=1000 signoff-own`` on the same build. The clock report (above), the SLVT
share (2.3%) and the timing report of each mode and corner passed with their failing cases.
Three did not serve the grade:

- ``check-routed`` failed ``starting utilization 56.4%, target 52%``. The 52% rule derived
  the 900 MHz die, which the grade keeps, so for the grade the check now holds the routed
  DEF to the 900 MHz slice's routed DEF instead, as the grade's placed check already did.
  It then passed: outline, macros, keep-out, pin sides, 16 chains of 938 flops, layers,
  and ``die, 19 macros, 3143 rows, 5 blockages and 627 pins as frozen``.
- ``scan-shift`` could not compile the netlist: the kit models only its RVT cells, and the
  simulation copy mapped LVT cells to their RVT twins but not the grade's SLVT scan flops
  (``SDFHx2_ASAP7_75t_SL``). It now maps SLVT cells the same way, and on the grade's
  netlist all 16 chains of 938 flops shift (``SCAN SHIFT PASS``), and the broken-chain case
  fails as it should. The 900 MHz netlist, which has no SLVT cell, gives the same copy.
- ``xcheck`` ran on the frozen RTL, not the ECO's RTL that the grade is built from. With
  ``GRADE`` it now reads the ECO's design description, and on that RTL it passes
  (``XCHECK PASS``) and fails without a reset, as it should.

After these changes one ``make -k GRADE=1000 signoff-own`` on the same build passed every
check and its failing case (four-state reset, routed floorplan, SLVT share, clock report,
scan shift of the 16 chains, timing report with every chain crossing).
