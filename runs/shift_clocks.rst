Shift clocks synchronous, and the flow's timer against sign-off's
=================================================================

The shift constraints had treated ``core_clk`` and ``ring_clk`` as asynchronous, with a
one-period bound and hold false paths both ways. In shift the tester drives both ports from
one 100 MHz source, and the two lockup latches of chain 4 exist only to carry the chain
across that common edge, so their crossings went unchecked for hold. Commit e03e0a5 gives
both clocks one period and waveform and drops every exception between them.

First run: new constraints on the old trees
-------------------------------------------

Sign-off's ``slack`` check on the layout of commit 3ad5d4d (``--only slack,...``) then
failed hold in shift at every corner::

    fail hold/shift/SS: -0.16003 ns (at least 0), u_ring_node.packet[8]$_DFFE_PP_/QN to u_regs.binv_timeout[8]$_SDFFE_PP1P_/D; 127 of 32620 endpoints miss
    fail hold/shift/TT: -0.12598 ns (at least 0), ... 133 of 32620 endpoints miss
    fail hold/shift/FF: -0.10791 ns (at least 0), u_ring_node.reg_req$_DFFE_PP_/QN to u_regs.u_request_sync.first$_DFF_P_/D; 140 of 32620 endpoints miss

Every miss was a ring-to-core data path: the ring tree reached its registers at 49 ps and
the core tree at 295 ps (SS), so a ring launch met a core capture 250 ps later. These paths
end at D inputs, which scan_en keeps unselected in shift, but the kit's scan flop times D
whatever SE holds, and an exception there would hide the same skew on any path added later.
So the trees were balanced instead (commit ae0f5c0): a chain of clock buffers at the ring
tree's root brings its mean insertion to the core tree's. On the placement of the new power
grid that took 9 buffers, 300.4 ps against 290.0 ps.

Second run: balanced trees
--------------------------

``make timing-report`` on that layout (build/exp2, commits ae0f5c0 plus the grid of the
next record), one session for each mode and corner::

    timing_report: iommu_slice.shift SS hold 35.5 ps at u_tracker.u_write_queue.g_spare[1].stored_data[109]$_DFF_P_/SI, 0 endpoints failing
    timing_report: iommu_slice.shift FF hold 12.3 ps at u_ring_node.u_ack_sync.first$_DFF_P_/D, 0 endpoints failing

Chain crossings, each timed on its real edges (slack in ps; the latches are open while
their clock is low, so the path into a latch has half a period):

=================  ================  ==============  ======  ======  ======  ======
latch              launching clock   side            SS set  SS hld  FF set  FF hld
=================  ================  ==============  ======  ======  ======  ======
scan_lockup_4_1    core_clk          into latch      4852.1    83.0  4912.4    33.9
scan_lockup_4_1    core_clk          latch to ring   4684.0  5137.1  4817.8  5063.7
scan_lockup_4_2    ring_clk          into latch      4905.2    78.1  4921.2    29.9
scan_lockup_4_2    ring_clk          latch to core   4584.1  5229.9  4783.8  5097.4
=================  ================  ==============  ======  ======  ======  ======

Resets in shift keep their bound of one core period from the pin and no hold check. The
tester holds them inactive through the shift and changes them only with the clocks stopped,
which the constraints say beside the exception.

The flow's timer against sign-off's
-----------------------------------

The flow's routed hold at FF had read up to 7 ps better than sign-off's. That figure came
from the routing stage's own session, which loads SS and FF together and repairs on the
global-route estimate. ``make timing-report`` reads the flow's own extraction one corner at
a time, with each mode's case analysis, as sign-off does. On the same layout (commit
3ad5d4d, the first run above) the two agree within 5 ps everywhere:

=====  ======  =======  ============  ==============  ===========
mode   corner  check    flow (ps)     sign-off (ps)   difference
=====  ======  =======  ============  ==============  ===========
func   SS      setup          53.8          55.7          -1.9
func   SS      hold           33.6          34.1          -0.5
func   FF      setup         296.7         301.6          -4.9
func   FF      hold           14.6          13.7          +0.9
shift  SS      setup         360.3         358.3          +2.0
shift  SS      hold         -156.7        -160.0          +3.3
shift  FF      setup         684.5         682.9          +1.6
shift  FF      hold         -105.3        -107.9          +2.6
=====  ======  =======  ============  ==============  ===========

A positive difference means the flow reads better than sign-off. The largest such
difference on a hold check is 3.3 ps, so the hold ECO's margin of 10 ps covers it three
times over. The remaining difference comes from the two extractions (sign-off extracts
afresh from the DEF); the derates, the clock latencies and the constraints are the same.

Not done: the hold ECO still reads the functional constraints only, with the test
controls left free. Inter-domain paths in shift exist only under the shift constraints,
so they are checked by ``make timing-report`` and sign-off, not repaired by the flow.

Later: on the release 1.0 layouts of both databases the flow read hold at FF up to 4.2 ps
better than sign-off, and the hold ECO now reads both modes with a target of 15 ps
(``runs/hold_modes.rst``).
