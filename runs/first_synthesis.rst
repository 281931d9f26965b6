First synthesis and placement
=============================

The first full synthesis at 128 leaves gave 95,207 cells (94,948 without buffers and ties) and
17,813 flip-flops, against the 50,000 cells that the plan estimated. A second synthesis that kept
the units as modules (103,000 cells, since nothing is shared across unit boundaries) split them
as follows.

=========================  ========
Unit                       Cells
=========================  ========
sorter, leaves             18,900
sorter, stage 1            23,400
sorter, stage 2            9,000
sorter, stage 3            5,600
sorter, root and glue      1,800
header store               16,400
queue controller           10,100
function state             9,200
grant loop                 2,300
tag intake                 1,800
credit gate                1,500
egress                     1,500
intake                     1,000
configuration              300
=========================  ========

Two things the plan did not count make most of the difference. About 10,400 cells are
inverters behind kept registers, because ASAP7's flip-flops have only an inverted output and
synthesis keeps every register at the RTL's polarity so that equivalence can pair them. The
write queues (3,264 entry flip-flops) and the per-function arrays also need wide enable
multiplexers.

At 96 leaves synthesis gives 83,227 cells and 15,771 flip-flops, the nearest of the legal values
to 50,000, so ``NUM_FUNCS`` is 96 and the specification's planned size is corrected to about
83,000 cells. The header store and function state keep their 128-function size.

The first synthesis (run 1) started from an earlier function-state unit, whose worst path ran
from the weight state through the merge and the ECC encoder into the register file's write data
(-472 ps by synthesis's ideal-wire estimate). That unit was pipelined before the placement runs.

Placement
---------

With the 2:1 outline at 50% utilization, the core is 292.68 x 146.34 um at 128 leaves and
279.18 x 139.59 um at 96 (die 283.5 x 141.75 um). Both placed runs meet 1.0 ns at SS before the
clock tree with no negative slack. At 128 leaves the worst paths were:

.. code-block:: text

   u_grant_loop.vtime[24]   -> wb_tag[18]                    +47.9 ps
   u_egress.rf_valid        -> u_credit_gate.cnt_d[11]        +48.2 ps
   u_sorter.g_s2[1]         -> g_s3[0].o_tag[34]              +50.0 ps

The placed netlist at 128 leaves was proved equal to the RTL (scan held off). Not run yet: the
clock tree, routing, hold repair and extraction, so these slacks leave out clock skew and real
wires.
