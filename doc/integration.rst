Integration notes
=================

This page lists what the SoC must provide around ``iommu_slice`` and what it can rely on. The ports and protocols themselves are in :doc:`interface`.

Clocks and resets
-----------------

``core_clk`` runs at 900 MHz and ``ring_clk`` at 200 MHz, and the two are asynchronous. Every port but the ring ports is timed on ``core_clk``, the AXI and host invalidation ports included. In scan shift both clock ports are driven at 100 MHz by the tester.

``core_rst_n`` and ``ring_rst_n`` are asserted asynchronously and must stay low for at least four cycles of their own clock, with the clock running. Both must be applied at power-up. The slice synchronizes assertion and release in each domain, so transfers can still complete during the first two or three cycles after a pin falls.

The engine-side fabric and the AXI interconnect port must be reset with ``core_rst_n``, so that no acknowledgment, request or read beat from before a core reset reaches the slice after it. The engines themselves are not reset: after a core reset the slice quarantines all 16 and sends them a full flush first.

What the engines and the fabric must do
---------------------------------------

- Deliver each back-invalidation to every engine in its mask, and never hold ``eng_binv_ready`` low because one engine has not taken its copy.
- Apply completions and back-invalidations at each engine in the order of their handshakes, and acknowledge back-invalidations in the order received, echoing tag and sequence fields.
- Keep at most one outstanding translation request with a given (engine, tag).

The slice does not check the last two points. An engine that breaks them can only hurt itself: its acknowledgments are ignored or time out, and it is quarantined.

AXI
---

The walker issues single-beat 8-byte reads with ``axi_arid`` equal to the walker number (4 walkers). The AR signals that are not ports are tied at the interconnect: ARLEN 0, ARSIZE 3, ARBURST INCR, ARLOCK 0, ARCACHE 0, ARPROT 0, ARQOS 0. Read data may return in any order across IDs.

Register ring
-------------

The four slices sit in one ring and are addressed by hop count, so they need no identity strap. Software programs ``CTX_BASE``, ``BINV_TIMEOUT`` and the keys, then sets ``CONTROL``. Translation and checking are off after a core reset, so every completion is DISABLED and every verdict a denial until ``CONTROL`` is written.

Timing budgets
--------------

=====================  ========================  ==============================================
ports                  budget outside the slice  note
=====================  ========================  ==============================================
``eng_*``              500 ps in and out         registered at the block edge
``axi_*``, ``hinv_*``  556 ps in and out
``ring_*``             2.5 ns in and out         on ``ring_clk``
``scan_*``             45% of the period (func)  4 ns in shift at 10 ns
=====================  ========================  ==============================================

Budgets count from the mean clock arrival at the slice's registers. Each port is driven by a BUFx4-sized cell and loaded with 4 fF in the constraints.

Physical
--------

The die is 172.584 x 274.320 um (47,343 um2), 1.6 times as tall as it is wide, with the core 1.62 um inside each edge. This outline is frozen with the RTL. Engine ports are on the north edge, AXI and host invalidation on the south edge, and the ring, scan, clocks and resets on the west edge. A 25 x 25 um region at the north-east corner is kept free of cells, macros and of routing below M5 for the SoC's process and thermal monitor. Signals use M1 to M7, and M8 and M9 carry power. The supply pins are the full-height M9 straps, 1.6 um wide, each net every 9.6 um, and the SoC grid must reach every one of them. The SRAM macros are counted at 3 mW for each 256 x 128 and 1.5 mW for each smaller one in the IR-drop analysis, and the slice's own static drop limit of 2% per rail is a share that the SoC grid must leave for it, since the drops of the levels add. Fed over all its M9 straps, the slice's drop is still over its 2% (3.5% at the register files on the present layout, ``runs/signoff_second.rst``).

Hand-off views (GDS, LEF, Liberty, netlist, SPEF, SDC) are not built yet.
