Kit-update ECO
==============

The slice was closed on the ASAP7 kit as installed. After closure the kit update withdraws three groups of cells and raises the capacitance per unit length of M2 to M7 by 12%. We apply it as an ECO on the frozen routed database: the RTL and the flow scripts stay as they are, so ``make gds`` still rebuilds the frozen layout, and ``make eco`` builds the ECO database from it in ``build/eco``. The ECO has its own sign-off configuration, ``signoff/iommu_slice_eco.toml``, with the same locked limits.

The updated kit
---------------

``make kit-update`` runs ``scripts/kit_update.py`` on the installed platform and writes run-time copies to ``build/kit_update``. Nothing from the kit is committed.

======================  =========================================================================================================================================
file                    contents
======================  =========================================================================================================================================
``lib/*.lib(.gz)``      the AO, INVBUF, OA, SIMPLE and SEQ Liberty of RVT, LVT and SLVT at SS, TT and FF, under the kit's file names, without the withdrawn cells
``setRC.tcl``           the platform's layer RC, with the capacitance of M2 to M7 and of the signal and clock wire averages times 1.12
``rcx_patterns.rules``  the extraction rules, with the coupling and fringe capacitance of every table of metal levels 2 to 7 times 1.12
``withdrawn.txt``       every withdrawn cell with its group, one a line
``withdrawn.rst``       the table below
======================  =========================================================================================================================================

The flow reads RVT and LVT only, and sign-off reads the flavours that the netlist uses, so the SLVT files are written for completeness. The wire averages (``set_wire_rc``) are scaled with the layers, because they stand for signal and clock wires on M2 to M7 wherever no layer is known. In the extraction rules the resistance column and the ``RESOVER`` tables are left alone. The capacitance between M7 and M8 appears in M7's tables (as M7 over or under M8), so it is raised, while M8's own tables are not. The script fails when a group of withdrawn cells, a Liberty file of a group that must lose cells, a layer of ``setRC.tcl`` or a capacitance table of a level comes out empty, and ``make kit-update-fails`` shows it stop on extraction rules cut to their header.

Withdrawn cells
---------------

The script finds the three groups in the Liberty itself:

- An SLVT cell is of the smallest drive strength of its function when no other SLVT cell of the same name stem has a smaller drive. The stem is the name before the drive field (``BUF`` for ``BUFx2`` to ``BUFx24`` and ``BUFx12f``, ``ICG`` for ``ICGx1`` to ``ICGx8DC``). A family with one size (``FAx1``, ``DFFHQx4``) loses that cell.
- An AND-OR or OR-AND cell is any cell of the kit's AO and OA libraries with more than four input pins. We take the conservative reading and count the inverting forms (``AOI221``, ``OAI33``) as well as the multi-level ``A2O1A1O1Ixp25``.
- The smallest clock-gate cell is the smallest drive among the cells marked ``clock_gating_integrated_cell``, which is ``ICGx1`` in each flavour.

A cell that falls in two groups (``AO221x1`` in SLVT, ``ICGx1`` in SLVT) is listed under the AND-OR or clock-gate group. The list comes to 193 cells:

.. include:: eco_withdrawn.rst

The frozen netlist (``build/flow/6_final.def`` of commit ``3a81f2b``) holds 19,560 instances of withdrawn cells among its 81,191 placed cells, as ``make eco-changes`` counts them by master. None is SLVT, since synthesis and repair use RVT and LVT only.

========  ======  =====  ======
cell      RVT     LVT    all
========  ======  =====  ======
AO32x1    5,489   2,102  7,591
OA332x1   2,615   860    3,475
AO221x1   2,629   748    3,377
AO332x1   1,465   477    1,942
OA331x1   823     275    1,098
AO221x2   382     217    599
AO33x2    190     118    308
ICGx1     63      179    242
OA222x2   92      138    230
AO332x2   81      71     152
OA33x2    104     31     135
AO331x1   83      40     123
AO222x2   57      27     84
OA331x2   29      39     68
AO32x2    31      35     66
OA332x2   20      39     59
AO331x2   2       8      10
AOI221x1  0       1      1
all       14,155  5,405  19,560
========  ======  =====  ======

Every clock gate comes from the RTL's wrapper ``iommu_clock_gate``, which instantiates ``ICGx1_ASAP7_75t_R``, and synthesis uses five- to eight-input AND-OR cells throughout, the worst paths included, so every clock gate and about three in ten of the logic cells are swapped.

The ECO stage
-------------

``flow/eco.tcl`` runs in steps, each a session of the layout tool on OpenROAD commands, from the frozen flow folder ``FROZEN`` (default ``build/flow``). Make redoes a step when the content of the frozen database, the updated kit or the ECO scripts changes, and never rebuilds the frozen folder itself.

===========  ======================================================================================================================================================================
step         what it does
===========  ======================================================================================================================================================================
``extract``  extracts the frozen database with the updated rules (``0_frozen.spef``) and reports its timing
``swap``     replaces every withdrawn instance, legalizes the changed cells with all others locked, and routes the touched nets (``1_swap``)
``extract``  extracts ``1_swap`` with the updated rules
``repair``   repairs slew, capacitance, setup and hold against that extraction, and routes what the repair touched (``2_repair``); a second extraction and repair give ``3_repair``
``hold``     extracts ``3_repair``, times it in both sign-off modes at SS and FF, buffers every endpoint under the hold target, and routes what it touched (``4_hold``)
``final``    fills, checks the routing rules, writes ``6_final.odb``, ``.def``, ``.v`` and ``6_final_logic.v`` (without fillers), extracts and reports
===========  ======================================================================================================================================================================

``make eco`` ends with ``build/eco/final.gds``, merged by ``scripts/merge_gds.py`` as for the flow. Extraction drops the router's patches, so no step that extracts before its edits writes a database; the SPEF goes to the next step instead.

Swaps
~~~~~

A clock gate or an SLVT cell becomes the next drive of its family in the same flavour, which has the same pins. Every ``ICGx1`` thus becomes ``ICGx2``.

An AND-OR or OR-AND cell is split into allowed cells of at most four inputs by ``flow/eco_split.tcl``. Its inputs form one term for each pin letter (``A1 A2 A3`` and ``B1 B2`` for ``AO32``). A subset of the terms goes to an inner, non-inverting cell whose output becomes a term of the rest, until the rest fits one allowed cell. Of all such trees the split takes the one with the fewest cells and then the least area. For example ``AO32x1`` (Y = A1·A2·A3 + B1·B2) becomes ``AND3x1`` on the A pins driving the B input of an ``AO21x1`` on B1 and B2. Five- and six-input cells take two cells, seven-input cells two (``AO331`` as two ``AO31x2``), and eight-input cells three (``AO332`` as two ``AND3x1`` and an ``AO211x2``). Where the setup slack through the cell on the frozen layout under the updated extraction is below 50 ps, the term with the least slack must reach the output cell directly, at the price of area. That slack does not tell how many splits a path will take: a chain of ``OA331`` cells, each split with its late term on the inner cell, gains two stages at every link. So once every cell is split, each split whose worst input pin has less than 60 ps of setup slack on the unrouted splits (the frozen wires' extraction, the new nets without wires) is built again in the same way, its terms ordered by the slack now read at their pins. The output cell keeps the instance name of the withdrawn one and, where it is no wider, its place. The inner cells are named ``eco_split_N`` and their nets ``eco_split_net_N``, since sign-off's netlist reader refuses a cell and a net of one name.

Repair and routing
~~~~~~~~~~~~~~~~~~

Repair uses the flow's limits: setup at SS with the constraints' 5% derates and 33 ps of uncertainty, aimed 10 ps past zero, and hold at SS and FF with the 8 ps uncertainty, aimed at 10 ps. These read the functional constraints with the test controls free, so the step ``hold`` then times the design in sign-off's own modes, shift included, and buffers every endpoint under the routed flow's hold target of 15 ps (``doc/plan.rst``, Timing repair and routing). Unchanged cells are locked around legalization and repair moves no cell that it leaves as it was, so only swapped, resized and new cells move, apart from a few neighbours that a hold buffer pushes aside by one to three sites (12 in the run of ``runs/eco.rst``). The wires of every net on a new, resized or moved cell, and of every net whose pins changed, are taken off inside an incremental global route, and the detailed router draws them again.

The RTL
~~~~~~~

The clock gate wrapper names a withdrawn cell, so the RTL of the ECO differs from the frozen RTL in that one line: ``eco/iommu_clock_gate.patch`` makes it ``ICGx2_ASAP7_75t_R``. ``make eco-rtl`` copies ``rtl/`` to ``build/eco/rtl``, applies every patch in ``eco/`` there, and writes ``build/eco/design.json``, which names the copy and which the ECO's sign-off configuration reads. The committed RTL stays as frozen, so ``make gds`` still builds the frozen layout.

What stays frozen
~~~~~~~~~~~~~~~~~

The die, the macros' places and orientations, the rows, the keep-out's blockages and every pin stay exactly as in the frozen DEF, which ``make eco-floorplan`` checks with ``scripts/check_floorplan.py --frozen``. Sign-off's ``frozen`` check holds ports, pins, pin order, outline and the clock tree, with the clock gates under ``except``, since each is swapped and placed again. Logic and placement cannot be held: the splits change 19,318 cells (commit ``3a81f2b``) and move the output cells that are wider than the old ones, so the function is proved by the equivalence check instead.

Checks
------

====================  =================================================================================================================================================================================================================================
target                checks
====================  =================================================================================================================================================================================================================================
``check-withdrawn``   no instance of a withdrawn cell in the ECO DEF
``eco-changes``       swaps (withdrawn master to allowed cells), resizes, additions by purpose, removals and moves, from the frozen and the ECO DEF; fails when a withdrawn instance is left or missing, or a clock buffer is resized, moved or removed
``eco-floorplan``     the floorplan targets, with die, macros, rows, blockages and pins as frozen
``eco-equivalence``   the ECO netlist against the ECO's RTL, as ``make equivalence`` does for the flow
``eco-clock-report``  clock arrival at every register and SRAM clock pin at SS and FF, on the frozen and the ECO database, each on its extraction with the updated rules; fails on the ECO's figures alone
``eco-gate-balance``  arrival at registers behind clock gates against the free ones, on both databases
``eco-ir-estimate``   the quick static drop estimate of ``make ir-estimate`` on the ECO database
``eco-slack-frozen``  sign-off's slack check of the frozen layout under the updated extraction
``eco-signoff-run``   the whole sign-off of the ECO database
====================  =================================================================================================================================================================================================================================

The first three have failing cases (``check-withdrawn-fails``, ``eco-changes-fails``, ``eco-floorplan-fails``) on inputs in ``tests/cases``. ``make eco-own`` runs the project's checks, and ``make signoff`` runs both the flow's and the ECO's sign-off. Results are in ``runs/eco_precheck.rst`` and ``runs/eco.rst``, and those of the mended RTL's layout in ``runs/eco_resplit.rst``.
