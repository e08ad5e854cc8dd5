Reset bypass in gates, and a setup margin for the kit update
============================================================

Two changes to synthesis and placement followed the first layout of the full
RTL. Both were run with ``make ci-flow place check-floorplan`` on the RTL as it
stood then (63,385 cells, 15,067 registers after synthesis).

Reset bypass
------------

``signoff run --only crossings`` on the placed design failed the reset entry::

    FAIL  crossings    6 of 7 items passed, 511 s
            fail reset/core_rst_n: core_rst_n reaches u_regs.g_key[0].u_gate.u_icg.ENA, which is no flip-flop, ... and 1277 more

The reset synchronizer drives its logic reset as ``scan_mode ? !rst_n : stage[2]``.
Synthesis folded that choice into the gates behind it, for example an OA222 with
``core_rst_n`` on two pins and ``scan_mode`` on a third. The output no longer
depends on ``core_rst_n`` while ``scan_mode`` is 0, but the pin is still wired,
so the structural search sees the raw reset reach 1,280 registers and clock
gates in functional mode. The synthesis script now keeps the boundary of
``iommu_reset_sync``, so the choice stays one gate inside it, and case analysis
on ``scan_mode`` stops the raw reset there. The same check then passed::

    PASS  crossings    7 of 7 items passed, 420 s

Setup margin
------------

The placed design met the clock, but with the wire capacitance of M2 to M7
raised by 12% (the kit update) it missed by 33 ps. Repair now aims 50 ps past
the clock (``setup_margin`` in ``flow/settings.tcl``). Trials from the same
global placement:

=============== ============ =================== ===========
Repair margin   Setup WNS    WNS, M2-M7 cap +12% Cell area
=============== ============ =================== ===========
0 ps            +5.3 ps      -33.4 ps            34,729 um2
30 ps           +46.6 ps     +5.4 ps             34,756 um2
50 ps           +66.8 ps     +47.0 ps            34,758 um2
=============== ============ =================== ===========

The margin costs almost no area, since only the few paths near the clock gain
cells. In the flow run that followed, placement ended at +69.2 ps, and +50.1 ps
with the higher capacitance. Hold at placement (ideal clocks) was -7.5 ps and is
left to the repair after the clock tree.

Not checked
-----------

The worst paths after the margin were not reviewed one by one. The crossing
check judged functional mode only, since sign-off does not search the shift
mode, and the scan-mode bypass entry is taken on its reason.
