New layout of every database from the mended RTL
================================================

The mended RTL (``runs/defect_mends.rst``) and the die at 1.6 went into one new layout of each
database: the 900 MHz slice, its kit-update ECO, the 1.0 GHz grade and the grade with
``ENGINE_BLOCK``, which is now a layout of its own from the patched RTL
(``iommu_slice_1000_block``, ``make GRADE=1000 VARIANT=block``) in place of the metal-only
change on the grade's old base. One ``make THREADS=8 signoff SIGNOFF_FLAGS=--record`` of
commit ``63e77c3`` in a clean checkout took 104 minutes and wrote the rows of
``runs/signoff.csv``::

    SIGNOFF PASS iommu_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL iommu_slice_eco (not signed off): 27 passed; failed: slack, electrical; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iommu_slice_1000: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS iommu_slice_1000_block: 30 passed; not applicable: antenna, rebuilt, levels, record

=====================  ==========  =========  =========  ========  ==========  ==========
database               setup (ps)  hold (ps)  synth      placed    power (mW)  IR drop
=====================  ==========  =========  =========  ========  ==========  ==========
frozen                 +56.0       +12.9      64,782     82,089    126.5       1.43%
ECO                    -94.9       +9.6       72,404     107,167   127.6       1.43%
1.0 GHz grade          +46.0       +13.1      73,069     90,146    142.3       1.59%
grade with             +48.6       +15.0      73,914     93,166    143.0       1.59%
``ENGINE_BLOCK``
=====================  ==========  =========  =========  ========  ==========  ==========

Every database has the die of 171.990 x 275.130 um (``die_area_um2`` 47,319.6). The grade
with ``ENGINE_BLOCK`` passed ``frozen`` (die and pins as the grade's) and ``faults`` (the seven
faults caught by the patched bench).

The first run of the same kind, on commit ``2d36fd4``, stopped in the frozen layout's
extraction: detailed routing left 285 violations on M4 (121 metal spacing, 68 shorts, 41
end-of-line keep-out, 27 corner spacing, 27 end-of-line spacing), all at x = 162.035 um, the
west edge of the LRU register file, against its M4 supply pins. The die is 0.594 um narrower,
so the macro, placed against the core's east edge, had its edge 1 nm east of an M3 track. A
trial of the grade showed the same 287. Commit ``63e77c3`` snaps the middle band's register
files to the track phase at which the LRU had routed clean (x = 0.028 um on a 0.144 um
grid), and the frozen layout then routed with no violation.

The ECO
-------

The ECO misses setup at SS by 94.9 ps (97 of 33,239 endpoints) and the slew limit on three pins
by 0.5 ps. Its stages, worst setup at SS on the updated extraction::

    eco: 0_frozen, updated extraction, worst setup 40.5 ps and hold 40.9 ps at ss
    eco: 1_swap, updated extraction, worst setup -178.5 ps and hold 26.9 ps at ss
    eco: 2_repair, updated extraction, worst setup -116.7 ps and hold 47.0 ps at ss
    eco: 3_repair, updated extraction, worst setup -103.2 ps and hold 34.3 ps at ss

The worst path runs from the walk cache's valid bits through its hit chain into a walker's
address register (``u_walker.u_cache.valid[4]`` to ``u_walker.g_walker[1].u_walk.address[30]``),
and the splits of the withdrawn AND-OR and OR-AND cells put four more stages on it. The ECO's
repair sizes cells without moving them and stopped when further steps cost more area than
they gained. Two trials on the same build, with the repair allowed to rebuild cones of logic
and to spend more area, and then also to move cells, gave the same -115.6 ps after the first
repair: neither reached the path. The ECO stays open (``signoff/pending``), and its hand-off
views were not built, since their timing check stopped on the failing endpoints.

Also left
---------

- The grade's hand-off check failed on one figure: the early arrival at ``eng_tcpl_data[15]``
  at SS is 522.1 ps in the model and 525.3 ps in the slice, 3.1 ps apart against the check's
  3.0 ps. The views of the grade with ``ENGINE_BLOCK`` were built and passed their checks.
- The integration notes' figures (insertion delays, shift tolerances, hand-off differences,
  power) and the README's table are those of release 1.3 and were not renewed from this run.
