Run 11: alkaid_wfq128, the 128-function derivative on its own outline
=====================================================================

Release 1.2 adds the level ``alkaid_wfq128``: the RTL of ``alkaid_wfq`` built with 128 functions,
the sorter's planned leaf count, on an outline of its own at 50% starting utilization of its own
frozen scan netlist, with the pins, memories, clocks, modes, scan and clock gating of release
1.1. The same flow builds both levels (``make ... LEVEL=alkaid_wfq128``), and ``alkaid_wfq`` built
by it gives release 1.1's files byte for byte. ``make signoff LEVEL=alkaid_wfq128
SIGNOFF_ARGS="-j 6 --record"`` on commit 772b97a ended in ``SIGNOFF PASS alkaid_wfq128: 29 passed;
not applicable: frozen, antenna, levels, faults, record`` at 45.06 mW, and every own check passed.

How the derivative was built
----------------------------

* The function count comes from the define ``WFQ_NUM_FUNCS`` in the level's design description
  (``designs/alkaid_wfq128.json``), which the top's default reads (96 when undefined).
  Synthesis, the simulator and the equivalence proof take it from there; ``make leaf-count`` and
  every bench run fail unless 128 functions are found.
* A reading of every place in the RTL, the model and the unit benches that depends on the count
  found nothing wrong at 128. The sorter now stops elaboration on a count other than 96, 112 or
  128 (commit 7f7148b, the frozen RTL of the derivative), and both netlists are unchanged by it.
* First synthesis at 128 functions: 85,423 cells against 72,496 at 96, the sorter 12,774 of the
  12,927 more (``first_synthesis.rst``). Placement met timing at SS with scan, clock gates, OCV
  and uncertainty (+58.9 ps), so no path needed an RTL change.
* The outline (``rtl_freeze.rst``): 532 rows for 14,064.9 um2 of cells and 6,554.2 um2 of
  macros, die 291.60 x 145.80 um. The macros, pins, grid and bumps follow the same scripts and
  rules as ``alkaid_wfq``: banks upright in the north-east, copy I on the west edge, copy G south,
  the sorter field to the west a third larger, the pins from the level's own pin file, 140 bump
  feed points a rail on the 40 um checkerboard.
* The benches were changed at their causes (design review rows 19, 20, 23 and C4): the probe
  headers are cleared by a reset where functions 96 and 112 exist, every run fails when the count
  found differs from the level's, the peak workload at 128 is judged by its own service-order
  allowance (``tests/cases/workload_128.hex``, 4.5% tighter than the 96-function one), and the
  clock testbench checks every clock gate, the register groups included.

Run 11a, on the first layout of the frozen outline, ran every check of the sign-off command that
needs no bench (commit 8d1f7a7): all passed, and ``goals`` could not judge the bench figures that
the run left out. Run 11 is the whole run of the same layout; its ``final.def`` has the same
SHA-256 (65a4d13e...) as run 11a's.

Figures of run 11
-----------------

=====================================  =====================  ====================================
Figure                                 Required               alkaid_wfq128, run 11
=====================================  =====================  ====================================
Power at the peak workload             <= 60 mW               45.06 mW
Own power, peak / idle / 24 functions  recorded               45.30 / 30.04 / 49.81 mW
Setup at SS, 5% OCV, 30 ps             >= 0 at 1.0 GHz        +50.1 ps (TT +262.8, FF +347.8)
Hold, 8 ps, both modes                 >= 0                   +6.3 ps at FF (TT +13.0, SS +21.9)
Clock gate enables, both modes         >= 0                   +72.6 ps setup (SS), +75.9 ps hold
                                                              (FF), 423 gates
Scan shift at 100 MHz                  >= 0                   +5.58 ns at SS
Grant rate, 24 functions / peak        1.0                    1.0 / 1.0
Idle latency                           <= 22 cycles           19 (RTL and final netlist)
Tag loop                               <= 12 cycles           8
Die area                               <= 42,515.3 um2        42,515.3 um2
Starting utilization                   50%                    50.0%
SLVT share                             <= 32%                 1.3% (1,254 of 95,551 cells)
Cells                                  <= 100,000             85,415 at synthesis, 95,551 placed
Static drop at peak, per rail          <= 2.4%                0.88% VDD, 0.78% VSS at 45.06 mW
Own drop map at 1.25 x peak            <= 3.0%                1.38% VDD, 1.16% VSS at 63.16 mW
Clock skew, own report                 <= 100 ps              23.6 ps registers, 14.3 ps macros
Scan chains                            8, balanced            2,226 to 2,227 flip-flops, 0 errors
Coverage, lines and branches           >= 90%                 99.55% and 99.40% (main bench alone
                                                              99.3% and 99.1%)
Mutants, all and control               >= 85%, >= 70%         29 of 30, 20 of 20 (main bench alone
                                                              86.7% and 90.0%)
DRC, LVS                               clean                  0 markers judged, LVS pass
Equivalence, RTL, crossings, gates     pass                   pass (gatesim 24 of 24)
Hand-off views against the rebuild     equal                  8 of 8
Read-back of the views                 within 5 ps            3.2 ps
Hold buffers                           recorded               2,780 (2,072 in release 1.1)
Spare cells                            1 to 2% of the cells   1,284 and 107 tie cells, 107 clusters
=====================================  =====================  ====================================

The one mutant that survives every bench at 128 functions is mutant 9, bit 1 of the intake tag
path's start tag stuck at 1, which the fault bench's ``order`` runs catch at 96 functions but not
at 128 (design review, weaknesses). Mutants 7 and 96, the queue-state counts of functions 99 and
100 that no input reaches at 96, are caught at 128 by run ``workload``.

``runs/power_128.rst`` breaks the power of both levels down: of the 1.22 mW more than
``alkaid_wfq`` 1.1, the sorter's 32 more leaves and stage-1 nodes take 1.00 mW, the clock tree
0.64 mW more, while the header store's share fell by 0.51 mW. The figures of ``alkaid_wfq`` there
are release 1.1's (run 10's layout).

The own checks of ``make signoff`` on run 11's layout all passed: scan shift through the 8
chains, the reset check from x, both latency bounds on the final netlist, the clock report, the
own drop map, the final layout check, the read-back of the views, the spare list, the clock gate
timing, the leaf count, the floorplan check and the ECO test (a path weakened to -19.3 ps repaired
to +0.2 ps). ``make functional-eco-test LEVEL=alkaid_wfq128`` passed on the same layout (run 11a's,
with the same ``final.def``), outside ``make signoff``.

alkaid_wfq from the same flow
-----------------------------

``make gds views`` for ``alkaid_wfq`` with the level setting in place (commit 92bd4e5, the flow
with its scripts shared by both levels) rebuilt every stage, because the settings and make files
changed, and gave release 1.1's ``synth.v``, ``final.v``, ``final.spef``, netlist with supplies
and ``final.gds`` byte for byte (``final.gds`` SHA-256 844eaa65...), and its hand-off views equal
to those committed in ``handoff/``. Its own figures are therefore release 1.1's.
