Five RTL defects and two eased targets
======================================

Running the delivered slice against the specification gave five failures that the bench did
not have, and two targets that the delivered figures met only by an easier measure. Each
defect got a bench run first, written from the specification, which failed on the RTL of
commit ``95e9101``. The RTL was then mended at the cause, and every database was laid out
again from the mended RTL (``runs/relayout.rst``).

The bench runs below are two-state runs with the RTL's assertions from a random start (seed 1,
``make bench-assert``), on the RTL before and after. Each run is also among sign-off's bench
runs, apart from ``check_new_bits_rate``.

==========================  ==========================================  ==========================================
run                         before (commit ``95e9101``)                 after
==========================  ==========================================  ==========================================
``check_behind_lookups``    FAIL, 5 errors: no verdict while the        PASS: verdicts 7 to 20 cycles after
                            lookups go on                               acceptance
``check_new_bits_rate``     FAIL, 867 checks per 1,000 cycles           FAIL, 889 (listed miss)
``walker_order``            FAIL, 15 errors: misses overtaking          PASS, with 4 and with 12 walkers
                            earlier ones
``flush_after_timeout``     FAIL, 4 errors: a page back-invalidation    PASS, both phases
                            naming the quarantined engine ahead of
                            its flush
``read_across_reset``       FAIL, 8 errors: reads answered 0 during     PASS
                            the reset
``workload``                1,000 on the old workload, whose checks     1,000, with 1,743 of 3,486 measured checks
                            set no new mask bit                         setting a new bit
==========================  ==========================================  ==========================================

Check port behind hinted lookups
--------------------------------

Check issue stopped for as long as a spare of the tracker's write queue held a write. A lookup
always reads the way that its hint names, so under a lookup on every cycle hinted at way 3 a
write waiting for way 3 never found its macro free, and the stall that frees every macro came
only when a new write found no place, which lookups that change nothing never cause. The last
check of the case was accepted and got no verdict in 4,000 cycles.

Check issue now stops for a full spare only while lookups arrive, and for at most three cycles
in a row, and a spare that has held a write for 32 cycles makes the read slot read nothing for
one cycle. A first form of the overdue stall counted any waiting write, including a lone one in
its way register, which holds up nothing. In the workload, engines 1 to 15 look up one page
after another, so every lookup hints one way for 30 cycles or more, and that form lost four
slots in the 8,192-cycle window (999 per 1,000). Counting only writes in spares lost none.

Checks that set new mask bits
-----------------------------

A check reads all eight way macros, which are single-port, so the write of its new mask bit
goes only in a cycle whose slot reads nothing. A stream of such checks and nothing else is
bounded by the writes that one empty slot lets go, at most one a macro. The old check hold cost
several slots a write where one serves, and the mend brought the stream from 867 to 889 per
1,000 cycles. The rest stands as a listed miss (``signoff/pending``, ``make
bench-new-bits-rate``). The workload, with lookups and checks on both ports and half its checks
setting a new bit, uses every slot of its window, because lookups read fewer ways and let the
writes go.

Walker order
------------

A woken lookup that came back without a walker took the ticket before the line's head, so two
that came back in turn were put back last in, first out, and a returning replay could take any
free walker, also one freed for a lookup woken earlier. With 4 walkers the walks of 14 contexts
started in the order 1 to 12, 14, 13. A lookup is now woken only while a free walker is left
that no other woken lookup holds, and the walker is kept for it until its replay returns.
Recent fills are matched on the whole context and VPN: the 16-bit fold matched other pages
(context ``i + 1`` with VPN ``base + i`` cancel), which sent woken lookups back again. Each of
the two changes alone still failed ``walker_order``. On streams of 160 and 300 misses of
distinct pages with reads answered 400 and 100 cycles late, 4 to 6 lookups were overtaken
before, and none after, with 4 and with 12 walkers.

Back-invalidation after a timeout
---------------------------------

The invalidation queue loaded its next entry, mask included, while the front end's port
register still held the previous one, and the front end kept the mask it took while it held an
entry behind completions. A timeout in between released the engine, but the entry still went
out naming it, ahead of its flush, and the engine's answer was counted in ``STRAY_ACKS``. The
queue now offers an entry only into a free port register with no flush pending, a loaded page
entry gives way to a flush, and the front end drops released engines from a held entry until
it offers it. The bench's model also counted a second certain timeout for an entry that the
engine's quarantine had released, which failed the run's first phase on some seeds against RTL
that was right. That was corrected in the model.

Register read across a core reset
---------------------------------

In reset the register block's acknowledgment was forced low while the synchronized request
stayed high, so the read gate reloaded ``reg_rdata`` with reset values in every reset cycle
while the ring node sent the answer of the read performed before the reset. In 25 of 27 such
reads the answer was 0. The block now performs no access in reset, and a flop without reset
holds the read data from the acknowledgment until the request falls.

Outline
-------

The floorplan applied 1.6 to the core and added the margin, so the die was 172.584 x
274.320 um, a ratio of 1.5895. The die is now derived at 1.6 and checked within 0.001: 171.990
x 275.130 um (ratio 1.5997), inside the outline's locked area.

Not run
-------

The Murphi pipeline model was not run on the tracker's new check hold and overdue stall (it
models neither). No fault of the front end's held flush was found or tested: a full flush held
in the port register keeps its mask, and an engine that times out meanwhile gets the next one.
