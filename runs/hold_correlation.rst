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

Release 1.5: SRAM inputs on the grade's layout
----------------------------------------------

On run 13's final layout of ``alkaid_wfq_1g2`` the layout tool's timer read up to 8.3 ps more FF
hold slack than sign-off reports at the SRAM and register-file inputs among the 20 worst endpoints,
and up to 10.2 ps over all 864 of them, where release 1.0's layout had shown 6.4 ps. The scan links
among the 20 worst agreed within 1.6 ps. Sign-off's worst FF hold is +4.46 ps, at bank 3's
``wd_in[41]``. We took that layout's comparison apart item by item, and then timed it in the layout
tool on sign-off's SPEF as well as on ours.

``scripts/hold_paths.tcl`` reports full hold paths through chosen pins in the layout tool's timer,
set up by ``flow/hold_endpoints.tcl`` on the SPEF that ``HOLD_PARASITICS`` names, and writes that
script's endpoint table as well. ``scripts/hold_compare.py`` sets such a table against the endpoint
slacks in sign-off's timing folder. ``scripts/hold_paths.py`` sets the path reports side by side,
element by element, and ``runs/hold_paths_1g2.txt`` holds the three worst SRAM and register-file
inputs, bank 3's ``wd_in[82]`` (the largest difference among the 20 worst) and the worst scan
link, each on sign-off's SPEF and on our final SPEF. ``scripts/spef_compare.py`` compares two SPEF
files of a layout by the wire delay to every sink pin. The commands, from the checkout, with the
five pins in ``build/hold_1g2/pins.txt`` and ``$PNR`` the layout tool's command of
``tools/tools.mk``:

.. code-block:: sh

   export LEVEL=alkaid_wfq_1g2 PLATFORM_DIR=$FLOW_HOME/platforms/asap7 THREADS=2 VIEW_CORNER=fast
   export HOLD_DB=build/alkaid_wfq_1g2/final.odb HOLD_PINS="$(cat build/hold_1g2/pins.txt)"
   ours=build/alkaid_wfq_1g2/final.spef signoff=build/signoff/alkaid_wfq_1g2/parasitics/FF.spef
   timing=build/signoff/alkaid_wfq_1g2/timing/func/FF out=build/hold_1g2
   HOLD_PARASITICS=$ours HOLD_OUT=$out/ours_final_spef.tsv HOLD_PATHS=$out/ours_final_spef.rpt \
       $PNR scripts/hold_paths.tcl
   HOLD_PARASITICS=$signoff HOLD_OUT=$out/ours_signoff_spef.tsv HOLD_PATHS=$out/ours_signoff_spef.rpt \
       $PNR scripts/hold_paths.tcl
   python3 scripts/hold_compare.py $out/ours_final_spef.tsv $timing/sta.tsv --count 20 --kinds 50 \
       --other $out/ours_signoff_spef.tsv --by-macro
   python3 scripts/hold_compare.py $out/ours_signoff_spef.tsv $timing/sta.tsv --count 20 --kinds 50
   python3 scripts/hold_paths.py signoff_spef=$out/ours_signoff_spef.rpt \
       final_spef=$out/ours_final_spef.rpt > runs/hold_paths_1g2.txt
   python3 scripts/spef_compare.py signoff=$signoff ours=$ours --macros fakeram_256x128,fakeregfile_64x64

The items, in the order we checked them, as the layout tool's timer reads them on the two SPEF
files:

======================  ==========================================================================
Item                    Finding
======================  ==========================================================================
Macro timing model      The Liberty of ``fakeram_256x128`` and ``fakeregfile_64x64`` is the
                        typical view that serves every corner. Its hold constraint is 50 ps at
                        both ends of the slew index (9 and 227 ps) of the clock and of the data
                        pin, so neither the corner nor a slew moves it. All 864 macro inputs show
                        50.00 ps on either SPEF.
Slews at the macros     Propagated, with no assigned or ideal transition, for example 69.2 ps on
                        our SPEF and 68.4 ps on sign-off's at ``wd_in[41]``. The flat hold table
                        makes the difference immaterial.
Pin loads               The Liberty gives 5 fF for a data pin and 25 fF for a clock pin. The wire
                        of ``wd_in[41]`` carries 11.9 fF in our SPEF and 10.5 fF in sign-off's.
Clock arrival           ``clk`` is propagated from the port through the tree with no latency set,
                        8 ps of uncertainty and the common path's pessimism removed. At the macro
                        inputs the credits on the two SPEF files differ by 0.33 ps at most. Bank
                        3's clock pin is reached 7.9 ps sooner on our SPEF.
Parasitics              The cause (below).
======================  ==========================================================================

Given sign-off's SPEF, the layout tool's timer no longer reads above sign-off's report at the macros:

====================================  =========  ===============================  ==============================
Slack                                 At         Macro inputs under 50 ps,        Scan inputs under 50 ps,
                                      wd_in[41]  minus sign-off's report (ps)     minus sign-off's report (ps)
====================================  =========  ===============================  ==============================
Sign-off's report                     +4.46
Layout tool's timer, our final SPEF   +12.21     -11.17 to +10.18, mean +2.72     -3.13 to +4.83, mean +0.54
Layout tool's timer, sign-off's SPEF  +4.45      -12.55 to +0.18, mean -0.12      -1.61 to +0.20, mean 0.00
====================================  =========  ===============================  ==============================

On sign-off's SPEF the layout tool's timer reads no endpoint more than 0.27 ps above sign-off's
report, and the 20 worst within 0.08 ps. On our SPEF the same timer with the same set-up reads up
to 10.18 ps above it at the macros. So the difference at the macros comes from the extraction, not
from the timer.

The cause
~~~~~~~~~

The two extractions agree on most wires. Over the 279,363 sink pins, the wire delay of our SPEF
lies within -0.02 to +0.31 ps of sign-off's for 90% of them (Elmore, couplings as ground, pin loads
left out). They part on long straight wires. Sign-off's extraction keeps such a wire as one
resistor, puts its ground capacitance half at each end, and puts all its coupling capacitance at
the end away from the driver. Its 1,000 resistors over 500 ohms carry 3,613 fF of coupling at their
far ends and 21 fF at their near ends, against 1,811 and 1,804 fF of ground. Our final stage's
extraction, which the ECO stage also uses, cuts every wire into resistors of at most 50 ohms and
spreads both kinds along it. Coupling lumped at the far end adds about half the wire's resistance
times its coupling to the delay there, and hides part of the load from the driver.

The SRAM inputs sit at the end of such wires on both sides of the check. The clock gates of banks 2
and 3 hang off ``clkbuf_leaf_100_clock_root6028``, whose input wire from ``clkbuf_leaf_6`` is one
1,503-ohm resistor in sign-off's SPEF with 9.1 fF at its far end, 6.6 fF of it coupling. The layout
tool's timer gives that wire 15.04 ps on sign-off's SPEF and 10.99 ps on ours. The data nets into
the macros are long too. Their drivers see more of the wire's load in our SPEF and are slower,
while the wire itself is quicker, so the data path also ends a little later on our side.

The worst three endpoints, element by element, in the layout tool's timer on sign-off's SPEF and
on ours, with sign-off's reported slack (ps):

==========================  ================  ================  ================
Element                     Bank 3            Register file     Bank 3
                            ``wd_in[41]``     copy_g0           ``wd_in[61]``
                                              ``wdata_in[32]``
                            sign-off's SPEF   sign-off's SPEF   sign-off's SPEF
                            / ours            / ours            / ours
==========================  ================  ================  ================
Launch clock latency        137.90 / 135.33   136.30 / 136.07   137.60 / 135.03
Data path from clock pin    86.63 / 89.36     89.48 / 90.74     90.42 / 93.18
Capture clock latency       173.30 / 165.38   166.69 / 162.84   173.30 / 165.38
Clock uncertainty           8.00 / 8.00       8.00 / 8.00       8.00 / 8.00
Reconvergence credit        -11.22 / -10.90   -6.22 / -6.15     -11.22 / -10.90
Library hold time           50.00 / 50.00     50.00 / 50.00     50.00 / 50.00
Slack                       +4.45 / +12.21    +7.31 / +12.12    +7.95 / +15.73
Difference                  +7.77             +4.81             +7.78
Sign-off's reported slack   +4.46             +7.37             +7.89
==========================  ================  ================  ================

At bank 3, 4.4 ps of the difference comes from the capture branch after ``clkbuf_2_3__f``, mostly
the 4.06 ps of the long wire above and 0.71 ps in ``clkbuf_leaf_100``, whose input edge that wire
slows to 49.1 ps on sign-off's SPEF against 39.2 ps on ours. The data path adds 2.7 ps. Its NAND2
takes 4.1 ps longer on our side (4.5 ps for ``wd_in[61]``) while its wire into the macro is 1.9 ps
quicker (2.6 ps). The wire into ``clkbuf_2_3__f`` is 2.1 to 2.4 ps quicker on our side as well,
but launch and capture share it there. Register file copy_g0's capture clock goes through it
alone, since its launching register hangs off ``clkbuf_2_2_0``. That wire gives about half of its
4.81 ps, and its data path another 1.3 ps.

The capture clock by macro, for all their inputs (median of the latency on our SPEF minus that on
sign-off's, both in the layout tool's timer), with the largest amount by which our slack reads
above sign-off's report:

==========================  ==============  ===========  ================
Macro                       Clock (ps)      Slack (ps)   Least sign-off
                                                         slack (ps)
==========================  ==============  ===========  ================
Bank 0 SRAM                 -1.70           +2.80        +11.19
Bank 1 SRAM                 -1.69           +3.90        +11.93
Bank 2 SRAM                 -7.92           +9.65        +11.08
Bank 3 SRAM                 -7.92           +10.18       +4.46
Register file copy_g0       -3.85           +6.59        +7.37
Register file copy_g1       -3.79           +6.19        +10.40
Register file copy_i0       -2.13           +5.48        +10.55
Register file copy_i1       -1.82           +4.59        +14.72
==========================  ==============  ===========  ================

The largest difference, +10.18 ps, is at bank 3's ``wd_in[113]``, where sign-off reads +36.77 ps.

Fix
~~~

No extraction setting of the layout tool lumps coupling as sign-off's extraction does (Tools,
section Notes, gives the trials). With a resistance limit of 100,000 ohms it keeps long wires
whole but moves their capacitance so that each pin's Elmore delay stays, and the layout tool's timer
then read +13.33 ps at ``wd_in[41]``, 1.1 ps further from sign-off. Its older extraction engines
spread the coupling along the wire as well.
Either of two changes to the ECO stage would close the gap:

* Raise the extra hold uncertainty at the macros' clock pins from 4 to 5 ps, so that the ECO stage
  repairs macro inputs to 11 ps. That is this layout's largest difference, 10.18 ps, rounded up as
  the other margins were. On this layout one macro input reads under 11 ps in the layout tool
  (bank 0's ``wd_in[107]``, +10.76 ps, and +12.49 ps in sign-off).
* Repair hold in the ECO stage on a SPEF extracted the way sign-off extracts, which removes the
  difference rather than covering it, at the cost of an extraction outside the layout tool.

Either one changes what the ECO stage inserts and so moves the layout, which waits for a later
release. Release 1.5 keeps run 13's layout, which sign-off passes at +4.46 ps. A margin only holds
for the layout it was measured on, so the next layout needs the comparison again. A clock tree that
reached the gates of banks 2 and 3 without the long wire into ``clkbuf_leaf_100`` would also remove
most of their 7.9 ps.

What was not determined
~~~~~~~~~~~~~~~~~~~~~~~

We did not repeat the comparison on release 1.0's layout, so whether its 6.4 ps had the same cause
is not known. Where sign-off's extraction places the coupling was read from its SPEF alone, not from
the extractor. Only functional mode at FF was compared. Sign-off's own paths were not set beside
ours element by element. The figures above compare its reported endpoint slacks alone. Given
sign-off's SPEF, the layout tool's timer reads up to 15.7 ps below sign-off's report on some
endpoints (12.6 ps among those under 50 ps), for example +35.18 against +47.73 ps at register file
copy_g1's ``raddr_in[1]``. That is on the safe side and was not traced. Neither fix was tried on a
layout.

Release 1.6's layouts
---------------------

The margins of the ECO stage (6 ps, and 4 ps more at the macros' clock pins) are those of release
1.5, and were checked again on the three new layouts. ``flow/hold_endpoints.tcl`` at FF on each
run's final SPEF (``VIEW_CORNER=fast``, ``HOLD_PARASITICS`` the level's ``final.spef``), set against
the endpoint table of that run's sign-off timing at FF in functional mode by
``scripts/hold_compare.py --kinds 50``, gave, for the endpoints under 50 ps in sign-off, our slack
minus sign-off's:

=====================  ===========================  ===========================  ===========================
Endpoints              ``alkaid_wfq``, run 14       ``alkaid_wfq128``, run 15    ``alkaid_wfq_1g2``, run 16
=====================  ===========================  ===========================  ===========================
Macro inputs           579: -16.03 to +6.49 ps      513: -13.65 to +5.49 ps      718: -13.24 to +6.26 ps
Scan inputs            14,389: -1.11 to +3.92 ps    17,376: -0.92 to +3.67 ps    14,338: -1.82 to +4.97 ps
Other register inputs  7,279: -8.86 to +5.01 ps     8,858: -8.74 to +3.75 ps     7,517: -8.93 to +9.88 ps
Sign-off's worst       +6.79 ps (a scan input)      +6.55 ps (a scan input)      +7.42 ps (a scan input)
=====================  ===========================  ===========================  ===========================

On these layouts the macro inputs read at most 6.5 ps above sign-off, within the 10 ps to which the
ECO stage repairs them, so neither fix above was needed for them. Other register inputs of the
grade read up to 9.88 ps above sign-off, more than the 6 ps margin covers; sign-off read at least
+7.42 ps at every endpoint of that layout, so none failed, but the margin does not bound that
difference. The scan inputs, where sign-off's worst endpoints lie at each level, agree within
5 ps.

Release 1.7's layouts
---------------------

The same comparison on runs 17 to 19 (``flow/hold_endpoints.tcl`` at FF on each final SPEF
against the run's sign-off endpoint table, ``scripts/hold_compare.py --kinds 50``), our slack
minus sign-off's for the endpoints under 50 ps in sign-off:

=====================  ===========================  ===========================  ===========================
Endpoints              ``alkaid_wfq``, run 17       ``alkaid_wfq128``, run 18    ``alkaid_wfq_1g2``, run 19
=====================  ===========================  ===========================  ===========================
Macro inputs           664: -12.55 to +6.55 ps      447: -11.01 to +6.49 ps      708: -14.74 to +5.72 ps
Scan inputs            14,380: -2.52 to +3.74 ps    17,382: -1.61 to +3.14 ps    14,331: -2.20 to +4.21 ps
Other register inputs  7,307: -8.63 to +4.83 ps     8,954: -12.42 to +4.04 ps    7,547: -9.10 to +7.52 ps
Sign-off's worst       +3.68 ps (``cr_cpld[2]``'s   +7.86 ps (a scan input)      +6.61 ps (a scan input)
                       input register)
=====================  ===========================  ===========================  ===========================

The macro inputs again read at most 6.6 ps above sign-off, within the ECO stage's 10 ps. The
grade's other register inputs read up to 7.52 ps above sign-off, more than the 6 ps margin; every
sign-off hold slack of that layout is +6.61 ps or more, so none failed. Run 17's worst endpoint
is an input register, whose port delay the block's constraints set, and our own table read it at
+6.69 ps.
