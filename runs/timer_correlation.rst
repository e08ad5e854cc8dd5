Where the flow's timing and sign-off's part
===========================================

Release 1.0.1 left open why the flow's timer reads hold on the ring-to-core synchronizer
path in shift 3.5 to 5.5 ps better than sign-off, and why it reads the critical setup paths
at SS up to 19 ps worse (``runs/hold_modes.rst``). The flow and sign-off differ in two
things: the extraction (the flow's router extracts its own database, sign-off extracts the
routed DEF with OpenROAD's extractor) and the timer (the flow's own, and OpenSTA in
sign-off). This run takes them apart.

How
---

``make correlation`` times each endpoint of ``tests/cases/correlation_endpoints.txt`` four
ways: the flow's timer (``flow/endpoint_timing.tcl``) and the open timer
(``scripts/sta_endpoint.tcl``, OpenSTA on the routed netlist), each on the flow's
extraction (``build/flow/6_final.spef``) and on sign-off's (``parasitics/CORNER.spef`` of
the whole run in ``SIGNOFF_OUT``), with the committed constraints of the mode and one
corner loaded. ``scripts/correlation.py`` then holds the open timer on sign-off's extraction
to sign-off's own slack for that endpoint (its ``timing/MODE/CORNER/sta.tsv``) within
0.2 ps, and fails otherwise, since the comparison would then be void. ``make
correlation-fails`` runs the table on hand-written figures 1 ps off sign-off's and passes
only if it fails (in CI).

The run used the frozen layout as rebuilt at commit ``11564ab`` (byte for byte that of
release 1.0.1), the whole sign-off run of release 1.0.1 on it, and the scripts committed
with this record. Sixteen sessions, four side by side at two threads, took about 22
minutes, beside the release run of commit ``adb265d``.

Result
------

Slacks in ps. Each column is timer / extraction::

    case              sign-off   open/sign-off  open/flow  flow/sign-off  flow/flow   extraction  timer
    func_setup_ss        76.88           76.88      67.69          67.27      57.92        +9.19  +9.77
    func_hold_ff         14.21           14.21      15.31          14.24      15.35        -1.10  -0.04
    sync_hold_ff         17.68           17.68      21.21          17.58      21.11        -3.53  +0.10
    sync_hold_ss         65.81           65.81      70.48          65.78      70.51        -4.67  -0.03
    correlation: every case reproduces sign-off's slack

The extraction's share is the open timer's slack on sign-off's extraction less that on the
flow's; the timer's share is the open timer's less the flow timer's, both on the flow's
extraction. A positive share makes the flow read less slack than sign-off, a negative one
more.

- The open timer on sign-off's extraction gives sign-off's slack exactly, at every case.
- Hold: the two timers agree within 0.1 ps on either extraction. The whole of the flow's
  optimism on hold is its extraction: 3.5 ps at FF and 4.7 ps at SS on the synchronizer
  path, 1.1 ps on the worst functional hold at FF.
- Setup at SS (``u_tracker.u_write_queue.spare_hit[8]``): the flow reads 19.0 ps less
  than sign-off, 9.2 ps of it from the extraction and 9.8 ps from the timer. The timer's
  part lies at the cell after a net of 31 loads (``runs/hold_modes.rst``), where the
  flow's delay calculation is slower than OpenSTA's on the same extraction.

What makes the extractions differ on the synchronizer path: the technology LEF gives the
cut layers no resistance, and the kit gives it in its layer RC file. Sign-off's extraction
has the kit's via resistances. ``scripts/openrcx_extract.tcl`` extracted the same DEF with
OpenROAD's extractor with and without them (``EXTRACT_VIA_RESISTANCE`` 1 and 0), and the
open timer read the synchronizer path's hold at FF on each:

====================================================  ==========
extraction                                            hold (ps)
====================================================  ==========
OpenROAD's extractor, the kit's via resistances       17.68
OpenROAD's extractor, no via resistance               26.96
the flow's extraction                                 21.21
====================================================  ==========

With the via resistances the extraction is sign-off's, byte for byte but for the date line.
Without them this path gains 9.3 ps of hold, so the vias' resistance, mostly in the two clock
trees, is what moves it. The flow's extraction reads between the two: setting the same
resistances on the cut layers before it changed nothing (21.11 ps with and without, in the
flow's timer), so it takes its via resistance from elsewhere, and less of it. Which part of
the 3.5 ps is the vias and which the wires was not taken further.

The 1.0 GHz grade
-----------------

``make GRADE=1000 correlation SIGNOFF_OUT=build/signoff/grade_whole`` ran the cases of
``tests/cases/correlation_endpoints_1000.txt`` on the routed grade (the build of commit
``5c88b85``, whose DEF the release runs rebuild byte for byte) against its first whole
sign-off run (``runs/grade_route.rst``), at two sessions side by side; the register-to-
register setup case was added after the first table and run on its own::

    case              sign-off   open/sign-off  open/flow  flow/sign-off  flow/flow   extraction  timer
    func_setup_ss        43.42           42.23      39.27          43.82      39.51        +2.96  -0.24
    FAIL  func_setup_ss: the open timer on sign-off's extraction reads 42.23 ps, sign-off 43.42 ps
    func_setup_reg       59.22           59.22      50.34          58.96      50.03        +8.88  +0.31
    func_hold_ff         15.00           15.00      15.48          15.04      15.50        -0.48  -0.02
    sync_hold_ff         14.24           14.24      17.84          14.13      17.73        -3.60  +0.11
    sync_hold_ss         48.60           48.60      53.70          48.43      53.63        -5.10  +0.07
    correlation: 1 cases do not reproduce sign-off's slack within 0.2 ps

The target fails, and the failing case stays in the cases file as a listed miss. The grade's
worst setup path starts at the input ``axi_arready``, whose budget counts from the clock
arrival at a reference register, which sign-off's helper picks in each session as the
register nearest the mean arrival. Sign-off's session picked
``u_frontend.u_tcpl.slot[456]`` (arrival 314.0 ps) and the open timer's session
``u_tracker.r1[32]`` (315.2 ps), so the input delay came out 1.19 ps apart, which is the whole
difference. The comparison holds for register-to-register paths; for a port it also holds
the reference register's pick, which is neither the timer nor the extraction. The delivered
SDC folds in the reference arrival of the flow's own session (``doc/integration.rst``), so
its port budgets can stand about a picosecond off sign-off's for the same reason.

On the grade the same holds as on the 900 MHz slice: hold differs by the extraction alone
(3.6 ps at FF and 5.1 ps at SS on the synchronizer path), within the 4.2 ps allowance at FF.
Its worst register-to-register setup reads 9.2 ps worse in the flow, almost all of it
extraction (8.9 ps); the timer's part, 9.8 ps on the 900 MHz slice's worst path, is 0.3 ps
here.

The grade with spare cells
~~~~~~~~~~~~~~~~~~~~~~~~~~

``make GRADE=1000 correlation SIGNOFF_OUT=build/signoff/whole_1000`` ran the same cases on
the grade with spare cells (``runs/grade_spares.rst``, build of commit ``d1f3e79``) against
its record run. The endpoints are release 1.1's; the new worst setup path ends elsewhere::

    case              sign-off   open/sign-off  open/flow  flow/sign-off  flow/flow   extraction  timer
    func_setup_ss       155.76          155.54     156.45         154.79     159.98        -0.91  -3.53
    FAIL  func_setup_ss: the open timer on sign-off's extraction reads 155.54 ps, sign-off 155.76 ps
    func_setup_reg      103.30          103.30      97.32         103.14      97.21        +5.98  +0.11
    func_hold_ff         27.12           27.12      27.38          27.12      27.38        -0.26  +0.00
    sync_hold_ff         19.44           19.44      22.76          19.45      22.78        -3.32  -0.02
    sync_hold_ss         74.00           74.01      78.89          73.92      78.73        -4.88  +0.16
    correlation: 1 cases do not reproduce sign-off's slack within 0.2 ps

The port case misses by 0.22 ps here, for the reference register's pick again; it stays in
as the listed miss, with its row in ``signoff/pending``. The synchronizer's hold gap is 3.3 ps
at FF, again all extraction and within the 4.2 ps allowance.

What it means
-------------

- The flow's hold target of 15 ps against sign-off's margin of 10 ps allows for 4.2 ps of
  extraction optimism at FF, and this run finds at most 3.5 ps at FF on the frozen layout
  (4.7 ps at SS, where hold has 65 ps). The allowance stands, and the hand-off's shift
  tolerance, which takes off the same 4.2 ps, stands too.
- The setup pessimism is half extraction and half timer, and it costs the flow repair
  that sign-off does not need. It is not a risk.
- A later layout could time its hold ECO on an extraction with the kit's via resistances
  to close the gap. The 900 MHz slice, its ECO and the grade are not rebuilt for it: their
  results must stay those of their sign-off runs.
