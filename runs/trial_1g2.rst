First trial of alkaid_wfq_1g2 at 0.833 ns
==========================================

The speed grade places release 1.3's frozen netlist of ``alkaid_wfq`` on 1.3's outline and pins,
with ``clk`` at 833 ps from the floorplan on. Before anything else we asked how far the layout's
own repairs get at that period, and how much SLVT they need, since above about a quarter of SLVT
cells the grade would have to move logic between stages in the RTL.

The trial is run 13a: the flow of commit d03d610 at ``LEVEL=alkaid_wfq_1g2``, with no setting
tuned for the grade beyond the period and keeping SLVT out of the scan flip-flops. The repairs
are those of ``alkaid_wfq`` (setup at SS with a 20 ps margin after placement, after the clock
tree and on the global routes, swapping to SLVT, sizing and buffering). ``make group-slack``
(``flow/group_slack.tcl``) times a database at the slow corner in functional mode at the level's
period and sorts every endpoint's worst path into a group: ports by name, clock gate enables, SRAM
inputs, then the unit of the capturing register.

Starting point
--------------

Run 12's routed layout of ``alkaid_wfq`` (release 1.3), timed with its own SPEF at 833 ps, shows
what the repairs had to clear. Its worst groups lie 72 to 108 ps short, as the plan estimated:

===========================  =========  ==========  ===========
Group                        Endpoints  Worst (ps)  Failing
===========================  =========  ==========  ===========
Grant loop                   6,667      -107.5      182
Sorter stage 1               2,347      -87.8       1,088
Sorter stage 3 and root      714        -86.7       335
Intake tag path              916        -78.2       140
Sorter stage 2               1,206      -72.3       521
Egress, headers, credits     8,467      -67.8       27
Intake and configuration     512        -25.5       92
SRAM inputs                  864        -24.0       27
Inputs ``in_*``              122        -23.1       46
Clock gate enables           327        -7.8        12
Outputs ``eg_*``             147        +38.9       0
Inputs ``cr_*``              60         +78.9       0
Sorter leaves                8,638      +33.0       0
===========================  =========  ==========  ===========

Run 12 has 1.7% SLVT cells (1,321 of 76,384, nine of them flip-flops).

Trial
-----

The repairs closed every group at every stage, and needed 17.6% SLVT:

===========  ===========  ==========  ===========================  ================
Stage        Worst (ps)   Group       SLVT logic cells             Design area um2
===========  ===========  ==========  ===========================  ================
Placement    +21.3        egress      9,527 of 74,074 (12.9%)      18,773
Clock tree   +43.2        grant loop  11,153 of 76,825 (14.5%)     19,169
Global route +47.1        egress      13,791 of 78,494 (17.6%)     19,323
Routed       +58.3        grant loop  13,791 of 78,512 (17.6%)     19,324
===========  ===========  ==========  ===========================  ================

Placement is timed with ideal clocks, the later stages with the built tree; the design area
includes the 6,554.2 um2 of macros (run 12: 19,097). No flip-flop is SLVT. The routed layout's
groups at SS, with its own SPEF:

===========================  ==========  ===========================  ==========
Group                        Worst (ps)  Group                        Worst (ps)
===========================  ==========  ===========================  ==========
Grant loop                   +58.3       Inputs ``in_*``              +124.0
Egress, headers, credits     +60.7       Inputs ``cr_*``              +92.9
Sorter stage 1               +66.7       Outputs ``eg_*``             +114.6
Sorter stage 3 and root      +70.3       Outputs ``in_*``             +111.8
Sorter stage 2               +75.1       SRAM inputs                  +114.3
Intake tag path              +75.6       Clock gate enables           +152.6
Intake and configuration     +76.6       Sorter leaves                +162.0
===========================  ==========  ===========================  ==========

Global routing needed two extra iterations and ended with no overflow (18.4% of the tracks used,
tightest gcell at 121% near the south edge under copy G), and detailed routing ended with 0
violations. At FF the routed layout's hold before the ECO stage was +12.6 ps at SS and the stage
repaired it to its 6 ps margin.

Decision
--------

At 17.6% SLVT the grade stays well under the 25% at which the RTL would change, and no group is
short, so the grade is won in the layout alone. The RTL, the netlist (``synth.v`` SHA-256
c77d6f2e...) and the outline stay release 1.3's, and the level stays a drop-in. The trial's
layout went on to the whole sign-off as run 13 (``closure_1.4.rst``).

The port cones of the plan's case (``in_valid`` to the intake registers, 44 ps short at 833 ps in
run 12) close at +124.0 ps after the repairs, which treat them as any other endpoint.
