======================
Alkaid-WFQ integration
======================

``alkaid_wfq`` is delivered to the chip as a hard block. It is one flat level in ASAP7 at 1.0 GHz
with ``NUM_FUNCS`` = 96, eight SRAM macros, full scan and clock gating. Its signal pins lie on the
west and east edges only, it is powered through M9 from bumps directly above it, and it takes one
clock and one reset, both synchronous. The ports and the rules seen at them are given in the
Alkaid-WFQ interface document. Figures taken from a layout come from run 7 of the run table, the
whole sign-off run of the frozen RTL on the fixed outline. The Status section of the project's
readme gives the sign-off verdict.

Deliverables
============

``make signoff`` builds every deliverable from the RTL and then runs the sign-off. The targets in
the table build a part of them. All files are written to ``build/alkaid_wfq/``.

=====================  =========================================================  ==================
Deliverable            File                                                       Target
=====================  =========================================================  ==================
Netlist                ``final.v``                                                ``make final``
Layout (DEF)           ``final.def``                                              ``make final``
Abstract (LEF)         ``final.lef``                                              ``make final``
Parasitics (SPEF)      ``final.spef``                                             ``make final``
Constraints (SDC)      ``final.sdc``                                              ``make final``
Clock summary          ``final_clock.txt``                                        ``make final``
Timing views           ``alkaid_wfq_slow.lib``, ``_typical.lib``, ``_fast.lib``   ``make views``
GDS                    ``final.gds``                                              ``make gds``
Bump feed points       ``bumps.toml``                                             ``make floorplan``
Scan chain order       ``scan_chains.txt``                                        ``make place``
=====================  =========================================================  ==================

The netlist has no supply pins and leaves out the fillers, decaps and taps, which carry no logic
and are found in the DEF and the GDS. The SDC is the functional mode as the block was timed,
written out in full. One SPEF serves every corner, because ASAP7 has one set of extraction rules.

Outline and pins
================

The outline was derived from the area of the scan netlist at 50% utilization and has been fixed
since RTL freeze.

=================  =================================================  ==============================
Figure             Value                                              Source
=================  =================================================  ==============================
Shape              rectangle, twice as wide (west to east) as tall    specification
Utilization        50% of the core at the start, cells and macros      specification
Die                282.96 x 141.48 um                                 specification, fixed
Core               278.64 x 139.32 um, from (2.16, 1.08) um           specification, fixed
Placed cells       99,315                                             run 7
=================  =================================================  ==============================

Signal pins are on M4 and M6, at least two tracks apart. The west edge has the intake stream,
``in_free_*``, ``clk``, ``rst_n``, ``scan_en`` and ``scan_in``. The east edge has egress, credit
return and ``scan_out``. ``clk`` sits at mid-height of the core. ``scan_in[i]`` and
``scan_out[i]`` sit at the middle of the i-th eighth of the core height, counted from the south.
These pins are on M6. The layout tool places the other pins along their edge, but not in front of
copy I of the function state and its 5 um halo on the west edge. Their positions change from run
to run and are read from the abstract. The abstract blocks M1 to M9 over the whole outline,
and no wire of the chip may cross the block. Every pin is reached from outside its edge.

Power
=====

The block has one supply pair, VDD and VSS, in one domain without switches, at the kit's 0.7 V
(0.63 V at the slow corner). Signals use M1 to M7. Inside, the grid has M1 and M2 rails, M5, M6
and M7 straps, a denser M5 grid over the banks and denser M5, M6 and M7 grids over the register
files. The M8 straps (east-west) and the M9 straps (north-south) are 2.0 um wide at a pitch of
10 um for each net, with VDD and VSS alternating 5 um apart. The M9 straps run over the full height and are the supply pins of the abstract.

The chip feeds the block from bumps on a 40 um checkerboard, VDD and VSS alternating, with 16 um
pads centred on the outline and every pad inside it. For the fixed outline this gives
7 columns and 4 rows, with centres at x = 21.48 + 40i um and y = 10.74 + 40j um, and the
south-west bump is VDD. Each bump feeds the M9 straps of its own net under its pad. ``bumps.toml``
lists these feed points as the sign-off's drop analysis uses them (140 per net). The power-grid
stage writes it, and the copy kept with the sign-off configuration equals it for the fixed
outline.

Static drop must stay within 3% per rail at 1.25 times the power of the peak workload, which is
2.4% at the peak workload's power. The analysis holds the feed points at the supply, and the drop
in the package and the bumps counts against the chip's own budget. Run 7 took 77.2 mW at the
peak workload and measured 1.71% on VDD and 1.90% on VSS. The flow's own map at 1.25 times that
power (``make ir-map``) reads 1.99% and 2.36% against 3%, worst near copy G's register files.

Clocking
========

``clk`` is the only clock port. It carries the 1.0 ns clock in functional mode and the 10 ns shift
clock in shift mode. The chip selects the test clock ahead of the block. The tree inside starts at
a root buffer at the centre of the sorter's registers and is balanced to the register clock pins,
including those behind the 96 clock gates of the sorter leaves. The eight macros hang on the
register tree, each behind a buffer of its own, at the depth of the registers around them. The tree
is routed on M4 to M7 and built for 30 ps of skew and 60 ps of slew.

The chip must balance its own tree to the block's insertion delay, treating the ``clk`` pin as a
sink whose registers are clocked one insertion delay later. ``make clock-report`` writes the
insertion delay of the final layout to ``build/alkaid_wfq/clock_report/``, one session for each
corner and mode, with the earliest, latest and mean arrival at the registers, their skew and the
offset of the macros' clock pins from the register mean. The final stage also sums up the tree in
``final_clock.txt``, and the timing views carry the latency as the clock-tree path of ``clk`` at
each corner. These figures change with every layout. For run 7 they were, from the ``clk`` pin
with the port driver of the constraints and without derates:

======  =====================  ==============  =============  =========================
Corner  Registers, min-max     Register mean   Register skew  Macro pins from the mean
======  =====================  ==============  =============  =========================
SS      226.8 to 252.9 ps      240.2 ps        26.2 ps        -3.2 to +4.1 ps
TT      169.0 to 189.8 ps      179.7 ps        20.8 ps        -2.1 to +5.0 ps
FF      135.5 to 158.2 ps      146.5 ps        22.7 ps        -1.4 to +5.8 ps
======  =====================  ==============  =============  =========================

Shift mode has the same tree and the same figures.

Port timing
===========

The port budgets count from the clock edge at the block's registers, taken as their mean arrival,
and not from the ``clk`` pin. An input may arrive up to its budget after that edge and must not
change before it. An output leaves its budget to the path outside the block before the next edge.
The SDC names the register whose arrival lies nearest the mean as the reference pin of every port
delay. All outputs are driven from flip-flops, and no path runs from an input port to an output
port.

=====================================================  ====  ======  ===========  ===========
Ports                                                  Edge  Dir     Functional   Shift
=====================================================  ====  ======  ===========  ===========
``in_valid``, ``in_hdr``, ``in_func``, ``in_class``    W     in      400 ps       4.0 ns
``rst_n``, ``scan_en``, ``scan_in``                    W     in      400 ps       4.0 ns
``in_ready``, ``in_free_valid``, ``in_free_func``      W     out     450 ps       4.0 ns
``cr_*``                                               E     in      500 ps       4.0 ns
``eg_*``                                               E     out     450 ps       4.0 ns
``scan_out``                                           E     out     450 ps       4.0 ns
=====================================================  ====  ======  ===========  ===========

Each input was timed with ``BUFx4_ASAP7_75t_L`` driving it and each output with 10 fF of load.
The clock has 30 ps of setup and 8 ps of hold uncertainty, with 5% on-chip variation on cells and
wires and 10% on the macros, whose kit model has only a typical view.

Reset
=====

``rst_n`` is an ordinary input with the 400 ps budget. The chip's reset controller must deliver
it synchronous to ``clk``, because the block registers it once and has no synchronizer. No
flip-flop of the block has an asynchronous reset, and the chip needs no reset tree into the block
and no recovery or removal check.

``rst_n`` must be low for at least 2 cycles and is asserted only together with the link's
flow-control initialization. A header taken in the first cycle of reset is lost with everything
queued. The queue engines must therefore restore 8 slot credits for each function whenever
``rst_n`` is asserted, ignore ``in_free_*`` while it is low, and wait for ``in_ready``, which
stays low after reset until the function state has been initialized. The cycles are given under
Reset at the ports in the interface document.

Scan and test
=============

Every flip-flop is a scan flip-flop in one of 8 chains, from ``scan_in[i]`` on the west edge to
``scan_out[i]`` on the east edge. ``scan_en`` high selects shift. The chains are stitched by
location after placement. The flip-flops are cut into 8 bands of equal count from south to north,
and each band is walked west to east in 10 um columns, up one column and down the next. Chain
lengths differ by one at most (1,971 or 1,972 of the 15,771 flip-flops in run 7).

The kit's scan flip-flop has only an inverted output, which feeds the next scan input, so the
shifted data is inverted at every flip-flop. The buffers on the chains never invert, and
inverters appear on them only in pairs (counted on the netlist of run 5, and the same polarity
was measured on run 7's netlist by ``make scan-sim``). A bit applied at
``scan_in[i]`` thus leaves ``scan_out[i]`` inverted once for each flip-flop of the chain, and the
pattern generator must take each chain's polarity from the netlist. ``scan_chains.txt`` has for
each chain a line ``chain i scan_in[i] scan_out[i] length``, followed by the instance names of
its flip-flops from scan input to scan output, one a line.

There is no test-mode pin. ``scan_en`` is also the test enable of the 96 clock gates, which opens
every gate during shift. In capture the gates follow their functional enables and must be modelled
that way. The eight macros belong to no chain and have no bypass or built-in test. Their read data
must be taken as unknown in capture. In functional mode ``scan_en`` must be held low. Both modes
hold ``scan_en`` constant and leave its changes untimed inside the block. It should therefore
change at least one shift period before the next clock edge.

Timing views
============

``make views`` writes one Liberty view for each corner from the final database and its extracted
parasitics, in functional mode. Each corner is written in a session of its own, because a model
written with several corners loaded can carry the slow clock-to-output into the fast view. The
constraints of the views are the functional ones without the port drivers, because the model would
otherwise count a driver into every arc from the clock port. The chip times the ports with its own
drivers.

=========  =====================  ==========================
View       Corner                 Slack in run 7, setup/hold
=========  =====================  ==========================
slow       SS, 0.63 V, 100 C      +57.5 / +25.7 ps
typical    TT, 0.70 V, 25 C       +253.1 / +19.7 ps
fast       FF, 0.77 V, 0 C        +330.8 / +5.0 ps
=========  =====================  ==========================

The macros have one typical view, which serves every corner with the wider derate. There is no
view of shift mode. The scan ports met 40% of the 10 ns shift period inside the block, and the
chip times shift mode against that budget or with the netlist and the parasitics.

Checks at the top level
=======================

The chip must repeat these checks with the block in place:

* timing of every port at the three corners in both modes, with the chip's drivers and loads and
  its clock balanced to the block's insertion delay, hold included,
* that ``rst_n`` comes from a register on ``clk`` without a crossing and stays low for at least 2
  cycles, and that the queue engines restore their slot credits at each reset,
* static drop with the bumps at the block's feed points, including the drop of the package and
  the bumps,
* DRC and LVS of the chip with the block's GDS, and the antenna check of the chip's nets that
  reach the block's pins, since the abstract carries no antenna data,
* a shift simulation through all 8 chains in the order of the chain file and with each chain's
  polarity, as ``make scan-sim`` runs it on the block's final netlist,
* that no wire of the chip crosses the outline and that the bumps above the block stand where the
  feed points expect them.
