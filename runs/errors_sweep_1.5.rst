Errors test: headers that wait for an emptying grant
====================================================

The main testbench's ``errors`` test failed for some seeds that no run list uses, each time with
the design giving one or two ``eg_err_corr`` pulses more than the testbench expected. In the
sign-off simulator, with the testbench of release 1.4 (commit 80c151a) and the plusargs of the
run lists' ``errors`` entries:

==============  ==========================================================================
Level, seed     First error
==============  ==========================================================================
96, seed 29     ``tags: 60 eg_err_corr pulses for state words, expected 59``
96, seed 30     ``tags: 32 eg_err_corr pulses for state words, expected 31``
96, seed 38     ``tags: 56 eg_err_corr pulses for state words, expected 55``
128, seed 27    ``tags: 58 eg_err_corr pulses for state words, expected 57``
128, seed 30    ``tags: 47 eg_err_corr pulses for state words, expected 45``
128, seed 32    ``tags: 34 eg_err_corr pulses for state words, expected 33``
128, seed 43    ``tags: 41 eg_err_corr pulses for state words, expected 40``
==============  ==========================================================================

The four-state simulator draws other random numbers from the same seeds and passes these seven
runs, but the same testbench fails there for seeds 7, 28, 35, 36 and 43 at 96 functions and 6,
20, 24, 28, 36 and 41 at 128, again one pulse short in the ``tags`` part.

Cause
-----

The reference took a header that was handshaken after the grant that emptied its function, but
before the granted header left, for the grant loop's next head, which reads no state word. The
design holds such a header until the grant's state write has landed and then starts it on the
intake tag path, which reads copy I. Where the ``+rf_flip`` rules leave an error in that word,
the design corrects or rebuilds it and reports it, and the reference did not count the report.
The tags are the same either way, since both paths start from the granted finish tag. The case
comes up in the test's ``enqueue at grant`` part, whose new headers are timed around a grant,
when the granted function happens to have one of the weights that the rules corrupt.

We timed a new header at each cycle from 1 before to 8 after the emptying grant of a function of
weight 16 or 131 and counted the copy I reads of that function. A header handshaken in the grant
cycle or earlier became the grant loop's next head with no read. Every later one read copy I
once. The window therefore starts 1 cycle after the grant (the header is enqueued 2 cycles
after it, as the interface document gives) and reaches to the egress of the granted header 6
cycles after the grant, from where the old reference already took the intake path.

Fix
---

The reference's step for a grant seen on egress (``ref_egress``, shared by ``ref_expect`` and
``ref_follow``) compares the handshake of the function's next header with the grant cycle, 6
cycles before ``eg_valid``. A later header was not queued when the grant emptied the function,
so the grant writes the function's state and the header then starts on the intake tag path,
with its copy I read, its report and, for a rebuilt word, the longer settling of a repaired head.

The ``errors`` test now ends with a directed case, ``refill reads``. After a reset and with grants
one at a time, it takes each weight whose words the rules leave with an error in copy I that copy
G can repair (131 and 16 with the run lists' rules, a rebuilt word and a single error), gives it
to an idle function, and times a new header of that function 0 to 6 cycles after each of 7
emptying grants. For every header it checks the handshake against the offset it was timed for,
the copy I reads of the function (none at 0, one from 1 on) and the ``eg_err_corr`` pulses
against the reference, and at the end the pulses of the whole case. It runs after the other
parts of the test, so their random stimulus is unchanged, and it adds 799 cycles to every run of
the test, at both function counts and in both simulators.

Results
-------

To show that the case catches the old reference, the old step was put back on a scratch branch
beside the directed case. Three testbenches were run: release 1.4's, that scratch branch, and
this one.

================================================  ================  ==============  ==============
Runs                                              Release 1.4       Old reference   This testbench
                                                                    and the case
================================================  ================  ==============  ==============
The seven runs above, sign-off simulator          7 fail            not run         7 pass
Run lists' ``errors`` runs, sign-off simulator    3 pass            not run         3 pass
Seeds 1 to 50 at 96, ``make errors-sweep``        45 pass, 5 fail   50 fail         50 pass
Seeds 1 to 50 at 128, the same                    44 pass, 6 fail   50 fail         50 pass
================================================  ================  ==============  ==============

The run lists' ``errors`` runs are seeds 12 and 22 at 128 and seed 12 at 96. Seeds 1 to 50 also
passed at both levels in the sign-off simulator, 50 of 50 each, on an unoptimized build of this
testbench run outside the sign-off command.

Release 1.4's misses in the sweeps are the four-state seeds listed above. With the old reference
and the directed case, 89 of the 100 sweep runs first fail in the directed case, at the header of
weight 131 timed 2 cycles after its emptying grant, for example ``refill reads: 1 eg_err_corr
pulses for the state words of function 79 (weight 131) with a header taken 2 cycles after its
emptying grant, expected 0``. The report of the rebuilt word at 1 cycle lands after the old
reference's shorter settling and is counted with the next header, so the misses show one cycle
late. The other 11 runs are those seeds, which fail first in the ``tags`` part.

The sweeps run the test in four states, as ``make xcheck-sims`` runs the benches, one run after
the other with 4 threads each, with the plusargs of the level's ``errors`` entry and the seed
replaced:

.. code-block:: text

   make errors-sweep                          # design.json, 96 functions
   make errors-sweep LEVEL=alkaid_wfq128      # 128 functions from the design's define

   +test=errors +sram_flip_marked +rf_flip=498:copy_i:2,1020:copy_g:2,2040:copy_:2,4080:copy_:1
   +seed=1 to +seed=50 +period_ns=1.0

========  ======  ======  ======  =========================  =====================
Level     Seeds   Passed  Failed  Simulations, wall time     Per run (whole s)
========  ======  ======  ======  =========================  =====================
96        50      50      0       173 s                      2 to 5 s, 3.4 s mean
128       50      50      0       200 s                      3 to 6 s, 3.9 s mean
========  ======  ======  ======  =========================  =====================

The verdict step reads each run's exit status and last line, lists every failed seed with its
first error and ends in ``ERRORS SWEEP PASS`` or ``ERRORS SWEEP FAIL``. On release 1.4's
testbench it printed ``50 seeds, 45 passed, 5 failed`` and ``failed seeds: 7 28 35 36 43`` at 96.

The sign-off command's function checks passed at both levels on commit 51ead40, each with its own
output folder:

.. code-block:: text

   signoff run signoff/alkaid_wfq128.toml --only design,bench -j 4 --out build/signoff/e128
   PASS  design       14 of 14 items passed, 11 s
   PASS  bench        15 of 15 items passed, 239 s
   signoff run signoff/alkaid_wfq.toml --only design,bench -j 4 --out build/signoff/e96
   PASS  design       14 of 14 items passed, 13 s
   PASS  bench        15 of 15 items passed, 208 s

They had passed in the same way on commit 2d58c86, which has the same testbench (bench check 170
s and 134 s, on a less loaded machine).

Time added
----------

The directed case adds 799 cycles to each run of the test: 31,847 to 32,646 cycles at 96
functions (seed 12) and 36,907 to 37,706 and 36,485 to 37,284 at 128 (seeds 12 and 22) in the
sign-off simulator, 2.5% and 2.2%. The wall time was measured on the sign-off simulator's own
builds of the testbench before (commit 80c151a) and after (commit aed9f22), both with the options
of the sign-off command's bench build (two-state, ``-O1``), one run after the other on a machine
that other jobs kept at a load of about 14:

==========================  ===========  ==============  ==============  ============
Run                         Repeats      Before, median  After, median   Added
==========================  ===========  ==============  ==============  ============
96, ``errors`` seed 12      15           1.97 s          2.00 s          +0.03 s
128, ``errors`` seed 12     11           2.90 s          3.02 s          +0.12 s
128, ``errors`` seed 22     11           2.02 s          2.27 s          +0.25 s
==========================  ===========  ==============  ==============  ============

The spread between repeats (1.34 to 2.35 s for one build at 96) is larger than the difference,
so the added time is best read from the cycles: about 2.5% of a run, some 0.03 s at 96 and 0.06 s
at 128 at the sign-off command's own speeds (its runs of seed 12 took 1.10 s and 2.63 s on commit
2d58c86, 1.53 s and 2.66 s on commit 51ead40). The sign-off command's twelve runs took 7.7 s
together at 96 and 13.8 s at 128 on commit 51ead40, against the 40 s allowed.

What was not checked
--------------------

The sign-off command's coverage, mutants and gate simulation checks were not run. The earlier
parts of the test draw the same stimulus as before, so the catches of the ``errors`` runs should
stand, but the reference change alters the settling of a repaired head where the case above
occurs, and the mutants check was not run to show it. The fault, clock, merge and tags
testbenches, which share the reference, passed every run of both levels' lists (27 of 27 runs of
all five testbenches at each level) in the four-state simulator only, since the sign-off
command's bench check runs the main testbench alone. ``make xcheck-sims`` passed 27 of 27 runs
at each level (``XCHECK_SIGNOFF`` set to the level's configuration).
