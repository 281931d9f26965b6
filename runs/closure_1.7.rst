Runs 17 to 19: the repaired RTL of release 1.7 at each level
=============================================================

Release 1.7 changes the RTL in two places: the credit gate counts a grant as one past a short
head over three cycles instead of one, and stage 2 of the sorter masks the likely next grant. The
change reaches the sorter's stage-2 nodes at every level, so each level has a new layout from the
same outline, pins, macro places, grid and bump map, made by a new run of the flow rather than by
ECO. No ECO script or metal patch was needed for any of them.

The RTL was frozen at commit 395b1a6, whose level settings record the scan netlist's cell area
(11,486.6 um2 at 96 functions, 14,171.4 um2 at 128; 49.9% and 50.2% at the floorplan, against
50% +- 0.5) and the SHA-256 of ``alkaid_wfq``'s synthesized netlist (47caa05c...) that the grade
places. The tests of both repairs were merged at commit 81c6b85, and the hand-off views of the new
layouts committed at 5a101bd. Each level was then signed off on commit 81c6b85 with ``make signoff
LEVEL=... THREADS=4 SIGNOFF_ARGS="-j 8 --record"``, one level at a time: run 17 (``alkaid_wfq``),
run 18 (``alkaid_wfq128``) and run 19 (``alkaid_wfq_1g2``). Each rebuilt its layout from the RTL,
ran the whole sign-off and then the project's own checks of the final netlist and layout. Before
the freeze, the grade's layout of the mended RTL was judged by sign-off's timing check alone
(``--only timing``): +7.5 ps setup at SS and +6.6 ps hold at FF, so no trial was needed.

Runs 17 and 18: ``alkaid_wfq`` and ``alkaid_wfq128``
----------------------------------------------------

``SIGNOFF PASS alkaid_wfq: 29 passed; not applicable: frozen, antenna, levels, faults, record``,
and the same for ``alkaid_wfq128``, each with every own check passing (``signoff and own checks:
exit 0``). Global routing left no overflow after either route at both levels, and detailed
routing ended with 0 violations.

=====================================  =======================  ===========================  ===========================
Figure                                 Required                 ``alkaid_wfq``, run 17       ``alkaid_wfq128``, run 18
=====================================  =======================  ===========================  ===========================
Power at the peak workload             <= 60 mW                 44.45 mW (1.17 leakage)      46.50 mW (1.21 leakage)
Setup at SS, 5% OCV, 30 ps             >= 0 at 1.0 GHz          +60.5 ps (TT +264.0, FF      +50.8 ps (TT +244.3, FF
                                                                +337.2)                      +307.7)
Hold, 8 ps, both modes                 >= 0                     +3.7 ps FF (TT +8.9, SS      +7.9 ps FF (TT +14.5, SS
                                                                +7.7)                        +24.2)
Scan shift at 100 MHz                  >= 0                     +5.55 ns                     +5.52 ns
Clock gate enables (own)               >= 0                     +104.2 setup, +82.6 hold,    +59.0, +82.9, 416 gates
                                                                320 gates
Grant rate, 24 functions / peak        1.0                      1.0 / 1.0 (``rate24`` with   1.0 / 1.0
                                                                its mixed set)
Idle latency; tag loop                 <= 22; <= 12 cycles      19; 8                        19; 8
Cells                                  <= 100,000               69,455 synthesis, 76,015     86,436, 94,844 placed
                                                                placed
Cell area                                                       12,324 um2                   15,264 um2
SLVT share                             <= 32%                   2.6% (1,973 of 76,015)       2.9% (2,771 of 94,844)
Static drop at peak, VDD / VSS         <= 2.4%                  0.88% / 1.11%                0.93% / 1.15%
Own drop map at 1.25 x peak            <= 3.0%                  1.36% / 1.52% at 61.58 mW    1.61% / 1.73% at 65.37 mW
Clock skew (sign-off; own, registers   <= 100 ps                15.5; 18.4 and 7.5 ps        23.3; 22.2 and 14.9 ps
and macros)
Scan chains                            8, balanced              1,802 to 1,803, 0 errors     2,178 to 2,179, 0 errors
Coverage, lines and branches           >= 90%                   99.59% and 99.43% (main      the same
                                                                bench alone 99.4%, 99.1%)
Mutants, all and control               >= 85%, >= 70%           30 of 30, 19 of 20 (main     30 of 30, 19 of 20 (main
                                                                bench alone 93.3%, 90.0%)    bench alone 93.3%, 90.0%)
DRC, LVS                               clean                    0 markers judged (79 of      0 judged (90 of 450
                                                                392 windows), LVS pass       windows), LVS pass
Equivalence, RTL, crossings, gates     pass                     pass (gatesim 24 of 24)      pass
Read-back of the views                 within 5 ps              2.9 ps                       3.6 ps
Abstract against the reference         equal                    1.3's 379 pins, 593 shapes   1.2's 379 pins, 609 shapes
Spare cells                            1 to 2% of the cells     1,131 in 87 clusters         1,404 in 108 clusters
ECO stage test                         repairs a weakened path  -42.7 -> +15.8 ps            -6.3 -> +24.8 ps
Functional ECO test                    pass                     pass                         pass
Floorplan check                        pass                     pass                         pass
=====================================  =======================  ===========================  ===========================

The worst setup path of run 17 runs from leaf 43's tag to stage-1 node 20's data-credit
register, and of run 18 through the intake tag path's cost-to-step stage. Sign-off's worst hold
of run 17 is the input register of ``cr_cpld[2]`` (+3.7 ps at FF); the worst register-to-register
endpoint reads +7.4 ps. The final-netlist scan, reset and latency simulations passed at both
levels, and so did ``make functional-eco-test``, run on its own after each run.

Mutants. The RTL change gave a new draw at both levels. With every testbench the check caught 30
of 30 and 19 of 20 at both levels. The survivor is the change already known from release 1.6
(design review row 53), class 2's ``robbed`` flag held at 0 in a run's gap-end branch, now
mutant 104 at 96 and 102 at 128. Mutant 102 at 96 held the new ``con_seen`` register of class
1 in reset, and ``large_npd256`` caught it.

The new tests. Every bench run passed at both levels: ``large_pd256``, ``large_npd256`` and
``large_cpld256`` in the configuration bench, and ``rate24`` with its mixed set, which now runs
128,842 cycles at 96 functions (45,657 before). Both repairs' tests fail on the RTL of release 1.6
(design review rows 54 and 55).

Run 19: ``alkaid_wfq_1g2``
--------------------------

``SIGNOFF PASS alkaid_wfq_1g2: 29 passed; not applicable: frozen, antenna, levels, faults,
record``, and every own check passed. The layout places ``alkaid_wfq``'s netlist (``make
frozen-synth``: SHA-256 47caa05c...) with ``clk`` at 833 ps from the floorplan on. Global routing
left no overflow after either route and detailed routing 0 violations.

=====================================  =======================  ====================================
Figure                                 Required                 ``alkaid_wfq_1g2``, run 19
=====================================  =======================  ====================================
Power at the peak workload             <= 72 mW                 53.50 mW, of which 1.33 mW leakage
Setup at SS, 5% OCV, 30 ps             >= 0 at 1.2 GHz          +7.5 ps (TT +136.1, FF +176.8)
Hold, 8 ps, both modes                 >= 0                     +6.6 ps at FF (TT +11.2, SS +18.9)
Scan shift at 100 MHz                  >= 0                     +5.64 ns
Clock gate enables (own)               >= 0                     +62.7 ps setup (SS), +66.8 ps hold
                                                                (FF), 320 gates
Port groups at SS in the block         >= 18 ps                 +56.5 ps (``in_*`` outputs; 36.7
                                                                without the reconvergence credit)
Port groups from the views             >= 0                     +9.6 ps (``cr_*`` hold at FF)
Read-back of the views                 within 5 ps              3.4 ps
Grant rate, 24 functions / peak        1.0                      1.0 / 1.0
Idle latency (RTL and final netlist)   <= 22 cycles             19
Cells                                  <= 100,000               69,455 at synthesis, 81,095 placed
SLVT share                             <= 32%                   20.3% (16,447 of 81,095)
Static drop at peak, VDD / VSS         <= 2.4%                  1.15% / 1.30%
Own drop map at 1.25 x peak            <= 3.0%                  1.60% / 1.80% at 74.17 mW
Clock skew (sign-off; own)             <= 80 ps                 34.8; 34.2 ps registers, 10.1 ps
                                                                macros
Scan chains                            8, balanced              1,802 to 1,803, 0 errors
Coverage, mutants                      as ``alkaid_wfq``        99.59% and 99.43%; 30 of 30, 19 of
                                                                20 (main bench alone 93.3%, 90.0%)
DRC, LVS                               clean                    0 markers judged (79 of 392
                                                                windows), LVS pass
Abstract against 1.3's reference       equal but the name       379 pins, 593 shapes
Spare cells                            1 to 2% of the cells     1,131 in 87 clusters
ECO stage test                         repairs a weakened path  -41.6 -> +9.6 ps (the design +2.5 ps)
Functional ECO test                    pass                     pass
=====================================  =======================  ====================================

The worst setup path at SS runs from leaf 88's tag to stage-1 node 5's tag register, as in the
final stage's own report (+2.5 ps there); stage 2's new mask is not on it. The margin is 0.9% of
the period, against 2.2% in run 16. The final-netlist scan, reset and latency simulations passed
at 0.833 ns.

What was not run
----------------

The DRC windows that no run drew are unchecked. Further seeds on each layout (``--only drc --seed
N -j 2``, each with its own ``--out``, all clean) bring the windows drawn to 282 of 392, 326 of 450
and 283 of 392, leaving 6.9%, 6.6% and 6.9% of the routed wiring undrawn, against 2% (the DRC
window record). The release run of 1.7 on commit de370a1 passed at every level (the release
record), and the power of the three layouts is broken down by unit in ``power_1.7.rst`` and
``power_128_1.7.rst``.
