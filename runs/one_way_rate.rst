Requests that set new mask bits in one tracker way
===================================================

The bench run ``check_one_way_rate`` (``make bench-one-way-rate``, ``tb/README.rst``) measures
the slice's rate on requests that each set a new access-mask bit in one tracker way, against
the requirement of one lookup or check per cycle in total. The RTL is that of commit
``9eacfb4``, which all four databases sign off; the run was changed on top of it.

Streams
-------

Engine 0 brings in, for each stream, 64 frames whose tracker entries all take way 3: the last
frame of each of 64 sets, after the frames that fill the ways from the set's ``ppn[2:0]`` to 2.
Engines 1 to 15 then offer their requests engine by engine over the 64 frames, so every request
is a read that its permission allows, sets a new mask bit, and no two within 64 fall on one
entry. Each stream is 960 requests long (the earlier form of the run took 240 checks on 16
entries, a burst that the write queue's places shorten). Each figure counts the requests
accepted from the middle one's acceptance to the last; the whole stream's figure is printed
beside it.

Figures (requests accepted per 1,000 cycles), from the simulator's two-state random start, from
``make bench-one-way-rate`` and its log targets ``build/bench_assert/check_one_way_rate.N.log``:

==========================================  =============  ==============  =================
stream                                      second half    whole stream    runs
==========================================  =============  ==============  =================
960 checks alone                            506            512             seeds 1 to 3
960 checks and a lookup of another way      633 (seed 1),  637 to 638      seeds 1 to 3
after every fourth (240 lookups)            635 (2, 3)
960 lookups alone                           506            511             seeds 1 to 3
==========================================  =============  ==============  =================

The same figures came out with 12 walkers (a copy of ``rtl/iommu_slice.sv`` with ``WALKERS``
at 12, seed 1), on the ECO's RTL (``build/eco/rtl``, seed 1) and on the patched RTL with
``ENGINE_BLOCK`` (``make build/change_assert/check_one_way_rate.1.log``). Each stream fails the
run's bound of one request a cycle, so the run fails with three errors, as it is meant to while
the miss stands.

Why
---

Each tracker way is one single-port 256x128 macro, as the requirements fix. Every check reads
all eight, and a lookup that hits reads its entry's way (and every way with no write waiting).
A new mask bit is a write of its entry, which goes to the entry's way only in a cycle in which
that way is not read. A stream whose new bits all fall in way 3 therefore takes way 3's macro
for two cycles a request, one read and one write, and is bounded by 500 per 1,000 cycles. A
trace of the first stream showed the pattern three requests, three cycles in which the tracker
reads nothing, and 932 writes to way 3 for 960 checks: the write queue's way place and one
spare each held a write of an engine's first frames for a whole pass over the 64 entries, until
the next engine's check of the same entry replaced it, so two writes merge per engine and the
measured figure sits at 506 rather than 500. Every mask in way 3 read back as all 16 engines at
the end of the stream. With four such checks to each lookup of a way-2 entry, each lookup cycle
lets one way-3 write go and the other three need a cycle of their own, so five requests take
eight cycles: 625 by the count,
633 to 635 measured.

Hence the rule in ``doc/interface.rst`` (Throughput and latency): one request a cycle is kept
only while the requests that set new bits in any one way are no more than the lookups that hit
entries in other ways. The lookups-alone stream is the case of review finding DR-2 with all the
pages in one way; the workload, whose new bits spread over the ways amid lookups, meets 1,000.
The miss is listed in ``signoff/pending`` (``new_bit_checks_per_kcycle``). No RTL change was
made: with eight single-port way macros that every check reads, a request stream can keep one a
cycle only by the rule above.

Checks of the run seen to fail
------------------------------

- The rate bound fails on the current RTL (the three errors above).
- The placement check (every stream frame in way 3, engine 0's lookup pages in way 2) failed
  with 192 errors when the frames ahead of the last were one too many, so the last took way 4.
- The check that no lookup walks failed (three table reads) when one of engine 0's pages was
  replaced by a page never brought in.
