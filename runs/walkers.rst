Setting WALKERS from the first synthesis
========================================

The plan sizes the slice at about 48,000 instances and lets the number of
concurrent walks, ``WALKERS``, range from 4 to 12 after the first synthesis, to
come nearest that size. The first synthesis of the full RTL
(:doc:`flow_first_rtl`) gave 65,702 cells with 8 walkers. Synthesis of the same
RTL at the three sizes:

========= ======= =========
WALKERS   Cells   Registers
========= ======= =========
4         60,742  14,529
8         63,385  15,067
12        65,494  15,605
========= ======= =========

Each walker costs about 590 cells and 135 registers, so no setting reaches
48,000. ``WALKERS`` is set to 4, the nearest, and the slice stays about 27%
above the estimate. The rest of the size is the tracker (18,800 cells), the
walker's park queue state and walk cache, and the back-invalidation queue's
per-entry state, none of which depends on the parameter. Nothing was padded or
cut. Miss throughput scales with ``WALKERS``, so with 4 walkers at most four
page walks run at once, and further misses to other pages wait in the park queue.
