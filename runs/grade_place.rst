1.0 GHz grade: synthesis and placement
======================================

The 1.0 GHz grade, ``iommu_slice_1000``, is a new layout of the ECO's RTL on the updated kit, in the die of the 900 MHz slice and with its pins, rows, keep-out and macro places. These runs took it from synthesis to a legal placement and decided how it spends SLVT. Each was::

    make GRADE=1000 THREADS=4 FROZEN=build/check_900 place check-floorplan check-vt-placed timing-paths

where ``build/check_900`` is the 900 MHz flow of the same commit. Its DEFs through the routed ``6_final``, and those of the kit-update ECO built from it (``make FROZEN=build/check_900 ECO=build/check_eco``), came out byte for byte the same as those of the 900 MHz slice's main build, so the grade reads the 900 MHz pins from it (``2_3_pins.def``). Synthesis took about 70 s and the layout stages through detailed placement about 70 s more.

Figures are the flow's own timer at SS (0.63 V, 100 C), with the placement's estimated wires on the updated layer RC, ideal clocks, the SDC's 5% derates (10% on the SRAMs) and 33 ps of setup uncertainty. The SRAMs have a typical view only, so every path through them is an estimate.

Synthesis
---------

Synthesis ran at 1,000 ps on the updated kit's Liberty (no withdrawn cell in it). The cell area is the LEF area of the standard cells as the floorplan step reads it, against 9,622.5 um2 for the 900 MHz netlist.

=============================  ======  =========  ==========  =====  =============================
flavours offered, cells held   cells   registers  cell area   SLVT   synthesis estimate at 1.0 GHz
=============================  ======  =========  ==========  =====  =============================
LVT, RVT                       72,101  15,014     10,414 um2  0      met by 1 ps
LVT, RVT, without FAx1 (kept)  72,597  15,014     10,454 um2  0      missed by 112 ps
LVT, RVT, SLVT, without FAx1   72,959  15,014     10,460 um2  1,296  missed by 60 ps
=============================  ======  =========  ==========  =====  =============================

The register count includes no clock gate (242 ``ICGx2`` from the RTL's wrapper). The kept netlist by unit, counted by ``scripts/check_vt.py --units`` on ``2_1_floorplan.def`` (a cell that is not a register counts with the unit that most of its loads belong to):

===============  ======  =========  ====
unit             cells   registers  SLVT
===============  ======  =========  ====
``u_tracker``    23,341  4,591      0
``u_walker``     15,351  3,552      0
``u_tlb``        13,762  1,639      0
``u_inval``      13,057  3,480      0
``u_frontend``   4,308   1,141      0
``u_regs``       2,466   792        0
``u_ring_node``  267     55         0
===============  ======  =========  ====

The grade's netlist starts at 56.4% of the free area, against 51.9% at 900 MHz. It keeps the 900 MHz die, so this is a figure and not the 52% rule, which derived that die.

Placement runs
--------------

The first repair of each run sizes and buffers in RVT and LVT with a 50 ps margin. The SLVT step then swaps the cells of the paths still under the margin (``swap_slvt`` in ``flow/common.tcl``), and detailed placement follows. The last two columns are after detailed placement.

===  ========================================================  ============  ==========  ======  ============
run  change                                                    before swaps  placed WNS  TNS     SLVT
===  ========================================================  ============  ==========  ======  ============
1    first run, threshold swaps to a 0 ps margin               -52.7 ps      -161.0 ps   -1,024  2,903 (3.5%)
2    ``FAx1`` held from synthesis                              -5.6 ps       +31.1 ps    0       2,622 (3.1%)
3    the 900 MHz slice's pins copied                           -4.5 ps       +30.0 ps    0       2,306 (2.7%)
4    swaps to the 50 ps margin                                 -4.5 ps       +47.1 ps    0       2,926 (3.4%)
5    as 4, with SLVT offered to synthesis                      +11.8 ps      +37.1 ps    0       2,970 (3.5%)
6    test controls' setup untimed, swaps in two passes (kept)  -39.9 ps      +52.7 ps    0       3,328 (4.0%)
===  ========================================================  ============  ==========  ======  ============

Run 1 missed by 161 ps in the tracker's victim scores (``c_score``, ``c_score_less``). These sum LRU ranks read from the way macros with mask populations, and synthesis built the sums of ``FAx1``, the kit's only full adder. Its outputs drive weakly, the kit update withdrew its SLVT twin, and repair cannot size it. The swaps left -23.5 ps, and detailed placement took another end of the same sums to -161.0 ps. In a rerun of the same steps (-154.1 ps), legalization had stretched the net of one ``FAx1`` output to 9.1 fF and 323 ps of slew, and 12 of the 14 failing ends were victim scores::

    239.8  239.8 v u_tracker.g_way[5].u_ram.u_macro/rd_out[118] (fakeram_256x128)
    117.9  357.7 ^ _083314_/CON (FAx1_ASAP7_75t_L)
    128.7  532.3 ^ _083316_/CON (FAx1_ASAP7_75t_L)
    110.1  642.4 v _083316_/SN (FAx1_ASAP7_75t_L)
     93.6  736.0 ^ _094801_/Y (NAND2xp67_ASAP7_75t_SL)
           1097.1   data arrival time
           -161.0   slack (VIOLATED)

The ``NAND2xp67`` is a second fault of run 1: lifting the bar on SLVT also lifted the flow's bar on the ``xp`` cells that match it, so the swap step now bars them again. With ``FAx1`` held (run 2), synthesis's own estimate called the clock missed by 112 ps, but the placement came out at +31.1 ps with 3.1% SLVT. Synthesis builds the sums of other cells, for 0.4% more cell area.

Run 2 let the layout tool place the pins, which put 613 of 627 of them elsewhere than the 900 MHz slice. From run 3 on, ``flow/pins.tcl`` copies every pin's layer, shape and place from the 900 MHz DEF, and ``make GRADE=1000 check-floorplan`` holds die, rows, blockages, macros and pins to that slice. It passes with 67.6% of the free area placed.

Run 4 raised the swaps' margin from 0 to the repair's 50 ps, for 620 more SLVT cells, and kept the margin for the clock tree.

Run 5 offered SLVT to synthesis, which then took 1,296 SLVT cells and fewer LVT ones. The placement came out 10 ps worse than run 4 for the same share, so SLVT is left to the swaps, where the placed paths are known.

Run 6 is the kept flow. The grade's layout leaves the setup of paths from ``scan_en`` and ``scan_mode`` untimed, and the swap step sizes into SLVT as well as swapping twins (both for the clock tree, ``runs/grade_tree.rst``). The first repair then ended at -39.9 ps on the TLB's fill stage, and the two swap passes took it to +62.0 ps before and +52.7 ps after detailed placement. Hold before any hold repair is -6.8 ps.

The kept placement
------------------

Worst path of each kind in run 6, from ``make GRADE=1000 timing-paths`` (none fails; the test controls are held as in functional mode, which changes nothing here):

================================  =========  =======================================================
kind                              slack      worst path
================================  =========  =======================================================
tracker compare stage             +52.7 ps   write queue spare data to ``u_tracker.c_info[64]``
TLB index and fill stage          +62.7 ps   ``u_tlb.u_writeq.stage_fill[100]`` to ``stage_slot[1]``
walker                            +65.6 ps   slot state to ``u_walker.u_slots.select_status[4]``
invalidation engine               +67.0 ps   owed engines to ``u_inval.u_queue.drain_end_set[5]``
SRAM read data                    +75.1 ps   tracker way read to ``u_tracker.c_score_less[9]``
tracker decision stage            +79.1 ps   ``u_tracker.d[171]`` to ``d[159]``
registers                         +79.3 ps   denial counter carry
AXI and host invalidation inputs  +94.1 ps   ``axi_arready`` to a walker's state
tracker SRAM address and data     +106.1 ps  request queue count to a way's address
engine inputs                     +140.7 ps  ``eng_tcpl_ready`` to the completion queue head
clock gate enables                +159.0 ps  slot state to a walker slot's gate
TLB SRAM address and data         +175.0 ps  sweep state to a TLB bank's write data
engine outputs                    +179.2 ps  completion data out
================================  =========  =======================================================

SLVT share by unit (``make GRADE=1000 check-vt-placed``), 3,328 of 83,231 standard cells (4.0%) against the limit of 25%:

===============  ======  =====  =====
unit             cells   SLVT   share
===============  ======  =====  =====
``u_tracker``    28,188  1,725  6.1%
``u_walker``     16,940  489    2.9%
``u_tlb``        15,536  442    2.8%
``u_inval``      14,290  519    3.6%
``u_frontend``   4,948   103    2.1%
``u_regs``       2,625   48     1.8%
``u_ring_node``  273     0      0.0%
===============  ======  =====  =====

The 16 chains hold 938 flops each, with 2 lockup latches. On the global placement of the kept run, ``make GRADE=1000 ci-flow`` found every endpoint constrained, no constraint matching nothing, the macros legal and both supplies connected, and ``make GRADE=1000 equivalence`` proved the stitched netlist equal to the ECO's RTL. ``signoff run signoff/iommu_slice_1000.toml --early build/grade_1000/3_4_place_detail.def`` gave SIGNOFF PARTIAL with sdc, constrained, exceptions and the taps passed (3 minutes). Its lock check had no lock folder to compare with.

Not checked: equivalence after the repairs and swaps of detailed placement (the check reads global placement's netlist), the scan shift simulation, and any timing on extracted wires.
