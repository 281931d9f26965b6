Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone. Each finding
below came with a concrete failing case, worked through step by step, and the plan was fixed before
the RTL was written. A second review of the plan added four cases (rows S1 to S4). Rows T1 to T5
are cases that the testbench lacked after the first signed-off layout, with the checks that now
cover them, and rows C1 to C4 the cases of the clock gates of release 1.1. Rows 19 to 23 are the
review of the 128-function derivative (release 1.2), rows 24 to 27 that of the area recovery of
release 1.3, and rows 28 to 32 that of the speed grade ``alkaid_wfq_1g2`` (release 1.4), rows 33 to 37 that of the sign-off completion (release 1.5), rows 38 to 53 the repairs of release 1.6: the faults found in release 1.5 and the review of the changed plan, and rows 54 and 55 the repairs of release 1.7. The last column names the test or run that covers the fix and what it showed.

.. list-table::
   :header-rows: 1
   :widths: 4 30 7 27 32

   * - #
     - Failing case
     - Severity
     - Fix
     - Test or run, and result
   * - 1
     - A credit mask sized by the maximum payload never lets a read through when the partner
       offers 2 non-posted data credits.
     - high
     - Each head is eligible on its own data credits; a head without data needs only a header
       credit.
     - Bench run ``credits``: reads flow with 2 NPD credits (``read_rate_scarce_npd`` 0.34) and
       posted writes flow at the minimum PD limit (0.21). Passes.
   * - 2
     - One PH credit every 10 cycles makes posted heads fail the root's check four times, so 24
       functions get 60% of a grant a cycle.
     - high
     - Registered per-class eligibility at every stage, a root that grants the better of its
       two that passes, and a class with one header credit left takes one place of a best-two
       register.
     - Bench run ``credits``: 0.937 grants a cycle (0.696 before the one-credit rule). Passes.
   * - 3
     - A ninth header for a function overwrites a live slot.
     - high
     - Slot credits returned on ``in_free``; a ninth header stalls ``in_ready`` and overwrites
       nothing.
     - Bench runs ``preconfig`` and ``random``: ninth header stalls, no loss or duplicate.
       Passes.

       ``make model``, message model: slot ownership (no header into an owned slot, no slot freed
       twice), slot credits conserved. pipeline model: no slot written before its granted header is
       read in G+2. Both pass.
   * - 4
     - The next-header fetch reads a slot before the intake write lands and gets a header eight
       slots old.
     - high
     - The fetch takes the youngest queued or in-flight write of its row (write-queue bypass).
     - Bench run ``refill`` (headers 0 to 10 cycles apart, alternating classes) and the store
       unit bench. Pass.

       ``make model``, pipeline model: the next-header fetch always returns the header now in the slot
       (W0 and write-queue bypass, youngest match first, store mode with busy banks). Passes.
   * - 5
     - Unlimited credit after reset overflows the partner before configuration.
     - high
     - No credit until the first limit write; counts from reset; limit rewrites add new minus
       old.
     - Bench run ``preconfig``: no grant before the limits, partner never overdrawn. Passes.

       ``make model``, message model: no grant before the limit writes, partner never over its
       advertisement, a limit rewrite adds new minus old. Passes.
   * - 6
     - The four banks and their channels do not fit the east third of a 230 um outline.
     - high
     - East field from about x 112 um, outline derived from the real area.
     - Flow runs: banks placed upright on the north edge in the east field, 279 x 140 um core
       at 96 functions; placement legal (sign-off ``placement`` and ``macros`` pass).
   * - 7
     - A same-cycle grant mask to the far stage-1 nodes misses 1 ns.
     - high
     - Stage 1 and the leaves mask one cycle late; stage 2 also masks the previous grant.
     - Sorter unit bench (no double grant over every run); routed timing at SS meets 1.0 ns
       (sign-off ``slack`` passes).

       ``make model``, pipeline model: no head granted twice with stage 1 masking one cycle late, stage
       2 masking the current and previous grant, the root the current one. Passes.
   * - 8
     - A refill right after an emptying grant reads a stale last finish tag.
     - medium
     - An intake tag path for a function granted in the last five cycles waits until the
       grant's state write lands.
     - Bench run ``refill`` (refills 1 to 8 cycles after emptying) and the tag unit bench.
       Pass.

       ``make model``, pipeline model: the intake path never reads a stale last finish tag with a
       5-cycle start stall (4 cycles also pass, 3 fail). Passes.
   * - 9
     - Weight writes race the grant loop's full-word writes, losing the weight or the tag.
     - medium
     - One write owner; a busy function's weight waits as a pending entry and applies from its
       next tagged head; copy G keeps the recip of the current head.
     - Bench run ``weights`` and the tag unit bench (weight writes 0 to 5 cycles after a
       grant). Pass.

       ``make model``, pipeline model: copy G always equals the reciprocal that tagged the head, and
       every head tagged after a weight write uses it. Passes.
   * - 10
     - 257 x 65535 exceeds 2^24, so the tag step wraps.
     - medium
     - R = floor(65280 / w), so 257 x 65280 fits 24 bits.
     - Tag unit bench with cost 257 at weight 1; model tests. Pass.
   * - 11
     - An uncorrectable header hangs its function; a bad state word loses its weight.
     - medium
     - Drop the header, free its slot, return its credits, report; rebuild a bad state word
       from the other copy.
     - ECC unit bench (every single and double error of both layouts); fault bench runs with
       errors injected into the memory models.

       ``make model``, message model: a dropped header refunds its credits and frees its slot (no
       deadlock). Passes.
   * - 12
     - ``in_ready`` ignores headers in flight, and a port-to-port path misses timing.
     - medium
     - Registered ``in_ready`` with a reserve, write queues of six, bank = (slot + f) mod 4.
     - Bench run ``workload`` from reset (``grant_rate_peak`` 1.0); routed timing passes.
   * - 13
     - The cell estimate is low.
     - medium
     - Count at first synthesis, set ``NUM_FUNCS``, correct the planned size.
     - First synthesis: 95,207 cells at 128, 83,227 at 96; ``NUM_FUNCS`` = 96, planned size
       about 83,000 (run record).
   * - 14
     - Stage 1 keeps one candidate, so four heavy functions in one group get a quarter of the
       grants.
     - medium
     - Function numbers interleaved over the tree; the specification states the group bound
       (one grant in 5 cycles).
     - Bench run ``rate24`` with heavy adjacent functions: each heavy function every 13.0
       cycles. Passes.
   * - 15
     - Rebuilding DW2's ID would misroute completions.
     - medium
     - Rebuild DW1[31:16] for every class.
     - Every bench run checks each egress header bit for bit. Pass.
   * - 16
     - Function numbers at or above ``NUM_FUNCS`` alias other functions.
     - low
     - Drop and report on ``eg_err_drop``.
     - Bench runs probe functions 96 and above. Pass.
   * - 17
     - The west-to-east bus was planned on vertical layers.
     - low
     - Use M4 and M6.
     - Routed layout: no overflow, signals on M2 to M7 only (sign-off ``routing`` passes).
   * - 18
     - ``in_ready`` can be high in the cycle ``rst_n`` first falls.
     - low
     - The specification states that a header accepted then is lost with the queue.
     - Bench run ``reset``: resets in mid-traffic and at the minimum length, access in the
       first cycle after. Passes.

       ``make model``, message model: reset in any state with headers queued, in_free and egress in
       flight. Passes.
   * - S1
     - A large head is starved by small writes of its class under scarce data credits.
     - high
     - Class hold after a 32-cycle blocked run, until every head fits or nothing is
       outstanding.
     - Bench run ``large`` and the sorter unit bench (16 limit and return-rate cases). Pass.

       ``make model``, pipeline model: no posted grant during the hold, no deadlock (hold rule as 32
       cycles scaled to 3, without the run hysteresis or minimum hold length). Passes.
   * - S2
     - A reset loses queued headers whose slot credits the engines never get back.
     - medium
     - The specification states that the queue engines restore eight slot credits per
       function whenever ``rst_n`` is asserted.
     - Bench run ``reset`` with full queues and an engine model that follows the rule. Passes.

       ``make model``, message model: engines restore their slot credits at rst_n; credits conserved,
       no in_free beyond the credits after a reset of 2 or more cycles. Passes.
   * - S3
     - An uncorrectable next header strands its function's later headers.
     - medium
     - It becomes a poisoned head (class 3, cost 1, no credit), granted and dropped at egress.
     - Fault bench runs with uncorrectable header words injected; tag unit bench.

       ``make model``, pipeline model: uncorrectable next-header reads give poisoned heads, granted
       without credit, and every later header leaves. Passes.
   * - S4
     - Pending weights block the configuration stream that carries the limits.
     - medium
     - One pending entry per function, a later write replaces, so a weight write never waits
       for a grant.
     - Tag unit bench (replaced pending weights); bench run ``weights``. Pass.

       ``make model``, pipeline model: a weight write is taken within 4 cycles and never waits for a
       grant. Passes.
   * - T1
     - Every set of 24 backlogged functions in the testbench used adjacent function numbers,
       which span eight stage-1 groups. The fewest groups that 24 functions fill is six
       (functions 0 to 15, 16, 17, 20, 21, 24, 25, 28 and 29), and four heavy functions in one
       of them could take more than the group limit allows.
     - medium
     - Bench run ``rate24`` adds that set at equal weights and with 16, 20, 24 and 28 at weight
       255, and ``grant_rate_24`` is the lowest rate of all its sets. The heavy group is
       followed with reference tags. Each of its grants less than 5 cycles after the previous
       one must follow a new head of the group that came ahead of its stage-1 winner, as Sorter
       in the plan allows.
     - Bench run ``rate24``: one grant a cycle in all four sets. The heavy group took 416 of
       2,000 grants, and 39 of them came 3 cycles after the previous one, after 39 new heads that
       tied the winner's tag from a lower tree position. Passes. With stage 1 hiding the likely
       grant a cycle early (a copy of the RTL), 573 such grants against 30 new heads fail the
       run.
   * - T2
     - No test measured the tag loop, so a next head that reached stage 1 more than 12 cycles
       after its grant went unseen wherever other heads took its turns.
     - medium
     - Bench run ``rate24`` prints ``tag_loop_cycles``, the grant-to-grant interval less the 5
       cycles from the stage-1 input to the grant register. It covers a lone function, heavy
       functions 0 to 3 at weight 255, and a lone function's next header taken from 3 cycles
       before its emptying grant up to that grant's cycle, and fails above 12. In the heavy
       stage-1 group of T1 the group limit spaces the heads, so the ports do not show the loop
       there.
     - Bench run ``rate24``: 8 cycles in each case. Passes. A header taken 1 to 5 cycles after
       the emptying grant waits for the state write, takes the intake tag path and reaches stage
       1 13 cycles after the grant, which is a refill and not counted. With leaf port B written
       five cycles late (a copy of the RTL) the figure is 13 and the run fails.
   * - T3
     - Copy I's lower register file read in every cycle (control mutant 108) survives both
       benches, because each user takes the read data in the cycle after its own read, which is
       still made.
     - low
     - Function state in the plan says when copy I and copy G are read. The register-file models
       count the reads of each macro. Every run checks the counts against the headers, weight
       writes and grants it sent (and the repairs where errors are injected), and run
       ``latency`` checks them exactly for 13 headers and 4 weight writes on an idle arbiter,
       then 200 idle cycles without a read.
     - All runs pass. The mutant, in a copy of the RTL, fails all 12 runs of the main bench
       (``latency``: copy I of functions 0 to 63 read 7,662 times, 4,658 allowed).
   * - T4
     - No test put a credit return, a limit write and a grant of one type in one cycle.
     - medium
     - Bench run ``credits`` grants a waiting head by a return of its credits in a known cycle,
       and counts one more returned credit and a new limit from one cycle before to one cycle
       after that grant, nine combinations each for PH (limit 2 to 5) and PD (4 to 10). With
       returns held afterwards, exactly the new limit less what is outstanding must leave (4
       and 7 one-credit headers), as Credits in the interface states.
     - Bench run ``credits``: all three counted in every combination. Passes. A limit write
       counted in the cycle before the grant holds that grant back 6 cycles, because the root's
       check gives a type no credit in the cycle of its limit write.
   * - T5
     - A state write that reached copy I but not copy G would leave copy G with a reciprocal
       other than the one that tagged the head, and the weight races judged only grant shares.
     - medium
     - The register-file models keep each word as written, before any injected error, and half
       a cycle after a write the row must hold the same word in both copies. Every run of both
       benches fails on a difference.
     - No difference in any run. With copy G missing the weight writes of idle functions (a
       copy of the RTL), 9 of the 12 runs fail, 6 of them on the copies (``latency``: reciprocal
       480 in copy I, 65280 in copy G).
   * - C1
     - A macro clock gate whose enable differs from the macro's own enable would drop the edge
       of an access (a lost read or write) or pass edges that cost power for nothing.
     - high
     - The macro's chip enable, read enable or write enable is its gate's enable, one signal,
       and the macro samples it at the edge that the gate passes.
     - Clock testbench ``alkaid_wfq_clock_tb``, runs ``traffic`` (two seeds) and ``scan``: each
       of the 12 macro clock pins rises exactly in the cycles of its enable, none rises at
       idle, and all rise in each cycle while ``scan_en`` is high. Passes on the gated RTL; fails
       on release 1.0's ungated RTL (edge without access on every pin), and on copies with a
       gate's enable forced high, its test enable tied low, or a bank gated by writes alone.
   * - C2
     - A register group behind a clock gate whose enable misses a load condition keeps a stale
       value, for example a write-queue entry that misses its push or a function's count that
       misses a dequeue.
     - high
     - Each gate's enable is the group's whole load condition, including ``rst`` for the groups
       with a reset (the queue controller's per-function state), and a group without a reset is
       read only while a valid flag that does reset says so.
     - Both testbenches on the gated RTL: every run passes, coverage 99.3% of lines and 99.1%
       of branches by the main bench alone. Sign-off equivalence of the final netlist and the
       gate simulations of both netlists cover the mapping.
   * - C3
     - Gated registers would not shift if their gates stayed closed in scan.
     - medium
     - Every gate takes ``scan_en`` as its test enable, and each gate's registers are stitched as
       one run of their chain.
     - Scan shift simulation of the final netlist through all 8 chains (``make scan-sim``), and
       the clock testbench's ``scan`` run for the macro pins.
   * - C4
     - A register group's gate that passes an edge without its enable, drops the edge of a load,
       or ignores ``scan_en`` went unseen, because the clock testbench watched only the 12 macro
       clock pins.
     - medium
     - The clock testbench binds a monitor into the gate cell of every ``wfq_clock_gate``,
       register groups and macro pins alike. In each cycle the gated clock must rise exactly once
       if the edge finds the gate's enable or ``scan_en`` high and never otherwise, and the gate's
       test enable must be ``scan_en``. The run prints how many gates it saw and how many
       toggled, and fails if none did.
     - Runs ``traffic`` (two seeds) and ``scan`` pass at both levels: 391 gates at 96 functions,
       266 of them toggled in ``traffic`` and all in ``scan``, and 423 gates at 128 (299 and 296
       toggled in ``traffic``). With the expectation ignoring ``scan_en`` (a copy of the
       testbench), run ``scan`` fails at 96 with an edge without enable in 3,128 gate cycles,
       every gate in each of its 8 cycles.
   * - 19
     - The function count was set nowhere that every step reads. Only the top's parameter default
       held it, so a level of 128 functions would have been synthesized, simulated and proved
       with 96 leaves, and nothing would have said so.
     - high
     - The define ``WFQ_NUM_FUNCS`` sets the top's ``NUM_FUNCS`` (96 when undefined), and the
       level's design description gives it (128 for ``alkaid_wfq128``). Synthesis, simulation and
       the equivalence proof take the defines of the design description, and the sorter stops
       elaboration on a count other than 96, 112 or 128.
     - The bench's count line, which fails when the functions found differ from the level's
       count, and the leaf count of the synthesized netlist. Bench run ``latency`` prints
       ``functions 0 to 95 exist`` at ``alkaid_wfq`` and ``functions 0 to 127 exist`` at
       ``alkaid_wfq128``, and passes at both. The netlists hold 96 and 128 leaves (72,496 and
       85,423 cells). The sorter does not elaborate at 100 functions. With the top's count fixed
       at 96 (a copy of the RTL), all 12 runs of the main testbench fail at ``alkaid_wfq128``
       (``96 functions found, but the level builds 128``).
   * - 20
     - At 128 functions the probe at the start of every run queues a header for functions 96 and
       112 before any credit is written. Run ``rate24`` waits for the queues to drain before it
       writes any credit, so the run failed on both (``function 96: 1 headers never left, first
       accepted at cycle 73``).
     - medium
     - Where a probe header is taken, the probe ends with a reset that clears it and writes the
       bus number again. Every run of every testbench then starts with empty queues and no
       credit, whatever the count.
     - All runs of the four testbenches pass at 96 and at 128 functions. At 128 the reset starts
       each run 74 cycles later (run ``workload``'s window opens at 1,449 ns against 1,375).
   * - 23
     - The peak workload's service-order allowance in ``tests/cases/workload.hex`` is computed
       for 96 functions. With 128 functions the virtual time moves less per cycle, so the
       allowance is about 4.5% looser than the bound at 128.
     - low
     - The reference model also writes ``tests/cases/workload_128.hex`` (``python3
       model/wfq_model.py`` writes every case file), and run ``workload`` takes it when it finds
       128 functions. Its pipeline term is 102,001 against 136,001.
     - Run ``workload``: a lead of at most 1,509,602 at 128 functions against 1,577,602 at 96,
       and the largest lead seen is 652,800 at both. Passes.
   * - 21
     - The layout checks compared every abstract with release 1.0's (282.96 x 141.48 um, 379
       pins), which a larger outline fails, and the derivative's views would have carried the
       names ``alkaid_wfq`` and ``alkaid_wfq_func_ss`` with another size and timing, so that a
       chip holding both blocks could take one for the other.
     - medium
     - The hand-off names follow the level: the derivative's abstract, its GDS top cell, its
       netlist with supplies, its constraints and its Liberty cell and libraries are named
       ``alkaid_wfq128`` at write-out (``alkaid_wfq128_func_ss`` and so on), while the layout,
       the final netlist and sign-off keep the RTL top ``alkaid_wfq``. ``make lef-compare`` runs
       for ``alkaid_wfq`` only.
     - ``make layout-checks LEVEL=alkaid_wfq128`` runs no comparison with release 1.0 and passes;
       its read-back takes ``handoff/alkaid_wfq128.lef`` and the Liberty cell ``alkaid_wfq128``
       (377 signal pins on 291.6 x 145.8 um, 28 group figures within 3.2 ps). ``alkaid_wfq``
       rebuilt by the same flow gives release 1.1's views byte for byte. The renaming script
       stops on an abstract, netlist or Liberty view that does not name the cell as expected
       (``tests/test_handoff_header.py``).
   * - 22
     - A second, larger level doubles the landing checks: another bench, coverage, mutants, flow to
       placement and equivalence proof, with a larger netlist, longer fault-bench sweeps and
       full-queue runs of 1,024 slots, and the bench's 40 s budget repeated by gate simulation
       and mutants.
     - medium
     - ``make ci`` runs the Python tests once and then, for each level in turn, the sign-off
       command's lock, design, bench, coverage and mutants checks, the flow from synthesis
       through placement with its report checks, the leaf count, the equivalence proof of the
       placed netlist, the floorplan check and the early constraint check. The README lists
       them. The testbenches' run times were measured at both counts; none needed a split.
     - All runs of the main testbench take 10.5 to 11.8 s at 128 functions (7.0 to 7.3 s at 96),
       the fault testbench 8.6 s, the clock testbench 5.4 s and the merge testbench 0.45 s,
       against 40 s each. A clean clone of commit d9eacfb with an empty home folder passed
       ``.ci/run`` for both levels in 2,700 s, while a whole sign-off run and two DRC runs
       shared the machine; the function checks took 612 s at 96 and 772 s at 128.
   * - 24
     - Nothing checked that a new outline starts at 50%. The floorplan stage stopped only on a
       grown netlist, and the floorplan check applied its 2-point band to the outline's recorded
       cell area and only an upper bound to the real netlist. The trimmed netlist of release 1.3
       on 1.1's outline (516 rows) starts near 46.5% and passed the floorplan stage, the
       floorplan check, the outline goal and the abstract comparison.
     - high
     - From the 1.3 freeze the floorplan check fails unless the scan netlist's cell area equals
       the one that the outline records (within the 0.5 um2 of its rounding) and it starts within
       half a point of the target. The outline is fixed for the frozen netlist, and the level's
       configuration holds the new die as a ``die_area_um2`` goal until the limits carry it.
     - The check on 1.1's outline with the trimmed netlist fails (``the scan netlist has 11479.3
       um2 of cells, the outline was fixed for 12808 um2`` and ``46.5% at the floorplan, target
       50% +- 0.5 points``). On the 1.3 outline it passes at 49.9%, and at 50.0% for
       ``alkaid_wfq128``. ``tests/test_check_floorplan.py`` plants a netlist trimmed by one cell
       and starts 0.6 and 4.8 points off the target, and each fails.
   * - 25
     - Had the abstract comparison only listed size and position changes after 1.3, a later
       layout change (a wider macro halo, say) would re-spread the pins, the pin file, pin test,
       floorplan check and read-back would follow the new file, and a chip built on 1.3 would
       meet opens at every moved pin. The self-test's cases would have stopped failing.
     - high
     - Each level's released abstract is the reference: ``runs/lef_pins_1.3.txt`` for
       ``alkaid_wfq`` and ``runs/lef_pins_128_1.2.txt`` for ``alkaid_wfq128``, and ``make
       lef-compare`` fails on any difference, at both levels. The differences of 1.3 from 1.0
       are listed once in the release record.
     - ``make lef-compare`` passes on 1.3's built abstract (379 pins, 593 shapes) and on the
       derivative's (609 shapes), and fails on 1.3's against 1.0's list with 1,136 differences.
       ``make lef-compare-selftest`` fails as it must on an abstract 0.054 um wider, on ``clk``
       moved north by 0.048 um and on a missing ``eg_valid``.
   * - 26
     - The integration notes promised that every later abstract keeps 1.0's outline and pins.
       Under the same names 1.3 moves every pin, shortens the die so that a chip's top bump row
       from 1.0 (pads reaching 138.7 um) overhangs it, moves the bump centres, and shortens each
       scan chain by 108 flip-flops, so a chip's scan patterns would no longer line up.
     - high
     - 1.3 is a new revision, not a drop-in. The integration notes and release notes drop the
       promise and list what a chip redoes for 1.3: floorplan and pin positions, bump map, scan
       chain lengths and patterns, insertion delay and timing views. A chip floorplanned on 1.0's
       abstract keeps release 1.2's ``alkaid_wfq``.
     - The release notes and integration notes of 1.3 read against its build: die 273.24 x
       136.62 um, pins from ``flow/pins.csv``, bumps at x = 16.62 + 40i um and y = 8.31 + 40j um,
       eight chains of 1,863 to 1,864 flip-flops (1,971 to 1,972 in 1.0 and 1.1).
   * - 27
     - Once the arrays are 96 deep, the enqueue and tag-path function numbers still carry 96 to
       127 whenever a class-3 or out-of-range header sits at the intake head. Unguarded, those
       reads give X in four-state simulation and don't-cares to synthesis, and the equivalence
       proof would pass with don't-cares; the valid bits mask every such read today, so nothing
       would show a later change that lets one through.
     - medium
     - Every read of a resized array by function number goes through a copy padded to 128
       functions with an idle, empty function, and the writes of the pending-valid vector are
       guarded by the range. The equivalence proof now leaves every x of the RTL free instead of
       taking it as a don't-care.
     - Four-state runs of every testbench with an output X check bound in (``make xcheck-sims``):
       27 of 27 runs at 96 and at 128 functions show no X or Z on any output after reset, and
       every run probes functions 96 and 112 and writes the bus number. The proof of the
       synthesized and placed netlists reads ``EQUIVALENT`` with every x free. A copy whose drop
       report read a 96-entry table gave X on ``eg_err_func`` in every run, and its proof with
       every x free reached no verdict, where a don't-care would have let it pass.
   * - 28
     - At 833 ps the port budgets stay in picoseconds, so run 12's intake path from ``in_valid``
       through seven cells to the intake registers (388.6 ps in the block, its capture clock 41.7
       ps ahead of the mean arrival) misses by about 44 ps. Egress at +166.6 ps in the block reads
       +153.7 ps from the hand-off views, which drop the block's reconvergence credit, so a
       chip's timing would see 13 ps less than the block at the grade.
     - high
     - The port cones are repair targets like the register paths. The read-back fails unless
       every port group closes at SS with at least 18 ps in the block and is non-negative from
       the views (``READBACK_PORT_MARGIN_PS`` in the grade's settings).
     - Run 13, sign-off ``slack`` in ``func``: pass. ``make readback LEVEL=alkaid_wfq_1g2``: least
       port group setup at SS 59.1 ps in the block (``cr_*`` inputs; ``in_*`` inputs 90.3 ps,
       ``eg_*`` outputs 100.8 ps), least figure from the views +9.0 ps (``scan_in`` hold at FF);
       the check failed with a 120 ps block margin and with a 15 ps view margin on release
       1.3's figures.
   * - 29
     - The ten worst endpoints of run 12 lie within 9 ps across sorter stages 1 and 2 and the
       grant loop and miss by 97 to 106 ps at 833 ps; SLVT gains 15 to 19% of cell delay and
       nothing on wires, and the sorter's stage nodes alone hold 29% of the cells, so the SLVT
       allowance might run out before the wall is cleared.
     - high
     - A placed trial at 833 ps comes first and counts the SLVT that its repair needs; above
       about 25% the RTL would move logic between stages behind a define of the level.
     - ``runs/trial_1g2.rst``: run 12's layout misses by up to 107.5 ps (grant loop) at 833 ps,
       with 2,470 failing endpoints in ten groups; the trial's repairs close every group at
       every stage with 17.6% SLVT logic cells and no SLVT flip-flop, so the RTL is unchanged.
       Run 13 signs the same layout off with +44.9 ps at SS and 17.5% SLVT (``check-final``).
   * - 30
     - 1.3's scan netlist fills 49.9% of its core, so synthesis at 833 ps could grow it out of
       the half-point band, and the period reaches synthesis and sign-off only through
       ``constraints/func.sdc``, which every level shares.
     - medium
     - The grade places release 1.3's frozen ``synth.v``; ``make frozen-synth`` stops the layout
       unless the netlist's SHA-256 is the frozen one. The period comes from the level's
       settings (``clk_period_ps``) and from the sign-off mode's variable, and
       ``constraints/func.sdc`` keeps 1,000 ps without it.
     - ``make check-floorplan LEVEL=alkaid_wfq_1g2``: 49.9% on 1.3's outline. Sign-off ``sdc``
       passes 20 of 20 with ``create_clock -period 0.833`` in its constraints as read. The
       frozen-netlist check failed on a wrong sum. ``alkaid_wfq``'s final GDS, DEF, netlist and
       SPEF rebuilt after the change equal release 1.3's byte for byte.
   * - 31
     - A CI part for the grade that runs only the early check would leave out its placed-netlist
       proof, leaf count and floorplan and scan check, the only check of the half-point rule,
       and two levels already took 1,156 s of the 20 minutes.
     - medium
     - CI runs, for the grade, the lock, the flow through placement with its report checks, the
       leaf count, the proof of the placed netlist, the floorplan and scan checks and the early
       check at 833 ps. Its function checks read ``alkaid_wfq``'s RTL and benches and run once,
       in that level's part.
     - ``.ci/run`` on a clean clone of commit 845ca3d with an empty home folder: passed in 1,265 s
       with three levels side by side, the grade's part in 593 s, 65 s over the 20 minutes aimed
       at.
   * - 32
     - At FF an SLVT ``SDFHx1`` switches about 4 ps sooner than an LVT one and needs about 3 ps
       more hold at its scan input, so a link between two SLVT flip-flops loses 7 to 8 ps
       against run 12's worst scan-input slacks of +7.8 to +8.7 ps.
     - medium
     - The grade's repairs may not use SLVT flip-flops (``level_dont_use``). The ECO stage's
       hold margins were compared with sign-off again on the grade's layout.
     - Run 13: no SLVT flip-flop; hold +4.5 ps at FF in ``func`` and in ``shift``; the least scan
       input slack at FF is +6.5 ps. On the same SPEF our FF hold reads within 1.6 ps of sign-off's
       at the 20 worst scan and register endpoints and up to 8.3 ps above it at the SRAM inputs,
       which the extra 4 ps of the macros' margin leaves at +4.5 ps (``runs/closure_1.4.rst``).
   * - 33
     - The sign-off command allows twelve runs a bench, and every level's list holds twelve, so a
       directed ``errors`` run or directed mutant runs added to 1.4's lists fail the ``design``
       check in CI and at release.
     - high
     - The directed cases go into existing tests: the ``errors`` test always runs its refill case
       at its end, and ``credits``, ``latency``, ``weights`` and ``refill`` end with cases on fixed
       functions and cycles (``tb/wfq_tb_directed.svh``). No list entry was added or removed.
     - ``signoff run --only design,bench,mutants`` at each level: ``bench/runs`` 12 runs (at most
       12), bench 15 of 15, mutants 30 of 30 and 20 of 20, by the main testbench alone 100% and
       100% at all three levels (1.4's release run: 28 of 30 and 19 of 20 at 96, 28 of 30 and 20 of
       20 at 128); mutant 14 is now caught by the ``errors`` test (``runs/directed_mutants_1.5.rst``).
   * - 34
     - CI took 1,265 s with three levels, set by the 128 part (1,252 s), which repeats nothing, and
       the directed cases add stimulus to every check that runs the benches.
     - medium
     - The directed cases have a budget of 5% of a run's cycles; each level's part runs its
       function checks, its flow and its simulations as three chains side by side, since none
       reads another's results.
     - A clean clone of commit 928a15e with an empty home folder passed ``.ci/run`` in 1,012 s
       with the three levels side by side: ``alkaid_wfq`` 924 s (function checks 920 s, flow and
       netlist checks 829 s, simulations 171 s), ``alkaid_wfq128`` 997 s (993, 935 and 81 s) and
       ``alkaid_wfq_1g2`` 849 s (22 and 845 s). The directed cases add 2.3% to 3.7% of the cycles of
       the five runs that have them and 1.8% of the list's, within the 5% budget.
   * - 35
     - About 38 more DRC seeds at 45 to 75 minutes on 2 cores would be needed, some 75 core-hours on
       a quiet machine, and a release run needs the machine without seeds beside it.
     - medium
     - Seeds are chosen among candidates by the windows that the command cuts for them, ranked by
       the undrawn wiring they add (``scripts/drc_windows.py --candidate``); the grade takes 1.3's
       known seeds first; runs are timed and their memory and disk measured; the work spans
       sessions and stops for release runs.
     - Seeds run in 1.5 on the released layouts, all clean, each at 2 cores with its time, memory
       and disk recorded (``runs/drc_windows.rst``): the windows not drawn now hold 7.6% of 1.3's
       routed wiring (12.8% before), 9.6% of the derivative's (22.6%) and 7.5% of the
       grade's (48.5%), against 2%: still open.
   * - 36
     - The window count rebuilt the union from the cut window layouts and stopped at a folder
       without them, so removing the cuts would break every later count.
     - high
     - Each run's window list, drc verdict, layout sums and cores are saved under ``runs/drc/``
       (``--list``) before its cuts go, and the union is counted from the lists.
     - The unions counted from the saved lists equal those counted from the cuts for every run
       that had them (237 windows of 1.3, 244 of the derivative, 134 of the grade).
       ``tests/test_drc_windows.py`` reads lists back and fails on a failed run and on malformed,
       out-of-grid or miscounted lists.
   * - 37
     - The grade's design description and configuration repeat ``alkaid_wfq``'s bench lists, and
       CI gave the grade only the lock check, so a drifted copy would first show an hour into the
       grade's release run.
     - medium
     - ``tests/test_grade_lists.py`` holds the grade's description equal to ``alkaid_wfq``'s but
       for the clock, and its configuration's extra benches, mutant, coverage and fault settings
       equal; CI runs the grade's lock and design checks.
     - The test passes on the committed files and failed on a copy with one seed changed (``+seed=40``
       to ``+seed=41``) and on copies with an added run, another clock or a shortened extra bench.
       The grade's CI part ran ``lock`` and ``design`` (14 of 14) on a scratch clone.

   * - 38
     - 24 backlogged functions of which 16 share a stage-2 node get 0.91 to 0.93 grants per cycle
       (one node's 16 functions with two more stage-1 groups, equal weights, cost 1), since every
       best-two register above stage 1 holds at most two heads of one stage-2 subtree and the
       subtree's next heads then need three cycles to the grant register.
     - high
     - Stage 2 keeps the best three of its four stage-1 winners, and stage 3 takes from each node
       the first two that are neither the current nor the likely next grant. Masking the likely
       next grant at stage 2 instead (tried first) left 0.9985 at the last node and 0.9845 in the
       weighted case of row 45.
     - ``rate24`` run: one set per stage-2 node at both function counts, 2,000 grants in 2,000
       cycles at every node (0.9105 before). One node's 16 functions alone get 0.787 (0.571
       before).
   * - 39
     - A large head under a limited header type that the partner refills in bursts is never
       granted (PH limit 12, returns 33 cycles after ``eg_valid``), because a cycle without a
       header credit counted as one without a blocked head and ended every run.
     - high
     - A run ends only after 8 cycles in which no head of the class is short, header credit or
       not.
     - ``alkaid_wfq_config_tb`` runs ``large_ph12``, ``large_ph7`` and ``large_np7``: granted
       within the 120-cycle bound at both counts (never in 3,000 cycles before). ``large_cpl12``
       runs the same case on completions (51 cycles at 96, 59 at 128).
   * - 40
     - A weight write to an idle function removes two grant cycles and can give a credit to the
       second-earliest head, because it read copy G beside copy I and inhibited the grant.
     - medium
     - The weight write reads copy I alone; copy G only when copy I's word is uncorrectable.
     - ``alkaid_wfq_config_tb`` runs ``weight_idle`` (2,400 of 2,400, 2,320 before),
       ``weight_lone`` (13 cycles, 16 before) and ``weight_credit`` (no wrong grant, 3 to 4
       before).
   * - 41
     - A limit write to a limited type costs its class 5 grant cycles, since the type showed no
       credit in the cycle of the write.
     - medium
     - The check sees the stricter of the old and the new setting in that cycle, and a lowering
       write is applied a cycle early.
     - ``alkaid_wfq_config_tb`` run ``limit_rewrite``: 2,400 of 2,400 for PH and PD rewrites
       (2,200 before).
   * - 42
     - Heads of a class at one or four header credits hold up the other classes: 600 cycles
       without a header in 3,000 while completions wait (24 non-posted functions at weight 255
       and 24 completion functions in the same stage-1 groups).
     - high
     - Open. Holding a few-credit class to one place of each best-two register gave no gain, and
       letting stage 1 forward such a class only in alternate cycles cut the idle cycles to 6 and
       0 but hid the earliest eligible head, which broke the service order (``weights``: 0 of 36
       grants for one function) and the ``refill`` order. A second stage-1 place for another
       class needs about 1,200 flip-flops, which the fixed outlines do not hold.
     - ``make bench-misses`` (test ``scarce``) fails: 600 and 600 idle cycles; listed in
       ``signoff/pending``.
   * - 43
     - Functions that move in step with one ``f mod 4`` overload one header bank's write queue
       of 6, and ``in_ready`` falls for the whole block.
     - high
     - One write buffer of 17 entries for all four banks, W0 writing its own bank directly. 24
       functions in step leave at most 17 writes of one bank waiting.
     - ``rate24`` run's bank set: ``in_ready`` never low, 3,000 taken and left (9 and 5 low
       cycles before). The ``refill`` run ends with 24 functions in step on one bank, with
       ``in_ready`` never low and 300 headers in 300 cycles, then 48 in two adjacent phases at 96
       or 32 in one at 128, which fill the buffer: ``in_ready`` falls, a header still leaves
       every cycle and none is lost, repeated, reordered or changed.
   * - 44
     - The global-routing stage judged a route only by whether a congestion report existed, so
       an incremental route with overflow went on to detailed routing.
     - medium
     - Each global route, the incremental one included, is judged by the overflow the router
       reports, and the stage stops on any.
     - ``make test-groute-check``: passes, and fails on a test database routed with 95% of its
       tracks removed (48 tracks) and on one whose incremental route overflows (1,091 tracks).
   * - 45
     - One stage-2 node of 1-DW writers beside two groups of readers, or the plan's weighted
       example spread over 24 functions, leaves the tree below one grant per cycle.
     - high
     - Covered by row 38's third stage-2 place; before it the weighted example gave 0.9845.
     - ``rate24`` run: both sets added, 1.0 at both counts.
   * - 46
     - A wrong likely-grant guess keeps the head out of stage 3 and the root for a cycle, more
       than "one cycle" of delay.
     - low
     - The plan states the delay at the grant register (three cycles since stage 2 masks the
       likely grant too, row 55).
     - Analysis of the pipeline; no run.
   * - 47
     - Two limit writes to one type in consecutive cycles could count the first twice.
     - medium
     - None needed: the gate already takes the old limit from a write still in flight.
     - Scratch bench of the configuration and credit gate against the interface's count, 200,000
       random cycles with bursts of writes: 0 differences (1,214 with the in-flight compare
       removed). Not kept as a project test.
   * - 48
     - A write that switches a type between limited and unlimited was timed by its numeric
       value, so for a cycle a head was granted that the old or the new setting refused.
     - low
     - Timed by what the setting admits: unlimited to limited is a lowering, applied in the cycle
       after the write leaves the intake buffer.
     - The same scratch bench: 4,247 differing cycles and 684 refused grants before, 0 after on
       five seeds. Not kept as a project test.
   * - 49
     - The interface's running sum of credits sent fails after any lowering below what is
       outstanding.
     - low
     - The interface states the rule per grant.
     - Document only.
   * - 50
     - A hold could end on short flags taken before the last grant's consumption.
     - medium
     - None needed: the status is loaded with the counts after the current grant; the plan says
       so.
     - Reading of the RTL; a scratch monitor over about 190 hold ends of the benches saw none
       early, but it also missed a hand-made fault that ends holds a cycle early.
   * - 51
     - A class that only waits for returns is held without a large head, and each round trip
       grows by about 4 cycles.
     - low
     - A run holds its class only once a head was granted while another was short.
     - Scratch bench (PD limit 32, 4-credit writes, returns after 40 cycles): 0.1700 grants per
       cycle (0.1536 with 385 holds before); the large-head runs still pass. Not kept as a
       project test.
   * - 52
     - No rule named the winner when an idle weight write's copy I read or an intake read meets
       the grant loop's G+3 repair read.
     - medium
     - None needed in the RTL, which gives the G+3 read priority and holds the other a cycle;
       the plan states it.
     - Collision cases at 96 and 128 pass, and fail on two hand-made faults (the weight read not
       yielding, the intake hold tied off).
   * - 53
     - The mutants check of release 1.6's RTL left survivors: at 96 the stage-2 mask compare of
       the current grant (24), the write buffer's room check (27, 92) and class 2's ``robbed``
       flag held at 0 at a run's gap end (103); at 128, 27 and the ``robbed`` change (101).
     - medium
     - Tests: the ``refill`` run's write-buffer cases (27, 92), and its grant-mask trials, which
       are now repeated until the head comes at the asked lead after the masking grant and fail
       when it never does (24: a grant of f + 16 held f back a cycle, which the trial's
       bystander did not always take). 103 and 101 change no output: ``robbed`` keeps its value
       in the gap-end branch only for the next cycle, whose ``run_cycles == 0`` branch clears it
       without reading it.
     - Each case fails on a hand-made copy of its mutant at 96 and 128 and passes on the RTL.
       Sign-off's ``bench``, ``coverage``, ``mutants`` and ``gatesim`` on the tests of commit
       2c11632 and the layouts of runs 14 to 16 passed: 30 of 30 and 19 of 20 at each level,
       the main testbench alone 93.3% and 95.0% (86.7% and 90.0% at 96 in run 14), with 103 and
       101 left.
   * - 54
     - With a data limit of exactly 256 and two or three header credits, returned with the data
       credits, a head of 256 data credits was never granted: no hold started. The short flags
       run two cycles behind the status, so the grants that took its credits right after each
       return fell in cycles whose flags still showed it fitting, and none counted as a grant
       past a short head.
     - high
     - A grant counts as past a short head when the flags show the class short in the grant's
       cycle or in either of the two cycles after it (plan, Large heads).
     - ``alkaid_wfq_config_tb`` runs ``large_pd256``, ``large_npd256`` and ``large_cpld256``
       (header limits 2 and 3, partner delay fixed per run at 5 to 38 cycles, bound 95 cycles
       plus twice the delay): waits of 48 to 84 cycles at 96 and 128 functions. On the RTL of
       release 1.6 each waits 3,000 cycles and fails.
   * - 55
     - One full stage-2 node beside two more stage-1 groups, with random classes and lengths,
       lost about one header in 40,000 cycles. Three grants of the node in three cycles running
       filled its three places with heads already on their way up, and its next head reached
       the grant register a cycle late.
     - high
     - Stage 2 masks the likely next grant as stage 3 and the root do (plan, Sorter).
     - Bench run ``rate24``, mixed set (stage-2 node 4 with groups 2 and 7, node 5 at 128),
       four rounds of 20,000 cycles: 80,000 headers in 80,000 cycles at 96 and 128 functions,
       and ``grant_rate_24`` takes it. The RTL of release 1.6 gives 79,997 and fails.

Known weaknesses of the verification
------------------------------------

These were found by the mutants check, by the testbench's own probes or by reasoning, and are
not covered by a test that can fail on them.

* A mutant that sticks bit 1 of the intake tag path's start tag at 1 (mutant 9 at both levels)
  was missed by the main testbench's random stimulus. The wrong start moves virtual time, so every
  later tag drifts with it and the order changes only where heads of different histories nearly
  tie. The tags testbench (``alkaid_wfq_tags_tb``, release 1.3) and, since release 1.5, a
  directed case at the end of the main testbench's ``refill`` test reset first, so that virtual
  time is known, and let a head started from virtual time meet another head one tag unit away;
  both catch it at both levels (``runs/directed_mutants_1.5.rst``).
* The weight races are judged by the function's share of grants after the race and, since row
  T5, by the agreement of copy I and copy G after each write. A wrong last finish tag is caught
  only where the ``errors`` run's exact tags meet weight writes.
* Where two state-word error reports may merge into one ``eg_err_corr`` pulse, the fault bench
  allows one missing pulse, because the specification gives no cycle for those reports.
* The testbench sees no internal signal, so ``tag_loop_cycles`` is measured at the ports, as the
  grant-to-grant interval less the 5 cycles from the stage-1 input to the grant register. It is
  exact when the next head wins at once and reads high otherwise. In the heavy stage-1 group of
  row T1 the group limit spaces the grants, so the loop is not seen there. A header taken 1 to 5
  cycles after its function's emptying grant reaches stage 1 13 cycles after that grant, by the
  intake tag path, and is counted as a new arrival, not as the loop.
* The read counts of row T3 are bounded loosely in dense runs such as ``workload``; only run
  ``latency`` checks them exactly.
* The clock testbench shows that each macro clock pin follows its enable, not that each access is
  needed. An unneeded access in traffic changes no output and is caught only inside an idle
  window. It reaches into the design by instance path, so it names the macro instances and must
  follow a change of their names.
* Release 1.1's mutants check (run 10) left three survivors with all three testbenches. Two are
  bits of the count increment of the queue state of functions 99 and 100 (mutants 7 and 96). The
  queue controller keeps the state of 128 functions, and with ``NUM_FUNCS`` = 96 a header of
  function 96 to 127 is dropped at intake, so no input reaches those counts after reset, and the
  check's proof did not finish on the whole design. The third (mutant 14) held the test enable
  of the weight merge register's gate at 1, so the register loads in every cycle. It changes an
  output only when copy I's word of an idle function is uncorrectable, so that the merge takes
  copy G's word, and a grant-loop state write then delays the weight write while copy G is read
  for other grants. The merge testbench (``alkaid_wfq_merge_tb``, added after run 10) makes
  that case, with two state writes holding the weight write off for two cycles, and catches it:
  with it, the mutants check caught 29 of 30 and 19 of 20, and only mutants 7 and 96 survive.
  The case depends on the grant loop's timing, and the testbench fails, rather than passes, when
  none of its trials lands on it. The clock testbench's gate check (row C4) now also catches
  mutant 14, in its ``scan`` run. At 128 functions the main testbench's ``workload`` run reaches
  functions 99 and 100 and catches mutants 7 and 96, so the check of ``alkaid_wfq128`` catches
  29 of 30 and 20 of 20, with mutant 9 left.
* The main testbench alone missed two more in run 10: the start-tag bit of the intake tag path
  (mutant 9, as in release 1.0) and the decrement condition of function 68's queue count stuck
  at 1 (mutant 98). The fault testbench's ``order`` and ``groups`` runs catch them.
* Release 1.3's RTL gave the mutants check a new draw at 96 functions; at 128 it is release
  1.2's. At 96 the only survivor of run 12 was control mutant 106, the pending-weight load of
  function 83 stuck at 1, which overwrites a pending weight with a later write's reciprocal; the
  tags testbench's ``pending`` run catches it, as its ``starts`` run catches mutant 9 at 128. The
  main testbench alone had a margin of one mutant over the 85% bar at 128 (26 of 30), so two of
  its runs were replaced by runs that catch mutants 2, 5, 95 and 98 there (``random`` seed 51 and a
  second ``errors`` run, seed 22) and one at 96 by ``random`` seed 40, which catches control
  mutant 95; the runs removed caught nothing that another run did not. In release 1.4 these catches rested on the
  seeds' random streams in the sign-off simulator, and mutant 14, the test enable of the weight
  merge register's gate stuck at 1, was caught by the clock and merge testbenches only. Release 1.5
  adds directed cases at the ends of the ``credits``, ``latency``, ``weights``, ``refill`` and
  ``errors`` tests that reach each of these mutants on fixed functions and cycles, whatever the
  seed, in both simulators; the main testbench alone then catches 30 of 30 and 20 of 20 at both
  levels (``runs/directed_mutants_1.5.rst``). The mutants check still names a seed-chosen run as
  the catch of some of them, since it names one run a mutant.
* The clock testbench checks each gated clock against its own gate's enable (row C4), not the
  enable against the group's load condition. An enable forced high on a group whose data input
  holds its value (a function's queue state, the state write register) changes no output and
  costs only power; the sign-off mutants check replaces such a mutant when a proof shows it
  changes no output.
* The 16 functions of one stage-2 node alone get 0.787 grants per cycle, and one stage-1 group
  0.2. The specification promises one grant per cycle only from 24 functions, so nothing fails.
* Heads of a class at one or a few header credits still hold up the other classes (row 42): 600
  of 3,000 cycles idle in the ``scarce`` test, which runs in ``make bench-misses`` and stands in
  ``signoff/pending``.
* At 128 functions, 32 functions that move in one phase, and two such sets in adjacent phases at
  either count, fill the 17-entry write buffer, and ``in_ready`` falls for a few cycles, most
  often in their first round (plan, Header store). The ``refill`` run checks that nothing is lost
  then, but not that ``in_ready`` falls only while the buffer is full, which the ports do not
  show.
* Mutants 103 (96) and 101 (128) change no output (row 53), but the mutants check did not prove
  them equivalent, so they count as survivors.
* The review cases of rows 47, 48, 50 and 51 rest on scratch benches that are not kept in the
  project.
* An RTL assertion that fires prints its message but leaves the bench's verdict at BENCH PASS.
* The unit benches under ``tests/unit`` run by hand or by ``make unit-benches``, not in CI.
* The large-head tests of row 54 keep the partner's delay fixed within a run. With a new random
  delay for each header, the RTL of release 1.6 granted the large head within 124 cycles in all
  240 runs tried, so only the fixed delays catch that fault.
* The mixed set of row 55 loses a header on the RTL of release 1.6 only about twice in 80,000
  cycles, and its failure there rests on the seeds that each round draws. The rounds reseed the
  simulator's one random stream; a simulator with a stream per process would draw other lengths,
  and such a draw need not lose any header.
