Run 9: fixed pins, spare cells and hold after routing
=====================================================

Run 9 is the layout that a chip team takes over. It has the same frozen RTL and outline as run 8,
with four changes to the layout: every pin is placed from ``flow/pins.csv``, 103 clusters of spare
cells are placed after global placement, hold is repaired without margin before routing and on
extracted wires in a new ECO stage after it, and the hand-off views are committed and rebuilt by
every whole run. ``make signoff SIGNOFF_ARGS="-j 5 --record"`` ran on commit e8dc01f and ended in
``SIGNOFF PASS alkaid_wfq: 29 passed; not applicable: frozen, antenna, levels, faults, record``.

The pins now stand where the data flows: intake and its configuration south of copy I on the west
edge, egress below the banks and credit return above it on the east edge, buses in bit order. The
placer then moved the function-state registers from the south-west to the north-west, and setup at
global route improved from +33.9 to +42.9 ps at SS with the old hold margin. The spare cells cost
about 140 um2. Hold is the larger change, recorded in ``hold_correlation.rst``: 2,390 hold buffers
(56 of them from the ECO stage) against 12,502, for the same +5.5 ps at FF in sign-off.

======================================  ==============  ==============
Figure (sign-off unless named)          Run 8           Run 9
======================================  ==============  ==============
Setup at SS, TT, FF (ps)                +57.5 / +253.1  +56.2 / +260.5
                                        / +330.8        / +337.8
Hold at FF, TT, SS (ps)                 +5.0 / +19.7    +5.5 / +10.9
                                        / +25.7         / +17.0
Shift setup at SS (ns)                  +5.55           +5.56
Placed cells                            99,315          90,537
Hold buffers (final DEF)                12,502          2,390
Spare and tie cells                     0               1,339
Cell area (um2)                         14,365          13,740
Utilization                             53.9%           52.3% (own check)
Wire length (um)                        727,055         692,414
Power at the peak workload (mW)         77.2            77.05
Static drop, VDD / VSS                  1.71% / 1.90%   1.69% / 1.90%
Own drop map at 1.25 x, VDD / VSS       1.99% / 2.36%   2.31% / 2.19%
Register skew, own report (ps)          26.2            35.4
SLVT share                              1.4%            1.5%
Tag loop (cycles)                       not measured    8
Mutants, all / control                  30/30, 19/20    30/30, 20/20
Coverage, lines / branches              99.3% / 99.1%   99.55% / 99.41%
======================================  ==============  ==============

Run 8's figures are from its record. Run 9's register skew is the own report's worst over the six
corner and mode sessions (SS shift mode), where run 8's was taken at SS functional mode; sign-off's
clocks check passed with a port skew of 8.3 ps at SS. The own drop map at 1.25 times the peak
workload reads higher on VDD than in run 8 because its worst point moved to a macro clock buffer
between the register files of copy G, still under the 3% limit. Mutants and coverage come from
the testbench with the new cases of rows T1 to T5 of the design review.

Own checks
----------

``make signoff`` then ran the project's own checks, each on the final netlist or layout:

=====================  ================================================================  ======
Check                  Result                                                            State
=====================  ================================================================  ======
``scan-sim``           the netlist script counted the 103 spare flip-flops as members    failed
                       of the chains (15,771 of 15,874)
``reset-sim``          0 unknown samples in 143 cycles, ``in_ready`` after 67 cycles     pass
``latency-final``      idle latency 19 cycles, lone interval 13 cycles                   pass
``clock-report``       register skew at most 35.4 ps, macro skew 25.2 ps (limit 100)     pass
``ir-map``             2.31% VDD, 2.19% VSS at 98.4 mW (limit 3%)                        pass
``check-final``        0 faults, utilization 52.3%, SLVT 1.5%                            pass
``readback``           377 of 377 pins, 28 of 28 group figures within 2.6 ps (5 ps)      pass
``spare-list``         ``doc/spares.csv`` equals the layout's 1,339 spare and tie cells  pass
``check-floorplan``    8 chains of 1,971 to 1,972, 103 spare flip-flops off the chains   pass
``eco-test``           a grant-loop path weakened to -14.4 ps, repaired to +5.6 ps       pass
=====================  ================================================================  ======

The scan simulation's netlist script now leaves out a spare flip-flop whose scan input is on a
tie cell (commit 8150a8f). On run 9's netlist it then traced 8 chains of 1,971 to 1,972
flip-flops, 15,771 of 15,771, and shifted 2,048 bits through each with 0 errors.

What was not run
----------------

Run 9's output folder was emptied a few minutes after the run by the start of another sign-off
run in the same folder, which was stopped at once. Its verdict, figures and check items had been
read before, and the excerpts in ``run9_excerpts.rst`` come from the sign-off command's timing
check run again on the same, unchanged build (``--only timing``). The DRC windows of run 9's own
draw were lost with the folder, so ``drc_windows.rst`` counts the draws of the release run and of
the further seeds. ``make functional-eco-test`` is not part of ``make signoff`` and ran on its own
(``release.rst`` records the result).
