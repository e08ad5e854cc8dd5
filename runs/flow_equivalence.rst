Equivalence of the stitched netlist with the RTL
================================================

``make equivalence`` proves the netlist of the second global placement (scan
flops, 16 stitched chains, two lockup latches, and the buffers and sizes of the
timing-driven placer) equal to the RTL, with ``scan_en`` held at 0 and
``scan_out`` taken off both sides. Three changes were needed before it passed on
the full design. The checker's own messages and settings are kept in
``tools/equivalence_log.rst``.

The first two runs ended without an answer. The reference had been written from
the RTL after a change to the walker, while the netlist came from the RTL before
it, so no register pairing was found. Synthesis now copies the RTL into its
build folder and the reference is written from that copy. The job also names
both resets and holds them for 8 cycles, since the registers have only
synchronous resets and the check otherwise starts from any state.

The run on a matching pair still ran out of time on the same points. The RTL had
two sources of unknown values (a read past the end of the slot array in the
front end's output queue, and a constant), and an unknown in the RTL was
required to match every value in the netlist. With an unknown allowed to match
either value, the check passed, and the whole target then took 38 s on the next
synthesis (63,138 cells). The output queue's read has since been rewritten to
select only existing slots.

=============================================== ============= ===========
Job                                             Verdict       Time
=============================================== ============= ===========
stale reference, no reset                       no answer     1,295 s
same RTL, resets named, unknowns exact          no answer     1,218 s
same RTL, resets named, unknowns match either   equivalent    about 240 s
=============================================== ============= ===========

Not checked
-----------

The proof covers functional mode only. Shift through the chains is not
simulated here, and the netlist after detailed placement and timing repair is
not compared, since CI stops at global placement.
