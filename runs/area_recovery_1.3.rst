Area recovery of alkaid_wfq (release 1.3)
=========================================

Release 1.1's netlist starts at 47.9% in the outline that release 1.0 fixed, because 1.1 kept
that outline while its clock gating made the netlist smaller. At 96 functions the queue
controller, the pending weight table of the function state and the busy and expiry vectors were
still built for 128 functions, although a header or weight write of function 96 to 127 is dropped
at intake or ignored, so nothing ever changes that state after reset. Release 1.3 sizes them to
``NUM_FUNCS`` and fixes a new outline at 50% of the smaller netlist.

Count by unit
-------------

``scripts/unit_count.py`` counts a synthesized netlist by unit. Registers and clock gates belong
to the unit that their instance name gives; other cells are given to the units whose registers
they reach, by the rules of the power breakdown. With ``--functions N`` it lists the registers
and gates of per-function arrays at index N or above, with the logic cells that feed only them.
The figures are LEF areas, with the eight macros (6,554.2 um2) in the total.

Release 1.2's netlist of ``alkaid_wfq`` (``build/alkaid_wfq/synth.v``, SHA-256 350fb0bd...,
byte-identical to release 1.1's) against the netlist of the 1.3 RTL (commit 4fa59a5):

=============  =========  =========  ============================  ======================
Unit           Cells 1.2  Cells 1.3  Flip-flops/gates, 1.2 to 1.3  Area um2, 1.2 to 1.3
=============  =========  =========  ============================  ======================
u_queue_ctrl   6,741      5,237      1,316/128 to 996/96           897.6 to 690.9
u_func_state   3,393      2,703      2,318/138 to 1,774/106        1,742.9 to 1,567.9
u_grant_loop   3,220      3,027      568/0, unchanged              487.4 to 456.1
u_sorter       39,854     39,473     6,499/96, unchanged           5,633.9 to 5,625.7
between units  4,211      3,436      none                          402.9 to 338.9
other units    15,077     15,127     5,070/29, unchanged           8,267.8 to 8,267.3
total          72,496     69,003     15,771/391 to 14,907/327      17,432.4 to 16,946.9
=============  =========  =========  ============================  ======================

Of release 1.2's netlist, functions 96 to 127 held these cells alone:

=========================  =====  =====  ===========  ========
Array (functions 96-127)   Flops  Gates  Logic cells  Area um2
=========================  =====  =====  ===========  ========
u_queue_ctrl.g_state       320    32     1,187        203.9
u_func_state.g_pend        512    32     9            158.1
u_func_state.pend_valid    32     0      67           16.3
shared by these arrays     0      0      34           3.0
total                      864    64     1,297        381.2
=========================  =====  =====  ===========  ========

Another 794 cells mixed those arrays' outputs with live functions' (read multiplexers of the
grant loop and queue controller), and 311 cells fed both. Synthesis of the trimmed RTL removed
3,493 cells and 485.5 um2 in all, the 864 flip-flops and 64 clock gates exactly.

RTL change
----------

Commit 4fa59a5 gives the queue controller, function state and tag intake a ``NUM_FUNCS``
parameter, sizes every per-function register, clock gate, decoder output and the busy and expiry
vectors to it, and reads those arrays by function number through copies padded with an idle,
empty function up to 128. A class-3 or out-of-range header at the intake head carries a function
number of 96 to 127 into these lookups in ordinary traffic; the padding gives them the value of a
function that was never used, which is what release 1.1's unused state held. The writes of the
pending-valid vector are guarded by the same range test. At 128 functions the padding is the
array itself, and synthesis of ``alkaid_wfq128`` gives the byte-identical netlist
(ee22a662...).

Nothing else that the count shows can be recovered at 96 without changing the 128-function
netlist. The sorter and the header store are already sized by ``NUM_FUNCS`` or by the memories.
One change was tried and left for the derivative's own later work: writing each queue count's
update as one sum (count + enqueue - dequeue) and the drop report's pending bit as one expression
removed 1,057 more cells at 96 and the reference's last x constants, but changed the 128-function
netlist (synthesis gave another ``synth.v``), so it is not in 1.3.

Checks of the change
--------------------

==============================================  ==================================================
Check                                           Result
==============================================  ==================================================
Port traces against release 1.1's RTL           ``make port-compare``: every run of every bench at
(ebafe4d), four states, cycle for cycle         96 functions, 27 runs, 322,880 cycles, no difference
Output X check, four states                     ``make xcheck-sims``: 27 of 27 runs at 96 and 27 of
                                                27 at 128, no X or Z on any output after reset;
                                                every run probes functions 96 and 112 and writes
                                                the bus number, so class-3 and out-of-range headers
                                                stand at the intake head
Equivalence without don't-cares                 the reference of the RTL still holds 97 x
                                                constants (the unused default of the enable
                                                multiplexer of the 96 queue counts and of the drop
                                                report), and the proof leaves every x free:
                                                EQUIVALENT for the synthesized and placed netlist
                                                of alkaid_wfq and the synthesized netlist of
                                                alkaid_wfq128
Floorplan check on release 1.1's outline        fails: 46.5% at the floorplan (target 50% +- 0.5
with the trimmed netlist                        points), 11,479.3 um2 of cells against the
                                                recorded 12,808 um2
==============================================  ==================================================

The comparison sees the ports alone: the removed state counts only where it would reach a port,
and shift mode is not compared, since the RTL has no chains. An RTL copy whose drop report read a
96-entry table by the reported function number gave an X on ``eg_err_func`` at the 73rd edge
after reset in every run of the X check, and its equivalence proof with every x free ended with
no verdict (exit 3), where a don't-care would have let it pass.
