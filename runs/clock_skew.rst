Clock skew of core_clk on any placement
=======================================

The plan bounds the skew of ``core_clk`` over all registers and SRAM clock
pins at 40 ps. On the layout of commit ``3ad5d4d``, which gives the figures
of ``runs/signoff_second.rst``, ``make clock-report`` gave 45.9 ps at SS and
33.2 ps at FF. These
runs found the cause and changed the clock tree step (``flow/cts.tcl``) so
that the tree holds the bound on more than one placement (three were tried). The RTL, the
constraints, the placement scripts and the power grid are unchanged.

Cause
-----

The latest sinks at SS were the ten registers behind each of the walker's
promised-entry gates (up to 293.5 ps) and the earliest the free leaves of the
walker's slot-service registers (247.7 ps). Every branch of the routed tree
was traced. A promised-entry gate (``ICGx1``, about 29 ps) is fed from a
sixth-level net that arrives at 236 ps, and the tree builder puts a
``BUFx16f`` of its own behind every small gate, which adds another 27 ps. A
free leaf fed from the same level reaches its registers after one buffer.
Gated and free branches were not the only problem, though: the free leaves
alone spread from 247.7 to 285.6 ps, and the gated ones from 255 to 293.5 ps.

Two more things made the result move with the placement:

- Placement leaves each clock gate beside its enable logic. Nine gates sat
  22 to 35 um from the centre of the registers they clock (for example
  ``u_tlb.u_writeq.u_stage_gate``, the slot queues' gates,
  ``u_tracker.u_sweep.u_gate`` and the walkers' page gates), and their
  subtrees start there.
- The tree is estimated with the M5 wire values. A leaf's routed and
  extracted arrival came anywhere from 16 ps before to 7 ps after that
  estimate, and the builder's own 34.9 ps came to 45.9 ps after routing.

Fix
---

The clock tree step now does three things around the tree builder:

1. Each clock gate is moved to the centre of the registers it clocks and
   legalized before the tree is built.
2. After the tree and the SRAM clock buffers, every branch is balanced by its
   measured arrival. A branch is a clock gate with its whole subtree, or a leaf
   buffer or SRAM clock buffer with its own sinks. The window is 10 ps wide,
   with its top at the 99th percentile of all sink arrivals as the tree comes
   out. A branch outside it gets the size of its buffer (for a gate, the
   buffer behind it) that brings its mean nearest the window's middle, within
   48 ps of sink slew. One still early gets a ``BUFx4`` delay buffer in
   front, sized the same way, and one still late is driven from an earlier net
   of its own clock domain within 10 um. Gates go first, then leaves, three
   rounds in all. The delay buffers are kept out of repair.
3. The balance reads the wires from the layout tool's estimate that foretells
   extraction from the kit's rules (``tools/README.rst``). Every leaf's
   routed arrival came between 5 ps before and 7 ps after this estimate.

The SRAM clock buffers' own retargeting is gone, since the balance covers
them. The settings are in the clock tree section of ``flow/settings.tcl``.

Results
-------

Three placements were taken through routing: the main one (``make gds`` on
the scripts of this change) and two at a placement density of 0.58 and 0.66
instead of 0.62. Each of the other two was made in a flow folder of its own,
with the setting changed for that run only, and its clock tree and routing
stages were then run with the old and with the new scripts. Skew and
insertion come from ``flow/clock_report.tcl`` on the routed design's
extraction. Setup and hold are the flow's own figures on the extracted wires
(``6_final``). Hold buffers count the cells that repair and the hold ECO
added.

=========================  =============  =============  =============  =============  =============  =============
placement                  main           main           0.58           0.58           0.66           0.66
clock tree of              ``3ad5d4d``    this change    ``3ad5d4d``    this change    ``3ad5d4d``    this change
=========================  =============  =============  =============  =============  =============  =============
core_clk skew, SS          45.9 ps        21.7 ps        43.5 ps        25.3 ps        44.2 ps        22.7 ps
core_clk insertion, SS     248 to 294 ps  265 to 286 ps  248 to 292 ps  268 to 294 ps  248 to 293 ps  257 to 280 ps
core_clk skew, FF          33.2 ps        24.5 ps        29.2 ps        22.2 ps        33.1 ps        26.3 ps
core_clk insertion, FF     144 to 177 ps  150 to 174 ps  145 to 174 ps  155 to 177 ps  146 to 179 ps  146 to 172 ps
setup WNS, SS              +54.2 ps       +54.6 ps       +68.7 ps       +68.0 ps       +67.2 ps       +62.7 ps
hold WNS, SS               +33.6 ps       +30.2 ps       +21.4 ps       +32.7 ps       +26.7 ps       +29.0 ps
hold WNS, FF               +14.6 ps       +11.7 ps       +11.1 ps       +11.7 ps       +13.5 ps       +16.3 ps
hold buffers               4,316          3,735          4,169          4,069          4,674          5,556
clock delay buffers        0              437            0              564            0              474
cell area                  35,548 um2     35,532 um2     35,626 um2     35,724 um2     35,570 um2     35,737 um2
=========================  =============  =============  =============  =============  =============  =============

Setup and hold stay within a few ps on each placement. The hold buffers fell
on two placements and rose by 882 on the third, which was not looked into.
At the clock tree stage itself the flow's setup WNS after repair fell from
+54.3 to +13.6 ps on the main placement. That report uses the M5 wire values,
which see the balanced tree up to 16 ps off, and repair on the global routes
brought the routed figure back to +54.6 ps.

On the estimate, with the 5% late derate that the flow's timing carries, the
tree went as follows before repair (lines of ``logs/4_1_cts.log``)::

    cts: core_clk sinks from 262.1 to 296.9 ps before the balance, window 283.1 to 293.1 ps
    cts: balance round 1, gates: 186 resized, 151 delayed, 20 moved, sinks from 259.7 to 303.5 ps
    cts: balance round 1, leaves: 406 resized, 286 delayed, 16 moved, sinks from 277.6 to 303.3 ps
    cts: balance round 3, leaves: 4 resized, 0 delayed, 0 moved, sinks from 281.8 to 301.2 ps
    cts: 437 delay buffers in the tree
    cts: core_clk sinks from 282.7 to 302.7 ps after repair

The tree builder's own skew figure on the main placement was 28.6 ps
with the gates at their registers, against 34.9 ps with the gates where
placement left them. At 0.58 it was 32.5 ps against 30.4 ps, and at 0.66
34.9 ps against 25.7 ps, so moving the gates alone does not settle the skew
and can make the builder's tree worse. The balance took the estimate at 0.58
from 264.4 to 318.5 ps down to 288.3 to 309.1 ps, and at 0.66 from 243.8 to
302.5 ps down to 272.6 to 295.4 ps.

The routed reports of the main placement (``make clock-report``)::

    6_final at SS, wires from build/flow/6_final.spef, late arrival of the rising edge without derates, in ps
      all sinks         14979    264.7    276.5    286.4     21.7
      SRAM clock pins      22    271.3    277.7    282.1     10.8
      port registers      315    268.5    274.8    283.8     15.4
    ok    core_clk skew 21.7 ps, at most 40 ps
      earliest    264.7  u_tlb.u_writeq.g_entry[0].entry_content[46]$_DFF_P_/CLK
      latest      286.4  u_regs.g_timeouts[13].u_count.count[0]$_SDFF_PP0_/CLK
    6_final at FF, wires from build/flow/6_final.spef, late arrival of the rising edge without derates, in ps
      all sinks         14979    149.6    163.1    174.1     24.5
    ok    core_clk skew 24.5 ps, at most 40 ps

The promised-entry registers, the latest before, now arrive inside the
window, and the walker's slot-service registers are no longer the earliest.

What did not work
-----------------

- A first version drove each branch outside the window from whichever net
  nearby gave the right arrival, and put a delay buffer in front of an early
  one only where no net fitted. In three rounds it took the estimated spread
  (with the derate) from 30 to 84 ps. Each move slowed the other loads of the
  net it went to, several branches moved onto the same nets at once, and the
  target drifted with the delay buffers. Moves are now the last resort, one a
  net and round, and the window stays where the first measure put it.
- The balance on the M5 wire values (a 12 ps window, ``BUFx2`` and ``BUFx3``
  among the sizes) came to 19.9 ps on the estimate and 31.7 ps at SS after
  routing, because of the estimate's error.
- With ``BUFx2`` and ``BUFx3`` among the sizes, the skew after routing was
  21.7 ps at SS but 29.0 ps at FF. The delay of these small cells falls much
  more from SS to FF than that of the tree's buffers, so branches that
  carried one came early at FF. They are left out now. The gates themselves
  (RVT) keep some of that mismatch: at FF the gated branches still come a few
  ps later than the free ones.
- A balance that judged each size at SS and FF together, reading FF arrivals
  with ``report_arrival``, took over ten minutes for one round and was
  stopped.

Sign-off and what was not checked
---------------------------------

On the main placement's new layout, sign-off's ``slack`` check passed (36 of
36 items, ``--only slack,clocks -j 4``), with a worst setup slack of
+65.2 ps at SS and a worst hold slack of +31.0 ps at SS and +12.8 ps at FF in
functional mode. The run was started with a time-out of 25 minutes, which
stopped it inside the ``clocks`` check. A second run of ``clocks`` alone, with
a time-out of 26 minutes, did not finish either, so sign-off's clock check
has no result on this layout. No other sign-off check was run, and ``make check-routed``, ``scan-shift`` and
``equivalence`` were not run on the new layout either. The power of the delay
buffers was not measured. The placements at 0.58 and 0.66 were not taken
through ``make`` and are not committed. The balance under OpenROAD alone,
without the layout tool's hooks, was not run. The window of 10 ps was not
tuned, and a smaller one would need more delay buffers.
