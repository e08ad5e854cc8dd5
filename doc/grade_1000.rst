1.0 GHz grade
=============

``iommu_slice_1000`` is the slice at 1.0 GHz at the slow corner (SS, 0.63 V, 100 C), in the same die and with the same pins as the 900 MHz slice, so that it takes that slice's place in the SoC. It is a new layout, not an ECO: the ECO's RTL (the frozen RTL with ``eco/``'s patches) is synthesized and laid out afresh on the updated kit. Its limits are in ``signoff/iommu_slice_1000.limits.toml`` and its sign-off configuration is ``signoff/iommu_slice_1000.toml``.

Building it
-----------

The grade runs the 900 MHz flow's own scripts, with ``GRADE=1000`` on make's command line::

    make THREADS=4 place                                  # the 900 MHz slice, in build/flow
    make GRADE=1000 THREADS=4 place check-floorplan check-vt-placed timing-paths

The second line builds ``build/grade_1000``. It needs the updated kit and the ECO's RTL, which make writes first (``make kit-update``, ``make eco-rtl``), and the 900 MHz slice's ``2_3_pins.def`` in ``FROZEN`` (``build/flow`` unless given), from which every pin is copied. Without ``GRADE`` the flow runs exactly the commands it ran before.

``GRADE`` selects:

=====================  =================================  =================================================
item                   900 MHz slice                      1.0 GHz grade
=====================  =================================  =================================================
build folder           ``build/flow``                     ``build/grade_1000``
constraints            ``constraints/iommu_slice.*.sdc``  ``constraints/iommu_slice_1000.*.sdc``
layout settings        ``flow/settings.tcl``              the same, then ``flow/settings_1000.tcl``
RTL                    ``rtl/``, from ``design.json``     ``build/eco/rtl``, from ``build/eco/design.json``
standard-cell Liberty  the platform's                     ``build/kit_update/lib``
layer RC               the platform's ``setRC.tcl``       ``build/kit_update/setRC.tcl``
flavours               LVT and RVT                        LVT and RVT in synthesis, SLVT added in layout
pins                   placed by the layout tool          copied from the 900 MHz slice's DEF
sign-off               ``signoff/iommu_slice.toml``       ``signoff/iommu_slice_1000.toml``
=====================  =================================  =================================================

``make GRADE=1000 THREADS=8 gds`` builds it to GDS (about 12 minutes from the floorplan on), ``make GRADE=1000 signoff-run`` runs its whole sign-off into ``build/signoff/whole_1000``, ``make GRADE=1000 signoff-own`` its own checks (those of the 900 MHz slice, in folders of its own, and the withdrawn-cell check, since it is built on the updated kit), and ``make GRADE=1000 handoff`` its hand-off views into ``build/handoff/grade_1000``. ``make signoff`` runs all of these after the 900 MHz slice and its ECO, as ``make GRADE=1000 signoff``.

``make GRADE=1000 design`` writes the grade's design description, the ECO's with a core period of 1.0 ns. ``make GRADE=1000 check-floorplan`` holds the die, rows, blockages, macros and pins to the 900 MHz placement in ``FROZEN``, together with the keep-out, pin sides, chains and layers. The grade's netlist is larger, so it starts at 56.4% of the free area where the 900 MHz one started at 52%.

How the grade differs
---------------------

Synthesis leaves out ``FAx1``, the kit's only full adder. It drives weakly and has no SLVT twin in the updated kit, and the tracker's victim-score sums built of it missed the placed clock by 161 ps (``runs/grade_place.rst``, run 1).

SLVT is barred from synthesis and from every repair. After the setup repair of the placement and of the tree, the cells of the paths that still miss the 50 ps margin take their SLVT twins, and then may be sized into SLVT, since the kit update withdrew the smallest SLVT size of each family. This spends the share where the placed paths are. Offered to synthesis instead, SLVT gave a placement 10 ps worse for the same share.

The layout leaves the test controls free, as the 900 MHz flow does, so that the shift paths get their hold repair. The grade's layout also leaves the setup of paths from ``scan_en`` and ``scan_mode`` untimed. Sign-off holds both constant in each mode, so those paths are never timed there, while their functional budget of 450 ps bound the clock gates' enables, which the tree clocks about 175 ps before their registers.

Spare cells
-----------

The grade is the database whose base layers would be committed first, so it carries spare cells, which a metal-only ECO wires up in place of a new base. The 900 MHz slice and its ECO hold none.

Mix. Late changes of a block like this one usually take a register of a few bits with its write decode and read path, a condition gated into a control term, a counter bit, or a mux select. That asks for flops of the registers' own type (SDFHx1, RVT, which scan takes as it takes the design's), inverters and buffers, two-input NAND and NOR, AOI and OAI of up to four inputs (AOI22, OAI22, AOI21, OAI21, AOI211), a 2:1 mux and an XOR, and tie cells. The kit has no 2:1 mux cell, so AO22x1 with a spare inverter on the select serves as one. All are RVT at x1 drive (BUFx2 for the buffer), the sizes that synthesis maps most of the logic to: no SLVT, no cell that the kit update withdrew, and nothing smaller than x1, which drives a net of the reach below too slowly. An island is filled from the mix in the order of ``spare_mix`` in ``flow/settings_1000.tcl``, so that the smallest island, of six cells, holds a flop, an inverter, a NAND2, a NOR2, an AOI22 and the AO22.

Amount. About 1.5% of the standard cells that the grade places, the share usual for late changes of this size: 1.5% of release 1.1's 92,348 placed cells is 1,385. 1,160 cells of the mix are spread by the logic that each island serves; the islands' minimum size and their tie cells (one TIELO for 24 inputs) bring the total to the figure below.

Reach. A spare helps only if the net that reaches it is short enough to keep the path it joins within the clock. ``make spare-reach`` gives the delay of an ECO net against its length, for an x1 spare NAND2 at SS driving a net on M2 to M4, in equal parts, into one x1 input, with the updated capacitance (``build/kit_update/setRC.tcl``: 34.3 ohm/um and 0.197 fF/um on average) and the updated Liberty, at 20 ps input slew:

=========  ==========================
length     delay added to the spare's
=========  ==========================
10 um      13.6 ps
20 um      27.7 ps
30 um      42.3 ps
35 um      49.9 ps
40 um      57.6 ps
50 um      73.6 ps
=========  ==========================

The reach is 35 um (Manhattan), at which the net adds the 50 ps that the layout holds as its setup margin at 1.0 GHz. Every placed logic cell must lie within it of an island's centroid.

Islands. ``flow/spares.tcl`` is a stage of the grade's flow (``3_1_spares``) between the first global placement and the scan stitching. It cuts the core into tiles of 24 um and puts an island in each tile that holds logic, at the logic cell nearest the centroid of the tile's logic, so that islands stand where the logic is: the register block, the front ends, the tracker's compare and decision stages, the walker and the invalidation engine, and never in a macro, its halo, the keep-out or a blockage. A logic cell still farther than 30 um (the reach less 5 um for what the later placement moves) from every island gets an island of its own. Each island takes a share of the 1,160 cells in proportion to the logic cells that have it as their nearest island, at least six. Every spare input hangs on a TIELO of its island, which an ECO disconnects in metal, and no gate or tie output loads anything but its island's spare inputs. Spare flops take ``core_clk`` from the port's net, so that the tree builder reaches them and taking one changes no clock wiring, and ``scan_en``, and the stitching that follows puts them into the 16 chains, so that a flop that an ECO takes stays tested. Spares stand FIRM through the second global placement and are legalized, powered, filled around and routed with the rest.

Repair must not remove or resize a spare. dont_touch keeps it off the gates, ties and tie nets for good. On a flop it would stop the stitching, the tree builder and the hold buffers on its scan input, so the flops are dont_touch only around each design and setup repair (``hold_spare_flops`` in ``flow/common.tcl``). The first build without that resized three spare flops in the placement's repair. ``make GRADE=1000 check-spares`` holds the routed design to the spare stage's DEF: every spare there with its master, the mix, no SLVT or withdrawn master, every input on a tie of its island (a flop's clock, scan enable and scan input aside), no output loaded, every flop's QN on down a chain and its clock from ``core_clk``'s tree, no spare in a halo or blockage, the share, and the reach. ``make GRADE=1000 check-spares-fails`` passes only if the check fails on the routed design with one island taken out.

Status
------

The grade with spare cells is signed off: its whole sign-off with ``--record`` (``runs/grade_spares.rst``), and under the release bars in the release run of release 1.2 (commit ``6e0aa81``, ``runs/release_1_2.rst``), which rebuilt it byte for byte. The figures are the flow's own timer at SS with the SDC's derates and uncertainty, on estimated wires up to the global routes and on the flow's extraction after detailed routing, and sign-off's last; release 1.1's grade, without spares, in brackets:

==================  ===================  ====================  ============
stage               setup                hold                  SLVT share
==================  ===================  ====================  ============
detailed placement  +64.1 ps (+52.7)     not repaired          2.8% (4.0%)
clock tree          +13.0 ps (+10.0)     +19.9 ps (+19.6)      5.8% (4.3%)
global routes       +8.6 ps (+50.3)      +20.0 ps, FF (+20.0)
routed, final       +3.4 ps (+44.5)      +15.3 ps, FF (+15.4)  4.3% (2.3%)
sign-off            +15.3 ps (+43.4)     +15.9 ps, FF (+14.2)  4.3% (2.3%)
==================  ===================  ====================  ============

The spares cost setup margin through the repair on the global routes, which stopped at clock-gate enables and hold-buffered ends that it could not speed up without loss of hold (``runs/grade_spares.rst``). Release 1.1's grade was built and signed off without spares (``runs/release_1_1.rst``). Where the flow's timer and sign-off's part on the grade, and why, is in ``runs/timer_correlation.rst``.

The runs are recorded in ``runs/grade_place.rst``, ``runs/grade_tree.rst``, ``runs/grade_route.rst`` and ``runs/grade_spares.rst``.
