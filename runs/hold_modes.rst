Hold repaired in both modes, to a margin at sign-off
====================================================

Release 1.0 met hold everywhere, but with little to spare in shift at FF: +6.5 ps on the
frozen layout and +2.8 ps on the ECO database, both on the path from the ring node's
request (``u_ring_node.reg_req``) into the core side's synchronizer
(``u_regs.u_request_sync.first``). The routed flow's hold ECO and the kit-update ECO's
repair read only the functional constraints, with the test controls left free, and in
those constraints the two clocks are asynchronous with no hold check between them. The
ring-to-core paths exist as hold checks only in shift, so no repair ever saw them. A hold
miss in shift fails scan test on every part, so shift paths need the same margin as
functional ones.

The flow's timer against sign-off's, release 1.0
------------------------------------------------

Before choosing a target we compared the flow's timer with sign-off's on the two databases
of release 1.0 (commit ``1fe83cd``, the same layouts as the ``make signoff`` of
``fd3ef58``). The flow's figures are ``make timing-report`` on the frozen layout, and the
same reading (one set of extracted wires, each mode's own constraints, one scene a mode and
corner) on the ECO database with the updated Liberty. Sign-off's are its ``slack`` check,
run alone on each database (``build/signoff/slack_frozen``, ``slack_eco``). A positive
difference means the flow reads better than sign-off.

=====  ======  =====  ===========  ===============  ======  ===========  ===============  ======
mode   corner  check  frozen flow  frozen sign-off   diff.     ECO flow     ECO sign-off   diff.
=====  ======  =====  ===========  ===============  ======  ===========  ===============  ======
func   SS      setup         58.0             73.6   -15.6         19.9             29.1    -9.2
func   SS      hold          38.1             37.3    +0.8         38.8             38.7    +0.1
func   FF      setup        298.7            299.9    -1.2        286.2            286.2    +0.0
func   FF      hold          12.7             11.5    +1.2         15.8             15.8    +0.0
shift  SS      setup        347.8            349.0    -1.2        258.5            261.8    -3.3
shift  SS      hold          38.1             37.3    +0.8         38.5             33.5    +5.0
shift  FF      setup        671.4            667.5    +3.9        627.8            626.2    +1.6
shift  FF      hold          10.0              6.5    +3.5          7.0              2.8    +4.2
=====  ======  =====  ===========  ===============  ======  ===========  ===============  ======

The worst endpoints are not always the same in the two timers. Where the flow reads hold
better by more than 1.2 ps, the path is the ring-to-core synchronizer path in shift, at
both corners and on both databases: at FF 3.5 ps (frozen) and 4.2 ps (ECO), at SS 5.5 ps
on the ECO database (39.0 ps in the flow against sign-off's 33.5). Where setup is close,
the flow reads it worse than sign-off. On the frozen layout the flow's worst functional path at SS (into
``u_tracker.u_write_queue.spare_hit[8]``) reads 58.0 ps against sign-off's 77.1 ps for the
same endpoint. The data arrives 17.7 ps later in the flow, 10.7 ps of that at the cell
after a net of 31 loads (``_095079_``, 96.4 against 85.7 ps). So the flow is optimistic on
hold by up to 4.2 ps at FF, and pessimistic on the critical setup paths at SS by up to
19 ps. The earlier comparison
on the layout of commit 3ad5d4d (``runs/shift_clocks.rst``) had found 3.3 ps and 5 ps.

Margin and target
-----------------

Hold is now held to a margin at sign-off: every hold check at FF, in both modes, keeps
10 ps beyond the 8 ps hold uncertainty. That covers the 4 to 6 ps by which flat timing at a
chip level has been seen to read hold inside an ASAP7 block worse than the block alone,
with room. The flow aims further by the most that its timer has read hold at FF better than
sign-off's, 4.2 ps, so its target is 15 ps.

The ECO
-------

``flow/hold_eco.tcl`` loads the extracted design into four scenes (func and shift, SS and
FF), each mode with its own constraints and case analysis, and puts a ``BUFx2`` in front of
every endpoint under 15 ps of hold slack in any scene, for up to three rounds, unless the
endpoint's setup slack in some scene is under 30 ps. The new nets have no parasitics while
it works, which reads hold a little worse, never better. The routed flow runs it as its
``eco`` step with the other cells locked, and the kit-update ECO as a new stage
(``4_hold``) after its last repair. Both route only the nets that they touched.

On the frozen layout (build ``build/flow101``, this commit's scripts) the step found 7
endpoints under 15 ps, all worst in shift at FF, and none short of setup::

    hold_eco: routed, func_ff worst setup 298.7 ps, worst hold 8.3 ps
    hold_eco: routed, shift_ff worst setup 671.4 ps, worst hold 8.3 ps
    hold_eco: round 0, 7 endpoints under 15 ps of hold slack
    hold_eco: u_regs.u_request_sync.first$_DFF_P_/D at 10.0 ps (shift_ff), setup slack 945.1 ps
    hold_eco: 7 hold buffers added, 0 endpoints left for setup

``make timing-report`` on the routed result read 15.3 ps at FF in both modes.

Before and after, at sign-off
-----------------------------

Sign-off's ``slack`` check alone on the layouts of release 1.0 (before) and on those built
with this step (after: ``build/flow101`` and the ECO built from it, ``build/eco101``, from
the scripts of release 1.0.1). Worst slack in ps:

=====  ======  =====  ==========  ============  =======  =========
mode   corner  check  frozen 1.0  frozen after  ECO 1.0  ECO after
=====  ======  =====  ==========  ============  =======  =========
func   SS      hold         37.3          37.2     38.7       39.0
func   TT      hold         25.3          25.9     23.5       23.9
func   FF      hold         11.5          14.2     15.8       15.9
shift  SS      hold         37.3          37.2     33.5       34.0
shift  TT      hold         23.0          25.9     17.2       23.3
shift  FF      hold          6.5          14.2      2.8       14.0
func   SS      setup        73.6          73.4     29.1       30.0
shift  SS      setup       349.0         349.6    261.8      257.7
=====  ======  =====  ==========  ============  =======  =========

Every hold check at FF now keeps the 10 ps margin, in both modes and both databases, and
no endpoint was left short of it. The worst hold at FF is now 14.2 ps on the frozen layout
(``u_inval.u_queue.g_engine[4].newest[4]``, a shift path between flops of one engine's
queue, in both modes) and 14.0 ps on the ECO database (in shift, the ring node's held data
into the binv_timeout register). The ECO's own hold stage found nothing under 15 ps on
the new frozen layout: the frozen layout's buffer on the synchronizer path carried over,
so the stage's 0 buffers here show only that it runs. On the release 1.0 frozen layout the
flow's step buffered that path (10.0 ps) along with six other endpoints. The setup figures
moved by less than 1 ps on the frozen layout and by up to 4 ps on the ECO database,
whose repair saw a slightly different start.
