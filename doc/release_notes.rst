=========================
Alkaid-WFQ release notes
=========================

Release 1.7 (in progress)
=========================

Release 1.7 repairs two faults found in the RTL of release 1.6 (commit ce694f1) and makes a new
layout of each level from the repaired RTL. The outlines, pins, macro places, grid and bump maps
stay as they were.

What changed
------------

* A grant counts as one past a short head when the short flags show its class short in the
  grant's cycle or in either of the two cycles after it. A head of 256 data credits under a data
  limit of exactly 256 and two or three header credits was never granted, because the flags run
  two cycles behind the status and no grant counted; it now waits at most 84 cycles in the tests.
* Stage 2 of the sorter masks the likely next grant, as stage 3 and the root already did. One
  stage-2 node and two more groups with random classes and lengths lost about one header in
  40,000 cycles when the node was granted three cycles running; none is lost now. A wrong guess
  keeps its head from the grant register for three cycles instead of two.
* The interface counts a limit write from the third cycle after it leaves the intake buffer, says
  that the write buffer fills most often, not only, in the first round, and the plan states when
  W0 writes its bank directly.
* New tests: ``large_pd256``, ``large_npd256`` and ``large_cpld256`` in the configuration
  testbench, and a mixed set of four rounds of 20,000 cycles in ``rate24``, which now prints its
  rate to six places. Both fail on the RTL of release 1.6. The one-credit case stays in ``make
  bench-misses``.

Layouts and sign-off
--------------------

Each level has a new layout from the RTL frozen at commit 395b1a6, made by a new run of the flow
(no ECO) and signed off on commit 81c6b85: run 17 (``alkaid_wfq``), run 18 (``alkaid_wfq128``) and
run 19 (``alkaid_wfq_1g2``), each ``SIGNOFF PASS`` with 29 checks passed and every own check
passing (``runs/closure_1.7.rst``):

==========================  ==========  ==========  ==========  ============  ============
Level                       Setup SS    Hold FF     Power       Cells placed  SLVT
==========================  ==========  ==========  ==========  ============  ============
``alkaid_wfq``              +60.5 ps    +3.7 ps     44.45 mW    76,015        2.6%
``alkaid_wfq128``           +50.8 ps    +7.9 ps     46.50 mW    94,844        2.9%
``alkaid_wfq_1g2`` (833 ps) +7.5 ps     +6.6 ps     53.50 mW    81,095        20.3%
==========================  ==========  ==========  ==========  ============  ============

The release run of commit de370a1 rebuilt every level from a clean clone and passed sign-off under
the release bars, with every product equal to runs 17 to 19 byte for byte (``runs/release.rst``).
The integration notes give the figures of runs 17 to 19.

Open at 1.7: the one-credit case (``make bench-misses``) and the DRC windows that no seed has
drawn on the new layouts (6.9%, 6.6% and 6.9% of the wiring, against 2%).

Release 1.6 (in progress)
=========================

Release 1.6 repairs faults found in the RTL of release 1.5 (commit 2abe012) and makes a new
layout of each level from the repaired RTL. The outlines, pins, macro places, grid and bump maps
stay as they were.

What changed
------------

* Stage 2 of the sorter keeps the best three of its four stage-1 winners, and stage 3 takes from
  each stage-2 node the first two that are neither the current nor the likely next grant. Sets of
  24 functions of which 16 share a stage-2 node got 0.91 to 0.93 grants per cycle and now get one
  at every node of both function counts, with equal weights, with unequal costs and with the
  plan's weighted example.
* The four header banks share one write buffer of 17 entries in place of four queues of 6, and
  W0 writes its own bank directly when it can. 24 functions moving in step on one bank no longer
  lower ``in_ready``; larger sets in step (48 on two adjacent banks at 96 functions, 32 on one at
  128) still fill the buffer in their first round. The seven entries saved pay for stage 2's
  third place.
* The root decides which of its entries is the current grant, and whether the other one's class
  is at its last header credit, in the cycle before, in registers beside the grant, so that the
  likely next grant reaches stage 3's masks early enough for the grade's 833 ps.
* A large head under a limited header type that is refilled in bursts is granted within the hold
  bound (it could wait forever), and a class that only waits for returns is no longer held.
* Weight writes of idle functions and limit writes cost no grant cycle; a write that ends an
  unlimited setting is applied as a lowering.
* The global-routing stage stops on overflow left by any global route, the incremental one
  included.
* The interface and the plan give the cycles of eight rules, the range of the credit counts, and
  no rate for a head larger than its type's limit.
* New tests: a set per stage-2 node, a bank set and two review sets in ``rate24``; the
  configuration testbench (large heads of each class, weight and limit writes); the fault
  testbench's ``collide`` run; the write-buffer cases and stricter grant-mask trials at the end of
  ``refill``; ``make unit-benches``. The case of a class at one or four header credits beside
  other classes fails and runs in ``make bench-misses``.

Layouts and sign-off
--------------------

Each level has a new layout from the RTL frozen at commit c359596, on its outline, pins, macro
places, grid and bump map, made by a new run of the flow (no ECO): run 14 (``alkaid_wfq``), run 15
(``alkaid_wfq128``) and run 16 (``alkaid_wfq_1g2``), each ``SIGNOFF PASS`` with 29 checks passed
and every own check passing (``runs/closure_1.6.rst``):

==========================  ==========  ==========  ==========  ============  ============
Level                       Setup SS    Hold FF     Power       Cells placed  SLVT
==========================  ==========  ==========  ==========  ============  ============
``alkaid_wfq``              +55.4 ps    +6.8 ps     44.47 mW    76,497        7.8%
``alkaid_wfq128``           +60.0 ps    +6.6 ps     46.40 mW    94,099        9.8%
``alkaid_wfq_1g2`` (833 ps) +18.1 ps    +7.4 ps     53.34 mW    80,107        21.0%
==========================  ==========  ==========  ==========  ============  ============

Power rose by 1.0 mW at 96 functions, 1.3 mW at 128 and 1.0 mW on the grade against releases
1.3, 1.2 and 1.4; it was not broken down by unit for this release. Open at 1.6: the
one-credit case (``make bench-misses``), the DRC windows that no seed has drawn on the new
layouts (16.1%, 23.2% and 15.7% of the wiring, against 2%) and the release run.

Release 1.5 (in progress)
=========================

Release 1.5 completes the sign-off evidence of the three released layouts without changing any
of them: no RTL, netlist, constraint or layout changes at any level, so ``alkaid_wfq`` stays
release 1.3's layout, ``alkaid_wfq128`` release 1.2's and ``alkaid_wfq_1g2`` release 1.4's. Its
release run has not been made yet.

What changed
------------

* The main testbench's ``errors`` reference takes a header accepted after its function's emptying
  grant, before that grant's header leaves, as a new head of the intake tag path with its copy I
  read, as the specification (Pipeline; Function state) gives it, and the test ends with a
  directed case that times such headers 0 to 6 cycles after 7 emptying grants on every seed. The
  seeds that failed in 1.4's record pass, and ``make errors-sweep`` passes seeds 1 to 50 at both
  function counts (``runs/errors_sweep_1.5.rst``).
* Directed cases at the end of the ``credits``, ``latency``, ``weights`` and ``refill`` tests catch
  mutants 2, 5, 9 and control mutants 95 and 98 at 128 functions, and 5, 9 and control mutants 95,
  96 and 106 at 96, by construction on every seed and in both simulators
  (``runs/directed_mutants_1.5.rst``). The run lists are unchanged, twelve runs each.
* The ``errors`` test's merged-tag case catches mutant 14, the test enable of the weight merge
  register's clock gate stuck at 1, which only the clock and merge testbenches caught before. The
  main testbench alone now catches 30 of 30 and 20 of 20 at each level.
* The grade's design description and configuration are held equal to ``alkaid_wfq``'s but for the
  clock by ``tests/test_grade_lists.py``, and CI runs the grade's design check.
* CI runs each level's function checks, flow and simulations as three chains side by side.
* Each DRC seed run's window list and verdict are saved under ``runs/drc/`` and the union is
  counted from them; candidate seeds are ranked by the undrawn wiring of the windows that the
  command cuts for them.
* The hold gap at the SRAM inputs of the grade's layout is traced to the extraction
  (``runs/hold_correlation.rst``); the fix it calls for moves a layout and waits.

What was run for 1.5, and what was not
---------------------------------------

* The sign-off command's ``design``, ``bench`` and ``mutants`` checks at each level on the new
  testbenches: twelve runs a list, bench 15 of 15, mutants 30 of 30 and 20 of 20 with 100% and
  100% by the main testbench alone (``runs/directed_mutants_1.5.rst``).
* ``make errors-sweep`` at both function counts: 50 of 50 seeds each; the seeds that failed in
  1.4's record pass in the sign-off simulator.
* CI on a clean clone of 928a15e with an empty home folder: 1,012 s with three levels, against
  1,265 s for 1.4; coverage 99.55% and 99.40%.
* DRC seeds on the three released layouts, each run's windows saved under ``runs/drc/``
  (``runs/drc_windows.rst``); all drawn windows clean. The windows not drawn hold 7.6% of 1.3's routed wiring, 9.6% of the derivative's and 7.5% of the grade's.
* Not run yet: the release run of 1.5 (``make release`` of the three levels, each in one piece),
  and with it the check that the products rebuild byte for byte, and the measurement of a whole
  sign-off run's peak memory and disk per level.

Open in 1.5
-----------

* DRC windows not drawn: 7.6% (``alkaid_wfq`` 1.3), 9.6% (``alkaid_wfq128``) and 7.5% (``alkaid_wfq_1g2``) of the routed wiring, against 2%; the seeds continue in the next sessions.
* The release run of 1.5 has not been made.
* The hold gap at the SRAM inputs (up to 10.2 ps on the grade's layout) is explained but not
  removed; its fix moves a layout.


Release 1.4
===========

Release 1.4 adds the speed grade ``alkaid_wfq_1g2``, release 1.3's ``alkaid_wfq`` closed at 1.2
GHz (833 ps) for a chip that wants the faster bin or more margin. It places 1.3's frozen
synthesized netlist byte for byte on 1.3's outline, pins, macro places, grid and bump map, so its
abstract equals 1.3's in size and every pin and shape, and only the cell name differs. Its ports
behave as 1.3's cycle for cycle, since the logic is the same. A first trial at 833 ps showed the
layout's repairs closing every group of endpoints with 17.6% SLVT and no SLVT flip-flop
(``runs/trial_1g2.rst``), so the RTL is unchanged. The period reaches the layout and sign-off
from the level's own settings and the sign-off mode's variable; ``constraints/func.sdc`` keeps
1,000 ps for the other levels, whose files are unchanged.

A chip that takes the grade in place of 1.3 keeps its floorplan, pin plan, bump map and scan
patterns (the chains are 1.3's in the same order), and changes its views, the instance's cell
name, its clock to 833 ps with the tree balanced to the grade's insertion delay (253.1 ps mean at
SS, 7.5 ps more than 1.3's), the spare list and its power budget (integration notes).

Run 13 (``make signoff LEVEL=alkaid_wfq_1g2`` with ``--record``, commit f898aef) signed the grade
off: ``SIGNOFF PASS alkaid_wfq_1g2: 29 passed; not applicable: frozen, antenna, levels, faults,
record`` (``runs/closure_1.4.rst``).

=====================================  =====================  =========================================  ======
Target                                 Required               alkaid_wfq_1g2                             Run
=====================================  =====================  =========================================  ======
Power at the peak workload             <= 72 mW               52.38 mW (1.31 mW leakage)                 13
Setup at SS, 5% OCV, 30 ps             >= 0 at 1.2 GHz        +44.9 ps (TT +138.8, FF +180.8)            13
Hold, 8 ps, both modes                 >= 0                   +4.5 ps at FF (TT +12.3, SS +18.1)         13
Port groups at SS in the block         >= 18 ps               +59.1 ps                                   13
Port groups from the views             >= 0                   +9.0 ps                                    13
Clock gate enables, both modes         >= 0                   +83.0 ps setup, +76.3 ps hold, 327 gates   13
Scan shift at 100 MHz                  >= 0                   +5.66 ns at SS                             13
Grant rate, 24 functions and peak      1.0                    1.0 and 1.0                                13
Idle latency                           <= 22 cycles           19 (RTL and final netlist)                 13
Tag loop                               <= 12 cycles           8                                          13
Die area                               <= 37,330.1 um2        37,330.0 um2, 1.3's outline                13
Starting utilization                   50% +- 0.5             49.9%, 1.3's netlist                       13
SLVT share                             <= 32%                 17.5%, no flip-flop                        13
Cells                                  <= 100,000             68,995 at synthesis, 78,884 placed         13
Static drop at peak, per rail          <= 2.4%                1.32% VDD, 1.29% VSS at 52.38 mW           13
Own drop map at 1.25 x peak            <= 3.0%                1.92% VDD, 1.91% VSS at 72.36 mW           13
Clock skew, own report                 <= 80 ps               23.7 ps registers, 12.5 ps macros          13
Coverage, lines and branches           >= 90%                 99.55% and 99.40%                          13
Mutants, all and control               >= 85%, >= 70%         30 of 30, 20 of 20                         13
DRC, LVS                               clean                  0 markers judged, LVS pass                 13
Equivalence, RTL, crossings, gates     pass                   pass                                       13
Hand-off views against the rebuild     equal                  8 of 8                                     13
Read-back of the views                 within 5 ps            2.2 ps                                     13
Abstract against 1.3's                 equal but the name     379 pins, 593 shapes                       13
=====================================  =====================  =========================================  ======

The release run, ``make release`` for the three levels side by side on a clean checkout of
bbc9328 with an empty build folder, ended in ``SIGNOFF PASS alkaid_wfq: 30 passed`` and ``SIGNOFF
PASS alkaid_wfq128: 30 passed`` with every own check passing and 27 of 27 recorded figures each,
and gave release 1.3's and 1.2's files byte for byte. ``alkaid_wfq_1g2`` failed one item of the
``routing`` check, whose tool was killed for want of memory while five runs shared the machine;
every other check and every own check passed. Run again in the same clone on its build, its
sign-off ended in ``SIGNOFF PASS alkaid_wfq_1g2: 30 passed`` with 27 of 27 recorded figures
(``runs/release.rst``); its own checks were still running when these notes were written. Release
1.4 is commit bbc9328.

What was run for 1.4, and what was not
--------------------------------------

* ``make group-slack`` timed run 12's layout at 833 ps and each stage of the trial, by group of
  endpoints (``runs/trial_1g2.rst``).
* ``make readback LEVEL=alkaid_wfq_1g2`` now also fails a port group under 18 ps at SS in the
  block or under 0 from the views; it failed so on release 1.3's figures with the margins raised.
* ``make eco-test`` and ``make functional-eco-test`` passed on the grade's layout; the ECO test
  needed a fix of its own set-up first (``runs/closure_1.4.rst``).
* Hold at FF was compared with sign-off's on the grade's final SPEF: within 1.6 ps at the scan
  inputs, up to 8.3 ps above it at the SRAM inputs, where the ECO stage's macro margin left +4.5
  ps.
* CI runs the grade's lock, flow through placement, leaf count, placed-netlist proof, floorplan
  and scan checks and early check; its function checks are ``alkaid_wfq``'s, run once. A clean
  clone took 1,265 s with three levels, 65 s over the 20 minutes aimed at.
* The own power and drop-map simulations run at each level's period; at 833 ps the simulator
  rounds the half period to 417 ps, so the grade's own figures are at 0.834 ns, as are
  sign-off's bench runs.
* DRC ran on 134 of the 392 windows of the grade's layout (run 13 and one seed) and on 237 of
  1.3's (eight draws), all clean. The windows not drawn hold 48.5% and 12.8% of the routed
  wiring and were not checked, against the target of 2%; the derivative's union is 1.2's
  (``runs/drc_windows.rst``).

Weaknesses and misses of 1.4
----------------------------

* The grade's SRAM inputs read up to 8.3 ps more hold slack in our ECO stage than in sign-off
  (6.4 ps on release 1.0's layout), so the 10 ps macro margin leaves less than it was set for.
* The DRC windows not drawn hold more than 2% of the routed wiring at every level (48.5% of the
  grade's, 12.8% of 1.3's, 22.6% of the derivative's): the draw weights windows by their
  wiring, so each further seed adds fewer windows, and the machine served the sign-off and
  release runs first.
* The landing checks take 1,265 s with three levels, over the 20 minutes aimed at.
* The weaknesses of 1.3's verification below stand for the grade, which reads the same RTL and
  benches.

Release 1.3
===========

Release 1.3 is a new revision of ``alkaid_wfq``, smaller by the state of functions 96 to 127, which
no input reaches at 96 functions. The queue controller's per-function state, the pending weight
table, the busy and expiry vectors and their 64 clock gates are sized to ``NUM_FUNCS`` (864
flip-flops and 3,493 cells fewer at synthesis, ``runs/area_recovery_1.3.rst``), and every lookup
by a function number at or above it reads an idle, empty function. The RTL is frozen again at
commit 4fa59a5, and a new 2:1 outline is fixed for it at 49.9% starting utilization: die 273.24 x
136.62 um, 37,330.0 um2, 6.8% less than 1.0's. The ports behave as release 1.1's cycle for cycle:
the port traces of every run of every testbench equal 1.1's RTL's (``make port-compare``).

1.3 is not a drop-in for releases 1.0 to 1.2. Its die is smaller, every pin but ``in_free_valid``
has moved (1,136 differences from 1.0's abstract, listed in ``runs/lef_diff_1.0_1.3.txt``), the
bump centres moved with the outline, each scan chain is 108 flip-flops shorter and the insertion delay is 9 ps
shorter at SS. A chip that takes it redoes its floorplan and pin positions, its bump map, its scan
chain lengths and patterns, its clock balance and its timing with 1.3's views; the integration
notes list the files. A chip floorplanned on 1.0's abstract keeps taking release 1.2's
``alkaid_wfq``. ``alkaid_wfq128`` is unchanged: its netlist, layout, SPEF and GDS are release
1.2's byte for byte, and its logic netlist and SPEF are now also handed off under its own name.

Run 12 (``make signoff`` with ``--record``, commit ad36f26) signed off 1.3: ``SIGNOFF PASS
alkaid_wfq: 29 passed; not applicable: frozen, antenna, levels, faults, record``, with every own
check passing once the committed spare list named the run's build folder
(``runs/closure_1.3.rst``).

=====================================  =====================  =========================================  ======
Target                                 Required               alkaid_wfq 1.3                             Run
=====================================  =====================  =========================================  ======
Power at the peak workload             <= 60 mW               43.45 mW                                   12
Own power, peak / idle / 24 functions  recorded               43.63 / 28.07 / 47.48 mW                   12
Setup at SS, 5% OCV, 30 ps             >= 0 at 1.0 GHz        +60.8 ps (TT +244.2, FF +311.2)            12
Hold, 8 ps, both modes                 >= 0                   +6.2 ps at FF (TT +15.2, SS +19.4)         12
Clock gate enables, both modes         >= 0                   +89.2 ps setup, +76.4 ps hold, 327 gates   12
Scan shift at 100 MHz                  >= 0                   +5.52 ns at SS                             12
Port budgets                           met                    ``sdc``, ``constrained``, ``clocks`` pass  12
Grant rate, 24 functions               1.0                    1.0                                        12
Grant rate, peak workload              1.0                    1.0                                        12
Idle latency                           <= 22 cycles           19 (RTL and final netlist)                 12
Tag loop                               <= 12 cycles           8                                          12
Die area                               <= 37,330.1 um2        37,330.0 um2                               12
Starting utilization                   50% +- 0.5             49.9%                                      12
Pins                                   west and east only     ``flow/pins.csv``, checked                 12
SLVT share                             <= 32%                 1.7%                                       12
Cells                                  <= 100,000             68,995 at synthesis, 76,756 placed         12
Static drop at peak, per rail          <= 2.4%                0.97% VDD, 1.09% VSS at 43.45 mW           12
Own drop map at 1.25 x peak            <= 3.0%                1.43% VDD, 1.44% VSS at 59.99 mW           12
Clock skew, own report                 <= 100 ps              37.7 ps registers, 11.3 ps macros          12
Gated clocks                           edge only with a load  clock testbench passes, 327 gates          12
Coverage, lines and branches           >= 90%                 99.55% and 99.40%                          12
Mutants, all and control               >= 85%, >= 70%         30 of 30, 19 of 20                         12
DRC, LVS                               clean                  0 markers judged, LVS pass                 12
Equivalence, RTL, crossings, gates     pass                   pass, with no don't-care                   12
Hand-off views against the rebuild     equal                  8 of 8                                     12
Read-back of the views                 within 5 ps            2.2 ps                                     12
=====================================  =====================  =========================================  ======

Release 1.3 is commit 272e73c. Its release run, ``make release`` for both levels side by side on
a clean checkout of 272e73c with an empty build folder, ended in ``SIGNOFF PASS alkaid_wfq: 30
passed`` and ``SIGNOFF PASS alkaid_wfq128: 30 passed`` (not applicable: frozen, antenna, levels,
faults) with every own check passing and 27 of 27 recorded figures each, and gave run 12's files
for ``alkaid_wfq`` and release 1.2's for ``alkaid_wfq128`` byte for byte (``runs/release.rst``).
Under the release bars the main testbench alone caught 28 of 30 and 19 of 20 mutants at 96
functions and 28 of 30 and 20 of 20 at 128, and covered 99.32% of lines and 99.09% of branches.

Releases 1.0, 1.1 and 1.2 stay buildable from their commits (8150a8f, cb82f8c and fd3bf1e), each
rebuilt byte for byte by ``make signoff`` in a checkout of it. They are not signed off again
against the limits as they stand after 1.3's outline.

What was run for 1.3, and what was not
--------------------------------------

* ``make port-compare``: every run of every testbench at 96 functions on the RTL of 1.1 (ebafe4d)
  and of 1.3, 27 runs and 322,880 cycles of port traces, equal. It sees the ports only, so the
  removed state counts only where it would reach a port, and shift mode is not compared.
* ``make xcheck-sims``: every run of every testbench in four states with an output X check bound
  in, at 96 and at 128 functions, 27 of 27 each, no X or Z on an output after reset.
* The equivalence proof now leaves every x of the RTL free instead of taking it as a don't-care
  (design review row 27).
* ``make functional-eco-test`` passed on 1.3's layout, outside ``make signoff``.
* DRC ran on 210 of the 392 windows of 1.3's die (four seeds and run 12), all clean; the 182
  windows not drawn hold 21.1% of its routed wiring and were not checked
  (``runs/drc_windows.rst``).
* ``alkaid_wfq128`` was not signed off again by a run of its own: its files are release 1.2's byte
  for byte, and the release run signs it off on the current benches.
* The own power figures use gate simulations without cell delays, at the typical corner, with the
  limits' SRAM power added at idle too.

Weaknesses and misses of 1.3
----------------------------

* The main testbench alone misses mutants 9 and 14 at both levels, and control mutant 106 at 96
  functions; the fault, clock and tags testbenches catch them. Its catches of mutants 2 and 5 and
  control mutants 95 and 98 rest on run seeds that were chosen for them, in the sign-off
  simulator's random numbers.
* The main testbench's ``errors`` test fails for some seeds that no run list uses (27, 30, 32 and
  43 at 128 functions, 29, 30 and 38 at 96), on 1.1's RTL as on 1.3's: the design reports one
  ``eg_err_corr`` pulse more than the testbench expects. The testbench's reference takes a header
  accepted 2 to 6 cycles after its function's emptying grant for the next head of the grant loop,
  where the specification (Pipeline, Function state) has it read copy I, whose corrected word is
  then reported. The design follows the specification; the testbench is locked, and the seeds of
  the sign-off runs do not reach the case.
* 1.3's die area goal stood in the level's configuration until the limits of release 1.4 took
  it over.
* Later work of the derivative: a one-sum update of the queue counts would remove about 1,000
  more cells at 96 functions and the RTL's last x constants, but changes the 128-function netlist,
  so it waits for a release of ``alkaid_wfq128`` (``runs/area_recovery_1.3.rst``).

Release 1.2
===========

Release 1.2 adds the level ``alkaid_wfq128``: the RTL of ``alkaid_wfq`` built with 128 functions,
for an endpoint that exposes all of them, on an outline of its own (291.60 x 145.80 um, 2:1 at
50% starting utilization of its frozen scan netlist), with the same ports and pin order,
memories, clocks, modes, scan chains and clock gating. Its hand-off views are committed as
``handoff/alkaid_wfq128*``, with the cell and libraries named ``alkaid_wfq128``; the integration
notes say how a chip takes it. ``alkaid_wfq`` is unchanged: the same flow, now driven by a level
setting, builds it to release 1.1's GDS, SPEF and netlists byte for byte, and its views in
``handoff/`` are release 1.1's. The function count comes from the define ``WFQ_NUM_FUNCS`` of the
level's design description, and the derivative's RTL is frozen at commit 7f7148b.

Run 11 (``make signoff LEVEL=alkaid_wfq128`` with ``--record``, commit 772b97a) signed off the
derivative: ``SIGNOFF PASS alkaid_wfq128: 29 passed; not applicable: frozen, antenna, levels,
faults, record``, with every own check passing. Release 1.2 is commit fd3bf1e. Its release run,
``make release`` for both levels side by side on a clean checkout of fd3bf1e with an empty build
folder, ended in ``SIGNOFF PASS alkaid_wfq: 30 passed`` and ``SIGNOFF PASS alkaid_wfq128: 30
passed`` (not applicable: frozen, antenna, levels, faults) with every own check passing, and gave
each level's recorded figures and its run's GDS, SPEF and netlists (``runs/release.rst``). The
figures of ``alkaid_wfq`` are release 1.1's (run 10), below.

=====================================  =====================  =========================================  ======
Target                                 Required               alkaid_wfq128                              Run
=====================================  =====================  =========================================  ======
Power at the peak workload             <= 60 mW               45.06 mW                                   11
Own power, peak / idle / 24 functions  recorded               45.30 / 30.04 / 49.81 mW                   11
Setup at SS, 5% OCV, 30 ps             >= 0 at 1.0 GHz        +50.1 ps (TT +262.8, FF +347.8)            11
Hold, 8 ps, both modes                 >= 0                   +6.3 ps at FF (TT +13.0, SS +21.9)         11
Clock gate enables, both modes         >= 0                   +72.6 ps setup, +75.9 ps hold              11
Scan shift at 100 MHz                  >= 0                   +5.58 ns at SS                             11
Port budgets                           met                    ``sdc``, ``constrained``, ``clocks`` pass  11
Grant rate, 24 functions               1.0                    1.0                                        11
Grant rate, peak workload              1.0                    1.0                                        11
Idle latency                           <= 22 cycles           19 (RTL and final netlist)                 11
Tag loop                               <= 12 cycles           8                                          11
Die area                               <= 42,515.3 um2        42,515.3 um2                               11
Starting utilization                   50%                    50.0%                                      11
Pins                                   west and east only     the level's pin file, checked              11
SLVT share                             <= 32%                 1.3%                                       11
Cells                                  <= 100,000             85,415 at synthesis, 95,551 placed         11
Static drop at peak, per rail          <= 2.4%                0.88% VDD, 0.78% VSS at 45.06 mW           11
Own drop map at 1.25 x peak            <= 3.0%                1.38% VDD, 1.16% VSS at 63.16 mW           11
Clock skew, own report                 <= 100 ps              23.6 ps registers, 14.3 ps macros          11
Gated clocks                           edge only with a load  clock testbench passes, 423 gates          11
Coverage, lines and branches           >= 90%                 99.55% and 99.40%                          11
Mutants, all and control               >= 85%, >= 70%         29 of 30, 20 of 20                         11
DRC, LVS                               clean                  0 markers judged, LVS pass                 11
Equivalence, RTL, crossings, gates     pass                   pass                                       11
Hand-off views against the rebuild     equal                  8 of 8                                     11
Read-back of the views                 within 5 ps            3.2 ps                                     11
=====================================  =====================  =========================================  ======

``runs/closure_1.2.rst`` records how the derivative was built and run 11, and ``runs/power_128.rst``
breaks its power down by unit against release 1.1's.

What was run for 1.2, and what was not
--------------------------------------

* ``make functional-eco-test LEVEL=alkaid_wfq128`` passed on the derivative's layout, outside
  ``make signoff``.
* The derivative's DRC ran on 244 of its 450 windows (four seeds and run 11), all clean; the 206
  windows not drawn hold 22.6% of its routed wiring and were not checked (``runs/drc_windows.rst``).
* ``alkaid_wfq`` was not signed off again: its layout, netlists and views are release 1.1's byte
  for byte, and its benches changed (design review rows 19, 20, 23 and C4) and pass at 96
  functions in the landing checks.
* The own power figures use gate simulations without cell delays, at the typical corner, with the
  limits' SRAM power added at idle too.

Weaknesses and misses of 1.2
----------------------------

* Mutant 9 (bit 1 of the intake tag path's start tag stuck at 1) survives every bench at 128
  functions; the fault bench catches it at 96. A directed near-tie test did not catch it.
* At 96 functions mutants 7 and 96 still survive (queue-state counts of functions 99 and 100,
  which no input reaches there); at 128 they are caught.
* ``alkaid_wfq`` still starts at 47.9% in release 1.0's outline, as in 1.1.
* The derivative's clock insertion delay at SS is 275.6 ps, about 21 ps more than
  ``alkaid_wfq``'s: a chip holding both balances each to its own views.

Release 1.1
===========

Release 1.1 of ``alkaid_wfq`` is commit cb82f8c. It recovers power: each macro port's clock is
gated by its enable and the register groups that load in a small share of the cycles are clocked
through gates of their own, with ``scan_en`` as test enable (the specification's Clock gates).
The function, the outline of 282.96 x 141.48 um and every pin are release 1.0's, so a chip built
around 1.0 can take 1.1 in its place. The committed abstract is byte for byte 1.0's, and the
timing views and constraints in ``handoff/`` are the new layout's. The netlist with supply pins
left ``handoff/`` and is now a build product of ``make handoff``, like the GDS, the SPEF and the
logic netlist, whose sizes and sums the release record lists. The RTL is frozen at commit
ebafe4d, and the freeze record gives the reason.

Run 10 (``make signoff`` with ``--record``, commit 9e314f8) signed off the layout that this
commit builds: ``SIGNOFF PASS alkaid_wfq: 29 passed; not applicable: frozen, antenna, levels,
faults, record``. Its own checks passed, except that the floorplan check's utilization band
failed at 47.9%, which the release commit's rule for the fixed outline then passed on the same
layout. The release run, ``make release`` on a clean checkout of commit cb82f8c with an empty
build folder, ended in ``SIGNOFF PASS alkaid_wfq: 30 passed; not applicable: frozen, antenna,
levels, faults`` with every own check passing, and gave every recorded figure of run 10 and the
same GDS, SPEF and netlists. It is recorded in ``runs/release.rst``.

=====================================  =====================  =========================================  ======
Target                                 Required               Figure                                     Run
=====================================  =====================  =========================================  ======
Power at the peak workload             <= 60 mW               43.84 mW (77.05 mW in 1.0)                 10
Own power, peak / idle / 24 functions  recorded               44.04 / 28.48 / 47.83 mW                   10
Outline and pins                       release 1.0's          equal (``make lef-compare``)               10
Setup at SS, 5% OCV, 30 ps             >= 0 at 1.0 GHz        +67.1 ps (TT +267.6, FF +347.0)            10
Hold, 8 ps, both modes                 >= 0                   +8.4 ps at FF (TT +9.7, SS +10.7)          10
Clock gate enables, both modes         >= 0                   +102.7 ps setup, +80.8 ps hold             10
Scan shift at 100 MHz                  >= 0                   +5.58 ns at SS                             10
Port budgets                           met                    ``sdc``, ``constrained``, ``clocks`` pass  10
Grant rate, 24 functions               1.0                    1.0, lowest of four sets                   10
Grant rate, peak workload              1.0                    1.0                                        10
Idle latency                           <= 22 cycles           19 (RTL and final netlist)                 10
Tag loop                               <= 12 cycles           8                                          10
Die area                               <= 40,033.2 um2        40,033.2 um2                               10
Starting utilization                   50%                    47.9% in 1.0's outline (49.9% for the      10
                                                              netlist the outline was fixed for)
SLVT share                             <= 32%                 2.4%                                       10
Cells                                  <= 100,000             72,488 at synthesis, 79,709 placed         10
Static drop at peak, per rail          <= 2.4%                0.87% VDD, 0.99% VSS at 43.84 mW           10
Own drop map at 1.25 x peak            <= 3.0%                1.41% VDD, 1.54% VSS at 60.5 mW            10
Clock skew, own report                 <= 100 ps              19.2 ps registers, 14.9 ps macros          10
Gated macro clocks                     edge only with access  clock testbench passes, 3 runs             10
Coverage, lines and branches           >= 90%                 99.55% and 99.40%                          10
Mutants, all and control               >= 85%, >= 70%         28 of 30, 19 of 20                         10
DRC, LVS                               clean                  0 markers judged, LVS pass                 10
Equivalence, RTL, crossings, gates     pass                   pass                                       10
Hand-off views against the rebuild     equal                  8 of 8                                     10
Read-back of the views                 within 5 ps            2.4 ps                                     10
=====================================  =====================  =========================================  ======

``runs/closure_1.1.rst`` compares the two releases figure by figure, and ``runs/power.rst`` breaks
their power down by unit and by kind.

What was run for 1.1, and what was not
--------------------------------------

* ``make functional-eco-test`` passed on run 10's layout, outside ``make signoff``.
* DRC ran on 245 of the die's 435 windows, the union of run 10's draw and six further seeds on
  the same layout, with no marker judged (``runs/drc_windows.rst``). The 190 windows not drawn,
  most of them over the banks, hold 98,573 um of routed wiring, 14.6% of the die's, and were not
  checked.
* The own power figures use gate simulations without cell delays, at the typical corner, and the
  SRAM power of the limits (3.0 mW a bank, 1.2 mW a register file) is added whatever the activity,
  at idle too.
* The clock testbench checks the 12 macro clock pins. The gated register groups have no clock
  check of their own, and the testbenches see them only through the function.
* The read-back, the SRAM timing views and LVS are as in release 1.0 (below).

Weaknesses and misses of 1.1
----------------------------

No test fails. In run 10 three mutants survived all testbenches: two bits of the count increment
of the queue state of functions 99 and 100, which no input reaches since functions 96 to 127 are
dropped at intake, and the test enable of the weight merge register's gate stuck at 1. The merge
testbench (commit 9b5eabb, after the release commit, with no change to the design) catches the
third, and the mutants check then caught 29 of 30 and 19 of 20. The main testbench alone catches 27 of 30 and 18 of 20. The starting utilization of 1.1's netlist is 47.9%, below the 50%
of the statement of work, because the outline must stay release 1.0's. The weaknesses of 1.0
below still apply.

Building release 1.0
--------------------

Release 1.0 stays buildable from its commit, 8150a8f: ``make signoff`` in a checkout of it
rebuilds its layout, views and GDS byte for byte.

Release 1.0
===========

Release 1.0 of ``alkaid_wfq`` is commit 8150a8f. It is the frozen RTL of commit 763cb54 with
``NUM_FUNCS`` = 96, laid out flat in ASAP7 at 1.0 GHz on the fixed outline of 282.96 x 141.48 um,
with eight SRAM macros, full scan, clock gating of the sorter leaves, pins fixed by
``flow/pins.csv``, 103 clusters of spare cells and a power grid fed from bumps above the block.

Sign-off of 1.0
---------------

Run 9 (``make signoff`` with ``--record``, commit e8dc01f) signed off the layout that this commit
builds: ``SIGNOFF PASS alkaid_wfq: 29 passed; not applicable: frozen, antenna, levels, faults,
record``. The flow is deterministic, and a rebuild of release 1.0 from a clean checkout gives the
same netlist, DEF, SPEF, views and GDS. The release run, ``make release`` on a clean checkout of
commit 8150a8f with an empty build folder, ended in ``SIGNOFF PASS alkaid_wfq: 30 passed; not
applicable: frozen, antenna, levels, faults`` with every own check passing, and gave every recorded
figure of run 9 again. Under the release bars the main testbench alone caught 29 of 30 and 20 of
20 mutants and covered 99.33% of lines and 99.12% of branches. It is recorded in
``runs/release.rst``.

=====================================  =====================  =========================================  ======
Target                                 Required               Figure                                     Run
=====================================  =====================  =========================================  ======
Setup at SS, 5% OCV, 30 ps             >= 0 at 1.0 GHz        +56.2 ps (TT +260.5, FF +337.8)            9
Hold, 8 ps, both modes                 >= 0                   +5.5 ps at FF (TT +10.9, SS +17.0)         9
Scan shift at 100 MHz                  >= 0                   +5.56 ns at SS                             9
Port budgets                           met                    ``sdc``, ``constrained``, ``clocks`` pass  9
Grant rate, 24 functions               1.0                    1.0, lowest of four sets                   9
Grant rate, peak workload              1.0                    1.0                                        9
Idle latency                           <= 22 cycles           19 (RTL and final netlist)                 9
Tag loop                               <= 12 cycles           8                                          9
Die area                               <= 40,033.2 um2        40,033.2 um2                               9
SLVT share                             <= 32%                 1.5%                                       9
Cells                                  <= 100,000             82,527 at synthesis, 90,537 placed         9
Static drop at peak, per rail          <= 2.4%                1.69% VDD, 1.90% VSS at 77.05 mW           9
Own drop map at 1.25 x peak            <= 3.0%                2.31% VDD, 2.19% VSS at 98.4 mW            9
Clock skew, own report                 <= 100 ps              35.4 ps registers, 25.2 ps macros          9
Coverage, lines and branches           >= 90%                 99.55% and 99.41%                          9
Mutants, all and control               >= 85%, >= 70%         30 of 30, 20 of 20                         9
DRC, LVS                               clean                  0 markers judged, LVS pass                 9
Equivalence, RTL, crossings, gates     pass                   pass                                       9
Hand-off views against the rebuild     equal                  9 of 9                                     9
Read-back of the views                 within 5 ps            2.6 ps                                     9
=====================================  =====================  =========================================  ======

Run 9's own checks all passed except the scan simulation, whose netlist script counted the spare
flip-flops as chain members. Release 1.0 carries the fix, and the simulation then passed on run 9's
netlist with 0 errors in 8 chains of 1,971 to 1,972 flip-flops.

What was run for 1.0
--------------------

* DRC ran on 257 of the die's 435 windows, the union of the release run's draw and six further
  seeds, with no marker judged (``runs/drc_windows.rst``). The other 178 windows, most of them
  over the banks and in front of copy I, were not checked.
* The ECO stage's test (``make eco-test``) runs in every ``make signoff``. The functional ECO's test
  (``make functional-eco-test``) ran on its own on run 9's layout.
* The read-back reads the SS and FF functional views. The typical view and the two shift-mode
  views are compared with the rebuild by ``rebuilt`` but not read back in a top level.
* The power and drop figures rest on the SRAM power that the specification gives (3.0 mW a bank,
  1.2 mW a register file), since the macros' views carry none, and on activity without cell
  delays, so glitch power is left out.
* The macros have one typical timing view, which every corner uses with a 10% derate, so paths that
  touch them are estimates.
* There is no device-level LVS deck for ASAP7. LVS traced the GDS's metal and vias to the cells'
  pins, and the macros are black boxes.

Weaknesses of 1.0
-----------------

No test fails. The weaknesses of the verification are listed in the design review, and in short:

* One of the 30 mutants (a start-tag bit of the intake tag path) is caught only by the fault
  testbench.
* ``tag_loop_cycles`` is measured at the ports, as the grant-to-grant interval less 5 cycles, and
  is not seen inside a stage-1 group whose grants the group limit spaces. A header taken 1 to 5
  cycles after its function's emptying grant reaches stage 1 13 cycles after that grant, by the
  intake tag path.
* Copy I reads are counted exactly only in run ``latency``, and loosely elsewhere.
* Where two state-word error reports may merge into one ``eg_err_corr`` pulse, the fault testbench
  allows one missing pulse.
* 16 backlogged functions in four stage-1 groups of one quarter get about 0.57 grants per cycle;
  one grant a cycle is promised only from 24 functions.

Open at 1.0
-----------

Nothing is pending against the limits. The 178 DRC windows not drawn remain unchecked. The
register files' clock pins toggle in every cycle and draw about 5.4 mW each, which gating by their
port enables could save. That is an RTL change after freeze, and the grid meets its limit without
it.
