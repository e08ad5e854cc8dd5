First clock trees and routing of the slice
==========================================

These runs took the placement of the RTL at commit ``9ed4648`` (64,127 cells
and 15,014 registers after synthesis) through ``make route gds``: clock trees,
repair at the slow and fast corners, global and detailed routing, fill and the
merged GDS. The first runs were on the RTL just before that commit, whose
placement differs only a little.

Clock trees
-----------

``core_clk`` reaches 14,957 sinks (registers and the 242 clock gates) and the
19 SRAMs.
``ring_clk`` reaches the ring node's 59 registers. The trees are built of LVT
buffers (BUFx4 to BUFx12f, a BUFx16f at the root), with clock wires estimated
on M5 and a skew bound of 40 ps. ``core_clk`` came out with 8 levels and
about 1,270 buffers, and ``ring_clk`` with 2 levels and 8 buffers.

The SRAMs' clock pins are taken off the clock net before the tree is built,
since the tree builder would otherwise give them a tree of their own. In the
first run each pin was then joined to the nearest leaf net of the register
tree. That clocked the SRAMs late, because a leaf that already drives 40 or
more flops also had to carry a wire of up to 28 um to the macro edge. The
tracker's way 7 got its clock at 373 ps against 265 to 290 ps at the
registers, so paths into it needed 135 ps of hold. Each SRAM now gets a buffer
of its own beside its pins, of the leaf's own cell and driven from the net
that feeds the nearest leaf buffer, so that it sits at the leaves' depth.

=============================== ================= =================
Figure (placement estimate)     SRAM on leaf net  own SRAM buffer
=============================== ================= =================
latest SRAM clock arrival, SS   373.1 ps          320.1 ps
worst hold skew, SS             -135.3 ps         (clock gates only)
hold buffers after the tree     5,036             3,699
setup WNS after repair, SS      +24.9 ps          +25.7 ps
cell area after repair          35,492 um2        35,374 um2
=============================== ================= =================

The trunk nets (124 nets that drive only other tree buffers) get a
non-default rule of double spacing. A first rule of double width and double
spacing was drawn at the least width by the router, because the kit's width
tables on M4 to M7 have no double widths, so the rule now sets the spacing
alone.

Insertion delay and skew were measured three ways. The tree builder's own
figure, at SS on estimated wires and without derates, is 275 to 299 ps for
``core_clk`` (skew 23 ps) and 58 to 59 ps for ``ring_clk``. On the extracted
routed design, with derates and over both corners, the clock reports give
latencies from 140 ps at the earliest register to 330 ps at the LRU macro's
read clock. The path-based skew of ``report_clock_skew`` is
dominated by the clock gates, whose enable paths see a 130 to 210 ps earlier
clock at the gate, which is expected for a gate placed up the tree. Sign-off's
``clocks`` check gives the figures against its window (below).

Routing
-------

Global routing on M2 to M7 (0.25 adjustment) ends with no overflow: at most
180 gcell edges exceed the adjusted capacity, and every one of them still has
free tracks. The tightest spot is the channel mouth of the tracker tier at
x = 54 to 64 um, y = 154 um, at 106% of the adjusted capacity. The design was
repaired on the global routes at both corners and routed again incrementally.
Detailed routing then finished in about 20 s with no violation, and the check
after fill also found none. ASAP7's technology LEF has no antenna rules, so
the antenna check finds nothing by construction.

First sign-off subset
---------------------

``signoff run --only slack,electrical,clocks`` on the first routed result
(hold margin 10 ps, no port buffers) failed three things. Its ``clocks``
check was stopped after 35 minutes, so that the second run could start::

    fail port_buffers: 58 ports meet logic with no buffer or pad between: axi_rresp[0], axi_rresp[1], axi_rvalid, core_rst_n, eng_binv_ready and 53 more
    fail hold/func/FF: -0.009575 ns (at least 0), scan_in[12] to u_inval.u_queue.g_entry[54].entry_stamp[0]$_DFF_P_/SI; 3 of 32609 endpoints miss, by 0.01465 ns in all
    fail setup/shift/SS: -3.3763 ns (at least 0), scan_mode to u_ring_node.ring_out_valid$_DFF_P_/D; 5 of 32615 endpoints miss, by 16.71 ns in all

The port buffers were missing because no step put them in. The clock tree
step now runs ``buffer_ports`` before its repair (216 input and 239 output
buffers). The hold misses were on scan paths into registers behind clock
gates at the fast corner, where the flow's own extraction read -1.6 ps and
sign-off -9.6 ps. The global-route repair had left them at +10 ps, the margin
then. The hold margin is now 20 ps, at the cost of about 3,700 more hold
buffers.

The shift-mode setup misses are in the constraints, not the layout. The shift
SDC gives ``scan_mode`` an input delay of 4.0 ns on ``core_clk``, and its paths
into the ring node's registers then fall under the 1,111 ps crossing bound
from ``core_clk`` to ``ring_clk``, so they miss by the input delay alone. In
shift mode the tester holds ``scan_mode`` at 1, so case analysis on it in the
shift SDC would remove these paths. That change is left to the constraints.

Second sign-off subset
----------------------

On the routed result with port buffers and the 20 ps hold margin,
``electrical`` passed all 13 items and ``slack`` passed 33 of 36. The three
that fail are the shift-mode setup misses from ``scan_mode`` above, which the
layout cannot mend::

    PASS  electrical   13 of 13 items passed, 644 s
    FAIL  slack        33 of 36 items passed, 646 s
            fail setup/shift/SS: -3.3914 ns (at least 0), scan_mode to u_ring_node.ring_out_valid$_DFF_P_/D; 5 of 32623 endpoints miss, by 16.78 ns in all

Sign-off's worst slacks in functional mode, on its own extraction:

====== ============= ============
Corner Setup         Hold
====== ============= ============
SS     +76.5 ps      +24.5 ps
TT     +221.5 ps     +13.6 ps
FF     +298.7 ps     +5.9 ps
====== ============= ============

The ``clocks`` check passed all 16 items. It measures the mean clock arrival
at the registers for each corner and mode, the spread of the registers on
port paths about that mean, and the clock-pin slew at TT:

================================== ========================= ===========
Figure                             Value                     Limit
================================== ========================= ===========
mean ``core_clk`` arrival          272 / 202 / 163 ps
                                   (SS / TT / FF)
mean ``ring_clk`` arrival          54 / 40 / 32 ps
clock skew                         35.9 ps
port register skew                 16.0 ps                   30 ps
clock-pin slew at TT               30.1 ps                   60 ps
================================== ========================= ===========

The worst setup path runs from ``axi_arready`` (556 ps budget) through its
port buffer and a hold buffer into a walker's state register. The worst hold
path at FF, from ``u_tlb.read_index[12]`` into the tracker request queue, now
has 5.9 ps. In shift mode, hold is the same and setup fails only on the five
``scan_mode`` paths.

Results
-------

======================================= ============= =============
Figure                                  first route   margin 20 ps,
                                                      port buffers
======================================= ============= =============
setup WNS at SS, flow extraction        +62.7 ps      +59.8 ps
hold WNS at SS, flow extraction         +8.7 ps       +25.5 ps
hold WNS at FF, flow extraction         -1.6 ps       +6.7 ps
global route overflow                   0             0
router violations after fill            0             0
hold buffers (tree and global route)    9,198         12,947
cell area (without fill)                35,911 um2    36,258 um2
======================================= ============= =============

The final database holds 87,054 standard cells besides 7,279 taps and the
fillers: 78.5% RVT, 21.5% LVT and no SLVT. Cells and macros cover 79% of the
core.

Not checked
-----------

Only the sign-off groups ``slack``, ``electrical`` and ``clocks`` were run
(37 minutes, 33 of them in ``clocks``). DRC and LVS on the GDS, the power
grid, IR drop and equivalence of the routed netlist were not run. The SRAM
figures rest on their typical-only Liberty and are estimates.

The shift-mode setup misses stay until the shift SDC is changed. Most hold
buffers sit on scan paths between neighbouring flops, and the 20 ps margin
added about 3,700 of them. A hold repair on the extracted routes would let
the margin at global route come down again.
