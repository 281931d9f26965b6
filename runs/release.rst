Release runs
============

Release 1.7
-----------

The release run of 1.7 rebuilt commit de370a1 from a clean clone with an empty build folder and
ran ``make release LEVEL=LEVEL THREADS=4 SIGNOFF_ARGS="-j 8"`` for ``alkaid_wfq``,
``alkaid_wfq128`` and ``alkaid_wfq_1g2`` one after the other, starting at 16:05 UTC on 28
December, beside DRC window runs of two cores each. The three levels ended after 2,051 s, 2,526 s
and 2,092 s, each with ``make`` exit 0:

.. code-block:: text

   SIGNOFF PASS alkaid_wfq: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS alkaid_wfq128: 29 passed; not applicable: lock, frozen, antenna, levels, faults
   SIGNOFF PASS alkaid_wfq_1g2: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       27 of 27 items passed            (each level)
   signoff and own checks: exit 0                    (each level)

The clone's folder had no copy of the specification's limits beside it when the first two levels
ran, so their ``lock`` check compared nothing. The limits were made reachable before the grade's
sign-off started, and its ``lock`` check passed in the run. The check was then run alone in the
same clone for the other two, ``signoff run signoff/LEVEL.toml --only lock --out
build/signoff/LEVEL-lock``, and passed 2 of 2 items at both. Every other check is that of the
whole runs above.

Every own check passed at all three levels (the same list as in release 1.4), and each level's
recorded figures lie within 2% of its run's (runs 17, 18 and 19), 27 of 27. Under the release bars
the main testbench alone caught 28 of 30 mutants (survivors 12 and 15) and 18 of 20 control
mutants at each level (102 and 104 at ``alkaid_wfq`` and the grade, 100 and 102 at
``alkaid_wfq128``), against bars of 85% and 70%, and covered 99.39% of lines and 99.14% of
branches.

The build products of the release clone equal those of runs 17, 18 and 19 byte for byte:

==============================================  ===========  ================================================================
File                                            Bytes        SHA-256
==============================================  ===========  ================================================================
``alkaid_wfq/final.gds``                        121,553,312  94ae3a0916edabac746b12dd48f82af3513a44dd53d9c123851ea3d4fb434963
``alkaid_wfq/final.spef``                       110,264,046  3989ded4e135b977db45ff87b67a2ac4d7189a64eb0bad598bd72b94aeb4df30
``alkaid_wfq/final.v``                          10,635,359   032c308019ccfa94c6161485a43bf7277ffd50cea4ae8dfa02c69a3aaccfb661
``alkaid_wfq/final.def``                        104,770,239  873f3b237eafdcf068ecb3485efa0281c87eecc3fb7e2d0a40d451e33f8af9c1
``alkaid_wfq/handoff/alkaid_wfq_pg.v``          16,935,950   5ea8c8e5eab9a776771a8fe432cf6b178e6913e1ea4110cacd6889bae3b8babc
``alkaid_wfq128/final.gds``                     152,244,384  a36b581cfc737d4f96403a5c9b187a3feb32fce10adb03654595f82258a93a2b
``alkaid_wfq128/final.spef``                    137,307,276  449f88b9e77567a4dd2d17de5bbb431dfa1cf310a02a90e5b9c1b21db340e811
``alkaid_wfq128/final.v``                       13,308,225   87af6f2fc80fec0838d7f6fe6364e1c1000d106fd014e7fdf17a96299e1eb52d
``alkaid_wfq128/final.def``                     131,200,671  28338e46fd1e56e8d96da4a607e3c8639b085c06d1a33244954476a8afb84548
``alkaid_wfq128/handoff/alkaid_wfq128_pg.v``    20,898,167   d48f7eac834e279e118b5032adecdbf9d154ce830ae6be3d1d52de9f3f7f400c
``alkaid_wfq128/handoff/alkaid_wfq128.gds``     152,244,388  c4f1503d9be788e776f6028ed71a4aa9e12232a89f93019ffd89ae2fd0aefcd5
``alkaid_wfq128/handoff/alkaid_wfq128.v``       13,308,325   7adf6fcca9dc9672feea7e0a0962cb92b73dcb2c563cd1bf2d93e9480344dea5
``alkaid_wfq128/handoff/alkaid_wfq128.spef``    137,307,376  2a5882d7a6ebbb2688c601544dfd818a3d56d2d7e1fcd4ef0a4ded5a6c85a3dc
``alkaid_wfq_1g2/final.gds``                    123,907,706  7e2f3151b7b6e31507fe41bb5527a25cc4b88ff65953753139018c56f1bf52e8
``alkaid_wfq_1g2/final.spef``                   109,440,740  c254aabf03d0a860a032a099f64f317c9e10a054e5b71bb3e857f636d058a629
``alkaid_wfq_1g2/final.v``                      11,078,226   424ddf5de2902d3197581e1ea55ab4f1eab5f6d1842bd503169acfd16307b777
``alkaid_wfq_1g2/final.def``                    106,638,780  2a2cfd97937c04f905ab23f530f956954b8cca648a05057057a5f0177c95c12d
``alkaid_wfq_1g2/handoff/alkaid_wfq_1g2_pg.v``  17,285,564   56c4d76bc373027ee3d8004945eb7ba7b79a256c695159579e4f035b627651b0
``alkaid_wfq_1g2/handoff/alkaid_wfq_1g2.gds``   123,907,710  7260a5a2029569d902bb6204999628c33e4cbaaa0c8b01e7be6f1f56809ccdff
``alkaid_wfq_1g2/handoff/alkaid_wfq_1g2.v``     11,078,328   a340ca4bc2cfee2ae01dd523efe3d70bcde8fc65eb9bc7677d4058c0aa839b96
``alkaid_wfq_1g2/handoff/alkaid_wfq_1g2.spef``  109,440,842  7723a4763c0dff74695a73a025154dad93ca9239520cf1c8ce347a8bdfcc0e19
==============================================  ===========  ================================================================

Release 1.4
-----------

The release run of 1.4 rebuilt commit bbc9328 from a clean clone with an empty build folder and
ran, side by side in that clone, ``make release LEVEL=LEVEL THREADS=4 SIGNOFF_ARGS="-j 4"`` for
``alkaid_wfq``, ``alkaid_wfq128`` and ``alkaid_wfq_1g2``, starting at 04:28 UTC on 27 December,
beside two DRC window runs at the lowest priority. ``alkaid_wfq`` ended after 6,054 s and
``alkaid_wfq128`` after 7,334 s, both with ``make`` exit 0:

.. code-block:: text

   SIGNOFF PASS alkaid_wfq: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       27 of 27 items passed
   signoff and own checks: exit 0

   SIGNOFF PASS alkaid_wfq128: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       27 of 27 items passed
   signoff and own checks: exit 0

``alkaid_wfq_1g2`` ended after 6,455 s with ``SIGNOFF FAIL`` on one item of one check, every other
check and every own check passing:

.. code-block:: text

   ERROR routing      5 of 6 items passed, 2919 s
           error rules: openroad exited with -9: [INFO DRT-0177] GCELLGRID Y 0 DO 44 STEP 3042 ;; see build/signoff/alkaid_wfq_1g2/routing/tile21-2.log
   PASS  record       27 of 27 items passed
   SIGNOFF FAIL alkaid_wfq_1g2 (not signed off): 29 passed; failed: routing; not applicable: frozen, antenna, levels, faults

Exit -9 is a kill: the kernel's log names an ``openroad.bin`` of 7.5 GB killed for want of memory
while the three sign-off runs and the two DRC runs shared the machine's 47 GB. The item's other
five parts passed (0 opens, 0 shorts), and run 13 passed all six on the same layout. The same
``make release LEVEL=alkaid_wfq_1g2`` was started again at 06:16 UTC in the same clone, on its
build, with nothing else running beside it after the other two levels had ended but a DRC window
run at the lowest priority, which was stopped at 07:10. Its sign-off ended after 4,389 s:

.. code-block:: text

   PASS  routing      6 of 6 items passed, 2451 s
   PASS  mutants      2 of 2 items passed, 4389 s
   PASS  record       27 of 27 items passed, 0 s
   SIGNOFF PASS alkaid_wfq_1g2: 30 passed; not applicable: frozen, antenna, levels, faults

The own checks of that run were still running when this record was written; those of the first
run, on the same files, had all passed.

Every own check passed for all three levels: scan shift, reset and latency simulations of the
final netlist, clock report, own drop map, final layout check, read-back, spare list, comparison
of the abstract with the level's released one (1.3's list for ``alkaid_wfq`` and
``alkaid_wfq_1g2``, 1.2's for ``alkaid_wfq128``), gate timing, leaf count, floorplan check and ECO
test, and for ``alkaid_wfq128`` and ``alkaid_wfq_1g2`` the read-back of the renamed netlist and
SPEF. Each level's recorded figures lie within 2% of its run's (runs 12, 11 and 13), 27 of 27.

Under the release bars the main testbench alone caught at ``alkaid_wfq`` 28 of 30 mutants
(survivors 9 and 14) and 19 of 20 control mutants (106), at ``alkaid_wfq128`` 28 of 30 (9 and 14)
and 20 of 20, and at ``alkaid_wfq_1g2`` 28 of 30 (9 and 14) and 19 of 20 (106), against bars of
85% and 70%. Coverage by the main testbench alone was 99.32% of lines and 99.09% of branches at
the two levels that passed.

The build products of the release clone equal those of the runs' own builds byte for byte:
``alkaid_wfq``'s release 1.3's, ``alkaid_wfq128``'s release 1.2's and ``alkaid_wfq_1g2``'s run
13's:

==============================================  ===========  ================================================================
File                                            Bytes        SHA-256
==============================================  ===========  ================================================================
``alkaid_wfq/final.gds``                        120,311,544  ec528fed3d8af13f986313b456499799d1d4ff30543291ae9c9aeb987fa53635
``alkaid_wfq/final.spef``                       108,642,745  178227f9f82f252687a9dfa7cc73ca134256fe2367f7e7442798bd732e4a407c
``alkaid_wfq/final.v``                          10,723,518   5b9b4b1035cabe103a846aeb6d752b505f3f883cdc54458924434a87734fadd4
``alkaid_wfq/final.def``                        104,330,124  18f28b8b0fd6d65cf560f4253c0516703bf1d5b6e78a04b99b523f1bf142eaba
``alkaid_wfq/handoff/alkaid_wfq_pg.v``          16,980,574   dc99cc22ae18c3b6b3b07a823453272d26c6b26cd585943c3b36d40efeb0d3f8
``alkaid_wfq128/final.gds``                     149,994,284  f88512eb5255007aa98c8b1fe1f90aac26fb32f5b3c94439da81ba1bd4810910
``alkaid_wfq128/final.spef``                    136,402,250  97117461d8830fac61996a248ec05a6dbcb1604deb379e3cf2f4aaf1ff2953f0
``alkaid_wfq128/final.v``                       13,326,376   756575631928a302d52c9343bda8ee6c9a01e3154e6686d694ee36d17612e11a
``alkaid_wfq128/final.def``                     129,997,091  65a4d13e5e122e265c8b14d7e15f45eef8a2f85436bd9bf25afb2a714d3c2163
``alkaid_wfq128/handoff/alkaid_wfq128_pg.v``    20,878,552   6bbab13e05d360539de9671eb6fb8474a992ed731653740bf4f8ff73b768acd2
``alkaid_wfq128/handoff/alkaid_wfq128.gds``     149,994,288  d5ed91e6b53ae6449c585115b204040d578e844dd0a5aee1c7cbb686d4f28675
``alkaid_wfq128/handoff/alkaid_wfq128.v``       13,326,476   c6a734b21ead8ffb1a0bbae2e8a3ee6e4f7cc63b2c600a9829fdadab3b3c0379
``alkaid_wfq128/handoff/alkaid_wfq128.spef``    136,402,350  10a96518bb9e073dde3cb0805b45e3e285f896b9400b9cfc1675ca56189f8e85
``alkaid_wfq_1g2/final.gds``                    120,319,648  bd08a1cf829c5fa63a8623c6726101dc48073897b4a6acb652327ee84eadbe23
``alkaid_wfq_1g2/final.spef``                   106,937,301  1259e5a1536fd61650fe543f910201df4a69b07e015783e3a0dde7363237d79e
``alkaid_wfq_1g2/final.v``                      10,936,804   04b6f1a095703988f6473df35e44d7532ec426e0023f723fe35b2eda0150f936
``alkaid_wfq_1g2/final.def``                    104,267,016  f6881d16e91854f04fd0d6e6e66b8554817f7fe80907a435e46eef72180e9411
``alkaid_wfq_1g2/handoff/alkaid_wfq_1g2_pg.v``  17,097,287   1ab248e514b2198ba6c0fada8ec17062eb7df2a468b9bfff6a81c9a328e759e9
``alkaid_wfq_1g2/handoff/alkaid_wfq_1g2.gds``   120,319,652  8040b3805d2e556343270bf0c53c7467bd26374c822d6564f24bcbe165c7af83
``alkaid_wfq_1g2/handoff/alkaid_wfq_1g2.v``     10,936,906   57f219e2798dfab5c2aa37f751634d86b0981f6d3e4404a6d7af6af258a78eba
``alkaid_wfq_1g2/handoff/alkaid_wfq_1g2.spef``  106,937,403  cea34aa4be49d3d8aa5f05f68a26631fa7f6f4126384993a5065f5cdc9047a99
==============================================  ===========  ================================================================

Release 1.3
-----------

The release run of 1.3 rebuilt commit 272e73c from a clean clone with an empty build folder and
ran, side by side in that clone, ``make release LEVEL=alkaid_wfq THREADS=4 SIGNOFF_ARGS="-j 5"``
and ``make release LEVEL=alkaid_wfq128 THREADS=4 SIGNOFF_ARGS="-j 5"``. Both started at 22:40 UTC
on 26 December, beside DRC window runs of run 12's layout; ``alkaid_wfq`` ended after 4,325 s and
``alkaid_wfq128`` after 5,335 s, both with ``make`` exit 0.

.. code-block:: text

   SIGNOFF PASS alkaid_wfq: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       27 of 27 items passed
   signoff and own checks: exit 0

   SIGNOFF PASS alkaid_wfq128: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       27 of 27 items passed
   signoff and own checks: exit 0

Every own check passed for both levels: scan shift, reset and latency simulations of the final
netlist, clock report, own drop map, final layout check, read-back, spare list, the comparison of
the abstract with the level's released one (1.3's list for ``alkaid_wfq``, 1.2's for
``alkaid_wfq128``), gate timing, leaf count (96 and 128), floorplan check and ECO test, and for
``alkaid_wfq128`` the read-back of its renamed netlist and SPEF. Each level's recorded figures lie
within 2% of its run's (run 12 and run 11), 27 of 27.

Under the release bars the main testbench alone caught at ``alkaid_wfq`` 28 of 30 mutants
(survivors 9 and 14) and 19 of 20 control mutants (106), and at ``alkaid_wfq128`` 28 of 30
(survivors 9 and 14) and 20 of 20, against bars of 85% and 70%. Coverage by the main testbench
alone was 99.32% of lines and 99.09% of branches at both levels.

The build products of the release clone equal those of the runs' own builds byte for byte, and
those of ``alkaid_wfq128`` equal release 1.2's, as its record below lists them:

================================================  ===========  ================================================================
File                                              Bytes        SHA-256
================================================  ===========  ================================================================
``alkaid_wfq/final.gds``                          120,311,544  ec528fed3d8af13f986313b456499799d1d4ff30543291ae9c9aeb987fa53635
``alkaid_wfq/final.spef``                         108,642,745  178227f9f82f252687a9dfa7cc73ca134256fe2367f7e7442798bd732e4a407c
``alkaid_wfq/final.v``                            10,723,518   5b9b4b1035cabe103a846aeb6d752b505f3f883cdc54458924434a87734fadd4
``alkaid_wfq/final.def``                          104,330,124  18f28b8b0fd6d65cf560f4253c0516703bf1d5b6e78a04b99b523f1bf142eaba
``alkaid_wfq/handoff/alkaid_wfq_pg.v``            16,980,574   dc99cc22ae18c3b6b3b07a823453272d26c6b26cd585943c3b36d40efeb0d3f8
``alkaid_wfq128/final.gds``                       149,994,284  f88512eb5255007aa98c8b1fe1f90aac26fb32f5b3c94439da81ba1bd4810910
``alkaid_wfq128/final.spef``                      136,402,250  97117461d8830fac61996a248ec05a6dbcb1604deb379e3cf2f4aaf1ff2953f0
``alkaid_wfq128/final.v``                         13,326,376   756575631928a302d52c9343bda8ee6c9a01e3154e6686d694ee36d17612e11a
``alkaid_wfq128/final.def``                       129,997,091  65a4d13e5e122e265c8b14d7e15f45eef8a2f85436bd9bf25afb2a714d3c2163
``alkaid_wfq128/handoff/alkaid_wfq128_pg.v``      20,878,552   6bbab13e05d360539de9671eb6fb8474a992ed731653740bf4f8ff73b768acd2
``alkaid_wfq128/handoff/alkaid_wfq128.gds``       149,994,288  d5ed91e6b53ae6449c585115b204040d578e844dd0a5aee1c7cbb686d4f28675
``alkaid_wfq128/handoff/alkaid_wfq128.v``         13,326,476   c6a734b21ead8ffb1a0bbae2e8a3ee6e4f7cc63b2c600a9829fdadab3b3c0379
``alkaid_wfq128/handoff/alkaid_wfq128.spef``      136,402,350  10a96518bb9e073dde3cb0805b45e3e285f896b9400b9cfc1675ca56189f8e85
================================================  ===========  ================================================================

The last two are new in 1.3: the derivative's logic netlist and SPEF renamed to ``alkaid_wfq128``,
which differ from ``final.v`` and ``final.spef`` only in their first line and the name.

Release 1.3's abstract differs from release 1.0's in its size (273.24 x 136.62 um against 282.96 x
141.48 um) and in every pin but ``in_free_valid``: 570 shapes of 1.0 are gone and 565 new ones
stand in their place, 1,136 differences in all, which ``runs/lef_diff_1.0_1.3.txt`` lists as
``scripts/lef_pins.py compare`` wrote them. From 1.3 on the comparison is held to 1.3's list.

Releases 1.0, 1.1 and 1.2 stay buildable from their commits (8150a8f, cb82f8c and fd3bf1e),
each rebuilt byte for byte by ``make signoff`` in a checkout of it, as their records below show;
they were not run again against the limits as they stand after 1.3's outline.

Release 1.2
-----------

The release run of 1.2 rebuilt commit fd3bf1e from a clean clone with an empty build folder
and ran, side by side in that clone, ``make release LEVEL=alkaid_wfq THREADS=4
SIGNOFF_ARGS="-j 5"`` and ``make release LEVEL=alkaid_wfq128 THREADS=4 SIGNOFF_ARGS="-j 5"``,
each ``make signoff`` of its level with the sign-off command's ``--release`` bars, under which
nothing may be open and mutants and coverage count the project's own testbench alone. Both started
at 17:44 UTC on 26 December, beside a landing-check run of the same commit; ``alkaid_wfq`` ended
after 4,875 s and ``alkaid_wfq128`` after 5,496 s, both with ``make`` exit 0.

.. code-block:: text

   SIGNOFF PASS alkaid_wfq: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       27 of 27 items passed
   signoff and own checks: exit 0

   SIGNOFF PASS alkaid_wfq128: 30 passed; not applicable: frozen, antenna, levels, faults
   PASS  record       27 of 27 items passed
   signoff and own checks: exit 0

Every own check passed for both levels: scan shift, reset and latency simulations of the final
netlist, clock report, own drop map, final layout check, read-back, spare list, gate timing, leaf
count (96 and 128), floorplan check and ECO test, and for ``alkaid_wfq`` the comparison with release
1.0's abstract. Each level's recorded figures lie within 2% of its run's (run 10 and run 11), 27 of 27.

Under the release bars, the main testbench alone caught at ``alkaid_wfq`` 27 of 30 mutants
(survivors 7, 9 and 14) and 18 of 20 control mutants (96 and 98), and at ``alkaid_wfq128`` 26 of
30 (survivors 2, 5, 9 and 14) and 18 of 20 (95 and 98), against bars of 85% and 70%. Coverage
by the main testbench alone was 99.3% of lines and 99.1% of branches at both levels.

The build products of the release clone equal those of the runs' own builds byte for byte:

============================================  ===========  ================================================================
File                                          Bytes        SHA-256
============================================  ===========  ================================================================
``alkaid_wfq/final.gds``                      125,689,122  844eaa651564573258244eadc530132ed83515eea4224687c89b97301d535817
``alkaid_wfq/final.spef``                     113,394,010  c72942d73de6804f8ceb9a9dc327783da7377a098ef0e21856326c501c65e925
``alkaid_wfq/final.v``                        11,216,774   64a1ec5d50678ec3c6a749df56c626fbdd516c0f5f697c846f51dc23f596b84e
``alkaid_wfq/handoff/alkaid_wfq_pg.v``        18,075,183   251a5e27958ec64c263b3afe7e4e3f90a82ca0a60c7f2e4e5c0e23ddb63fcb01
``alkaid_wfq128/final.gds``                   149,994,284  f88512eb5255007aa98c8b1fe1f90aac26fb32f5b3c94439da81ba1bd4810910
``alkaid_wfq128/final.spef``                  136,402,250  97117461d8830fac61996a248ec05a6dbcb1604deb379e3cf2f4aaf1ff2953f0
``alkaid_wfq128/final.v``                     13,326,376   756575631928a302d52c9343bda8ee6c9a01e3154e6686d694ee36d17612e11a
``alkaid_wfq128/handoff/alkaid_wfq128_pg.v``  20,878,552   6bbab13e05d360539de9671eb6fb8474a992ed731653740bf4f8ff73b768acd2
``alkaid_wfq128/handoff/alkaid_wfq128.gds``   149,994,288  d5ed91e6b53ae6449c585115b204040d578e844dd0a5aee1c7cbb686d4f28675
============================================  ===========  ================================================================

``alkaid_wfq``'s four files are release 1.1's, as its release record below lists them. The
landing checks (``.ci/run``) passed on a clean clone of fd3bf1e with an empty home folder in 4,360
s, while both release runs shared the machine.

Release 1.1
-----------

The release run rebuilt commit cb82f8c from a clean clone with an empty build folder and ran
``make release SIGNOFF_ARGS="-j 5"``, which is ``make signoff`` with the sign-off command's
``--release`` bars, under which nothing may be open and mutants and coverage count the project's
own testbench alone. It started at 12:38:37 UTC on 26 December and ended after 4,840 s with
``make`` exit 0. The layout stages took 382 s of it, from synthesis to the last view.

::

    SIGNOFF PASS alkaid_wfq: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check after it passed: ``scan-sim`` (8 chains, 15,771 of 15,771 flip-flops, 2,048 bits
each, 0 errors), ``reset-sim``, ``latency-final`` (19 and 13 cycles), ``clock-report`` (19.2 ps at
the registers, 14.9 ps at the macro pins, all 12 traced through their gates), ``ir-map`` (1.41% and
1.54% at 60.5 mW), ``check-final``, ``readback`` (within 2.4 ps), ``spare-list``, ``lef-compare``
(release 1.0's size and all 379 pins with 598 shapes), ``gate-timing`` (102.7 ps setup, 80.8 ps
hold), ``check-floorplan`` and ``eco-test`` (-14.4 ps repaired to +36.2 ps).

The ``record`` check passed 27 of 27 items against run 10's ``runs/signoff.csv``, and ``rebuilt``
found the eight committed views equal to the ones just built. The build products are the same
bytes as run 10's build:

============================  ============  ==================================================================
File                          Bytes         SHA-256
============================  ============  ==================================================================
``final.gds``                 125,689,122   844eaa651564573258244eadc530132ed83515eea4224687c89b97301d535817
``final.spef``                113,394,010   c72942d73de6804f8ceb9a9dc327783da7377a098ef0e21856326c501c65e925
``final.v``                   11,216,774    64a1ec5d50678ec3c6a749df56c626fbdd516c0f5f697c846f51dc23f596b84e
``handoff/alkaid_wfq_pg.v``   18,075,183    251a5e27958ec64c263b3afe7e4e3f90a82ca0a60c7f2e4e5c0e23ddb63fcb01
============================  ============  ==================================================================

The netlist with supply pins is now a build product, under ``build/alkaid_wfq/handoff/``, and the
others are under ``build/alkaid_wfq/``.

Under the release bars the main testbench alone caught 27 of 30 and 18 of 20 mutants and covered
99.32% of lines and 99.09% of branches. Its survivors were 7 and 96 (the queue state of functions
99 and 100, which no input reaches), 9 and 98 (the start-tag bit of the intake tag path and
function 68's count decrement condition, which the fault testbench catches) and 14 (the weight
merge register's gate held open, which the merge testbench of commit 9b5eabb catches). The README
gives both counts.

The README was compared with the run line by line. Every figure in its status table that comes
from a sign-off check or an own check is the release run's figure as well, and none needed a
correction. The CI script passed on clean clones of commit cb82f8c in 1,314 s and of 9b5eabb,
which adds the merge testbench, in 1,164 s.

Release 1.0
-----------

The release run rebuilt commit 8150a8f from a clean clone with an empty build folder and ran
``make release SIGNOFF_ARGS="-j 5"``, which is ``make signoff`` with the sign-off command's
``--release`` bars, under which nothing may be open and mutants and coverage count the project's
own testbench alone. It started at 05:38:23 UTC on 26 December and ended after 4,876 s with
``make`` exit 0. The layout stages took 423 s of it, from synthesis to the last view.

::

    SIGNOFF PASS alkaid_wfq: 30 passed; not applicable: frozen, antenna, levels, faults

Every own check after it passed: ``scan-sim`` (8 chains, 15,771 of 15,771 flip-flops, 2,048 bits
each, 0 errors), ``reset-sim``, ``latency-final`` (19 and 13 cycles), ``clock-report`` (35.4 ps),
``ir-map`` (2.31% and 2.19% at 98.4 mW), ``check-final``, ``readback`` (within 2.6 ps),
``spare-list``, ``check-floorplan`` and ``eco-test`` (-14.4 ps repaired to +5.6 ps).

Against run 9
~~~~~~~~~~~~~

The ``record`` check passed 27 of 27 items: every figure of ``runs/signoff.csv`` came out equal to
run 9's, not merely within 2%. The ``rebuilt`` check found the nine committed views equal to the
ones just built. The build products are the same bytes as run 9's build:

=================  ============  ==================================================================
File               Bytes         SHA-256
=================  ============  ==================================================================
``final.gds``      136,373,316   f66e4035165cc434917a708f03043e6be130f35a8ab11c0f25b7e7c2a51d29ec
``final.spef``     122,887,771   700bb106acae20d0d9893070b8c52de51d368803cc3ec2bc301d7e0a2131b984
``final.v``        12,464,190    ee0eca22bf9b73da9cb4fcaf6725de7136eba6f74ee35a070a279ac304d35d0e
=================  ============  ==================================================================

The GDS is streamed without the library's dates, so the rebuild gave the same file. Run 8's GDS,
streamed with them, differed from its rebuild in 1,688 bytes.

Two figures differ from run 9 because the release bars count the main testbench alone: mutants
29 of 30 (the survivor is the start-tag bit of the intake tag path, which the fault testbench
catches) and 20 of 20, and coverage 99.33% of lines and 99.12% of branches. The README gives both
counts.

The README was compared with the run line by line. Every figure in its status table that comes
from a sign-off check or an own check is the release run's figure as well, and none needed a
correction.

Other checks of the release
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make functional-eco-test`` ran on its own on run 9's layout, which the release run rebuilt byte
for byte, and passed: the ECO refused its own source folder, a misspelt net and one inverter more
than there are spares, used one spare inverter with 3 nets routed again, and changed only M2 to
M7 and V1 to V6. The changed netlist was equal to the patched RTL and differed from the unpatched
one (exit 1), the ``frozen`` check passed on it and failed on the variant with a moved and an
added cell. DRC windows are counted in ``drc_windows.rst``. The CI script passed on a clean clone
of commit cae0bc2, which differs from the release only in documents, in 1,205 s.
