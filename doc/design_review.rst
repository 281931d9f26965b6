Design review
=============

The plan was reviewed before design work, from the requirements and the plan alone. Each
finding below came with a concrete failing case, worked through step by step, and the plan was
fixed before the RTL was written. A second review of the plan added four cases (rows S1 to S4).
The last column names the test or run that covers the fix and what it showed.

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

Known weaknesses of the verification
------------------------------------

These were found by the mutants check, by the testbench's own probes or by reasoning, and are
not covered by a test that can fail on them.

* A mutant that reads copy I's lower register file in every cycle survives both benches. Every
  user of the read data takes it only in the cycle after its own read, which is still made, so
  no port shows a difference. Only the read power rises.
* A mutant that sticks bit 1 of the intake tag path's start tag at 1 is caught only by the fault
  bench's exact-tag ``order`` run, not by the main testbench.
* The weight races are judged by the function's share of grants after the race. That share shows
  the weight used by later heads, but not a copy G reciprocal that differs from the one that
  tagged the first head, nor a wrong last finish tag (the ``errors`` run's exact tags catch the
  latter where weight writes meet grants).
* Where two state-word error reports may merge into one ``eg_err_corr`` pulse, the fault bench
  allows one missing pulse, because the specification gives no cycle for those reports.
* No test puts a credit return, a limit write and a grant of the same type in one cycle.
* 16 backlogged functions in four stage-1 groups of one quarter get about 0.57 grants per cycle.
  The specification promises one grant per cycle only from 24 functions, so nothing fails.
