1.0 GHz grade: clock tree and global routes
===========================================

These runs took the grade's placement (``runs/grade_place.rst``) through the clock tree and the global routes with the 900 MHz flow's scripts and the grade's settings::

    make GRADE=1000 THREADS=4 FROZEN=build/check_900 build/grade_1000/5_1_global_route.odb
    make GRADE=1000 THREADS=4 FROZEN=build/check_900 PATHS_STAGE=4_1_cts timing-paths

The tree stage took 5 to 8 minutes and the global routes one. Detailed routing was not started. The figures are the flow's own timer: after the tree on placement wires with the clock wires on M5, SS and FF loaded in one session, and on the global routes with their estimated parasitics. The derates and uncertainty are those of the SDC. The SRAMs have a typical view only.

Runs
----

Setup is at SS and hold at FF, after the tree's repair of setup, SLVT swaps (where there were any) and hold. SLVT is the flow's count of the standard cells before hold repair.

===  ==========================================================  =========  =======  ========  ============
run  change                                                      setup      TNS      hold      SLVT
===  ==========================================================  =========  =======  ========  ============
A    run 4's placement, no SLVT step after the tree              -83.7 ps   -5,630   +19.6 ps  not counted
B    swaps after the tree, with the test controls held for them  -168.8 ps  -28,256  +19.7 ps  2,346 (2.7%)
C    test controls untimed, swaps sizing into SLVT alone         +17.7 ps   0        +19.6 ps  5,613 (6.5%)
D    swaps in two passes, twins and then sizes                   +11.0 ps   0        +19.2 ps  3,813 (4.5%)
E    as D, only the setup of the test controls untimed (kept)    +10.0 ps   0        +19.6 ps  3,671 (4.3%)
===  ==========================================================  =========  =======  ========  ============

Run A missed by 83.7 ps, and the tree was not the cause: its sinks came within the plan's window, but every clock gate is clocked about 175 ps before its registers (CTS-0927: "core_clk reaches a clock gate or divider 176.0 ps before its last register"), since the gate drives its own subtree. A gate's enable therefore has some 825 ps where a register has 1,000. In the 900 MHz flow the same paths had the 111 ps of the longer period. By kind, with the test controls free as the flow times them:

======================  ========  ==========  ====================================================
kind                    slack     ends below  worst path
======================  ========  ==========  ====================================================
clock gate enables      -79.7 ps  76          ``u_tracker.u_queue.count[1]`` to a spare write gate
test controls           -65.7 ps  117         ``scan_mode`` to ``u_regs.u_denials`` gate's enable
walker                  -53.0 ps  37          ``scan_mode`` to a walker slot's state
invalidation engine     -4.4 ps   3           retire index to ``u_inval.u_queue.late``
tracker decision stage  -2.2 ps   1           ``u_tracker.c[58]`` to ``d[4]``
tracker SRAM address    -2.1 ps   2           request queue count to a way's address
======================  ========  ==========  ====================================================

The layout leaves ``scan_en`` and ``scan_mode`` free so that the shift paths get their hold repair, and their functional budget of 450 ps then binds the gates' enables and the reset bypass. Sign-off holds both constant in each mode, so none of those paths is ever timed there. Run B kept them in the flow but held them for the swaps, so that SLVT would go to functional paths only. With the controls held, the tree's worst path went from -28.0 ps before the swaps to -25.7 ps after them, and the tree left 556 fewer SLVT cells than the placement had, since its first repair sizes SLVT cells into LVT and RVT. The two worst paths held no SLVT cell::

    Startpoint: u_walker.u_slots.g_slot[35].slot_state[0]$_SDFFE_PP0P_
    Endpoint: u_walker.u_slots.select_status[1]$_DFF_P_
     116.5  438.4 v u_walker.u_slots.g_slot[35].slot_state[0]$_SDFFE_PP0P_/QN (SDFHx1_ASAP7_75t_R)
      64.8 1143.8 ^ _124455_/Y (AND5x1_ASAP7_75t_R)
      44.4 1281.2 v _124571_/Y (AO22x1_ASAP7_75t_R)
     -28.9   slack (VIOLATED)

Their cells (``SDFHx1``, ``AND5x1``, ``AO21x1``, ``OR2x2``) are the smallest size of their families, which the kit update withdrew in SLVT, so a threshold swap of the same size has nothing to take. Run C therefore let the swap step size into SLVT, and left the test controls' paths untimed in the grade's layout. The tree then closed at +17.7 ps with 6.5% SLVT, but on the placement the sizing pass alone changed nothing (placed at -98.8 ps with no SLVT). Run D runs the threshold twins first and the sizes second, at both stages: +52.7 ps placed with 4.0% SLVT and +11.0 ps after the tree.

Run D's untimed test controls left 15,250 scan and test enable pins without any check, which ``make ci-flow`` refuses as unconstrained endpoints. Run E leaves only their setup untimed, which keeps their hold, and passes that check. Its results are those of run D within 2 ps.

The kept run
------------

After the tree (run E), by kind, with ``make GRADE=1000 PATHS_STAGE=4_1_cts timing-paths`` at SS alone (+15.0 ps overall, where the flow's two-corner session reads +10.0 ps):

========================  =========  =================================================
kind                      slack      worst path
========================  =========  =================================================
tracker decision stage    +15.0 ps   ``u_tracker.c[95]`` to ``d[4]``
tracker SRAM address      +28.0 ps   ``u_tracker.u_queue.count[1]`` to a way's address
walker                    +45.0 ps   ``u_walker.arrive_req[29]`` to a walk's state
clock gate enables        +48.1 ps   ``u_walker.arrive_req[29]`` to a walk's data gate
TLB index and fill stage  +70.9 ps   ``u_frontend.issue[34]`` to ``u_tlb.index[6]``
invalidation engine       +73.8 ps   retire index to ``u_inval.u_queue.late``
SRAM read data            +80.0 ps   a tracker way's read data to a victim score
engine inputs             +101.3 ps  ``eng_tcpl_ready`` to the completion reservation
engine outputs            +115.6 ps  completion data out
AXI and host inputs       +79.6 ps   ``axi_arready`` to a walk's state
AXI and host outputs      +131.2 ps  ``axi_rready`` out
========================  =========  =================================================

The tree holds 451 delay buffers and 10 buffers at the ring clock's root. core_clk's mean insertion is 316.6 ps and its sinks lie from 308.1 to 325.2 ps at SS after repair, on the forecast of extraction: 17 ps, against the plan's 40 ps bound. That is an estimate before routing; the skew at FF and on extracted wires was not measured.

On the global routes, before and after the repair there:

====================  ==========  ==========
figure                before      after
====================  ==========  ==========
setup, core_clk, SS   -9.0 ps     +50.3 ps
setup, crossings, SS  +126.4 ps   +63.2 ps
setup TNS, SS         -21.6 ps    0
hold, core_clk, SS    +1.0 ps     +43.5 ps
hold, core_clk, FF    -19.7 ps    +20.0 ps
hold TNS              -794.4 ps   0
cell area             36,489 um2  36,733 um2
====================  ==========  ==========

The worst setup ends after that repair are a tracker compare register (``u_tracker.c_info[1]``, +50.3 ps), a tracker way's address (+51.6 ps) and a write queue gate's enable (+52.5 ps). Global routing left 187 tracks over the adjusted capacity on 185 gcell edges, none of them short of real tracks, and the tightest spot at 105% of what detailed routing can fill, in the north band. The route's repair barred SLVT like every repair but the swaps and turned many SLVT cells into LVT: ``scripts/check_vt.py --units`` counts 2,098 SLVT cells of 92,343 (2.3%) on ``5_1_global_route.def``, at most 2.8% in any unit of the RTL (``u_inval``, ``u_regs``), where the tree had 3,671 of 89,794 (4.1%, counted with its hold buffers).

Not checked: detailed routing, extraction and sign-off's slack, the skew at FF and on extracted wires, the scan shift, and equivalence after placement.
