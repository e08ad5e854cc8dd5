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
