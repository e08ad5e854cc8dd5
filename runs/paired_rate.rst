Checks paired with lookups of another tracker way
=================================================

``doc/interface.rst`` (Throughput and latency) gives a rule for warm traffic that sets new
access-mask bits: one request a cycle needs, counted over the stream, no more requests setting
new bits in any one way than lookups that hit entries in other ways. Checks that set new bits in
way 3, offered one for one with lookups that hit entries in way 2, keep that rule exactly, and
on the RTL of commit ``e3840dd`` some such streams ran at 881 to 886 requests per 1,000 cycles.
Commit ``d2809bf`` mends the tracker, and the bench run ``check_paired_rate`` (commit
``9e385f6``, ``make bench-paired-rate``, ``tb/README.rst``) measures the streams.

Cause
-----

Check issue stopped for up to three cycles whenever a spare place of the tracker's write queue
held a write and a lookup had reached the tracker in the two cycles before, on the expectation
that more lookups would follow and let the write go. In a one-for-one stream the lookups come no
faster than the checks, and the pairing also holds the lookup port back while checks are held,
so the read slot was left with nothing in those cycles. The empty slots drained the write queue
early, the next lookups reached the slot with no write waiting for way 3, their free cycles of
way 3 were lost, and the writes of later checks filled a spare again. Once entered, such a loop
lasted for the rest of the stream: 886 and 881 per 1,000 cycles in the bench's two slow phases,
and 855 (12 requests in 14 cycles) after a walk.

A clean start keeps the two streams in step: each check's write is queued just in time for the
next lookup's cycle, and no spare is used. So the loop needs a disturbance. In the bench it
comes from the phase of the two streams, when the first lookup leads the first check by 2 or
4 cycles, and in an earlier form of the run from one lookup that walked.

Fix
---

The hold is removed. ``trk_room_check`` now equals ``trk_room_lookup``, and the write queue's
``full`` output, which only the hold read, is gone. Waiting writes go by the write queue's own
stalls (no place for a new write, or a spare that has held a write for 32 cycles), which need
no request of the other kind, so no hold of one kind of request waits for requests of another
kind.

Bench
-----

The run brings in four frame layouts for engine 0, each after new index keys in every TLB way,
with 64 frames in way 3 and 32 of engine 0's pages in way 2. Each layout has three streams of
320 checks by five engines, each setting a new mask bit, paired one for one with 320 lookups of
the way-2 pages; neither port runs more than one request ahead. The twelve streams put the first
lookup from six cycles before to five cycles after the first check. Figures are requests
accepted per 1,000 cycles between the acceptances at a quarter and at three quarters of each
stream, from the simulator's two-state random start:

=====================================  ======================  ======================
stream                                 RTL of ``e3840dd``      RTL of ``d2809bf``
=====================================  ======================  ======================
check first by 0 to 5 cycles (6)       1,000                   1,000
lookup first by 1, 3, 5 or 6 cycles    1,000                   1,000
lookup first by 2 cycles               886                     1,000
lookup first by 4 cycles               881                     1,000
run                                    fails (2 streams)       passes
=====================================  ======================  ======================

Both columns hold for seeds 1 to 6 with 4 walkers and seeds 1 to 3 with 12 walkers (a copy of
``rtl/iommu_slice.sv`` with ``WALKERS`` at 12). On the patched RTL with ``ENGINE_BLOCK``,
``make build/change_assert/check_paired_rate.1.log`` passes with all streams at 1,000. The run is
in sign-off's bench (with ``ring``).

The other rate and latency figures did not move (seeds 1 and 2, 4 walkers): workload 1,000
operations per 1,000 cycles, uncontended latencies 10 and 6 cycles, ``check_new_bits_rate``
889, ``check_one_way_rate`` 506, 633 and 506, and ``check_behind_lookups`` passes its bound of a
verdict within 100 cycles of acceptance.

Layout and sign-off
-------------------

Every database was laid out again from this RTL. The first ``make THREADS=8 signoff
SIGNOFF_FLAGS=--record`` in a clean checkout, of commit ``9e385f6``, signed off the frozen
layout, the ECO and the 1.0 GHz grade, but the grade with ``ENGINE_BLOCK`` failed sign-off's
crossings check, and the run was stopped there::

    FAIL  crossings    6 of 7 items passed, 248 s
          fail synchroniser/u_ring_node.reg_req: u_regs.reg_ack to u_ring_node.u_ack_sync.first:
          stage 1 of 2 (u_ring_node.u_ack_sync.first) must feed one flip-flop of its own clock and
          nothing else, and feeds scan_lockup_11_2, u_ring_node.u_ack_sync.q

Its ring block of scan flops ended on the acknowledgment synchronizer's first stage, so the
lockup latch into the core flops took that stage's output too. The stitcher kept first stages
off the ends of chains only. Commit ``3a81f2b`` applies the same rule at the end of the ring
block and at the core flops ahead of it. Run on that run's placed databases, the new stitcher
gave the frozen layout's and the grade's stitch byte for byte as before, and the grade with
``ENGINE_BLOCK`` now ends its ring block on ``u_ack_sync.q``.

The whole run of commit ``3a81f2b`` in a clean checkout (124 minutes at 8 threads)
gave::

    SIGNOFF PASS iommu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iommu_slice_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iommu_slice_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iommu_slice_1000_block: 30 passed; not applicable: antenna, rebuilt, levels, record

and every check of the project's own passed, the hand-off views and their checks among them.
Its frozen, ECO and grade databases gave the same sign-off figures as those of commit
``9e385f6``.

==========================  =================  =================  =================  =================
sign-off, worst slack       frozen             ECO                1.0 GHz grade      with ENGINE_BLOCK
==========================  =================  =================  =================  =================
setup at SS, func (ps)      +73.9 (was +56.0)  +10.4 (was +16.8)  +85.8 (was +46.0)  +70.9 (was +48.6)
hold, both corners (ps)     +16.7 (was +12.9)  +14.9 (was +9.7)   +13.2 (was +13.1)  +15.0 (was +15.0)
==========================  =================  =================  =================  =================

The earlier figures are those of the whole run of commit ``9eacfb4`` (``runs/eco_resplit.rst``).
The ECO's setup margin fell by 6.4 ps. Its worst path at SS (func) runs from
``u_tracker.c_forward_rank`` into ``u_tracker.d[4]``, the tracker's decision, through six of the
ECO's splits of withdrawn AND-OR cells (``eco_split_*``), and arrives at
1,328.6 ps against 1,339.1 ps required (sign-off's ``timing/func/SS/setup.rpt``).

The routed frozen layout, without the supply grid (``make doc/images/layout.png``):

.. image:: ../doc/images/layout.png
   :width: 240

What was not reproduced or not run
----------------------------------

- With this bench's bring-in, streams whose first lookup follows the first check by 0 to 2
  cycles ran at 1,000 on the old RTL too, for every seed, layout and index key tried. The run
  fails on the old RTL only through the two lookup-first phases, so its power to catch a
  return of the fault rests on those two streams.
- The bench's timing does not depend on the seed for these streams, so the seeds repeat one
  case; the layouts and index keys did not change the figures either.
- Streams with more lookups than checks are not in the run. A temporary copy of the bench,
  whose pairing let the lookups run ahead in a fixed ratio, gave 1,000 in all twelve streams
  at five lookups to four checks, three to two, two to one and three to one, on both RTLs
  (seed 1, 4 walkers). Streams with the lookups spread unevenly among the checks were not run.
- The verdict latency behind hinted lookups was judged only against ``check_behind_lookups``'s
  bound, not measured as a figure.
