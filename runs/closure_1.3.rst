Run 12: alkaid_wfq 1.3 on its new outline
=========================================

Release 1.3 removes from ``alkaid_wfq`` the state of functions 96 to 127, which no input reaches
at 96 functions, freezes its RTL again (commit 4fa59a5) and fixes a new 2:1 outline at 50% of the
smaller scan netlist (``rtl_freeze.rst``, ``area_recovery_1.3.rst``). ``make signoff
SIGNOFF_ARGS="-j 5 --record"`` on commit ad36f26 rebuilt the level from synthesis and ended in
``SIGNOFF PASS alkaid_wfq: 29 passed; not applicable: frozen, antenna, levels, faults, record`` at
43.45 mW. Every own check passed except the spare list, which failed on its first line alone: the
committed ``doc/spares.csv`` had been written from an identical scratch build and named that
folder. Written again from the run's build, it passed on the same layout.

How the layout was made
-----------------------

The outline is 498 rows, a core of 268.92 x 134.46 um in a die of 273.24 x 136.62 um, and the
arrangement is release 1.1's by data flow: the banks upright and flush north on the east side,
copy G flush south below them, copy I on the west edge and the sorter field between
(``doc/floorplan.png``). The pins keep 1.0's list, order, edges, layers and widths, re-spaced by
``scripts/pin_plan.py`` on the shorter west and east edges; the scan and clock pins keep their
places in front of the chains' rows, so they now fall between other bits of the intake and egress
buses than in 1.0. The grid follows the same rules, and the die is still taller than 136 um, so
the bumps stay seven by four on the 40 um checkerboard (centres at x = 16.62 + 40i um, y = 8.31 +
40j um) and the drop figures needed no new basis.

A first build of the same commits' flow in a scratch folder, at eight threads, gave the same
``synth.v``, placement, clock tree, global route, ``final.def`` and ``final.gds`` byte for byte
as run 12 at four, and its sign-off of every check but the bench-driven ones passed. Placement,
the clock tree and routing took under four minutes together. The last global route left one
track of overflow on one edge, and detailed routing ended with 0 violations.

Figures of run 12
-----------------

=====================================  =====================  ====================================
Figure                                 Required               alkaid_wfq 1.3, run 12
=====================================  =====================  ====================================
Power at the peak workload             <= 60 mW               43.45 mW (43.84 in 1.1)
Own power, peak / idle / 24 functions  recorded               43.63 / 28.07 / 47.48 mW
Setup at SS, 5% OCV, 30 ps             >= 0 at 1.0 GHz        +60.8 ps (TT +244.2, FF +311.2)
Hold, 8 ps, both modes                 >= 0                   +6.2 ps at FF (TT +15.2, SS +19.4)
Clock gate enables, both modes         >= 0                   +89.2 ps setup (SS), +76.4 ps hold
                                                              (FF), 327 gates
Scan shift at 100 MHz                  >= 0                   +5.52 ns at SS
Grant rate, 24 functions / peak        1.0                    1.0 / 1.0
Idle latency                           <= 22 cycles           19 (RTL and final netlist)
Tag loop                               <= 12 cycles           8
Die area                               <= 37,330.1 um2        37,330.0 um2 (40,033.2 in 1.0-1.2)
Starting utilization                   50% +- 0.5             49.9%
SLVT share                             <= 32%                 1.7% (1,321 of 76,756 cells)
Cells                                  <= 100,000             68,995 at synthesis, 76,756 placed
Static drop at peak, per rail          <= 2.4%                0.97% VDD, 1.09% VSS at 43.45 mW
Own drop map at 1.25 x peak            <= 3.0%                1.43% VDD, 1.44% VSS at 59.99 mW
Clock skew, own report                 <= 100 ps              37.7 ps registers (SS), 11.3 ps
                                                              macros (FF)
Scan chains                            8, balanced            1,863 to 1,864 flip-flops, 0 errors
Coverage, lines and branches           >= 90%                 99.55% and 99.40% (main bench alone
                                                              99.3% and 99.1%)
Mutants, all and control               >= 85%, >= 70%         30 of 30, 19 of 20 (main bench alone
                                                              93.3% and 90.0%)
DRC, LVS                               clean                  0 markers judged, LVS pass
Equivalence, RTL, crossings, gates     pass                   pass (gatesim 24 of 24)
Hand-off views against the rebuild     equal                  8 of 8
Read-back of the views                 within 5 ps            2.2 ps
Abstract against 1.3's reference       equal                  379 pins, 593 shapes
Hold buffers                           recorded               2,867 (2,072 in 1.1)
Spare cells                            1 to 2% of the cells   1,032 and 86 tie cells, 86 clusters
=====================================  =====================  ====================================

The sign-off command's DRC drew 79 of the smaller die's 392 windows. The register skew of the own
clock report rose from 19.2 ps (run 10) to 37.7 ps at SS and the hold buffers from 2,072 to 2,867,
both with the denser placement of a netlist 5% smaller in a core 7% smaller; neither binds.

Run 12 read the benches as they stood at ad36f26. The one mutant that survived was 106 (control),
the pending-weight load of function 83 stuck at 1; the tags testbench added afterwards
(``alkaid_wfq_tags_tb``, commit 2a2b127) catches it, and a mutants check of the same RTL with it
caught 30 of 30 and 20 of 20. The main bench's run list changed after run 12 as well (commit
1b210d7): the release run is the whole run with both.

``power_1.3.rst`` breaks the power down against release 1.1's. The state of functions 96 to 127
sat behind its own clock gates and never loaded, so removing it saved only 0.39 mW at the peak
workload, 0.35 mW of it in the clock tree, which lost 94 of its 990 cells with the 64 gates.

Own checks
----------

``make signoff`` ran these on run 12's layout after the sign-off command:

=========================  ===========================================================================
Check                      Result (run 12)
=========================  ===========================================================================
Scan shift, 8 chains       1,863 or 1,864 flip-flops, 14,907 in all, 2,048 bits a chain, 0 errors
Reset from x               no unknown sample in 143 cycles with ``rst_n`` high, ``in_ready`` after 67
Latency, final netlist     idle 19 cycles (bound 22), lone function 13 cycles (bound 17)
Clock report               6 of 6 sessions, register skew at most 37.7 ps, macro pins 11.3 ps
Own drop map               1.43% VDD, 1.44% VSS at 59.99 mW (limit 3.0%)
Final layout               0 faults, utilization 52.4%, SLVT 1.7%
Read-back                  28 of 28 group figures within 2.2 ps, 377 pins where the pin file puts them
Spare list                 failed on the header line (scratch build's folder), then passed
Abstract                   equal to ``runs/lef_pins_1.3.txt`` (273.24 x 136.62 um, 379 pins)
Clock gate timing          327 gates, least ENA slack 89.2 ps setup (SS), 76.4 ps hold (FF)
Leaf count                 96 sorter leaves
Floorplan check            passed, 49.9% at the floorplan
ECO test                   a path weakened to -80.9 ps repaired to +45.0 ps, 0 router violations
=========================  ===========================================================================

``make functional-eco-test`` passed on the scratch build's identical layout, outside ``make
signoff``. The floorplan check on release 1.1's outline with the same netlist failed, as the new
rule requires: 46.5% at the floorplan and 11,479.3 um2 of cells against the 12,808 um2 recorded.
