Power grid: drop and DRC on one layout
======================================

The previous grid traded one check for the other. Full via stacks from M5 to M8 and from
M6 to M9 dropped 0.89% and 1.04% but left M6 and M7 pads as long as the M8 or M9 strap
above them (M6.W.2, M7.W.2) and V6 arrays 34 nm apart (V6.S.1-2-3). With those pads at
minimum width the drop rose to 3.51% and 3.26% at the register files, and routing left 20
markers of V7.M7.EN.1 (``runs/signoff_second.rst``).

Fix
---

Commit 6783621 draws every layer from M5 up as straps of legal width and joins each only to
the layers next to it: M6 straps of 0.288 um under every M8 strap, M7 straps of 0.288 um
over every M5 pair, and M7 straps in every macro grid that meet the core's M8 straps over
the macro. M6 to M7 uses a cut pitch of 0.34 by 0.08 um, which keeps the V6 bars 48 nm
apart. The register files, narrower than the M9 pitch, now reach M9 sideways over the two
or three M8 straps of each net that cross them. ``doc/plan.rst`` (Power grid) derives each
macro's current and the register file's feed resistance, about 0.5 ohm, or 0.7% of drop
at 9.2 mA.

Before routing, the kit's deck ran on windows of the grid alone and of the routed layout
(the register files, an SRAM pair, the south rows where the V7 markers had been, the middle
rows and the north rows). It found no rule beyond those that stock blocks break, in the
same windows as the old layout.

Runs
----

First version, three M5 pairs a period (build/exp1, ``signoff run --only power,ir``)::

    Percentage drop  : 1.41 %      (VDD)
    Percentage drop  : 1.85 %      (VSS)

The worst VSS node was a macro clock buffer at (148.77, 149.58) um, in the rows just west
of ``u_inval.u_binvq``. The file's grid had cut the M5 strap there, so those rails ran
13.8 um to the next one. Doubling the core's M5 straps (six a period, 7.056 um) leaves no
rail over about 7 um from a strap. The flow's own estimate (``make ir-estimate``, flat
activity) fell from 3.05% and 3.22% to 1.28% and 1.16%.

Second version, six M5 pairs a period (build/exp3 on commit 6783621, whole sign-off)::

    PASS  grid         7 of 7 items passed
    PASS  ir           2 of 2 items passed
            note: static, with ideal supplies: VDD over its 17 pin shapes on M9; VSS over its 18 pin shapes on M9
    PASS  drc          3 of 3 items passed
    PASS  routing      5 of 5 items passed
    PASS  lvs          7 of 7 items passed

The drop is 1.10% on VDD (7.7 mV) and 1.14% on VSS (7.9 mV), both worst at the pins of
``u_inval.u_binvq``, close to the derivation's 0.7% plus the file's own M4 pins. Every
other check of that whole run passed too, but for ``record``, which compares the figures
with ``runs/signoff.csv`` and saw the four exceptions that the synchronous shift clocks
removed; the last whole run is recorded anew.

==========================================  =========  =========  ========  ================
grid                                        VDD        VSS        DRC       run
==========================================  =========  =========  ========  ================
full stacks                                 0.89%      1.04%      1,181     commit 8b8e449
stacks at minimum width                     3.51%      3.26%      20        commit 9b33794
straps on every layer, three M5 a period    1.41%      1.85%      not run   build/exp1
straps on every layer, six M5 a period      1.10%      1.14%      0         build/exp3
==========================================  =========  =========  ========  ================

Setup at SS on the flow's extraction went from +54.2 ps (old grid) to +37.6 ps with the
first version and +46.3 ps with the second, since the M6 and M7 straps take about 7% of
those layers' tracks. Sign-off read +62.6 ps of setup and +11.6 ps of hold on the second.

The drop map (left VDD, right VSS, from blue at 0 to red at the 2% limit, macros black but
for their pins; drawn by ``make drop-map`` from sign-off's node voltages) beside the routed
layout:

.. image:: images/power_grid_drop.png
   :width: 420

.. image:: images/power_grid_layout.png
   :width: 180
