First whole sign-off run
========================

The first ``signoff run signoff/iommu_slice.toml`` took the routed layout of
commit ``2ab6a7c`` (RTL at ``9ed4648``), the one recorded in
:doc:`route_first`, through every check in both modes. It ran for 35 minutes
with 8 cores and was stopped during ``drc`` and ``clocks``. By then the GDS
was known to be wrong (below), so its DRC result would have meant nothing,
and the layout was being replaced.

Results
-------

==============  ======  ================================================================
check           result  figure or first line
==============  ======  ================================================================
lock, design    pass
size            pass    63,911 cells, buffers and ties aside (96,000 planned)
placement       pass
structure       fail    21 constant outputs and 10 unread inputs not listed
grid            pass    both nets in one piece, fed over the M9 pins
crossings       pass    both modes
electrical      pass    worst slew 0.252 ns of 0.32 at SS, worst load 10.2 fF of 23.0
parasitics      pass
slack           pass    36 of 36 items, both modes, SS, TT and FF
corners         pass
equiv, rtl      pass    11 of 47,948 compare points rest on 20,000 random cycles
bench           pass    16 of 16 items
macros          pass
coverage        pass    99.4% of lines, 98.5% of branches
gatesim         pass    24 of 24 items, synthesized and final netlists
routing         pass    no router violation, open or short
power           pass    125.5 mW at TT on the bench's workload
lvs             fail    4,590,503 shapes and 677,188 cells of the database not in the GDS
ir              fail    VDD 2.58% (18.1 mV), VSS 3.93% (27.5 mV), limit 2%
drc, clocks     --      stopped
mutants,        --      not reached
sdc, goals ...
==============  ======  ================================================================

Slack from the same run, in ps::

    setup/func/SS   +76.5   axi_arready to u_walker.g_walker[3].u_walk.state[0]
    hold/func/SS    +24.5   u_tlb.read_index[12] to u_tracker.u_queue.g_entry[1].stored[123]/SI
    hold/func/FF     +5.9   same path
    setup/shift/SS +267.9   u_ring_node.packet[38] to u_regs.reg_rdata[2]
    hold/shift/FF    +5.9   same path as in func

The shift-mode setup miss of :doc:`route_first` is gone with the corrected
shift constraints (``scan_mode`` held high by case analysis).

Structure
---------

All 31 findings are reserved fields of the interface: completion bits 63 to
43 are driven 0, and acknowledgment bits 19 to 15, host invalidation bits 63
to 60 and PTE bit 3 are ignored. They are now listed under ``[[allow]]`` with
that reason.

GDS
---

LVS found that the GDS held none of the database's wires or cells where the
database has them. The merge script read the DEF at a database unit of 1 nm
and then the kit's cell GDS at 0.25 nm. KLayout adopted the second unit
without scaling the shapes it already held, so the routed design was written
at a quarter of its size (43.8 x 68.6 um). The DEF is now read at the cells'
unit, every cell file must have that unit, and the merge log gives the size
of the top cell. The GDS had been merged this way since the first routing,
and no check had looked at it until this run.

Static drop
-----------

Sign-off feeds each net over its M9 pin shapes and takes the power of its
workload run (125.5 mW, with 3 mW for each 256x128 macro and 1.5 mW for each
smaller one). Two spots failed:

* VDD along the north edge (y > 260 um, x = 50 to 100 um). The M8 straps
  repeated every 21.6 um for each net, and over the macro tiers they are cut
  into pieces, so the rows above the last VDD strap at y = 251 um were fed
  along 21 um of 0.12 um M5 strap from one side.
* VSS at the walker's park register file (u_walker.u_park, x = 138 to 146 um)
  and the 2 um channel east of it. The macro grid had two M5 straps and three
  M6 straps of each net over the macro, and one M9 strap of each net crosses
  it.

The fix is in :doc:`signoff_second`.

Not checked
-----------

DRC, the ``clocks`` check, mutants, SDC, constraints, exceptions, goals and
the record were not reached. The layout changed before the next run, so
these were judged there.
