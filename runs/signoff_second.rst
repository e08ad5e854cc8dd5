Second layout and the whole sign-off run
=========================================

The first whole sign-off (:doc:`signoff_first`) left three things to fix in
the layout: the GDS, the static drop and, from the project's own clock
report, the skew of the SRAM clocks. The hold buffers of the scan paths were
taken on at the same time. Every change is a layout script; the RTL is the
frozen one of commit ``9ed4648``. Three whole sign-off runs followed, each on
the layout of the scripts then committed, and the last is the record. The
flow gave the same DEF, byte for byte, at 4 and at 8 threads.

Scan order and hold buffers
---------------------------

Of the 15,008 scan flops, 7,216 took hold buffers on their SI input, and
6,739 of those were fed by a flop behind another clock gate. A gated
subtree reaches its flops up to 30 ps later than the free tree, and at FF
with 8 ps of uncertainty and the flow's 20 ps margin such a shift path needs
a buffer or two. Neighbours behind the same gate needed one in 2% of cases.

The chains now run through one clock gate's flops at a time, each gate's
flops by location and the gates in the serpentine order of their centres
(``flow/scan_stitch.tcl``). Chain lengths stay at 938 flops each.

SRAM clocks
-----------

``make clock-report`` put ``core_clk``'s skew over all sinks at 42.3 ps on
the first layout, against the plan's 40 ps. The three register files were
the latest sinks (303 to 305 ps at SS), because one buffer drove both of
their clock pins and hung on a late leaf net. With one buffer for each pin
the skew was 37.7 ps, but on the next placement a tracker way came 41 ps
after the registers' mean, since the nearest leaf's net was itself a late
one. Moving such a buffer one level up the tree overshot by up to 25 ps (a
level is some 40 ps). Each SRAM clock buffer now takes, of the nets that feed
the eight leaf buffers nearest to it, the one that brings its estimated
arrival nearest the registers' mean.

Power grid
----------

The north-edge VDD drop came from the M8 straps. Over the macro tiers they
are cut into short pieces, and the last full VDD strap ran 21 um below the
top rows, which were fed along 0.12 um M5 straps from one side. M8 now has a
strap of each net every 10.8 um, and the core's M5 straps are 0.216 um wide.

The VSS drop at ``u_walker.u_park`` came from its macro grid. The M9 VSS
straps pass just outside the macro's 8.36 um width, at x = 137.2 and
146.8 um, and the grid, with a 0.25 um halo, overlapped the first by 0.04 um,
so a single via stack joined it to VSS (with M8 at the new pitch, the grid
was cut off entirely). The register files' grids now span their whole 1 um
halo, which gives the park file seven VSS stacks, and the M6 straps of the
macro grids are twice as dense. A quick drop estimate of the flow's own
(``make ir-estimate``, with a flat activity) served to compare the grids
before each 21-minute sign-off run.

Hold ECO
--------

The first whole run on this layout (scripts of ``421a18e``) failed hold at FF
by 1.2 ps on one path, from ``scan_in[14]`` into
``u_inval.u_queue.g_entry[38].entry_stamp[1]`` (SI), for which the flow's own
extraction gave +6.0 ps. A new stage after detailed routing extracts the
routed design, puts a ``BUFx2`` in front of every endpoint within 10 ps of a
hold miss at SS or FF, with the other cells locked, and routes the touched
nets again. It added two buffers there, and the next run's worst hold at FF
was +9.0 ps, on ``scan_in[10]`` into another queue entry.

DRC
---

With the GDS fixed, the kit's deck (101 of the die's 504 windows of 10 um)
found three rules that stock blocks don't break, all in the grid's stacked
vias::

    fail rule/M6.W.2: 128 of 'Max. vertical width of M6 : 640nm' at (65.16, 246.62) ...
    fail rule/M7.W.2: 117 of 'Max. horizontal width of M7 : 640nm' at (152.42, 147.10) ...
    fail rule/V6.S.1-2-3: 936 of 'Min. spacing between V6 : 45nm' at (142.66, 155.86) ...

A stack from M5 to M8 drew an M6 pad as tall as the M8 strap (1.536 um, 0.64
at most), a stack from M6 to M9 an M7 pad as wide as the M9 strap, and the
V6 arrays in them stood 34 nm apart. Both connects now keep their middle
layers at minimum width. The kit's deck, run by hand on the grid alone in
three windows (TLB tier, park register file, middle band), found 13, 16 and
3 markers of these rules before and none after.

The whole run on that grid found none of the three, but 20 markers of a
fourth rule, V7.M7.EN.1 (V7 enclosed by M7 by 11 nm on two opposite sides),
all on one row of the core grid's M5-to-M8 stacks at y = 19.08 um, where M7
is now at minimum width. The deck on the grid alone had not shown them. It
also failed the static drop, which the previous grid had passed::

    fail drop/VDD: 3.5131 % (at most 2), 24.6 mV at u_inval.u_binvq.u_macro (154.424, 137.04)
    fail drop/VSS: 3.2641 % (at most 2), 22.8 mV at u_walker.u_park.u_macro (142.064, 124.08)

The SRAMs take 108 of the 125.6 mW, and the register files are fed only
through their grids' M6-to-M9 stacks, which now have one column of cuts on
M7 and M8. The next grid should cap those stacks' M7 pads below 0.64 um by
their number of cut columns (five at the 0.114 um pitch) instead of at
minimum width, and keep M7 whole in the core stacks, where only the M6 pads
broke a rule. That was not tried in this pass.

Gate-level simulation
---------------------

The same run's ``gatesim`` failed the ``misses`` run on the final netlist
from three random starts: ``ring_in_ready or ring_out_valid high during ring
reset``. That run's power-up reset raises ``scan_en`` (the test for mutant
7), which on the scanned netlist shifts test data through the ring node's
port flops. The core ports' check already paused while ``scan_en`` is high;
the ring master's check now pauses too, and ``gatesim`` passes (24 of 24).

Clock skew
----------

On the final layout ``make clock-report`` gives 45.9 ps of skew at SS over
all registers, against the plan's 40 ps, where the layout before the grid
change gave 32.5 ps. The SRAMs are not the cause (262 to 286 ps, inside the
registers' 248 to 294 ps). The latest sinks are the registers behind the
clock gates of the walker's promised-entry records, the earliest the walker's
slot-service registers, and the tree builder itself reported 34.9 ps on this
placement against 22.8 ps before. Its balance of gated against free branches
moves with the placement, and a tree that holds the bound on every placement
is open work.

Results
-------

The final layout is the one of commit ``9b33794``'s scripts; the figures of
the flow come from its own extraction, the others from sign-off or the
project's checks.

========================================  ===================  ===================
figure                                    first layout         final layout
========================================  ===================  ===================
hold buffers                              12,947               4,316
SI inputs behind a hold buffer            7,216                947
standard cells (no taps or fill)          87,054               78,962
cell area                                 36,258 um2           35,548 um2
LVT share                                 21.5%                22.4%
setup WNS at SS, flow extraction          +59.8 ps             +54.2 ps
hold WNS at FF, flow extraction           +6.7 ps              +14.6 ps
core_clk skew at SS, all sinks            42.3 ps [1]_         45.9 ps
core_clk insertion at SS                  263 to 305 ps [1]_   248 to 294 ps
static drop VDD / VSS (sign-off)          2.58% / 3.93%        3.51% / 3.26% [3]_ 
DRC rules beyond stock blocks             not judged [2]_      1 (20 markers)     
router violations, overflow               0, 0                 0, 0
========================================  ===================  ===================

.. [1] Measured by ``make clock-report`` on the first layout, before the
   SRAM clock changes.
.. [2] The first layout's GDS was written at a quarter of its size.
.. [3] 0.89% / 1.04% on the layout of ``8b8e449``, before the stacked vias
   kept their middle layers at minimum width.

Whole runs
----------

================  ==========  ======================================================
layout scripts    run         result
================  ==========  ======================================================
``421a18e``       stopped     18 checks passed; slack failed (hold at FF, -1.2 ps);
                  in drc      drc, clocks and later checks not reached
``8b8e449``       stopped     slack, ir, lvs, routing, mutants and 16 more passed;
                  in clocks   drc failed (M6.W.2, M7.W.2, V6.S.1-2-3); gatesim
                              failed (bench, ``misses``)
``9b33794``       whole       26 passed, ir and drc failed, 50 minutes at 11 cores
================  ==========  ======================================================

The last run is the record (``runs/signoff.csv``, written with
``--record``). Its figures::

    setup/func/SS    +55.7 ps   eng_chk_valid to u_frontend.u_chk.data[2]
    hold/func/FF     +13.7 ps   u_walker.u_slots.free_slot[0] to u_walker.u_park waddr_in[0]
    setup/shift/SS  +289.1 ps   u_ring_node.packet[37] to u_regs.reg_rdata[31]
    port_skew/func/SS/core_clk  19.9 ps (at most 55.6), 669 port registers
    power 125.6 mW at TT (SRAMs 108.3 mW), wire 939,880 um, 78,962 placed cells
    coverage 99.5% / 98.6%, mutants 27 of 30 and 18 of 20
    drc_violations 20, drc_stock_markers 45,331, ir_drop_pct 3.51

The project's own checks on the same layout (``make signoff-own``) pass but
for the clock skew above: chains of 938 flops shift in scan mode, 0% SLVT,
the routed floorplan, pins, keep-out and layers as planned, and each check
fails on its bad input.

Not checked
-----------

The DRC deck ran on 101 of the die's 504 windows, as sign-off draws them.
No antenna check applies, since the kit has no antenna rules. The grid change
after ``8b8e449`` was not taken through IR before the whole run, and the
fix for the last DRC rule and the drop is not made.

