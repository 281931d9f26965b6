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

Derivative alkaid_wfq128
------------------------

The derivative builds the same RTL with the define ``WFQ_NUM_FUNCS`` at 128. Both levels were
synthesized from commit 7f7148b with ``make synth LEVEL=alkaid_wfq128 BUILD=build/rtl128
THREADS=4`` and ``make synth LEVEL=alkaid_wfq BUILD=build/rtl96 THREADS=4``. The 96-function
netlist is byte for byte the one of commit 92d4206, with ``synth.v`` of sha256
``350fb0bd5830a6dcb62fd5ce995b826e6c82a309ddf6499701f0c1f79a94c549``.
The counts are synthesis's own (``synth_cells.txt``, which equals the instances of ``synth.v``), so
the count that sign-off reports may differ slightly. Only registers and clock gates keep their
hierarchy in the netlist, so the other cells were given to units by the rules of the power record:
a cell belongs to the unit whose registers and macros its outputs reach, and one that reaches
several units counts as between units.

=================  ========  ========  ========
Unit               96        128       Change
=================  ========  ========  ========
u_sorter           39,854    52,628    +12,774
u_hdr_store        9,688     9,876     +188
u_queue_ctrl       6,741     6,738     -3
u_func_state       3,393     3,345     -48
u_grant_loop       3,220     3,246     +26
u_tag_intake       1,667     1,701     +34
u_egress           1,489     1,455     -34
u_credit_gate      1,184     1,185     +1
u_intake           752       756       +4
u_config           225       224       -1
top level          72        73        +1
between units      4,211     4,196     -15
Total              72,496    85,423    +12,927
Flip-flops         15,771    17,813    +2,042
Area (um2)         17,299    19,187    +1,888
=================  ========  ========  ========

The sorter takes the whole difference. Counted with its parts as units of their own, the leaves
grow from 10,500 to 13,871 cells, stage 1 from 16,648 to 21,625 (32 nodes instead of 24), stage 2
from 6,000 to 8,036 (8 nodes instead of 6) and stage 3 from 4,024 to 5,998, since at 96 the inputs
of the two missing stage-2 nodes are constant and their compares fall away. The 2,042 new
flip-flops are 32 leaves of 45, eight stage-1 nodes of 49, two stage-2 nodes of 102 and their
six short-of-credit flags. The queue controller, header store and function state keep 128
functions at both counts, and they move by less than 200 cells, which is synthesis's noise.

Synthesis's worst paths (ideal clocks, wires by fan-out alone, before any repair) are:

.. code-block:: text

   96   u_queue_ctrl.rd_func[0]  -> u_intake.head_hdr[111]         -68.4 ps   total -6,781 ps
   128  u_grant_loop.g5_cost[1]  -> g6_step_granted[23]            -57.5 ps   total -1,486 ps

and its estimate of the layout meets 1.0 ns at both counts (2 ps and 5 ps to spare). A timing
report of each netlist as written gives the worst endpoint of each unit below. Its wire estimate
differs a little from synthesis's (-70.2 ps against -68.4 ps at the worst endpoint of 96).

=================================  =========  =========
Endpoints in                       96 (ps)    128 (ps)
=================================  =========  =========
sorter leaves                      +221.3     +108.2
sorter stage 1                     -11.4      +38.6
sorter stage 2                     -62.6      -5.4
sorter stage 3                     -41.8      -34.2
sorter root                        -40.9      +33.8
u_intake                           -70.2      -10.4
u_queue_ctrl                       +50.5      +60.3
u_tag_intake                       -36.8      -29.0
u_grant_loop                       -51.4      -57.5
u_credit_gate                      -34.7      -33.6
u_hdr_store                        +21.0      -49.9
u_func_state                       -5.4       +94.5
=================================  =========  =========

No path through the 32 stage-1 groups, the busy and expired vectors or the masks of the previous
and likely grant is longer at 128 in a way that matters. The differences of stages 1 to 3 and the
intake are synthesis taking other structures from run to run. The leaf write ports are the
exception. From the valid register of port B to a leaf's tag the slack falls from 284 ps to 108
ps, and from port A from 281 ps to 135 ps, because the decoded function now reaches 128 leaves
and synthesis leaves nets of 32 to 34 loads on x1 gates for layout to buffer. The header store's
search (``w0_row`` to ``search_hit``) falls from +21 ps to -50 ps although the unit is the same
at both counts. Its row register drives 33 loads at 96 and 40 at 128, through one x1 inverter to
about 50, which is again for layout to buffer.

No RTL change was made for these paths, since the leaf write decode keeps 108 ps. Should it
become critical after placement, the sorter can decode each port once per quarter of the tree, so
that each copy of the predecoders drives 32 leaves. Generated only for counts above 96, that copy
would leave the 96-function netlist as it is. The derivative has not been placed yet, and
neither netlist was put through the equivalence proof here.
