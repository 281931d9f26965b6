Runs 14 to 16: the repaired RTL of release 1.6 at each level
=============================================================

Release 1.6 changes the RTL (the sorter's stage 2 and root, the header store's write buffer, the
credit gate and the function state) and the global-routing stage, so each level has a new
layout from the same outline, pins, macro places, grid and bump map. Each was made by a new run
of the flow, not by ECO: the RTL change reaches every stage of the sorter and the header store.
No ECO script or metal patch was needed for any of them.

The RTL was frozen at commit c359596, whose level settings record the scan netlist's cell area
(11,490.2 um2 at 96 functions, 14,117.5 um2 at 128; 49.9% and 50.1% at the floorplan, against
50% +- 0.5) and the SHA-256 of ``alkaid_wfq``'s synthesized netlist (16d24342...) that the grade
places. Each level was then signed off with ``make signoff LEVEL=... THREADS=4 SIGNOFF_ARGS="-j 4
--record"`` on that commit: runs 14 (``alkaid_wfq``) and 15 (``alkaid_wfq128``) side by side, then
run 16 (``alkaid_wfq_1g2``). Each rebuilt its layout from the RTL, ran the whole sign-off and then
the project's own checks of the final netlist and layout.

Runs 16a to 16d: the grade on the way to the frozen RTL
-------------------------------------------------------

The sorter's third stage-2 place added logic between the root register and stage 3's choice of
heads, which at 833 ps is the grade's tightest loop. Each RTL commit below was laid out at
``LEVEL=alkaid_wfq_1g2`` with the flow of its own commit (``make ... final``, 4 threads, the grade's
period, no other setting), and judged by the final stage's own report at the slow corner and by
``make group-slack`` on the final SPEF:

=====  ========  ==============================================  ===========  ===========  =========================
Run    Commit    RTL change                                      Final WNS    TNS (ps)     Worst path
                                                                 (ps)
=====  ========  ==============================================  ===========  ===========  =========================
16a    d5f909d   stage 2 keeps three, shared write buffer        -107.7       -30,241.6    root ``gr_func`` to stage
                                                                                           3 ``o_tag``
16b    3f637c0   stage 3 compares with both root entries         -16.5        -734.6       root ``gr_func`` to stage
                                                                                           3 ``o_dcred``
16c    ce359a0   the current-grant compare registered            -31.5        -5,205.2     one-credit status to
                                                                                           stage 3 ``o_func``
16d    500dcfc   a copy of the one-credit status at the root     -32.5        -4,016.2     root ``o_cls`` to stage 3
                                                                                           ``o_tag``
16     e994662   the one-credit pass-over registered             +12.5        0            stage-1 ``o_tag`` (leaf
                                                                                           43's tag)
=====  ========  ==============================================  ===========  ===========  =========================

The likely next grant, which stage 3 masks, came from a chain of compares on the root register
(which entry is the current grant, and whether the other entry's class has a single header
credit that the current grant takes) that fed stage 3's choice of two heads ahead of its tag
compares. Each step moved one compare of that chain into a register that ends in the cycle
before, from inputs that are known then, and is meant to leave the behaviour the same. Every
run of the main testbench and of each extra bench passed at both function counts up to commit
ce359a0; after 500dcfc and e994662 the ``rate24`` and ``credits`` runs were run again and passed,
and runs 14 and 15 passed every list on the final RTL. Run 16c
traded one path for another: the registered compare ended the root's own paths, and the next
worst started at the credit gate's status register across the die; the copy of run 16d moved it
to the root, where the class compare remained, and run 16 registered that compare as well.
``make group-slack`` read 17 to 23 ps more than the final stage's own report on these layouts
(worst group -90.3, +3.8, -20.3 and -13.5 ps for 16a to 16d, +36.8 ps on run 16's own layout), and
the SLVT share of logic cells rose from 15.2% (16a) to 23.0% (16d) and 21.1% (run 16).

Run 14: ``alkaid_wfq``
----------------------

``SIGNOFF PASS alkaid_wfq: 29 passed; not applicable: frozen, antenna, levels, faults, record``,
and every own check passed (``signoff and own checks: exit 0``).

Run 15: ``alkaid_wfq128``
-------------------------

``SIGNOFF PASS alkaid_wfq128: 29 passed; not applicable: frozen, antenna, levels, faults,
record``, and every own check passed.

Both layouts went through global routing with no overflow after either route (the stage's new
check read the router's final table; the first route of run 14 showed 1 track before its last
iteration and run 15's 5), and detailed routing ended with 0 violations.

=====================================  =======================  ===========================  ===========================
Figure                                 Required                 ``alkaid_wfq``, run 14       ``alkaid_wfq128``, run 15
=====================================  =======================  ===========================  ===========================
Power at the peak workload             <= 60 mW                 44.47 mW (1.22 leakage)      46.40 mW (1.29 leakage)
Setup at SS, 5% OCV, 30 ps             >= 0 at 1.0 GHz          +55.4 ps (TT +267.4, FF      +60.0 ps (TT +273.1, FF
                                                                +322.1)                      +346.4)
Hold, 8 ps, both modes                 >= 0                     +6.8 ps FF (TT +11.9, SS     +6.6 ps FF (TT +11.6, SS
                                                                +17.5)                       +19.6)
Scan shift at 100 MHz                  >= 0                     +5.56 ns                     +5.60 ns
Clock gate enables (own)               >= 0                     +119.4 setup, +79.2 hold,    +90.5, +71.5, 416 gates
                                                                320 gates
Grant rate, 24 functions / peak        1.0                      1.0 / 1.0                    1.0 / 1.0
Idle latency; tag loop                 <= 22; <= 12 cycles      19; 8                        19; 8
Cells                                  <= 100,000               69,578 synthesis, 76,497     85,822, 94,099 placed
                                                                placed
Cell area                                                       12,368 um2                   15,205 um2
SLVT share                             <= 32%                   7.8% (6,002 of 76,497)       9.8% (9,266 of 94,099)
Static drop at peak, VDD / VSS         <= 2.4%                  0.84% / 1.34%                0.91% / 1.11%
Own drop map at 1.25 x peak            <= 3.0%                  1.37% / 1.89% at 61.67 mW    1.44% / 1.82% at 65.19 mW
Clock skew (sign-off; own, registers   <= 100 ps                23.2; 27.7 and 7.8 ps        19.2; 17.0 and 8.6 ps
and macros)
Scan chains                            8, balanced              1,801 to 1,802, 0 errors     2,177 to 2,178, 0 errors
Coverage, lines and branches           >= 90%                   99.59% and 99.43% (main      the same
                                                                bench alone 99.4%, 99.1%)
Mutants, all and control               >= 85%, >= 70%           28 of 30, 18 of 20 (main     29 of 30, 19 of 20 (main
                                                                bench alone 86.7%, 90.0%)    bench alone 90.0%, 90.0%)
DRC, LVS                               clean                    0 markers judged (79 of      0 judged (90 of 450
                                                                392 windows), LVS pass       windows), LVS pass
Equivalence, RTL, crossings, gates     pass                     pass (gatesim 24 of 24)      pass
Read-back of the views                 within 5 ps              2.7 ps                       3.6 ps
Abstract against the reference         equal                    1.3's 379 pins, 593 shapes   1.2's 379 pins, 609 shapes
Spare cells                            1 to 2% of the cells     1,131 in 87 clusters (87     1,391 in 107 clusters
                                                                ties)
ECO stage test                         repairs a weakened path  -10.0 -> +30.5 ps            -67.7 -> +4.6 ps
Floorplan check                        pass                     pass                         pass
=====================================  =======================  ===========================  ===========================

The worst setup path of run 14 runs from leaf 73's tag to stage-1 node 10's tag register, and of
run 15 from the intake's head header to the credit gate's header count. The final-netlist scan,
reset and latency simulations passed at both levels.

Mutants. The RTL change gave a new draw at both levels. With every testbench the check caught 28
of 30 and 18 of 20 at 96, and 29 of 30 and 19 of 20 at 128, each above its bar, also with the
main testbench alone. The survivors are 24 (stage-2 node 1's mask compare of the current grant,
bit 4), 27 and 92 (the shared write buffer's room check) and 103 at 96, and 27 and 101 at 128
(103 and 101 are the same change: class 2's ``robbed`` flag held at 0). The benches never filled
the write buffer, and a grant-mask trial whose head came a cycle late went unjudged.

Tests were added after the runs (merged at commit 2c11632): write-buffer cases and stricter
grant-mask trials at the end of the ``refill`` run, and a large completion head in the
configuration bench (``large_cpl12``). Each fails on a hand-made copy of mutants 24, 27 and 92
at 96 and 128 and passes on the RTL; 103 and 101 change no output (design review row 53). The
sign-off command's ``bench``, ``coverage``, ``mutants`` and ``gatesim`` checks, run on those tests
with the layouts of runs 14 and 15 (``--only``, each with its own ``--out``), passed at both
levels: every bench run passed, coverage stayed at 99.59% and 99.43%, the gate simulations passed
24 of 24, and the mutants check caught 30 of 30 and 19 of 20, the main testbench alone 93.3% and
95.0%, with 103 (96) and 101 (128) left. The ``refill`` run grew by 1,967 cycles at 96 and 1,724 at
128. The same checks on the grade's layout of run 16 passed alike: every bench run, the gate
simulations 24 of 24, and 30 of 30 and 19 of 20 mutants (main testbench alone 93.3% and 95.0%),
with 103 left.

Run 16: ``alkaid_wfq_1g2``
--------------------------

``SIGNOFF PASS alkaid_wfq_1g2: 29 passed; not applicable: frozen, antenna, levels, faults,
record``, and every own check passed. The layout places ``alkaid_wfq``'s netlist (``make
frozen-synth``: SHA-256 16d24342...) with ``clk`` at 833 ps from the floorplan on. Global routing
left no overflow after either route and detailed routing 0 violations.

=====================================  =======================  ====================================
Figure                                 Required                 ``alkaid_wfq_1g2``, run 16
=====================================  =======================  ====================================
Power at the peak workload             <= 72 mW                 53.34 mW, of which 1.33 mW leakage
Setup at SS, 5% OCV, 30 ps             >= 0 at 1.2 GHz          +18.1 ps (TT +148.0, FF +183.7)
Hold, 8 ps, both modes                 >= 0                     +7.4 ps at FF (TT +13.5, SS +19.5)
Scan shift at 100 MHz                  >= 0                     +5.64 ns
Clock gate enables (own)               >= 0                     +49.2 ps setup (SS), +81.4 ps hold
                                                                (FF), 320 gates
Port groups at SS in the block         >= 18 ps                 +71.3 ps (``in_*`` outputs; 59.0
                                                                without the reconvergence credit)
Port groups from the views             >= 0                     +13.2 ps (``cr_*`` hold at FF)
Read-back of the views                 within 5 ps              2.6 ps
Grant rate, 24 functions / peak        1.0                      1.0 / 1.0
Idle latency (RTL and final netlist)   <= 22 cycles             19
Cells                                  <= 100,000               69,578 at synthesis, 80,107 placed
SLVT share                             <= 32%                   21.0% (16,818 of 80,107), no
                                                                flip-flop
Static drop at peak, VDD / VSS         <= 2.4%                  1.29% / 1.27%
Own drop map at 1.25 x peak            <= 3.0%                  1.92% / 1.63% at 74.05 mW
Clock skew (sign-off; own)             <= 80 ps                 18.0; 20.3 ps registers, 13.8 ps
                                                                macros
Scan chains                            8, balanced              1,801 to 1,802, 0 errors
Coverage, mutants                      as ``alkaid_wfq``        99.59% and 99.43%; 28 of 30, 18 of
                                                                20 (main bench alone 86.7%, 90.0%)
DRC, LVS                               clean                    0 markers judged (79 of 392
                                                                windows), LVS pass
Abstract against 1.3's reference       equal but the name       379 pins, 593 shapes
Spare cells                            1 to 2% of the cells     1,131 in 87 clusters
ECO stage test                         repairs a weakened path  -22.1 -> +13.1 ps (fourth path
                                                                tried, with the threshold-voltage
                                                                weakening)
=====================================  =======================  ====================================

The worst setup path at SS runs from leaf 43's tag to stage-1 node 20's tag register: the tree's
top no longer sets the grade's period. The margin is 2.2% of the period, against 5.4% in run 13.
The final-netlist scan, reset and latency simulations passed at 0.833 ns, since the simulator
rounds the half period to the picosecond.

What was not run
----------------

The DRC windows that the runs did not draw are unchecked: 313 of 392 at 96, 360 of 450 at 128 and
313 of 392 on the grade, holding 68.5%, 70.6% and 69.0% of the routed wiring (``scripts/drc_windows.py`` on the run's window list,
``runs/drc/``). The seeds run on release 1.3's to 1.5's layouts do not carry over to the new
layouts; the further seeds run on them, all clean, bring the undrawn wiring to 16.1%, 23.2% and
15.7% (the DRC window record). The release run of 1.6 has not been made.
