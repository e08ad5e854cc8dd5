1.0 GHz grade: spare cells in the base
======================================

The grade is the database whose base layers would be committed first, so it now carries
spare cells for metal-only changes (``doc/grade_1000.rst``, Spare cells): a stage of its
flow, ``3_1_spares`` (``flow/spares.tcl``), puts 90 islands between the first global
placement and the scan stitching, and the rest of the flow legalizes, powers, fills around
and routes them with the logic. The 900 MHz slice and its ECO hold no spare cells, and the
900 MHz flow rebuilt from the changed scripts byte for byte (every stage's DEF, the
synthesized and the routed netlist, in a separate build folder).

Builds
------

Each build is ``make GRADE=1000 THREADS=8 gds`` from the floorplan on (about 8 minutes).
The figures are the flow's own timer at SS (setup) and FF (hold), with the SDC's derates
and uncertainty, on estimated wires up to the global routes and on the flow's extraction
after detailed routing; the last row is sign-off's.

=====================================  ==================  ==================  ==================
stage                                  release 1.1         spares, build 1     spares, build 2
=====================================  ==================  ==================  ==================
detailed placement, setup / SLVT       +52.7 ps / 4.0%     +64.1 ps / 2.8%     +64.1 ps / 2.8%
clock tree, setup / hold / SLVT        +10.0 / +19.6 ps    +13.0 / +19.9 ps    +13.0 / +19.9 ps
                                       / 4.3%              / 5.8%              / 5.8%
global routes after repair, setup      +50.3 ps            +8.6 ps             +8.6 ps
routed, before the hold ECO            +40.6 / +6.4 ps     +2.9 / +9.3 ps      +3.4 / +9.8 ps
(func SS setup / FF hold)
routed, final (setup / hold)           +44.5 / +15.4 ps    +2.9 / +15.5 ps     +3.4 / +15.3 ps
sign-off setup SS / hold FF            +43.4 / +14.2 ps    not run             +15.3 / +15.9 ps
=====================================  ==================  ==================  ==================

Build 1 is the spare stage alone. In its first trial the placement's repair resized three
spare flops (SDFHx1 to SDFHx2) and buffered the scan outputs of four, which the spare check
caught. dont_touch on a flop stops the stitching (``ODB-0369``, connecting its scan input),
the tree builder and hold buffers on its scan input, so the flops are now dont_touch only
around each design and setup repair (``hold_spare_flops`` in ``flow/common.tcl``), and the
gates, ties and tie nets for good.

On build 1 the repair on the global routes stopped at +8.6 ps with 8 ends under its 50 ps
margin, where release 1.1's had reached the margin. The repair's log gave the cause: it goes
by the worst end, a clock gate's enable (``u_tracker.u_write_queue.g_spare[1].u_gate``,
whose clock arrives 254 ps before the launching register's), and once that end missed by
more than 4% of the period it was not closed at higher prices, and the other ends stayed
where they stood with it. Build 2 asks the repair to close every end that it can reach
(``repair_reachable_ends``, the layout tool's option in ``tools/layout_hooks.tcl``): 3 ends
were left under the margin in place of 8, but the worst slack stayed. A trial with a higher
area price as well (not committed) gave +8.6 ps again; the repair reported that none of the
three ends that missed could come in without loss of hold.

The worst routed setup path of build 2 ends at ``u_inval.u_queue.drain_end_way[1]``. Its
D pin carries two hold buffers from the global-route repair (84 ps at SS), which hold it at
FF against a short path from ``u_inval.u_queue.g_entry[27].location_way[1]``; after routing
that hold path has 67 ps to spare. The buffers were placed against the hold estimate on the
global routes. Removing such buffers on setup-critical ends by a routed ECO is not done
here: the grade meets its limits with them.

Spare cells, routed (build 2)
-----------------------------

``make GRADE=1000 check-spares`` on the routed DEF::

    check_spares: 1404 spare cells in 90 islands, 1.49% of 94489 placed standard cells (fill and taps aside)
    check_spares: AO22x1_ASAP7_75t_R           109
    check_spares: AOI211x1_ASAP7_75t_R          35
    check_spares: AOI21x1_ASAP7_75t_R           48
    check_spares: AOI22x1_ASAP7_75t_R          110
    check_spares: BUFx2_ASAP7_75t_R             62
    check_spares: INVx1_ASAP7_75t_R            162
    check_spares: NAND2x1_ASAP7_75t_R          151
    check_spares: NOR2x1_ASAP7_75t_R           147
    check_spares: OAI21x1_ASAP7_75t_R           45
    check_spares: OAI22x1_ASAP7_75t_R           78
    check_spares: SDFHx1_ASAP7_75t_R           202
    check_spares: TIEHIx1_ASAP7_75t_R           30
    check_spares: TIELOx1_ASAP7_75t_R          154
    check_spares: XOR2x1_ASAP7_75t_R            71
    check_spares: island sizes 7 to 39, median 11
    check_spares: farthest logic cell rebuffer13387, 25.6 um from an island (reach 35 um)
    check_spares: PASS

``make GRADE=1000 check-spares-fails`` takes out the island at the core's south-west corner
(``spare_000``), whose logic no other island reaches: the check then fails on 22 missing
spares and on logic cells out of reach. The islands, with their places and cells by kind,
are listed in ``doc/spare_islands_1000.rst`` (``make GRADE=1000 spare-table``).

.. image:: images/grade_1000_spares.png
   :alt: The grade's routed layout without wires, spare islands shaded between and around the macros
   :width: 300

The picture (``make GRADE=1000 runs/images/grade_1000_spares.png``) shows the routed
placement without wires, with each island shaded 2.5 um around its cells: in the channels
between the tracker's and the TLB's macros, along the core's edges, in the register block
and front ends at the north edge and the walker and invalidation engine in the middle tier.

Whole sign-off of build 2 (record run)
--------------------------------------

``make GRADE=1000 signoff-run SIGNOFF_FLAGS=--record`` on build 2, of commit ``d1f3e79``
(43 minutes, beside two further DRC draws for its first 25)::

    PASS  equiv        6 of 6 items passed, 508 s
    PASS  rtl          6 of 6 items passed, 641 s
    PASS  slack        36 of 36 items passed, 683 s
    PASS  lvs          7 of 7 items passed, 831 s
    PASS  power        4 of 4 items passed, 1543 s
    PASS  gatesim      24 of 24 items passed, 1718 s
    PASS  ir           2 of 2 items passed, 1925 s
    PASS  drc          3 of 3 items passed, 1974 s
    PASS  routing      5 of 5 items passed, 2049 s
    PASS  mutants      2 of 2 items passed, 2061 s
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS iommu_slice_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

==========  ==============  ==============  ==============  ==============
mode        setup SS (ps)   setup FF (ps)   hold SS (ps)    hold FF (ps)
==========  ==============  ==============  ==============  ==============
func        +15.3           +231.0          +31.5           +15.9
shift       +135.8          +485.3          +31.5           +15.9
==========  ==============  ==============  ==============  ==============

Against release 1.1: setup at SS +15.3 ps (+43.4), on the path from
``u_inval.u_queue.g_entry[1].entry_owed[6]`` to ``u_inval.u_queue.drain_end_way[1]`` above;
hold at FF +15.9 ps in both modes (+14.2 in shift); static drop 1.22% on VDD and 1.26% on
VSS (the same, at the binding queue's macro); 144.1 mW at TT (142.2); port register skew
10.9 ps against 50 (13.2); 94,489 placed cells (92,348); no DRC marker beyond the stock
rules (69,862 stock markers) on the 101 windows of sign-off's draw; 72,578 cells after
synthesis, as before. The ``rtl`` check proved all 47,948 compare points equal to the ECO's
RTL, with none left to random cycles. Sign-off's ``clock_skew_ns`` reads 46.3 ps: ring_clk
at SS, from ``u_ring_node.packet[17]`` (295.9 ps) to the lockup latch ``scan_lockup_5_2``,
which sign-off times at its falling edge (342.2 ps); without the two lockup latches its
largest spread is core_clk's 28.1 ps at FF, whose latest sink is a spare flop
(``spare_068_0``).

DRC coverage of the grade's base
--------------------------------

Sign-off's ``drc`` runs the kit's deck on a draw of 101 of the die's 504 windows of 10 um.
Two further draws on build 2 (``make GRADE=1000 drc-seeds DRC_SEEDS="2 3"``, each ``signoff
run --only drc --seed N`` into a folder of its own, beside the release run) passed as the
record run's did, and ``make GRADE=1000 drc-coverage SIGNOFF_OUT=build/signoff/whole_1000
DRC_SEEDS="2 3"`` gave their union::

    whole_1000: drc pass, 101 windows (101 not in the runs before), 0 judged markers, 69862 markers in all
    drc_seed_1000_2: drc pass, 101 windows (53 not in the runs before), 0 judged markers, 72921 markers in all
    drc_seed_1000_3: drc pass, 101 windows (45 not in the runs before), 0 judged markers, 72719 markers in all
    union: 199 distinct windows of 504 (39.5%), at 199 grid places

No run found a marker of a judged rule. Every marker found lies in the rules that stock
blocks break too, summed over the three runs (a window drawn twice counts twice):
V7.M8.AUX.2 70,120, V5.M6.AUX.2 52,572, V2.M3.AUX.2 47,016, M1.S.2 16,463, LIG.S.4-5 15,994,
M4.S.5 8,305, M5.S.5 2,439, LIG.LISD.S.7 1,624, V0.S.1 714, GATE.S.1 121, M4.S.3 71, M4.S.4
53, V1.S.4 6, M8.S.6 2 and M8.S.8 2. The windows covered, north up, 18 columns of 9.6 um by 28
rows of 9.8 um (``#`` checked)::

    ..#..##.#####.#...
    ###.##.###.####...
    ##.#.##...######..
    ..##.####.####.#..
    .........#.....##.
    ..#...#.#..#...##.
    ..#....#...#......
    ......#....#...#..
    ..#........#...#..
    ..#...##...#......
    #.#...##..##...#..
    .......#.......#..
    ####.#.######.##..
    ###.###.######..#.
    ############..#.#.
    #.##..####.#..#...
    ...##..####..###..
    ...............##.
    ..#...##...#......
    ......#...##......
    ......#...........
    ..#.......##......
    ......#...##...#..
    ..#........#...#..
    ..##...#.......#..
    ..#.######.#..##..
    ##################
    ##.#.###.#########

The draws favour the rows of logic at the south and middle tiers and the north band; the
east edge and the north-east keep-out, which holds no cells, were left out of all three. Each
further draw took 38 to 63 minutes beside the release run; more were not run.

Own checks of build 2
---------------------

As the release run of release 1.2 gave them on its rebuild of build 2 (``runs/release_1_2.rst``):

- Chains: 16 of 950 to 951 flops (15,210 with the 202 spare flops), within 0.11%; every
  chain shifts in the final netlist's simulation.
- SLVT 4.3% of 94,489 cells, by unit: tracker 5.8%, invalidation engine 4.5%, walker 4.4%,
  TLB 3.8%, registers 3.2%, front ends 2.0%, spares 0% (counted apart).
- Clock report: core_clk skew 24.0 ps at SS and 23.7 ps at FF (28.8 and 33.6 ps in release
  1.1), ring_clk 4.7 and 2.9 ps; core_clk insertion 315.9 ps at SS and 187.1 ps at FF.
- Hold at FF after the ECO: +15.3 ps (flow), in both modes.
- No withdrawn cell among 320,963 instances.
- The final netlist is equivalent to the ECO's RTL (``make GRADE=1000 final-equivalence``).
- ``scan_en`` settles within 2,608 ps before a capture edge and must hold 173 ps after it
  (``make GRADE=1000 scan-enable``).
