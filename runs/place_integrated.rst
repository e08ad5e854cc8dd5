Placement of the integrated RTL
===============================

This run placed the RTL of commit ``f761e8f``, the first on which all twelve
bench runs pass, with ``WALKERS`` = 4, through ``make place check-floorplan``.
It is the placement that the README's figures come from.

Synthesis gave 64,091 cells, 15,010 of them registers (60,742 at the same
setting before the integration fixes, which added the TLB fill's free-way
vector and a longer recent-fill record). After scan, taps and repair the
placement holds 72,226 cells.

===================================  =======================  =============================
Figure                               Value                    Target
===================================  =======================  =============================
core                                 169.3 x 271.1 um, 1.600  1.6
starting utilization                 51.9%                    52%
utilization after placement          61.9%
worst setup slack, SS, OCV           +34.7 ps                 no worse than -56 ps
TNS                                  0
worst setup slack, M2-M7 cap +12%    +11.4 ps                 (margin for the kit update)
hold, ideal clocks                   -7.8 ps                  repaired after the clock tree
SLVT / LVT / RVT                     0% / 24.3% / 75.7%       SLVT at most 25%
scan chains                          16 of 926 to 927 flops
===================================  =======================  =============================

The worst path runs in the park queue's replay pick, from the round-robin
pointer through the 64-slot ready search to the registered status of the
picked slot::

    Startpoint: u_walker.u_slots.pointer[4]$_SDFFE_PP0P_
    Endpoint: u_walker.u_slots.select_status[0]$_DFF_P_
      87.0  875.7 v _104526_/Y (OR5x1_ASAP7_75t_R)
      76.3  952.0 v _104527_/Y (AO33x2_ASAP7_75t_R)
      57.9 1009.9 v _104528_/Y (AO331x1_ASAP7_75t_R)
            1044.6   data required time
            34.7   slack (MET)

The next two are the invalidation queue's timeout flag at the retire point
(+57 ps) and a path from ``scan_mode`` through the reset synchronizer's bypass
into a functional flop (+44.9 ps). Repair aims 50 ps past the clock, and these
three end short of that margin. The replay pick also uses AND-OR cells of more
than four inputs, which the kit update withdraws, so it is the first place to
look in the ECO.

Not checked: no clock tree, so hold and the port budgets against the real
clock arrival are not judged; no routing.
