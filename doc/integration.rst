Integration notes
=================

This page lists what the SoC must provide around ``iommu_slice`` and what it can rely on. The ports and protocols themselves are in :doc:`interface`.

Clocks and resets
-----------------

``core_clk`` runs at 900 MHz and ``ring_clk`` at 200 MHz, and the two are asynchronous. Every port but the ring ports is timed on ``core_clk``, the AXI and host invalidation ports included. The SoC provides both clocks at the slice's pins. The clock trees inside the slice add the insertion delay listed under Timing models below, which the SoC's own tree must allow for.

In scan shift (``scan_mode`` and ``scan_en`` high) the tester drives ``core_clk`` and ``ring_clk`` at 100 MHz from one source, so the two are synchronous. Scan chains that pass from one domain to the other do so through a lockup latch, which holds the bit for half a shift period and relies on both pins seeing the same edge. The slice's shift constraints time the two clocks as one, and its ring tree is delayed at its root to the core tree's mean insertion, so that the paths between the domains meet hold on common edges. The SoC's test clocking must therefore feed both pins from that one source, with no divider or gate between them that could shift one edge against the other, and the rising edge at ``core_clk`` must reach the pin no more than 22 ps before the one at ``ring_clk`` and no more than 16 ps after it. These bounds hold for both databases (commit ``3a81f2b``, ``make handoff``):

==========  ==========================  ==========================
database    core_clk ahead of ring_clk  core_clk behind ring_clk
==========  ==========================  ==========================
frozen      22.2 ps                     19.3 ps
ECO         27.5 ps                     16.2 ps
==========  ==========================  ==========================

Each figure is the least slack between the two clocks in shift at SS and FF, clock uncertainty included, less 4.2 ps for the slice's timer against sign-off (``doc/plan.rst``, Timing repair and routing). With ``core_clk`` ahead, the core-to-ring paths lose hold and the ring-to-core paths lose setup, and behind it the other way round. Both are bound by hold at FF. The delivered shift constraints of each database give the same two figures in their header. During shift the tester holds both resets inactive and changes them only with the clocks stopped.

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and must stay low for at least four cycles of their own clock, with the clock running. Both must be applied at power-up. The slice synchronizes assertion and release in each domain, so transfers can still complete during the first two or three cycles after a pin falls.

While ``ring_clk`` is stopped the core goes on translating, checking and back-invalidating, and a register access completes when the clock returns.

The engine-side fabric and the AXI interconnect port must be reset with ``core_rst_n``, so that no acknowledgment, request or read beat from before a core reset reaches the slice after it. The engines themselves are not reset: after a core reset the slice quarantines all 16 and sends them a full flush first.

What the engines and the fabric must do
---------------------------------------

- Set ``BINV_TIMEOUT`` above the longest stall of ``eng_tcpl`` and ``eng_binv_ready`` plus the engines' answer time. The timeout counts from queueing, and a back-invalidation waits for the completions registered before it, so a stall of either port counts against every engine's answer.
- Deliver each back-invalidation to every engine in its mask, and never hold ``eng_binv_ready`` low because one engine has not taken its copy.
- Apply completions and back-invalidations at each engine in the order of their handshakes, and acknowledge back-invalidations in the order received, echoing tag and sequence fields.
- Keep at most one outstanding translation request with a given (engine, tag).

The slice does not check the last two points. An engine that breaks them can only hurt itself: its acknowledgments are ignored or time out, and it is quarantined.

AXI
---

The walker issues single-beat 8-byte reads with ``axi_arid`` equal to the walker number (4 walkers). The AR signals that are not ports are tied at the interconnect: ARLEN 0, ARSIZE 3, ARBURST INCR, ARLOCK 0, ARCACHE 0, ARPROT 0, ARQOS 0. Read data may return in any order across IDs.

Register ring
-------------

The four slices sit in one ring and are addressed by hop count, so they need no identity strap. Software programs ``CTX_BASE``, ``BINV_TIMEOUT`` and the keys, then sets ``CONTROL``. Translation and checking are off after a core reset, so every completion is DISABLED and every verdict a denial until ``CONTROL`` is written. The register map is in :doc:`registers`.

Timing budgets
--------------

=====================  ========================  ==============================================
ports                  budget outside the slice  note
=====================  ========================  ==============================================
``eng_*``              500 ps in and out         registered at the block edge
``axi_*``, ``hinv_*``  556 ps in and out
``ring_*``             2.5 ns in and out         on ``ring_clk``
``scan_*``             45% of the period (func)  4 ns in shift at 10 ns
=====================  ========================  ==============================================

Budgets count from the mean clock arrival at the slice's registers. Each port is driven by a BUFx4-sized cell and loaded with 4 fF in the constraints.

Scan enable
-----------

Sign-off holds ``scan_en`` and ``scan_mode`` constant in each mode, so its timing does not say when the SoC's test controller may switch ``scan_en``. ``scan_en`` reaches the SE pin of every scan flop on ``core_clk`` (15,255 in the frozen layout and the ECO, 15,457 in the grade and 15,469 in the grade with ``ENGINE_BLOCK``, whose 202 and 197 spare flops are among them), the test-enable pin (SE) of all 242 clock gates on ``core_clk``, and the SE pin of the ring node's 55 scan flops on ``ring_clk``. ``scan_mode`` reaches none of them. Through the reset synchronizers it reaches only the enable pin (ENA) of 94 clock gates and the D pin of 1,521 flops (1,537 in the grade with ``ENGINE_BLOCK``). These counts are those of ``make scan-enable`` on the databases of commit ``3a81f2b``.

``scan_en`` must be stable from N ps before each rising edge of the test clock until M ps after it, and may change only in the rest of the cycle. This applies at the last shift edge before capture, at the capture edge and at the first shift edge after it. Both figures count from the slice's pins and are the worst of SS and FF, with the derates and clock uncertainty of the functional constraints:

- N is the latest arrival from the ``scan_en`` pin plus the setup time of the pin it reaches and the setup uncertainty (33 ps), less the insertion delay of the capture clock from its pin to that flop or clock gate.
- M is that insertion delay plus the hold time and the hold uncertainty (8 ps), less the earliest arrival from the ``scan_en`` pin.

The ring node's flops count from the edge at ``ring_clk``, which comes from the same tester source in test. A controller that times ``scan_en`` against ``core_clk`` alone must add to M the amount by which the ``ring_clk`` edge may trail the ``core_clk`` edge (see Clocks and resets).

=============================  ==================  ==================  ================
database                       N at SS, FF (ps)    M at SS, FF (ps)    rule N / M
=============================  ==================  ==================  ================
frozen                         202.5, 136.5        242.5, 143.2        203 / 243 ps
ECO                            216.7, 144.5        242.3, 143.4        217 / 243 ps
1.0 GHz grade                  2,485.2, 1,158.3    180.1, 117.8        2,486 / 181 ps
grade with ``ENGINE_BLOCK``    3,451.0, 1,600.0    99.1, 81.8          3,451 / 100 ps
=============================  ==================  ==================  ================

The figures come from ``make scan-enable``, ``make eco-scan-enable`` and ``make GRADE=1000 scan-enable`` (and ``VARIANT=block``), which ``make signoff-own`` and ``make eco-own`` run, on the databases of commit ``3a81f2b``. Each run reads the routed database and its SPEF at one corner, with the functional constraints less their case analysis on ``scan_en``, and fails if any of the pins that ``scan_en`` reaches is left without a setup or hold check. ``make scan-enable-fails`` passes only if the check fails on constraints that also cut ``scan_en`` by a false path.

Every row needs less than one shift cycle (10 ns) on either side. A tester that switches ``scan_en`` at the falling edge of the shift clock, 5 ns from each rising edge, therefore meets all four with at least 1.5 ns to spare. ``scan_en`` must never change on a rising edge.

Both figures are largest at SS. On the databases of release 1.1, whose paths were read, N was set in the frozen layout and the ECO by the clock gate of ``u_tlb.u_sweep.u_command_gate``, whose clock is ungated and so arrives early, and whose setup time is about 50 ps at SS. M is set there by the ring node's flops, which ``scan_en`` reaches in about 72 ps while the ring tree is delayed at its root to the core tree's mean insertion. The grade's N is about ten times theirs: its layout leaves the setup of the test controls untimed, so the repair built ``scan_en``'s fan-out of 15,452 pins as long chains of small buffers, and the last of them reaches the clock gate of ``u_walker.u_slots.g_slot[62]`` at 2.68 ns at SS.

Physical
--------

The die is 171.990 x 275.130 um (47,320 um2), 1.6 times as tall as it is wide (1.5997 on whole sites and rows), with the core 1.62 um inside each edge. This outline is frozen with the RTL. Engine ports are on the north edge, AXI and host invalidation on the south edge, and the ring, scan, clocks and resets on the west edge. A 25 x 25 um region at the north-east corner is kept free of cells, macros and of routing below M5 for the SoC's process and thermal monitor. Signals use M1 to M7, and M8 and M9 carry power.

The keep-out spans x = 145.370 to 170.370 um and y = 248.510 to 273.510 um from the slice's origin, with the routing blockage on M1 to M4 carried on to the north and east die edges. The slice has no cells there and no wiring below M5, and its M5 to M9 wiring and straps pass over it. The SoC places the monitor in the region and wires it on M1 to M4 from the north or east edge. The LEF abstract obstructs M1 to M7 over the whole slice, the region included, so the SoC's router keeps its own wires out of it.

Supplies and IR drop
--------------------

The supply pins are the full-height M9 straps, 1.6 um wide, each net every 9.6 um (17 straps of ``VDD`` and 18 of ``VSS``), and the SoC grid must reach every one of them. The slice is signed off for static drop with ideal sources on all of its M9 straps, with the power of its own workload run at TT (126.6 mW in the whole run of commit ``3a81f2b``, about 180 mA at 0.7 V, of which the SRAMs and register files take 108.3 mW). Its limit is 2% per rail, 14 mV.

The drops of the two levels add. The SoC grid sees the slice as a load on its M9 straps, and its own drop from the bumps to those straps comes on top of the slice's. So the SoC's drop budget per rail must hold the slice's 2% plus the drop of the SoC grid down to the straps, with all four slices drawing their current at once. As an example, a SoC budget of 5% leaves 3% for the SoC grid from bump to strap. The slice itself uses 1.09% on ``VDD`` and 1.43% on ``VSS`` of its 2% (sign-off's ``ir`` on the frozen layout of commit ``3a81f2b``), worst at the park register file (``VDD``) and the back-invalidation queue's register file (``VSS``); ``runs/power_grid.rst`` gives the grid's design.

Hand-off views
--------------

``make handoff`` builds the views of the frozen layout into ``build/handoff/frozen`` (``make handoff-frozen``) and those of the kit-update ECO into ``build/handoff/eco`` (``make handoff-eco``), and checks each set. The ECO's changes and figures are reported in ``runs/eco.rst``. The views are never committed.

==================  =======================================  =========================================================================
view                file                                     contents
==================  =======================================  =========================================================================
layout              ``iommu_slice.gds``                      the merged GDS of ``make gds``, with the SRAMs as empty cells
abstract            ``iommu_slice.lef``                      size, pins, M1 to M7 obstructed whole but at the signal pins, M8 straps, M9 supply pins
timing models       ``iommu_slice.SS.lib``, ``TT``, ``FF``   one cell of functional-mode timing for each corner
netlist             ``iommu_slice.v``                        the routed netlist without fill, tap and decap cells, for simulation and integration
LVS netlist         ``iommu_slice.lvs.v``                    the routed netlist with every cell and the supply connections
parasitics          ``iommu_slice.SS.spef``, ``TT``, ``FF``  the routed design's extraction
constraints         ``iommu_slice.func.SS.sdc`` and so on    stand-alone constraints of each mode (func, shift) and corner (SS, TT, FF)
==================  =======================================  =========================================================================

The ECO's views are built by the same recipe from its own database, with the kit update's Liberty and extraction rules. Their folders are parameters of the Makefile (``HANDOFF_ECO_FLOW``, ``HANDOFF_ECO_LIB_DIR``, ``HANDOFF_ECO_RULES``).

The kit has one set of extraction rules, so the three SPEF files are one extraction, written under each corner's name. A chip-level timer needs one of them for each corner it runs.

The abstract is written from the routed database by ``flow/handoff_physical.tcl``. The slice routes its signals on M1 to M7 everywhere, so each of these layers is one obstruction over the whole die, cut only around the signal pins. A pin's opening is its shape grown by 72 nm and carried on to its die edge. That is the kit's spacing to wide metal, which applies because the technology LEF sets ``USEMINSPACING OBS OFF``. The signal pins are on M4 (west edge) and M5 (north and south edges), so the chip's router reaches each one on its own layer from outside the slice, with no via over the slice. The M8 straps are obstructions, the 35 M9 straps are the ``VDD`` and ``VSS`` pins, and M9 has no other shape, so the chip may route between the straps on M8 and M9. Implant, well and cut layers are left out. The abstract of each database is about 115 KB, with 295 obstruction rectangles (commit ``3a81f2b``).

The SDC files stand alone: plain SDC commands with every value a number, and nothing sourced. The committed constraints set the port budgets against the clock arrival at a reference register, the one nearest the mean arrival of its clock's registers, through a helper of the sign-off tool that a chip-level timer does not have. ``flow/handoff_sdc.tcl`` runs the committed file line by line on the routed database at one corner, with its extraction, and writes each command with its values resolved and the comments kept. The reference register's clock arrival is folded into the delays: its late arrival into an input's ``-max`` and its early one into the ``-min``, its early arrival taken off an output's ``-max`` and its late one off the ``-min``, as the timer does with a reference pin. So each mode has one file for each corner, and each database its own set. The header names the database, the stage, the commit and the extraction that the numbers come from, and the reference registers with their arrivals. The files end with ``set_propagated_clock [all_clocks]``, since the views are of the routed slice.

A timer gives no clock reconvergence credit against a number, so a path into an output can come out tighter with the delivered file than in the slice's own timing, by the credit between its launching register and the reference register, never looser. In the whole run of commit ``3a81f2b`` the hand-off check found up to 40.9 ps at SS on the frozen layout (``eng_ack_ready``) and 44.4 ps on the grade with ``ENGINE_BLOCK`` (``eng_tcpl_data[42]``). The worst paths of the slice run from register to register and are unaffected.

In the SoC's sign-off
~~~~~~~~~~~~~~~~~~~~~

The SoC's sign-off takes the slice as a hardened block. The slice's RTL stays among the SoC's RTL files, instantiated without parameter overrides, and the views are named in one ``[[macro]]`` entry, with each model under its corner's name. The SRAM and register file macros inside the slice need their own ``[[macro]]`` entries at the SoC level too, as they have here. For example, with the views copied to ``views/iommu_slice``:

.. code-block:: toml

    [[macro]]
    name = "iommu_slice"
    lef = "views/iommu_slice/iommu_slice.lef"
    gds = "views/iommu_slice/iommu_slice.gds"
    lib = { SS = "views/iommu_slice/iommu_slice.SS.lib", TT = "views/iommu_slice/iommu_slice.TT.lib", FF = "views/iommu_slice/iommu_slice.FF.lib" }
    report = "views/iommu_slice/report.json"

The ``report`` is the ``report.json`` of the slice's whole sign-off run on the same GDS and RTL. The SoC's ``levels`` check needs that run to say PASS. The runs of all four databases of commit ``3a81f2b`` say PASS, so a SoC can be built on the views of any of them.

Timing models
~~~~~~~~~~~~~

Each model is written in a session that loads only its own corner, so that the fast model carries the fast clock-to-output. It is read with the SPEF and the functional constraints, in which ``scan_en`` and ``scan_mode`` are held at 0 and have no arcs. The run-time copy of the constraints leaves out ``set_driving_cell``, because the timer counts the driving cell into every arc of the model, the clock ports' arcs included. The SDC's 4 fF output load is left in.

The setup and hold arcs carry the slice's 5% derates (10% on the SRAMs), since the chip's cell derates apply to delays and not to checks. The clock-to-output arcs carry no derate, and the chip's own derates apply to them. No arc carries clock uncertainty, which the chip adds for itself. The resets' arcs are setup arcs against ``core_clk``, and they do not express the slice's own bound on them, which is one core period (1.111 ns) from the pin with no clock latency. The SoC must bound ``core_rst_n`` and ``ring_rst_n`` to that itself.

The clock tree's insertion delay stands in each model as ``min_clock_tree_path`` and ``max_clock_tree_path``. These are the earliest and the latest arrival of the rising edge at the registers, with no slew at the clock pin and no derates (the models of commit ``3a81f2b``):

=========  =========  ===============  ===============  ===============
database   clock      SS               TT               FF
=========  =========  ===============  ===============  ===============
frozen     core_clk   232 to 269 ps    172 to 202 ps    138 to 166 ps
frozen     ring_clk   262 to 273 ps    194 to 202 ps    153 to 160 ps
ECO        core_clk   235 to 280 ps    175 to 208 ps    142 to 171 ps
ECO        ring_clk   262 to 274 ps    194 to 203 ps    154 to 160 ps
=========  =========  ===============  ===============  ===============

The ring tree is delayed at its root to the core tree's mean insertion, so the two clocks arrive together.
Checks of the views
~~~~~~~~~~~~~~~~~~~

``make handoff-check-frozen`` (and ``handoff-check-eco``) holds the abstract to the routed DEF and each model to the slice's own timing at that corner, from a session on the same database, SPEF and constraints. The die size must match exactly, and every pin must have the same layer, use and shapes within 1 nm, which is one step of either file. Every point of M1 to M7 must lie under an obstruction, a signal pin of that layer or that pin's opening, and no obstruction may come within the opening's clearance of a signal pin. The LEF may hold no layer but the technology's routing and cut layers, the supply pins must be on M9 alone, and every M8 strap of the DEF must be obstructed. The keep-out's blockage on each of M1 to M4 must be covered by the LEF's obstructions. Each model's worst setup and hold arc at an input, and its worst late and early clock-to-output, must lie within 2 ps of the slice's own figure. Clock-to-output is read from the model's tables at 4 fF plus the output pin's own capacitance in the model (0.26 to 0.84 fF, the port's net inside the slice), which a timer adds to the load it reads, as the table's index counts it; a top that leaves it out would read up to 3.1 ps short. Between table points, linear interpolation then came out at most 1.06 ps from the slice's figure (late at SS on the ECO's views, in the whole run of commit ``3a81f2b``). ``make handoff-check-fails`` runs the check on a LEF with a moved pin, the wrong height, an open M4 keep-out, a hole in the M3 obstruction and an implant layer, and on a model with one clock-to-output scaled by 1.2, and passes only if the check fails on each.

On the frozen layout of commit ``3a81f2b`` the check passed with these largest differences, model minus slice:

========  ==========  ==========  ==========  ==========
corner    setup       hold        late        early
========  ==========  ==========  ==========  ==========
SS        +0.14 ps    -0.01 ps    +1.02 ps    -0.28 ps
TT        +0.04 ps    +0.01 ps    +0.56 ps    -0.21 ps
FF        +0.03 ps    +0.01 ps    +0.54 ps    -0.18 ps
========  ==========  ==========  ==========  ==========

These cover 348 inputs and 239 outputs at each corner. The 72 port checks that are untimed in the slice and the model alike (the constant outputs, the unread inputs, ``scan_en`` and ``scan_mode``) are listed and not compared, and so are the two resets.

``make handoff-sdc-check-frozen`` (and ``handoff-sdc-check-eco``, both run by the checks above) reads each delivered SDC in a fresh timer session that loads the LEFs, the corner's Liberty, the delivered netlist and SPEF and the file alone, with no database and no helper (``flow/handoff_sdc_check.tcl``). A text scan first rejects anything that is not plain SDC, such as ``source``, a Tcl variable or ``expr``, and any warning or error of the timer in the session fails the check. Each mode's worst setup and hold at each corner must then equal the slice's own timing of that database (the database, its extraction and the committed constraints) within 0.01 ps, since both are written to 0.001 ps. So must the worst slack of every clock pair and every port, compared with the reconvergence credit off in both sessions. ``make handoff-sdc-check-fails`` runs the check on a copy of the frozen func SS file that still sources the helper and on one whose engine input delay is 50 ps too large, and passes only if each fails. It needs the routed database, so it runs in ``make handoff`` and not in CI, where ``make handoff-sdc-scan-fails`` runs the text scan on a hand-written file.

The 1.0 GHz grade
-----------------

``iommu_slice_1000`` takes the 900 MHz slice's place in the SoC (``doc/grade_1000.rst``). It is the same module, ``iommu_slice``, with the same ports, protocols, register map, die, pins, keep-out and supply pins, built from the ECO's RTL (the frozen RTL with the patches in ``eco/``) on the updated kit. Everything above holds for it but what follows.

- ``core_clk`` runs at 1.0 GHz. The engine ports' budget outside the slice is 450 ps in and out (45% of the period), and that of the AXI and host invalidation ports 500 ps (50%). The ring, scan and shift budgets are unchanged. The resets' bound from the pin is one core period, 1.0 ns.
- Its views are built by ``make GRADE=1000 handoff`` into ``build/handoff/grade_1000`` with the recipe of the other two databases, timed with the updated kit's Liberty (SLVT included) and extracted with its rules. The file names are those of the table above, since the module is the same; the folder and each SDC header name the database. ``make GRADE=1000 handoff-check-grade_1000`` checks them as above.
- In shift, the rising edge at ``core_clk`` must reach the pin no more than 18 ps before the one at ``ring_clk`` and no more than 14 ps after it (18.0 and 14.1 ps measured, as above; both bound by hold at FF).
- The insertion delay in its models, earliest to latest register arrival with no slew at the clock pin and no derates:

  =========  ===============  ===============  ===============
  clock      SS               TT               FF
  =========  ===============  ===============  ===============
  core_clk   244 to 280 ps    180 to 211 ps    143 to 174 ps
  ring_clk   286 to 297 ps    212 to 220 ps    168 to 174 ps
  =========  ===============  ===============  ===============

- Its workload draws 142.2 mW at TT, and its static drop is 1.22% on ``VDD`` and 1.59% on ``VSS`` of the 2% per rail, with the SRAMs' share of the power scaled by 1,000 / 900.
- The hand-off check of its views passed with these largest differences, model minus slice: setup +0.14, +0.15 and +0.10 ps, hold -0.01, +0.01 and -0.01 ps, late clock-to-output +0.66, +0.67 and +0.55 ps, early -0.28, -0.21 and -0.16 ps at SS, TT and FF. Its delivered SDC matched the slice's own timing within the check's 0.01 ps in both modes at every corner.

- Its base holds 1,405 spare cells in 87 islands for metal-only changes, which the frozen layout and the ECO do not have. Each island is named ``spare_NNN``, its cells ``spare_NNN_K`` and its ties ``spare_NNN_tieK``. By kind: 202 SDFHx1 (stitched into the 16 chains, clocked by ``core_clk``'s tree, D tied low), 170 INVx1, 68 BUFx2, 151 NAND2x1, 148 NOR2x1, 106 AOI22x1, 79 OAI22x1, 48 AOI21x1, 41 OAI21x1, 35 AOI211x1, 104 AO22x1 (a 2:1 mux with a spare inverter), 72 XOR2x1, 33 TIEHIx1 and 148 TIELOx1 (the ties of the spare inputs), all RVT. Every spare input is on a TIELO of its island, which an ECO disconnects in metal, and no output is loaded. The islands, with their centroids and cells by kind, are listed in :doc:`spare_islands_1000` (generated from the routed DEF). A metal-only change that takes a spare flop needs no clock wiring; one that takes more than a few spares of one kind in one place may need those of the next island, within 35 um of every logic cell (:doc:`grade_1000`, Spare cells).

The figures in this section are from the views and own checks of the grade in the whole run of commit ``3a81f2b`` (``make GRADE=1000 handoff``), whose sign-off says PASS, so a SoC can be built on its views too.

The 1.0 GHz grade with ENGINE_BLOCK
-----------------------------------

``iommu_slice_1000_block`` is the 1.0 GHz grade with one late change: the register ``ENGINE_BLOCK`` (:doc:`registers`, Blocking an engine), with which software cuts off a misbehaving engine while translation and checking go on for the other fifteen. It is laid out by the grade's own flow, settings and constraints from the patched RTL (``make GRADE=1000 VARIANT=block``), in the grade's die and with the grade's pins, which sign-off's ``frozen`` check holds. It takes the grade's place in the SoC with the grade's ports, protocols, timing budgets and supply pins; what differs for software and for integration is this:

- ``ID[15:0]`` reads 2 (``0x4D490002``), where the grade and the other two databases read 1. Software that runs on slices of both revisions reads ``ID`` before it uses address 0x0C, which is unmapped on revision 1, so a write there is dropped.
- ``ENGINE_BLOCK`` clears on a core reset and keeps its value over a ring reset. Software writes it again after every core reset, before it sets ``CONTROL``, or the blocked engines' lookups complete OK again once ``CONTROL`` enables translation.
- A blocked engine still receives back-invalidations and must still acknowledge them, or it is quarantined at the timeout as before. Its requests still take places in the shared ports and queues, so blocking an engine does not stop it from slowing the others.
- Lookups of an engine that passed the tracker's read stage before the write complete as they would have, and can install frames after the write. Software that must remove every frame a blocked engine was given issues a host invalidation once the lookups that the engine had accepted before the write's ring response have completed.
- Its base holds 1,391 spare cells in 87 islands, as the grade's do, with every logic cell within 26.8 um of one.
- Its views are built by ``make GRADE=1000 VARIANT=block handoff`` into ``build/handoff/grade_1000_block`` with the recipe and constraints of the grade's, and checked the same way: setup +0.19, +0.08 and +0.11 ps, hold -0.01, +0.01 and +0.01 ps, late clock-to-output +0.86, +0.70 and +0.44 ps, early -0.44, -0.22 and -0.17 ps at SS, TT and FF, model minus slice, and the delivered SDC files stand alone.
- In shift, the rising edge at ``core_clk`` may reach the pin up to 15 ps before the one at ``ring_clk`` and up to 12 ps after it (15.3 and 12.6 ps measured, bound by hold at FF). A SoC that takes either grade keeps within 15 ps before and 12 ps after.
- The insertion delay in its models, earliest to latest rising-edge arrival at the registers with no slew at the clock pin and no derates: ``core_clk`` 249 to 286 ps at SS, 185 to 213 ps at TT and 146 to 175 ps at FF; ``ring_clk`` 282 to 294, 209 to 218 and 166 to 172 ps.
- Its workload draws 142.3 mW at TT, and its static drop is 1.22% on ``VDD`` and 1.59% on ``VSS``. Its clock trees have 22.1 ps of skew at SS and 22.9 ps at FF over the registers and SRAMs, and 11.7 ps at the port registers.

The figures in this section are from the whole run of commit ``3a81f2b``: the database's sign-off, its own checks and its views. The earlier change of the grade in metal only (``make GRADE=1000 metal``) runs at commit ``95e9101``, whose integration notes describe it.
