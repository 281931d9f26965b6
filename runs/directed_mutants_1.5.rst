Directed cases for the main testbench's mutant catches
======================================================

Release 1.4's main testbench caught mutants 2 and 5 and control mutants 95 and 98 at 128
functions, and control mutant 95 at 96, only with run seeds chosen for them in the sign-off
simulator's random numbers, and missed mutant 9 (and control mutant 106 at 96) without the tags
and fault testbenches. Release 1.5 adds directed cases, on fixed functions, weights and cycles,
at the end of four existing tests of the main testbench (``tb/wfq_tb_directed.svh``), so that
the run lists keep their twelve runs and the earlier stimulus of each test is unchanged. The
``workload`` and ``errors`` tests are not touched by them.

Cases
-----

=====================  ==========  ==================================================================
Mutant (96 / 128)      Test        Case
=====================  ==========  ==================================================================
5 / 5: CPLD limit's    credits     CPLD limit 256, then CPLH limit 255, so that 255 - 256 is all ones
write enable stuck                 in 13 bits; returns are held and six completions of 64 data
                                   credits are sent, of which exactly four may leave.
2 (128): expiry flag   latency     After a reset, function 118 (86 at 96) gets a second head that
of leaf 118 inverted               must start from its last finish tag, with a bystander head between
                                   that tag and virtual time; the header goes in at fixed cycles of
                                   both parities, since under the fault the flag turns every cycle.
96 / 95: weight in     weights     A weight write lands exactly 1, 2 and 3 cycles after the
flight's function                  function's emptying grant (the testbench fails if the planned
compare stuck at 0                 cycle is missed), and exact tags are compared with a bystander's.
106 (96): pending      weights     A pending weight of function 83 is followed by a weight write of
load of function 83                function 84; the next head must use the first write's
stuck at 1                         reciprocal.
9 / 9: start tag bit   refill      After a reset, function 20 at weight 14 ends with last finish
1 stuck at 1                       tag 4662; its next head (tag 9324) meets function 41 at weight 7
                                   (tag 9325), one unit apart.
95 / 98: function      refill      Function 68 is granted every 13 cycles while a new header is
68's count decrement               taken every 14, so one handshake lands in a grant cycle; the
condition stuck at 1               testbench fails if none does.
=====================  ==========  ==================================================================

The testbench's own conditions were seen to fail once each on a wrong set-up: a weight write one
cycle late (``bench: weight write checked 2 cycles after the grant``), a bystander of the wrong
cost (``bench: head of 27 ... not between ...``) and a single send (``bench: no header of function
68 taken in the cycle of its grant``).

Catches by construction
-----------------------

Each fault was written by hand into a scratch copy of the RTL (not committed) and run in the
four-state simulator and in a two-state build made with the sign-off command's bench options, on
the run list's seed and on other seeds. Every run below failed with the fault at its directed
case, with the same first error on every seed and in both simulators; the unchanged RTL passed
the same runs.

=====  =====  ==========================  ======================================================
Fault  Level  Seeds (four-state; 2-state) First error
=====  =====  ==========================  ======================================================
5      96     4, 24; 4, 24                ``CPLD overdrawn: 320 outstanding against a limit of 256``
5      128    4, 14, 34; 4, 24            the same
2      128    3, 13, 23, 33; 3, 23        ``expiry of function 118, round 1: grant 5 went to
                                          function 118 ..., expected 120``
95     96     7, 27; 7, 27                ``weight checked at grant stage 2: grant 6 went to
                                          function 42 ..., expected 43``
95     128    7, 17, 37; 7, 27            the same
106    96     7, 37; 7, 27                ``pending weight behind another write: grant 12 went to
                                          function 85 ..., expected 83``
98     96     8, 28; 8, 28                ``function 68: 1 headers never left``
98     128    8, 18, 38; 8, 28            the same
9      96     8, 38; 8, 28                ``start low bits: grant 2 went to function 41 (tag
                                          0000246d), expected 20 (tag 0000246c)``
9      128    8, 18, 28; 8, 28            the same
=====  =====  ==========================  ======================================================

Fault 2 at 96 functions passes, as it must: leaf 118 does not exist there. Fault 14 (the test
enable of the weight merge register's clock gate stuck at 1) passed the ``credits``, ``refill``
and ``weights`` runs at 128 and ``weights`` at 96: none of these tests injects the
uncorrectable copy I word that the fault needs; the ``errors`` test does (below). Fault 95's row at 96 is the weight-in-flight
fault, control mutant 96 of the 96-function draw; the 96-function draw's control mutant 95 is
function 68's count, fault 98's row.

Sign-off's mutants check
------------------------

``signoff run signoff/alkaid_wfq128.toml --only design,bench,mutants -j 5`` and the same for
``signoff/alkaid_wfq.toml``, each with its own output folder, on the testbench of commit 5a6281f:

=====  ======  =====  ===========  =============  ===================================================
Level  design  bench  Mutants      Main testbench Catching runs named
                                   alone
=====  ======  =====  ===========  =============  ===================================================
128    14/14   15/15  30/30, 20/20 96.7%, 100%    2 ``latency``; 9 ``refill``; 95 ``weights``; 5 and
                                                  98 ``random`` seed 51; 14 the clock testbench
96     14/14   15/15  30/30, 20/20 96.7%, 100%    5 ``credits``; 9 ``refill``; 96 and 106
                                                  ``weights``; 95 ``random`` seed 40; 14 the clock
                                                  testbench
=====  ======  =====  ===========  =============  ===================================================

The check names one catching run a mutant; where it names a run chosen by seed, the directed case
of the table above catches the mutant too, as the scratch faults show. Against release 1.4's
release run (main testbench alone 28 of 30 and 19 of 20 at 96, 28 of 30 and 20 of 20 at 128), the
main testbench alone caught 29 of 30 and 20 of 20 at both levels on that commit, missing mutant 14,
which the next section's case catches.

Time
----

The cases add 348 cycles to ``credits``, 367 to 368 to ``latency``, 592 to ``weights`` and 573 to
``refill``, the same at both levels; the other runs keep their cycle counts. In the sign-off
simulator's build the wall time of each affected run changed by less than the spread of seven
repetitions on a machine that other jobs kept at a load of 12 to 24 (+0.01 to +0.04 s median).
Under fault 98 alone the ``refill`` run waits twice for 6,000 cycles before it reports the stuck
header, about 0.4 s more.

Mutant 14 in the ``errors`` test
--------------------------------

Mutant 14 holds the test enable of the weight merge register's clock gate at 1, so the register
loads in every cycle. An output changes only when copy I's word of an idle function is
uncorrectable, so that the weight write merges copy G's word, and grant-loop state writes hold
the weight write off the port while copy G is read for other grants. Copy I errors come only with
the ``errors`` runs' ``+rf_flip`` rules, so the case is a last part of that test, ``merged tag``,
after ``refill reads`` and in its one-grant-at-a-time set-up, modelled on the merge testbench
(whose ``group_of`` and ``idle_function`` now sit in the shared faults file):

* the weight that the rules leave with an uncorrectable copy I word and a good copy G word is found
  (131 with the run lists' rules); a target, a rival and three completion functions are taken idle
  at weight 1 in separate stage-1 groups, with the completion credit limits at 0;
* the target's one head of cost 257 puts its last finish tag far ahead of virtual time; it is given
  weight 131 and then weight 1 again, and completions are timed to leave 26, 27 and 31 cycles after
  that write, so that two grants' state writes hold the weight write off while the third grant
  reads copy G;
* the testbench fails unless the completions leave at those cycles, checks every grant and the
  order of the drained heads against the reference tags, checks that the rival's head lies
  between virtual time plus one head and the target's head, and counts the ``eg_err_corr``
  pulses.

With the fault in a scratch copy of the RTL, the ``errors`` run failed in the four-state simulator
on seeds 12, 1 and 2 at 96 functions and 12, 22 and 1 at 128, and in a two-state build with the
sign-off command's options on seeds 12, 1 and 2 at 96 (no two-state build with the fault was made
at 128), each with one error, for example ``merged tag: grant 23 went to function 34 (tag
010263a8), expected 72 (tag 004125a8)``. The same runs pass without it, and ``make errors-sweep``
passes seeds 1 to 50 at both levels. The timing check failed with the merge testbench's leads
(6, 7 and 11 cycles) and the pulse count with a second scratch fault that drops the weight write's
report. The case adds 145 cycles to each ``errors`` run (0.4%).

The mutants check, on the testbench of commit 734da7b:

=====  ======  =====  ===========  =============  =====================================================
Level  design  bench  Mutants      Main testbench Mutant 14 caught by
                                   alone
=====  ======  =====  ===========  =============  =====================================================
128    14/14   15/15  30/30, 20/20 100%, 100%     ``errors`` seed 22 (main testbench)
96     14/14   15/15  30/30, 20/20 100%, 100%     ``errors`` seed 12 (main testbench)
=====  ======  =====  ===========  =============  =====================================================

(``signoff run signoff/alkaid_wfq128.toml --only design,bench,mutants -j 4`` and the same for
``signoff/alkaid_wfq.toml``, each with its own output folder; bench 385 and 390 s, mutants 730 and
623 s beside other runs.) The main testbench alone now catches every mutant of both draws.
