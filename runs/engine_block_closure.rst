ENGINE_BLOCK in metal: closing timing on spare cells
====================================================

The change's logic is about 140 gates and 17 flops, all taken from the grade's spare islands, which hold 6 to 39 cells of the mix each, about 25 um apart. Every spare is an x1 RVT cell. So each net between two islands costs about 100 to 150 ps at SS, and a path of the change can afford few of them. These runs decided where the change judges a blocked engine and how its logic is laid out. All figures are the flow's own, on its extraction of the routed database after the stage (``make GRADE=1000 metal``), worst setup at SS in functional mode. The base's own worst path reads 3.4 ps there, and sign-off read it 15.3 ps on the same layout.

=====  =============================================================================  ==========================  ================================
run    logic and mapping                                                              worst of the change (ps)    where
=====  =============================================================================  ==========================  ================================
1      judged at issue (first RTL); one synthesis of 137 gates; nearest spare         -1,828                      issue register's status
2      fan-out at most 4; parts in boxes of their own; annealed matching; buffers      -1,035                      issue register's status
       on nets over 45 um
3      judged at issue with the two requests' candidates formed apart (second RTL)    -837                        issue register's status
4      judged at the tracker's read stage, into the compare stage's status (third     -124                        compare stage's status
       RTL); the 16:1 tree written out as AOI22 muxes that an OAI22 may stand in for
5      judgement held in a flop beside the compare stage; the decision reads the      +3.4 (base path); change:   decision stage; crossing into
       compare stage's status through gates beside it (final RTL)                     +14 / +0.6                  the register
6      as 5, register flops in a box of their own, eight write-enable copies, two      +2.2 / +7.7                 crossing into the read data;
       access copies, status gates within 15 um of the compare stage                                               decision stage
=====  =============================================================================  ==========================  ================================

Runs 1 to 3 showed that no layout of spares could judge at issue. The issue register's status is loaded from the late ``take_check`` choice, and a 16:1 lookup of the register by the request's engine adds four mux levels and a trip across the die from the port buffers (north, y = 240 um) to the status flops (y = 123 um): about 1.3 ns of x1 gates and wire against 0.64 ns left. So the RTL moved the judgement into the tracker, whose read stage holds the engine of every check and lookup in a flop (``u_tracker.r1``) and whose compare stage passes the status to the decision a cycle later with 760 ps to spare (review EB-5). Run 4 put the lookup between those two stages, but the read stage's engine flops (x = 60, y = 120 to 175 um) and the compare stage's status flops (x = 110 to 126, y = 239 um) are 170 um apart, which cost 124 ps. Run 5 registers the judgement in a spare flop between them (``c_blocked`` in the RTL), so that the lookup has a whole cycle, and the decision reads the status through two gates beside the compare stage, where its paths had 203 ps.

The register's write crosses from the ring domain and is held to one core period (sign-off's ``max_delay_ns``). In run 5 it missed by up to 102 ps, through the address decode driving 16 bits from single copies of each control net. Run 6 splits the write enable into eight copies and the access into two, and keeps the register's flops within 45 um of the register block, which met it.

Run 6 is the layout that sign-off judged: ``slack`` passed on it in every mode and corner, and ``electrical`` after the register's flops were kept beside the register block (one flop 60 um from the lookup had given a slew of 338 ps against 320 at SS). The change's record, with the spares, nets, wire and the timing of every endpoint through it before and after, is ``runs/engine_block_metal.rst``.

Not done: no repair of any kind runs in the stage, since no cell may be added, moved or resized. The mapping anneals from a fixed seed, so a rebuild gives the same plan; a change of any of its inputs can move cells between islands and shift the change's slack by tens of picoseconds either way, which the margins above (2 and 8 ps on the flow's extraction) do not cover.
