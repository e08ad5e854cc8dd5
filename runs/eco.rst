Kit-update ECO on the frozen layout
===================================

The first runs applied the kit update (``doc/eco.rst``) to the frozen routed layout built at commit ``3ad5d4d``, before the power grid and clock tree of the release were in, with ``make kit-update eco`` at 4 threads. The seven runs of the ECO stage (three extractions, the swap, two repair rounds and the final step) took about 8 minutes in all. The figures before the ECO are those of the frozen layout under the updated extraction (``runs/eco_precheck.rst``).

Swaps, resizes and additions
----------------------------

``make eco-changes`` compares the frozen DEF with the ECO's. Every one of the 19,734 withdrawn instances was swapped, and none is left (``make check-withdrawn``). Drive strengths are left out below, since repair resized some of the new cells.

=========  =========  =============================  ===========
withdrawn  instances  replaced by                    added cells
=========  =========  =============================  ===========
AO32       7,773      AND3 + AO21                    7,773
AO32       5          AND2 + AO31 (critical)         5
AO221      3,796      AO21 + AO21                    3,796
AO221      3          AO22 + OR2 (critical)          3
OA332      3,595      OR3 + OR3 + OA211              7,190
OA332      3          OR3 + OA31 + OA21 (critical)   6
AO332      2,226      AND3 + AND3 + AO211            4,452
AO332      1          AND3 + AO31 + AO21 (critical)  2
OA331      1,109      OA31 + OA31                    1,109
OA331      2          OR3 + OR3 + AND3 (critical)    4
AO33       314        AND3 + AO31                    314
OA33       252        OR3 + OA31                     252
AO331      194        AO31 + AO31                    194
OA222      132        OA22 + OA21                    132
AO222      84         AO22 + AO21                    84
AOI221     3          AO21 + AOI21                   3
ICGx1      242        ICGx2                          0
all        19,734                                    25,319
=========  =========  =============================  ===========

The rows marked critical are 14 of the 21 cells on paths with less than 50 ps of setup slack, where the split had to leave the tree of least area to keep the most critical term on the output cell. Of the output cells, 15,388 fit the old cell's sites and stay there.

The two repair rounds resized 392 cells of the frozen layout, all from RVT to LVT of the same size, and added 69 hold buffers. No cell was removed. Of the frozen cells, 4,008 swapped cells moved (output cells wider than the old cell, and the clock gates, since ``ICGx2`` is one site wider than ``ICGx1``), 98 of the resized cells moved by one to three sites, and 12 unchanged cells moved by one to three sites beside hold buffers that repair put in. The swap touched 76,342 nets, whose wires were taken off and routed again; the two repair rounds touched 1,631 and 648.

Before and after
----------------

Sign-off figures come from ``signoff run signoff/iommu_slice_eco.toml --only slack,electrical,clocks,routing,frozen,lvs,placement,equiv -j 4 --out build/signoff/eco_post`` (and later subsets for ``frozen``, ``rtl`` and ``structure``), and for the frozen layout from ``make eco-slack-frozen``. Clock figures are from ``make eco-clock-report`` and ``make eco-gate-balance`` (late arrival without derates, each database on its own extraction with the updated rules), and the drop from ``make ir-estimate`` and ``make eco-ir-estimate``.

============================================  ========================  ========================
figure                                        frozen                    ECO
============================================  ========================  ========================
setup WNS, func, SS / TT / FF                 +45.2 / +216.5 / +297.3   +17.0 / +196.4 / +279.1
setup WNS, shift, SS / TT / FF                +256.8 / +531.9 / +670.9  +236.4 / +513.0 / +659.3
setup TNS, both modes                         0                         0
worst hold, SS / TT / FF (both modes)         +35.4 / +21.3 / +14.7     +36.4 / +23.9 / +15.0
flow's own estimate, setup SS / hold FF       +37.9 / +17.6 ps          +3.9 / +15.1 ps
static drop estimate, VDD / VSS               4.11% / 4.41%             4.12% / 4.99%
router violations with the fillers in         0                         0
sign-off routing                              passed (9b33794)          passed, 5 of 5
design area with macros (report_design_area)  35,548 um2                37,633 um2 (+5.9%)
standard-cell area (sign-off)                 12,115 um2 (9b33794)      14,200 um2 (+17.2%)
standard cells without taps and fill          78,962                    104,350
SLVT / LVT share                              0% / 22.4%                0% / 21.8%
core_clk skew, SS / FF                        45.3 / 35.2 ps            40.3 / 35.2 ps
core_clk skew, sign-off                       (not in a run record)     39.5 ps
core_clk insertion, SS                        257.6 to 302.9 ps         257.8 to 298.1 ps
core_clk insertion, FF                        149.3 to 184.5 ps         146.3 to 181.5 ps
gated minus free registers' mean, SS/FF       +7.5 / +2.1 ps            +0.9 / -0.8 ps
============================================  ========================  ========================

Times are in ps. The static drop estimates use a flat activity of 0.2 and run above sign-off's figure (3.51% and 3.26% on the frozen layout in its whole run), so they only compare the two layouts. The VSS estimate rose by 0.6 points with the 25,000 added cells.

The worst functional setup path at SS is no longer the check port's but the tracker write queue's hit search, from the request queue's count to ``spare_hit[11]``. It passes through six split cells, whose extra stages it pays for::

    Startpoint: u_tracker.u_queue.count[2]$_SDFF_PP0_
    Endpoint: u_tracker.u_write_queue.spare_hit[11]$_DFF_P_
      0.0374    0.5748 v eco_split_2218/Y (OR3x1_ASAP7_75t_L)
      0.0447    0.6195 v _079362_/Y (OA211x2_ASAP7_75t_L)
      ...
      0.0325    1.2171 ^ eco_split_24918/Y (AND3x1_ASAP7_75t_L)
      0.0194    1.2365 ^ _114820_/Y (AO21x1_ASAP7_75t_L)
                1.2939   data arrival time
                0.0170   slack (MET)

Repair on the swapped layout took setup at SS from -197.6 ps (in the walker's address adders, which chain AND-OR cells) to -8.0 ps in the first round and to +3.9 ps in the second, both on the flow's own extraction. It aimed 10 ps past zero and stopped short, since further steps gained less than their area.

Sign-off's ``clocks`` check passed all 16 items on the ECO database: ``core_clk`` skew 39.5 ps by its own measure, mean arrival 271.4 ps at SS, port register skew 18.2 ps against 55.6 ps (19.9 ps on the frozen layout in its whole run), and clock pin slew at most 30.8 ps at TT. Its ``frozen`` figures count 25,388 cells added, 20,126 resized (the swaps among them), 4,118 moved, none removed, and 78,476 nets routed again.

The clock gates' swap to ``ICGx2`` brings the 9,165 gated registers about 5 ps earlier at SS, which nearly balances them against the 5,792 free ones and lowers ``core_clk`` skew over all sinks from 45.3 to 40.3 ps, still 0.3 ps over the plan's 40 ps.

Checks
------

=====================  =========================================================================================================
check                  result
=====================  =========================================================================================================
slack                  passed, 36 of 36
clocks                 passed, 16 of 16
electrical             passed, 13 of 13
routing                passed, 5 of 5
lvs                    passed, 7 of 7 (SRAMs as black boxes)
placement              passed, 4 of 4
frozen                 5 of 6 (ports, pins, pin order, outline), clock_tree failed (below)
equiv                  could not run: the frozen synthesized netlist holds withdrawn cells, which the updated Liberty lacks
rtl                    passed, 7 of 7, against the ECO's RTL (31 of 47,948 compare points on 20,000 random cycles)
structure              passed, 7 of 7
make eco-equivalence   equivalent to the ECO's RTL (the frozen RTL with ICGx2 in the clock gate wrapper), with scan_en held at 0
make check-withdrawn   passed, 0 of 311,572 instances
make eco-floorplan     passed: die, 19 macros, 3,143 rows, 5 blockages and 627 pins as frozen
make eco-changes       passed: no withdrawn instance left or missing, no clock buffer changed
make eco-clock-report  failed: core_clk skew 40.3 ps at SS against 40 ps
=====================  =========================================================================================================

Open and not checked
--------------------

Sign-off's ``equiv`` cannot compare the ECO netlist with the frozen synthesized netlist under the updated Liberty, so the ECO's function rests on the equivalence checker's proof against the ECO's RTL (``make eco-equivalence``). Sign-off's ``rtl`` check first failed to elaborate the frozen RTL, whose clock gate wrapper instantiates the withdrawn ``ICGx1``. With the ECO's RTL, which takes ``ICGx2`` by ``eco/iommu_clock_gate.patch``, it passed (``--only rtl --out build/signoff/eco_rtl``), with 31 compare points in the tracker's counters resting on random cycles rather than proof. The first ``frozen`` run held logic and placement too and failed them on 34,858 logic changes and 4,118 moved cells, as the splits must, so the configuration now keeps ports, pins, pin order, outline and the clock tree, with the clock gates excepted. Its clock_tree item still fails on 142 buffers that both DEFs hold unchanged, which stands in ``signoff/pending``. Not run on the ECO database: DRC of the GDS (45 minutes), power and static drop, the bench on the netlist, the scan shift simulation, and the whole sign-off, which ``make signoff`` now includes.

Release run
-----------

The release run (``runs/release.rst``) applied the same ECO to the frozen layout of commit ``1fe83cd``, with the new power grid and the balanced clock tree. Its whole sign-off passed every check but the ``frozen`` item above, with setup +29.1 ps at SS, hold +2.8 ps at FF (shift), drop 1.10% and 1.14%, no DRC marker beyond the stock rules and 128.7 mW. ``equiv`` now compares the ECO netlist with the ECO's RTL synthesized on the updated kit and passes. The ECO's clock report gave 30.9 ps of skew at SS and 27.8 ps at FF, within the plan's 40 ps. 19,734 instances were swapped, 2,131 resized, 876 setup and 88 hold buffers and 25,322 split cells added, and 126 unchanged cells moved by a few sites; no clock buffer changed.
