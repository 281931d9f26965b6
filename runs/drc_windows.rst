DRC windows
===========

The sign-off command's ``drc`` check runs the kit's deck on about a fifth of the die's windows
(87 of 435 on release 1.0's die), drawn anew for each ``--seed``. We therefore run
further seeds on the same layout, each with its own ``--out``, and count the union of the windows
drawn. ``scripts/drc_windows.py`` places each window layout of a run's drc folder in its window.
Given the layout's DEF (``--def``), it also measures the routed wiring inside every window, so
that we can say how much wiring the windows not drawn hold.

Release 1.7: new layouts
------------------------

Release 1.7 gives every level a new layout again. Runs 17, 18 and 19 drew 79, 90 and 79 windows,
all clean. Further seeds followed on each layout (``--only drc --seed N -j 2``, each with its own
``--out``, three to six at a time, 27 to 30 minutes of the check each when no sign-off ran beside
them), all clean:

==================  ===========================================================================
Layout              Seeds
==================  ===========================================================================
``alkaid_wfq``      1 to 5, 7, 9, 10, 12 to 17, 21, 23, 28, 32, 35
``alkaid_wfq128``   1 to 6, 8 to 13, 15, 21, 22, 25, 26
``alkaid_wfq_1g2``  1 to 6, 9, 10, 12 to 17, 21, 23, 28, 32, 35
==================  ===========================================================================

A seed draws nearly the same windows on a layout of the same die (seed 2 on runs 14 and 17 shared
70 of 79), so the seeds were taken in the order of the routed wiring that they would add, judged
by the windows that they had drawn on the earlier layouts of the same die. Seeds not run before
(7, 14, 16 to 20, 22, 24, 26 to 36 on ``alkaid_wfq``'s layout and 7, 13 to 26 on
``alkaid_wfq128``'s) were judged by cutting their windows and stopping the run, as under Release
1.5 below. ``alkaid_wfq``'s cuts served the grade too, since the two layouts share the die and
nearly all their wiring. The lists are under ``runs/drc/LEVEL-1.7/``; counted with each run's
final DEF:

==================  =========  =====================  ===================================
Layout              Runs       Windows drawn          Routed wiring in windows not drawn
==================  =========  =====================  ===================================
``alkaid_wfq``      20         282 of 392             6.9%
``alkaid_wfq128``   18         326 of 450             6.6%
``alkaid_wfq_1g2``  20         283 of 392             6.9%
==================  =========  =====================  ===================================

Each of the last three seeds on a layout drew at most two windows that no other run drew. Most
windows not drawn lie in the east field, over the header banks and copy G of the function state,
where the macros leave little routed wiring and the draw, which follows the wiring, seldom goes.
The 2% target is still missed at every layout.

Release 1.6: new layouts
------------------------

Release 1.6 gives every level a new layout, so the windows drawn on the earlier layouts no longer
count. Runs 14, 15 and 16 each drew their own windows, all clean, and left 68.5%, 70.6% and 69.0%
of the routed wiring undrawn. Further seeds ran on each layout with ``--only drc --seed N -j 2`` and
their own ``--out``, six at a time at most, each in 27 to 33 minutes: seeds 2 to 6 and 10 on
``alkaid_wfq`` and on the grade, and 5, 8, 9 and 10 on ``alkaid_wfq128``, chosen among those that
had added most on the earlier layouts of the same die. Every drawn window was clean. The lists are
under ``runs/drc/LEVEL-1.6/``; counted with each run's final DEF:

==================  =========  =====================  ===================================
Layout              Runs       Windows drawn          Routed wiring in windows not drawn
==================  =========  =====================  ===================================
``alkaid_wfq``      7          227 of 392             16.1%
``alkaid_wfq128``   5          246 of 450             23.2%
``alkaid_wfq_1g2``  7          229 of 392             15.7%
==================  =========  =====================  ===================================

The last seeds added 6 to 18 windows each, so the 2% target needs many more seeds on each layout.

Release 1.5: seeds towards 2% (in progress)
-------------------------------------------

Release 1.5 runs further seeds on each released layout until the windows that no run has drawn
hold at most 2% of its routed wiring. The layouts are those of the release runs: ``alkaid_wfq``
1.3 (``final.def`` 18f28b8b...), ``alkaid_wfq128`` 1.2 (65a4d13e...) and ``alkaid_wfq_1g2`` 1.4
(f6881d16...). Each seed runs with ``--only drc --seed N -j 2`` and its own ``--out``.

Records. Before a run's cut windows are removed, ``scripts/drc_windows.py FOLDER --list`` saves
its window list with the drc verdict, the markers, the layout's sums and the cores under
``runs/drc/LAYOUT/``, one file a run; the runs of 1.1 to 1.4 on these layouts were saved the same
way from their folders. The unions are counted from these lists. Counted from the lists, the
unions of the runs that still had their cuts equal those counted from the cuts (237 windows of
1.3, 244 of the derivative, 134 of the grade, the records below). The cut windows of drc13-s13
were removed before its list was saved; the seed was cut again on the same layout, and its list
was made from that second cut (a second cut of seed 12 gave seed 12's run list window for window).

Choice of seeds. The command cuts a seed's windows within about four minutes of its start, before
its deck runs. A candidate seed is started, stopped once its windows are cut, and ranked with
``--candidate`` by the routed wiring of the windows it would add to the union (best first, each
after those above it). No copy of the command's draw is made. The grade has 1.3's die, windows and
nearly its wiring, so its first seeds were those that had added to 1.3's union (2 to 6 and 10),
and the candidates cut on 1.3's layout rank the grade's next seeds as well.

Cost. Each seed run's wall time and the peak memory and disk of its process tree were measured
(a sampler every 10 s; GB are 2^30 bytes): 41 to 51 minutes on 2 cores for 1.3 and the grade, 50 to 60 for the derivative, at 2.7 to 3.4 GB of memory and 0.82 to 1.00 GB of disk, with other runs beside it. A cut-only
candidate takes about 2.8 GB for four minutes. Early on, fourteen candidate cuts started at once
beside three runs took 43 of the machine's 47 GB; six of them were stopped, and from then on at
most two cuts ran at once and runs were started only while the sum of the peaks stayed under 80%
of the memory and the disk had room. Cut windows and layout copies were removed once a run's list
was saved. The peak memory and disk of a whole sign-off run are to be measured at the release run.

alkaid_wfq 1.3
~~~~~~~~~~~~~~

Before release 1.5 the union held 237 windows, 12.8% of the wiring undrawn.
The seeds below ran in release 1.5, each passing with no marker judged:

=============  =======  ===  =====  =========================  ===============================
Run            Windows  New  Union  Stock markers, not judged  Wall time, peak memory and disk
=============  =======  ===  =====  =========================  ===============================
``--seed 12``  79       8    245    66,370                     41 min, 2.9 GB, 0.83 GB
``--seed 13``  79       5    250    64,150                     51 min, 2.8 GB, 0.85 GB
``--seed 9``   79       5    255    63,107                     45 min, 2.8 GB, 0.83 GB
``--seed 15``  79       4    259    62,723                     51 min, 2.9 GB, 0.83 GB
``--seed 21``  79       7    266    62,289                     48 min, 2.8 GB, 0.82 GB
``--seed 23``  79       2    268    65,564                     50 min, 2.8 GB, 0.85 GB
=============  =======  ===  =====  =========================  ===============================

The union covers 268 of the 392 windows (68.4%), every one clean. The 124 windows not drawn
hold 48,524.2 um, 7.6% of the layout's 641,910.9 um of routed wiring
(``drc_windows_1.3.txt``, whose first line gives the command that counted it), against
the target of 2%.

alkaid_wfq128 1.2
~~~~~~~~~~~~~~~~~

Before release 1.5 the union held 244 windows, 22.6% of the wiring undrawn.
The seeds below ran in release 1.5, each passing with no marker judged:

=============  =======  ===  =====  =========================  ===============================
Run            Windows  New  Union  Stock markers, not judged  Wall time, peak memory and disk
=============  =======  ===  =====  =========================  ===============================
``--seed 5``   90       19   263    74,271                     50 min, 3.2 GB, 1.00 GB
``--seed 8``   90       13   276    72,655                     52 min, 3.2 GB, 1.00 GB
``--seed 10``  90       11   287    71,545                     58 min, 3.2 GB, 0.99 GB
``--seed 9``   90       9    296    73,699                     54 min, 3.2 GB, 0.99 GB
``--seed 6``   90       4    300    74,452                     60 min, 3.2 GB, 1.00 GB
``--seed 11``  90       5    305    73,279                     58 min, 3.2 GB, 1.00 GB
``--seed 12``  90       7    312    73,948                     57 min, 3.4 GB, 0.99 GB
=============  =======  ===  =====  =========================  ===============================

The union covers 312 of the 450 windows (69.3%), every one clean. The 138 windows not drawn
hold 76,859.0 um, 9.6% of the layout's 803,700.1 um of routed wiring
(``drc_windows_128.txt``, whose first line gives the command that counted it), against
the target of 2%.

alkaid_wfq_1g2 1.4
~~~~~~~~~~~~~~~~~~

Before release 1.5 the union held 134 windows, 48.5% of the wiring undrawn.
The seeds below ran in release 1.5, each passing with no marker judged:

=============  =======  ===  =====  =========================  ===============================
Run            Windows  New  Union  Stock markers, not judged  Wall time, peak memory and disk
=============  =======  ===  =====  =========================  ===============================
``--seed 2``   79       33   167    62,353                     45 min, 2.8 GB, 0.84 GB
``--seed 3``   79       26   193    62,841                     45 min, 2.7 GB, 0.85 GB
``--seed 4``   79       18   211    63,312                     45 min, 2.7 GB, 0.83 GB
``--seed 5``   79       10   221    64,417                     45 min, 2.7 GB, 0.87 GB
``--seed 6``   79       8    229    63,157                     44 min, 2.7 GB, 0.85 GB
``--seed 10``  79       10   239    62,078                     50 min, 2.7 GB, 0.83 GB
``--seed 12``  79       7    246    65,218                     45 min, 2.7 GB, 0.83 GB
``--seed 13``  79       5    251    63,739                     49 min, 2.8 GB, 0.85 GB
``--seed 9``   79       6    257    62,635                     51 min, 2.7 GB, 0.83 GB
``--seed 15``  79       4    261    62,027                     49 min, 2.7 GB, 0.82 GB
``--seed 21``  79       7    268    62,079                     49 min, 2.7 GB, 0.82 GB
=============  =======  ===  =====  =========================  ===============================

The union covers 268 of the 392 windows (68.4%), every one clean. The 124 windows not drawn
hold 47,928.5 um, 7.5% of the layout's 637,430.8 um of routed wiring
(``drc_windows_1g2.txt``, whose first line gives the command that counted it), against
the target of 2%.

What remains
~~~~~~~~~~~~

The target of at most 2% is missed at every layout. The draw weights windows by their wiring, so
the windows left are the lightly wired ones, and each new seed adds fewer: the last seeds added 2 to 8 windows, 0.2 to 1.5
points of the wiring, even as the best of up to ten cut candidates. Among the candidates already
ranked, seed 7 would add about 2,400 um to 1.3's union and 2,800 um to the grade's, and seed 25
about 1,300 um to 1.3's; the derivative needs new candidates. At the present rate each layout
needs about ten more runs, each chosen among about ten cut candidates, some 20 core-hours a
layout. The work goes on in the next sessions, between release runs, which take the machine
without seeds beside them.

alkaid_wfq_1g2, release 1.4
---------------------------

The speed grade has 1.3's die and windows. Both runs below read run 13's layout (``final.def``
with SHA-256 f6881d16..., which the release run rebuilt byte for byte): run 13 itself with the
default seed, and ``--seed 1`` at the lowest priority during the release run. Both passed with no
marker judged.

=========================  ========  =====  ==========  ====================================
Run                        Windows   New    Union       Markers in stock rules, not judged
=========================  ========  =====  ==========  ====================================
Run 13 (default)           79        79     79          61,251 in 14 rules
``--seed 1``               79        55     134         62,927 in 14 rules
=========================  ========  =====  ==========  ====================================

The union covers 134 of the 392 windows (34.2%). The 258 windows not drawn hold 308,852.2 um, 48.5%
of the layout's 637,430.8 um of routed wiring (``drc_windows_1g2.txt``), and were not checked.
The target of at most 2% is far from met: the seed ran 103 minutes on 2 cores at that priority,
and the machine was needed for the sign-off and release runs.

alkaid_wfq, release 1.3
-----------------------

Release 1.3's die is cut into 392 windows (28 columns and 14 rows of 9.759 um), of which each
draw takes 79. Every run below read run 12's layout (``final.def`` with SHA-256 18f28b8b...): the
first four seeds a scratch build of the same commits whose ``final.def`` and ``final.gds`` run 12
rebuilt byte for byte, seeds 5, 6 and 10 run 12's own build, and run 12 itself with the default
seed, which the release runs of 1.3 and 1.4 repeat on the same layout. Seed 10 was chosen from
seeds 7 to 10, whose draws were cut and compared without running the deck, as the one that added
the most wiring. Every run passed with no marker judged.

=========================  ========  =====  ==========  ====================================
Run                        Windows   New    Union       Markers in stock rules, not judged
=========================  ========  =====  ==========  ====================================
``--seed 1``               79        79     79          63,676 in 13 rules
``--seed 2``               79        50     129         62,662 in 13 rules
``--seed 3``               79        40     169         63,497 in 13 rules
``--seed 4``               79        24     193         63,697 in 14 rules
Run 12 (default)           79        17     210         61,651 in 13 rules
``--seed 5``               79        10     220         64,917 in 13 rules
``--seed 6``               79        8      228         63,620 in 14 rules
``--seed 10``              79        9      237         62,463 in 13 rules
=========================  ========  =====  ==========  ====================================

The union covers 237 of the 392 windows (60.5%), with no marker in any of them. The 155 windows
not drawn hold 12.8% of the die's routed wiring (``drc_windows_1.3.txt``, whose first line gives
the command that wrote it), against the target of 2%.

=========================  ==============  ==============================
Wiring                     Die (um)        Windows not drawn (um)
=========================  ==============  ==============================
All routed nets            641,910.9       81,998.9 (12.8%)
Clock nets                 30,802.2        2,215.0 (7.2%)
Nets other than clocks     611,108.7       79,784.5 (13.1%)
=========================  ==============  ==============================

A window not drawn holds 529 um of wire on average, against 2,362 um for a window drawn. As on
the earlier outlines, most of the windows not drawn lie over the banks (columns 15 to 27, rows 5
to 13), in front of copy I on the west edge and along the south and north edges. The densest of
them holds 4,011 um, against 4,117 um in the densest window drawn. The draw weights windows by
their wiring, so the new windows fell to 8 to 10 a draw: at that rate the 2% would take some 20
more draws of about 50 minutes on 2 cores each. Seeds 1 to 6 took 45 to 53 minutes on 2 cores and
seed 10 101 minutes at the lowest priority. The windows not drawn were not checked.

alkaid_wfq128, release 1.2
--------------------------

The derivative's die is cut into 450 windows (30 columns and 15 rows of 9.720 um), of which each
draw takes 90. Every run below read the layout of run 11 (``final.def`` with SHA-256
65a4d13e...): the four seeds read a copy of run 11a's build, whose ``final.def`` and
``final.gds`` run 11 rebuilt byte for byte. Every run passed with no marker judged.

=========================  ========  =====  ==========  ====================================
Run                        Windows   New    Union       Markers in stock rules, not judged
=========================  ========  =====  ==========  ====================================
``--seed 1``               90        90     90          73,628 in 13 rules
``--seed 2``               90        58     148         72,522 in 14 rules
``--seed 3``               90        47     195         73,470 in 14 rules
``--seed 4``               90        27     222         72,241 in 14 rules
Run 11 (default)           90        22     244         72,625 in 14 rules
=========================  ========  =====  ==========  ====================================

The union covers 244 of the 450 windows (54.2%), with no marker in any of them. The 206 windows
not drawn hold 22.6% of the die's routed wiring (``drc_windows_128.txt``, whose first line gives
the command that wrote it).

=========================  ==============  ==============================
Wiring                     Die (um)        Windows not drawn (um)
=========================  ==============  ==============================
All routed nets            803,700.1       181,623.5 (22.6%)
Clock nets                 37,913.6        8,110.0 (21.4%)
Nets other than clocks     765,786.5       173,513.5 (22.7%)
=========================  ==============  ==============================

A window not drawn holds 882 um of wire on average, against 2,549 um for a window drawn. As for
``alkaid_wfq``, most of the windows not drawn lie over the banks (98 of the 117 windows of columns
17 to 29, rows 6 to 14, holding 65,903 um), in front of copy I and along the edges; the densest,
(7,4), holds 4,247 um against 4,978 um in the densest window drawn. Each seed took 67 to 75
minutes on 2 cores, beside other runs. The windows not drawn were not checked.

The window of a draw is found from the middle between the 5th and 95th percentiles of its small
shapes' positions. The median, used for release 1.1, put two draws of the second seed into one
window, where a dense via array stood on the window's edge. Release 1.1's draws give the same
union of windows by either rule.

Release 1.1
-----------

Every run below read the same layout of release 1.1 (``final.def`` with SHA-256 c3c7ccd2...), on
the outline of release 1.0. Each run copies the DEF into its own output folder, and all seven
copies carry that checksum. The whole run is the complete sign-off run with the default seed,
which gave ``SIGNOFF PASS``. Every run passed with no marker judged. Runs on earlier builds of the
1.1 layout are not counted.

=========================  ========  =====  ==========  ====================================
Run                        Windows   New    Union       Markers in stock rules, not judged
=========================  ========  =====  ==========  ====================================
``--seed 1``               87        87     87          66,086 in 13 rules
``--seed 2``               87        53     140         67,288 in 13 rules
``--seed 3``               87        44     184         66,821 in 13 rules
``--seed 4``               87        25     209         68,920 in 13 rules
``--seed 5``               87        17     226         67,419 in 13 rules
``--seed 6``               87        11     237         66,326 in 13 rules
Whole run (default)        87        8      245         66,223 in 13 rules
=========================  ========  =====  ==========  ====================================

The union covers 245 of the 435 windows (56.3%), with no marker in any of them. The 190 windows
not drawn hold 14.6% of the die's routed wiring, as the table below shows. ``drc_windows.txt``
gives every window's wire length and the runs that drew it (the whole run is named
``alkaid_wfq`` there), and its first line gives the command that wrote it.

=========================  ==============  ==============================
Wiring                     Die (um)        Windows not drawn (um)
=========================  ==============  ==============================
All routed nets            674,975.5       98,573.3 (14.6%)
Clock nets                 31,166.5        2,670.1 (8.6%)
Nets other than clocks     643,808.9       95,903.2 (14.9%)
=========================  ==============  ==============================

The wiring is the routed segments of the DEF's NETS section, clock nets included. The power grid
of SPECIALNETS is left out. Each segment's center line is cut at the window borders, and vias and
patches add no length. The 506 nets without wiring have a single pin each. The die total agrees
with the router's own total for this layout. The ECO step's routing, whose DEF is the final DEF
byte for byte, logged 674,975 um (the log drops the fraction), and every layer agrees to within
1 um (M2 91,575.7, M3 150,909.3, M4 156,992.9, M5 104,774.5, M6 107,615.4 and M7 63,107.6 um). On
the routing step's DEF the script gives 674,914.6 um against the logged 674,914 um, and the
whole run's own figure is 6.7498e+05 um.

A window not drawn holds 519 um of wire on average, against 2,353 um for a window drawn, and 12 of
the 13 windows with no wire at all were never drawn. Most of the windows not drawn lie over the four
banks in the north-east (103 of the 117 windows of columns 16 to 28, rows 6 to 14, holding
51,141 um), along the west edge in front of copy I (columns 0 to 2) and along the south and north
edges. The densest of them, (6,5), (24,7) and (24,8), hold 3,021 to 3,109 um each, against 4,362 um
in the densest window drawn. The new windows fell from 87 to 8 a draw, so more seeds would add
few. Each seed took 51 to 58 minutes on 2 cores. The windows not drawn were not checked.

Release 1.0
-----------

Release 1.0 (commit 8150a8f) was counted the same way on run 9's layout, without wire lengths. Run
9's own draw was lost with its output folder (``closure.rst``), so that union counts six further
seeds on run 9's build and the draw of the release run, which used the default seed as run 9 did,
on the same layout rebuilt byte for byte. Each passed with no marker judged.

=========================  ========  =====  ==========  ====================================
Run                        Windows   New    Union       Markers in stock rules, not judged
=========================  ========  =====  ==========  ====================================
``--seed 1``               87        87     87          64,831 in 15 rules
``--seed 2``               87        54     141         67,381 in 14 rules
``--seed 3``               87        42     183         66,906 in 13 rules
``--seed 4``               87        28     211         68,780 in 13 rules
``--seed 5``               87        22     233         68,548 in 13 rules
``--seed 6``               87        15     248         66,030 in 14 rules
Release run (default)      87        9      257         65,424 in 13 rules
=========================  ========  =====  ==========  ====================================

The union covered 257 of the 435 windows (59.1%), with no marker in any of them. The 178 windows
not drawn, most of them over the banks, in front of copy I and along the south and north edges,
are listed in ``drc_windows.txt`` as it stands in commit 399c0cd. They were not checked.
