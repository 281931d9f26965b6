Hold: the layout tool against sign-off
======================================

Run 8 met hold at FF with +5.0 ps in sign-off, after 12,502 hold buffers (10,203 of them on scan
links) inserted with a 20 ps margin at the clock-tree and global-route stages. The margin had been
raised from 10 ps to lift sign-off's FF hold from +1.1 ps, and the global-route stage then read
+20.0 ps where sign-off read +5.0 ps, so it covered a difference of about 15 ps. This record compares the two tools path by path on one layout, finds where the
difference arises, and sets the margins from what remains.

Comparison on run 8's layout
----------------------------

``flow/hold_endpoints.tcl`` writes the hold slack of every endpoint at one corner, with that
corner's libraries alone, in functional mode with ``scan_en`` held at 0, on a SPEF or on the layout
tool's estimate. ``scripts/hold_compare.py`` sets it against the endpoint slacks that sign-off's
timing check writes, worst first. ``runs/hold_paths_run8.txt`` has the 50 worst endpoints at FF.
The items were compared in this order:

======================  ==========================================================================
Item                    Finding
======================  ==========================================================================
Parasitics              Sign-off extracts with the kit's one set of rules, as our final stage
                        does. On the final SPEF the two agree well (below). The estimate on global
                        routes, on which hold was repaired, is where the difference arises.
Derates                 The same constraints in both: 5% early and late on cells and wires.
Macros' typical view    The same Liberty and the same 10% derate in both.
Reconvergence           Both remove the common clock path, for example 6.56 ps and 6.6 ps on the
                        worst path.
Uncertainty             8 ps of hold uncertainty in both.
Mode                    Both time functional mode with ``scan_en`` at 0. Our stages repair with
                        ``scan_en`` free, which adds the shift paths, but a hold check does not
                        depend on the period, and shift mode read the same worst slack.
======================  ==========================================================================

On the same final SPEF, our FF hold slack of the 50 worst endpoints lay between 9.3 ps below and
5.0 ps above sign-off's (mean 0.9 ps above). Over all 32,639 endpoints it lay between 18.2 ps
below and 8.1 ps above, and on the 27,327 endpoints with less than 50 ps it was never more than
5.0 ps above. The endpoints where we read higher are SRAM and register-file inputs. On one such
path of the trial layout below, sign-off's clock reaches the macro 2.4 ps later and its data 3.1
ps earlier than ours, each the sum of small differences in the delays of long wires, so the rest
is the two delay calculators. Our port inputs read 6 to 9 ps lower than sign-off's.

The estimate on global routes read the same endpoints' hold very differently from extraction:

=============================  ===========  =====================================================
Endpoints (run 8, FF)          Count        Estimate minus extracted (ps)
=============================  ===========  =====================================================
SRAM and register-file inputs  864          -9.2 to +48.5, mean +5.6
Scan inputs                    15,771       -11.2 to +10.3, mean 0.0
Other register inputs          15,744       -17.3 to +19.5, mean +0.5
Outputs                        260          -5.2 to +22.1, mean +6.1
=============================  ===========  =====================================================

So the estimate is unbiased on register-to-register paths but off by up to 10 ps either way on
any one of them, and optimistic by several ps on the macros' long input wires. A margin applied
before routing must cover the spread on every path, which is what 20 ps did at the cost of
10,203 buffers on scan links that did not need them.

Fix
---

Hold is now repaired with no margin at the clock-tree and global-route stages, and on extracted
wires in the ECO stage after detailed routing, where our figures are within 5 ps of sign-off's.
The ECO stage repairs hold to 6 ps, and to 10 ps at the macros' inputs by 4 ps of extra hold
uncertainty on their clock pins. Each margin is the largest amount by which our slack read above
sign-off's on that kind of endpoint (4.6 ps elsewhere and 6.4 ps at the macros, on the trial
layout), rounded up. The repair inserts cells only at the endpoints under the margin.

================================  ===============  =========  =========  ======================
Trial (commit, layout)            Hold buffers     Our FF     Sign-off   Note
                                                   hold       FF hold
================================  ===============  =========  =========  ======================
Run 8 (52c4adf), margin 20 ps     12,502           +5.8       +5.0       signed off
Old pins, margins 0 / 0, routed   1,969            -2.3       not run    3 endpoints under 0
Old pins, margins 5 / 8, routed   3,210            +1.0       not run    none under 0
Fixed pins, ECO margin 6 ps       2,272            +6.1       +0.8       62 in the ECO stage
Fixed pins, ECO 6 ps, macros 10   2,341            +6.1       +5.1       131 in the ECO stage
================================  ===============  =========  =========  ======================

The first two trials stopped at routing and were judged on our extracted figures alone. The last
two are the fixed-pin layout without spare cells, judged by sign-off's timing check alone.

Before and after
----------------

======================================  ===============  ==================
Figure                                  Run 8            Run 9
======================================  ===============  ==================
Hold buffers                            12,502           2,390
Cell area (um2)                         14,365           13,740
Power at the peak workload (mW)         77.2             77.05
Sign-off FF hold, func / shift (ps)     +5.0 / +5.0      +5.5 / +5.5
Sign-off SS setup (ps)                  +57.5            +56.2
======================================  ===============  ==================

Run 9 also has the fixed pins and 1,339 spare and tie cells, which add about 140 um2 and some
power of their own, so the whole change in area is not the buffers alone.

On run 9's layout the comparison was repeated (``runs/hold_paths_run9.txt``). Our FF hold slack
of the 50 worst endpoints lay between 0.2 ps below and 4.4 ps above sign-off's, and on the
endpoints with less than 50 ps at most 5.5 ps above at the macros' inputs, 2.8 ps on scan inputs
and 4.8 ps elsewhere, all within the margins. The worst endpoint in sign-off is now a scan link
in the sorter at +5.5 ps, where we read +6.3 ps.
