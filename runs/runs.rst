Runs
====

One row for each run that decided something. Timing is at SS (0.63 V, 100 C) with 5% derates and
30 ps setup uncertainty; before the clock tree the clocks are ideal. Area is the standard-cell
area without the 6,554 um2 of macros.

=====  ==========  ===========  =========  =========  ========  =========  =====  ==========  ============================
Run    Commit      Stage        WNS (ps)   TNS (ps)   Hold      Overflow   DRC    Area (um2)  Record
=====  ==========  ===========  =========  =========  ========  =========  =====  ==========  ============================
1      (92109ff)   synthesis    -472       -20,803    n/a       n/a        n/a    13,136      ``first_synthesis.rst``
2      f8c7418     placement    0 (+47.9)  0          not run   n/a        n/a    15,071      ``first_synthesis.rst``
3      f8c7418     placement    0          0          not run   n/a        n/a    13,460      ``first_synthesis.rst``
4      3a4f7e0     sign-off     +61.9      0          +1.1 FF   0          0      13,687      ``first_signoff.rst``
5      09a2f0c     route        +44.8      0          +1.3 FF   0          n/a    n/a         ``first_signoff.rst``
6      a46f5b2     sign-off     +57.5      0          +5.0 FF   0          0      14,365      ``rtl_freeze.rst``
7      a154603     sign-off     +57.5      0          +5.0 FF   0          0      14,365      ``rtl_freeze.rst``
8      52c4adf     sign-off     +57.5      0          +5.0 FF   0          0      14,365      ``rtl_freeze.rst``
9      e8dc01f     sign-off     +56.2      0          +5.5 FF   0          0      13,740      ``closure.rst``
10a    a0e11cd     sign-off     stopped    n/a        n/a       0          n/a    n/a         ``closure_1.1.rst``
10b    dc35220     sign-off     +49.0      0          +6.6 FF   0          0      n/a         ``closure_1.1.rst``
10     9e314f8     sign-off     +67.1      0          +8.4 FF   0          0      12,950      ``closure_1.1.rst``
11a    8d1f7a7     sign-off     +50.1      0          +6.3 FF   0          0      15,264      ``closure_1.2.rst``
11     772b97a     sign-off     +50.1      0          +6.3 FF   0          0      15,264      ``closure_1.2.rst``
12     ad36f26     sign-off     +60.8      0          +6.2 FF   1 track    0      12,396      ``closure_1.3.rst``
13a    d03d610     trial        +47.1      0          +1.9 FF   0          n/a    12,769      ``trial_1g2.rst``
13     f898aef     sign-off     +44.9      0          +4.5 FF   0          0      12,623      ``closure_1.4.rst``
14     c359596     sign-off     +55.4      0          +6.8 FF   0          0      12,368      ``closure_1.6.rst``
15     c359596     sign-off     +60.0      0          +6.6 FF   0          0      15,205      ``closure_1.6.rst``
16a    d5f909d     trial        -107.7     -30,242    +6.2 FF   0          n/a    n/a         ``closure_1.6.rst``
16b    3f637c0     trial        -16.5      -735       +8.4 FF   0          n/a    n/a         ``closure_1.6.rst``
16c    ce359a0     trial        -31.5      -5,205     +7.3 FF   0          n/a    n/a         ``closure_1.6.rst``
16d    500dcfc     trial        -32.5      -4,016     +6.8 FF   0          n/a    n/a         ``closure_1.6.rst``
16     c359596     sign-off     +18.1      0          +7.4 FF   0          0      12,603      ``closure_1.6.rst``
17     81c6b85     sign-off     +60.5      0          +3.7 FF   0          0      12,324      ``closure_1.7.rst``
18     81c6b85     sign-off     +50.8      0          +7.9 FF   0          0      15,264      ``closure_1.7.rst``
19     81c6b85     sign-off     +7.5       0          +6.6 FF   0          0      12,683      ``closure_1.7.rst``
=====  ==========  ===========  =========  =========  ========  =========  =====  ==========  ============================

Runs 1 and 2 are at ``NUM_FUNCS`` = 128, runs 3 to 8 at 96 (the value chosen from them). Run 4 is
the first whole sign-off run (RTL of commit 763cb54, back end of commit 3a4f7e0); run 5 adds port
buffers and was judged by the sign-off command's electrical, slack and clocks checks alone. Run 1 used the
function-state unit as it stood just before commit 92109ff, and its area is synthesis's total of
19,690 um2 less the macros. Run 3's area is the placed design area of 20,014 um2 less the macros.
Run 6 is the frozen RTL of commit 763cb54 on the fixed outline with the register-file grid, judged
by the sign-off command's logic, layout, deck and timing checks. Run 7 is the whole sign-off run
of the same layout with the testbench of commit a154603, through ``make signoff``, which wrote
``runs/signoff.csv``.
Run 8 is the whole run of the same layout on commit 52c4adf, with no pending row, and gave
``SIGNOFF PASS``.
Run 9 is the whole run, with ``--record``, of the layout with fixed pins, spare cells and hold
repaired after routing, on commit e8dc01f, and gave ``SIGNOFF PASS``. Its own checks passed except
the scan simulation, whose netlist script counted the spare flip-flops as chain members; with
that fixed (commit 8150a8f) the simulation passed on the same netlist. ``hold_correlation.rst``
compares our hold figures with sign-off's, and ``drc_windows.rst`` records the DRC windows drawn.
Runs 10a, 10b and 10 are release 1.1, with the macro clocks and the rarely loaded register groups
gated, on release 1.0's outline and pins. Run 10a stopped when the sign-off command's RTL reader
took the gated register arrays for memories, and run 10b failed the mutants check (the clock
testbench could not be built on the flattened netlist) and one random start of the final
netlist's gate simulation. Run 10b's slacks are the final stage's own report, as its
sign-off timing was not read. Run 10 is the whole run, with ``--record``, on commit 9e314f8, and
gave ``SIGNOFF PASS`` at 43.84 mW. ``power.rst`` breaks the power of runs 9 and 10 down.
Runs 11a and 11 are the derivative ``alkaid_wfq128`` (128 functions) on its own outline, for
release 1.2; every other run is ``alkaid_wfq``. Run 11a ran every check of the sign-off command
that needs no bench on the first layout of the derivative's frozen outline. Run 11 is the whole
run, with ``--record``, of the same layout on commit 772b97a, and gave ``SIGNOFF PASS`` at 45.06
mW with every own check passing. ``power_128.rst`` breaks its power down against release 1.1's.
Run 12 is release 1.3 of ``alkaid_wfq``: the RTL with the state of functions 96 to 127 removed
(frozen at commit 4fa59a5) on its new outline at 49.9% starting utilization. It is the whole run,
with ``--record``, on commit ad36f26, and gave ``SIGNOFF PASS`` at 43.45 mW; its overflow is the
last global route's, which detailed routing cleared. ``area_recovery_1.3.rst`` gives the count by
unit behind the change and ``power_1.3.rst`` breaks its power down against release 1.1's.
Runs 13a and 13 are the speed grade ``alkaid_wfq_1g2`` of release 1.4, release 1.3's netlist on its
outline at 833 ps, and their WNS is at 833 ps. Run 13a is the first trial, judged at global
routing by ``make group-slack``, whose WNS is functional mode's and whose hold is before the ECO
stage. Run 13 is the whole run, with ``--record``, of the same layout on commit f898aef, and gave
``SIGNOFF PASS`` at 52.38 mW.
``errors_sweep_1.5.rst`` records the fix of the main testbench's ``errors`` reference, the test's
directed case and its seed sweep at both function counts.
Release 1.5 makes no layout run: ``directed_mutants_1.5.rst`` records the main testbench's
directed mutant cases and their checks, ``drc_windows.rst`` and ``drc/`` the DRC seeds run on the
released layouts, and ``hold_correlation.rst`` the cause of the hold gap at the SRAM inputs.
Runs 14, 15 and 16 are release 1.6, the repaired RTL frozen at commit c359596 on each level's
outline and pins: the whole runs, with ``--record``, of ``alkaid_wfq`` (14), ``alkaid_wfq128`` (15)
and ``alkaid_wfq_1g2`` (16, at 833 ps). Runs 16a to 16d are the grade's layouts of the RTL commits
before the freeze, judged by the final stage's own report at 833 ps; their hold is that report's
at the fast corner, and their area was not kept.
Runs 17, 18 and 19 are release 1.7, the RTL repaired again and frozen at commit 395b1a6 on the
same outlines and pins: the whole runs, with ``--record``, on commit 81c6b85 (which adds the
tests), of ``alkaid_wfq`` (17), ``alkaid_wfq128`` (18) and ``alkaid_wfq_1g2`` (19, at 833 ps),
one at a time. Run 17's hold is an input register's (``cr_cpld[2]``).
