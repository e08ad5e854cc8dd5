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

Status
------

The grade is signed off in release 1.1. The figures are the flow's own timer at SS with the SDC's derates and uncertainty, on estimated wires up to the global routes and on the flow's extraction after detailed routing:

==================  ========  =============  ==========
stage               setup     hold           SLVT share
==================  ========  =============  ==========
detailed placement  +52.7 ps  not repaired   4.0%
clock tree          +10.0 ps  +19.6 ps       4.3%
global routes       +50.3 ps  +20.0 ps (FF)  2.3%
routed, extracted   +39.5 ps  +15.4 ps (FF)  2.3%
sign-off            +43.4 ps  +14.2 ps (FF)  2.3%
==================  ========  =============  ==========

The last row is sign-off's first whole run on that build, which met every limit of the grade and failed only its ``record`` check, for want of the grade's row in ``runs/signoff.csv``. The release run of release 1.1 (commit ``dee6e37``, ``runs/release_1_1.rst``) built the grade again from a clean checkout, byte for byte, and ``make signoff`` judged it: ``SIGNOFF PASS`` with ``--record``, every own check passed with its failing case, and the hand-off views built and checked. Where the flow's timer and sign-off's part on the grade, and why, is in ``runs/timer_correlation.rst``.

The runs are recorded in ``runs/grade_place.rst``, ``runs/grade_tree.rst`` and ``runs/grade_route.rst``.
