Run 13: alkaid_wfq_1g2, alkaid_wfq 1.3 at 1.2 GHz
=================================================

The speed grade ``alkaid_wfq_1g2`` places release 1.3's frozen netlist of ``alkaid_wfq`` on 1.3's
outline, pins, macro places, grid and bump map, with ``clk`` at 833 ps from the floorplan on
(``trial_1g2.rst``). ``make signoff LEVEL=alkaid_wfq_1g2 THREADS=4 SIGNOFF_ARGS="-j 5 --record"``
on commit f898aef signed off the trial's own layout and ended in ``SIGNOFF PASS alkaid_wfq_1g2: 29
passed; not applicable: frozen, antenna, levels, faults, record`` at 52.38 mW. It wrote the
level's 25 figures to ``runs/signoff.csv``.

The scan, reset and latency simulations of the final netlist passed in the run. The disk filled
while the layout checks ran, so the drop map's workload dump was cut short and the later checks
could not write their folders. With space freed, every own check ran again on the same layout:
all passed except the ECO test, whose own set-up failed. Its weakened path was made of SLVT cells
that, downsized in place, left shorts on M1 that the router could not clear. The test now tries
the next two failing paths and then the first one with its gates moved to a slower threshold
voltage, which keeps every pin (commit 4619231). It then passed, and it still fails when the ECO
stage is told not to repair.

How the layout was made
-----------------------

Nothing in the flow changed for the grade except its settings (``flow/levels/alkaid_wfq_1g2.tcl``):
the period, which ``constraints/func.sdc`` takes from ``clk_period_ps`` in place of 1,000 ps, and
SLVT kept out of the scan flip-flops. The repairs after placement, after the clock tree and on
the global routes swapped 13,791 logic cells to SLVT. Global routing needed two extra iterations
and ended without overflow, and detailed routing ended with 0 violations. The tree has the same
root and settings as 1.3's and came out with 23.7 ps of register skew at SS, against 37.7 ps in
run 12.

Figures of run 13
-----------------

=====================================  =====================  ====================================
Figure                                 Required               alkaid_wfq_1g2, run 13
=====================================  =====================  ====================================
Power at the peak workload             <= 72 mW               52.38 mW, of which 1.31 mW leakage
Setup at SS, 5% OCV, 30 ps             >= 0 at 1.2 GHz        +44.9 ps (TT +138.8, FF +180.8)
Hold, 8 ps, both modes                 >= 0                   +4.5 ps at FF (TT +12.3, SS +18.1)
Clock gate enables, both modes         >= 0                   +83.0 ps setup (SS), +76.3 ps hold
                                                              (FF), 327 gates
Scan shift at 100 MHz                  >= 0                   +5.66 ns at SS
Port groups at SS in the block         >= 18 ps               +59.1 ps (``cr_*`` inputs)
Port groups from the views             >= 0                   +9.0 ps (``scan_in`` hold at FF)
Grant rate, 24 functions / peak        1.0                    1.0 / 1.0
Idle latency                           <= 22 cycles           19 (RTL and final netlist)
Tag loop                               <= 12 cycles           8
Die area                               <= 37,330.1 um2        37,330.0 um2, 1.3's outline
Starting utilization                   50% +- 0.5             49.9%, 1.3's frozen netlist
SLVT share                             <= 32%                 17.5% (13,791 of 78,884 cells), no
                                                              flip-flop
Cells                                  <= 100,000             68,995 at synthesis, 78,884 placed
Static drop at peak, per rail          <= 2.4%                1.32% VDD, 1.29% VSS at 52.38 mW
Own drop map at 1.25 x peak            <= 3.0%                1.92% VDD, 1.91% VSS at 72.36 mW
Clock skew, own report                 <= 80 ps               23.7 ps registers, 12.5 ps macros
                                                              (SS)
Scan chains                            8, balanced            1,863 to 1,864 flip-flops, 0 errors
Coverage, lines and branches           >= 90%                 99.55% and 99.40% (main bench alone
                                                              99.3% and 99.1%)
Mutants, all and control               >= 85%, >= 70%         30 of 30, 20 of 20 (main bench alone
                                                              93.3% and 95.0%)
DRC, LVS                               clean                  0 markers judged, LVS pass
Equivalence, RTL, crossings, gates     pass                   pass (gatesim 24 of 24)
Hand-off views against the rebuild     equal                  8 of 8
Read-back of the views                 within 5 ps            2.2 ps
Abstract against 1.3's reference       equal but the name     379 pins, 593 shapes
Spare cells                            1 to 2% of the cells   1,032 and 86 tie cells, 86 clusters
=====================================  =====================  ====================================

The five worst setup paths at SS run from a stage-3 node's tag register to the function number
of the root's best-two register (``u_sorter.u_root.u_best.o_func``), +44.9 to +48.3 ps. The
margin at SS is 5.4% of the period, against 6.1% in run 12. The cell area grew from 12,396 um2 (run 12) to 12,623 um2, 1.8%,
mostly from upsizing, and the design area by 1.2%. The sign-off command's DRC drew 79 of the
die's 392 windows.

Power
-----

Sign-off's 52.38 mW is 8.93 mW more than 1.3's 43.45 mW (``power_1.4.rst``, which breaks it down
by unit, by kind and by threshold voltage):

==============================  ==========  ===============  ===========
Kind                            1.3 (mW)    1.4 grade (mW)   Change (mW)
==============================  ==========  ===============  ===========
Macro power of the limits       16.80       20.16            +3.36
Macro clock pins                8.68        10.41            +1.73
Flip-flops on the ungated tree  6.72        8.22             +1.50
Combinational                   4.49        5.49             +1.00
Clock tree                      4.43        5.38             +0.96
Flip-flops behind a clock gate  1.17        1.40             +0.23
Leakage                         1.16        1.31             +0.15
Total                           43.45       52.38            +8.93
==============================  ==========  ===============  ===========

The limits' SRAM power is scaled with the access rate to 3.6 mW a bank and 1.44 mW a register
file, and the cells' dynamic power grows with the clock by 19 to 22%. SLVT cells leak 0.178 mW at
TT against 0.021 mW in 1.3, a small part of the total at this corner. Our own figures on the same
layout are 52.62 mW at the peak workload, 33.87 mW at idle and 57.32 mW with 24 functions
backlogged.

Hold against sign-off
---------------------

The ECO stage repairs hold to 6 ps on extracted wires, and 4 ps more at the macros' pins, because
our FF hold read up to 6.4 ps above sign-off's at the SRAM inputs on release 1.0's layout
(``hold_correlation.rst``). On run 13's final SPEF, ``flow/hold_endpoints.tcl`` at FF against
sign-off's own endpoint table (``scripts/hold_compare.py``, 31,142 endpoints) gave:

===========================================  ===========  ========================
Endpoints                                    Sign-off     Ours minus sign-off
===========================================  ===========  ========================
Worst, bank 3 write data ``wd_in[41]``       +4.46 ps     +7.75 ps
20 worst                                     +4.5 to 8.5  -0.01 to +8.33 ps
Scan inputs among them (``SI``)              +6.5 to 8.5  -0.01 to +1.56 ps
All                                          --           -20.24 to +10.18 ps
===========================================  ===========  ========================

Of the 120 endpoints where we read more than 6 ps above sign-off, 100 are SRAM inputs, and the
least sign-off slack among them is the +4.46 ps above. The difference at the SRAM inputs grew
from 6.4 to 8.3 ps with this layout, so the macros' 10 ps margin now leaves 1.7 ps less than it
was set for; it still held. No flip-flop is SLVT, and the scan links read within 1.6 ps of
sign-off's.

What was not run
----------------

The windows of the DRC deck that no draw has reached are unchecked (``drc_windows.rst``). The own
power figures come from gate simulations without cell delays, at 0.834 ns, since the simulator
rounds each half period to the picosecond.
