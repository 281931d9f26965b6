======================
Alkaid-WFQ integration
======================

``alkaid_wfq`` is delivered to the chip as a hard block. It is one flat level in ASAP7 at 1.0 GHz
with ``NUM_FUNCS`` = 96, eight SRAM macros, full scan and clock gating. Its signal pins lie on the
west and east edges only, it is powered through M9 from bumps directly above it, and it takes one
clock and one reset, both synchronous. The ports and the rules seen at them are given in the
Alkaid-WFQ interface document. Figures taken from a layout come from run 17 of the run table, the
whole sign-off run of release 1.7's layout on the RTL frozen at commit 395b1a6. Those of the two
other levels at the end of this document come from runs 18 and 19 on the same RTL, and the run
record *Runs 17 to 19: the repaired RTL of release 1.7 at each level* covers all three. The release
notes and the Status section of the project's readme give the sign-off verdict.

Deliverables
============

The abstract, the timing views and the constraints are committed under ``handoff/``, each naming
its generator in its first line, and every whole sign-off run compares them with the ones it has
just built. ``make handoff`` builds them from the RTL and copies them there. The other files are
build products. ``make handoff`` prints the size and SHA-256 sum of the GDS, the SPEF, the logic
netlist and the netlist with supply pins, and the release record lists them. A rebuild of the
same commit gives the same bytes, the GDS included, which is streamed without dates.

The chip gets the build products by running ``make handoff`` in a checkout of the release commit.
The netlist with supply pins lands in ``build/alkaid_wfq/handoff/``, beside the built copies of the
committed views, and the GDS, SPEF and logic netlist in ``build/alkaid_wfq/``. Each sum must match
the one in the release record.

=======================  ====================================================  ==================
Deliverable              File                                                  Target
=======================  ====================================================  ==================
Abstract (LEF)           ``handoff/alkaid_wfq.lef``                            ``make views``
Timing, functional mode  ``handoff/alkaid_wfq_func_ss.lib``, ``_tt``, ``_ff``  ``make views``
Timing, shift mode       ``handoff/alkaid_wfq_shift_ss.lib``, ``_ff``          ``make views``
Constraints (SDC)        ``handoff/alkaid_wfq_func.sdc``, ``_shift.sdc``       ``make views``
Spare cells              ``doc/spares.csv``                                    ``make handoff``
Pin positions            ``flow/pins.csv``                                     committed
Netlist                  ``final.v``                                           ``make final``
Netlist for LVS          ``handoff/alkaid_wfq_pg.v`` in the build              ``make handoff``
Layout (DEF)             ``final.def``                                         ``make final``
Parasitics (SPEF)        ``final.spef``                                        ``make final``
GDS                      ``final.gds``                                         ``make gds``
Bump feed points         ``bumps.toml``                                        ``make floorplan``
Scan chain order         ``scan_chains.txt``                                   ``make place``
=======================  ====================================================  ==================

The logic netlist ``final.v`` has no supply pins and leaves out the fillers, decaps and taps. The
netlist for LVS has the supply pins and every cell with devices, taps and decaps included, and
leaves out only the fillers. The constraints are those of each mode as the block was signed off,
with every command resolved. One SPEF serves every corner, because ASAP7 has one set of
extraction rules.

Outline and pins
================

The outline was derived from the area of the scan netlist at 50% utilization. It was fixed at the
RTL freeze of release 1.3, and every later release keeps it.

=================  =================================================  ==============================
Figure             Value                                              Source
=================  =================================================  ==============================
Shape              rectangle, twice as wide (west to east) as tall    specification
Utilization        50% of the core at the start, cells and macros     specification
Die                273.24 x 136.62 um, 37,330.0 um2                   fixed at the 1.3 RTL freeze
Core               268.92 x 134.46 um, from (2.16, 1.08) um           fixed at the 1.3 RTL freeze
Utilization        49.9% of the core at the start (11,486.6 um2 of    ``make check-floorplan``,
                   cells and 6,554.2 um2 of macros)                   run 17
Placed cells       76,015, of which 1,131 spare and tie cells         run 17
=================  =================================================  ==============================

Signal pins are on M4 and M6, at least two tracks apart, and every pin stands where
``flow/pins.csv`` puts it, so the pins stay the same from layout to layout and through ECOs. The
file is generated by ``scripts/pin_plan.py`` from the macro placement of the fixed outline and is
committed with the flow. Each line gives the port, its edge and layer, the centre of the pin in
um from the south-west corner of the die, and the pin's size. M4 pins are 0.084 x 0.024 um and M6
pins 0.070 x 0.032 um, and both touch the die edge. Buses run from south to north in bit order,
so ``in_hdr[0]`` is the southernmost.

=========================================  ====  =================  ================
Pins                                       Edge  Layer              y (um)
=========================================  ====  =================  ================
intake (``in_*``), ``rst_n``, ``scan_en``  W     M4 and M6 in turn  1.164 to 30.060
``clk``                                    W     M6                 68.304
``scan_in[i]``, ``scan_out[i]``            W, E  M6                 9.488 to 127.120
egress (``eg_*``)                          E     M4 and M6 in turn  1.212 to 46.140
credit return (``cr_*``)                   E     M4 and M6 in turn  46.476 to 64.400
=========================================  ====  =================  ================

``clk`` sits at mid-height of the core, and ``scan_in[i]`` and ``scan_out[i]`` at the middle of
the i-th eighth of the core height, counted from the south. These are the only pins in front of
copy I of the function state and its 5 um halo on the west edge (y 30.1 to 106.2 um), because M6
passes over it. The pin stage stops when the file lacks a port of the design, names a port the
design lacks or names one twice, and the floorplan check and the read-back fail on any pin that
is not at the file's position and layer. A change to the file is therefore a change to the
block's interface, to be agreed with the chip. ``in_hdr[95:80]`` (the ID field, which egress
rebuilds) have pins but no loads. The abstract blocks M1 to M9 over the whole outline, and no
wire of the chip may cross the block. Every pin is reached from outside its edge.

Every later abstract of a release must keep that release's outline and pins, so that a chip
built around it can take the later one in its place. ``runs/lef_pins_1.3.txt`` lists the size of
release 1.3's abstract and each of its pins with direction, use and shapes (layer and rectangle),
sorted, as ``scripts/lef_pins.py`` extracted them from the abstract committed at 9833629.
``make lef-compare`` extracts the same list from the abstract that ``make views`` builds, writes
every difference to ``lef_compare.txt`` in the build and fails on any of them, be it another
size, a missing or extra pin, another direction or use, or a shape moved, added or removed. It is
one of the layout checks that ``make signoff`` runs, and ``make lef-compare-selftest`` shows it
failing on an abstract 0.054 um wider, on one with ``clk`` moved north by 0.048 um and on one
without ``eg_valid``.

The abstract of release 1.7 equals this list, so 1.7 is a drop-in at the abstract level for a
chip floorplanned on release 1.3 or a later one. The layout inside is new, made from the RTL of
1.7 on the same outline, pins, macro places, grid and bump map. Such a chip keeps its floorplan,
pin plan and bump map, and takes from 1.7:

* the timing views, the SPEF, both netlists and the GDS, with which it redoes its timing, LVS and
  DRC,
* the insertion delay under Clocking, to which it balances its clock tree again,
* the new ``scan_chains.txt``, from which it makes its scan patterns again, because the chains
  hold other flip-flops in another order,
* the spare list, for any later functional ECO,
* the power and drop figures under Power.

Releases 1.0 to 1.2 of ``alkaid_wfq`` had a larger outline. Against 1.0's abstract the present
die is 9.72 um narrower and 4.86 um lower, and every pin but ``in_free_valid`` has moved (1,136
differences, listed in ``runs/lef_diff_1.0_1.3.txt``). A chip floorplanned on those releases
also redoes its floorplan, the block's pin positions from ``flow/pins.csv`` and its bump map over
the block, with the centres given under Power. Without that, it can take only release 1.2's
``alkaid_wfq`` (commit fd3bf1e), which has none of the later releases' RTL changes.

Power
=====

The block has one supply pair, VDD and VSS, in one domain without switches, at the kit's 0.7 V
(0.63 V at the slow corner). Signals use M1 to M7. Inside, the grid has M1 and M2 rails, M5, M6 and
M7 straps, a denser M5 grid over the banks and denser M5, M6 and M7 grids over the register files.
The M8 straps (east-west) and the M9 straps (north-south) are 2.0 um wide at a pitch of 10 um for
each net, with VDD and VSS alternating 5 um apart. The M9 straps run over the full height and are
the supply pins of the abstract.

The chip feeds the block from bumps on a 40 um checkerboard, VDD and VSS alternating, with 16 um
pads centred on the outline and every pad inside it. For this outline that gives 7 columns and 4
rows, with centres at x = 16.62 + 40i um and y = 8.31 + 40j um, and the south-west bump is VDD. The
top row's pads reach 136.31 um, inside the 136.62 um die. Each bump feeds the M9 straps of its own
net under its pad. ``bumps.toml`` lists these feed points as the sign-off's drop analysis uses them
(140 per net). The power-grid stage writes it, and the copy kept with the sign-off configuration
equals it for the fixed outline.

Static drop must stay within 3% per rail at 1.25 times the power of the peak workload, which is
2.4% at the peak workload's power. The analysis holds the feed points at the supply, and the drop
in the package and the bumps counts against the chip's own budget. The block takes 44.45 mW at
the peak workload by sign-off in run 17, of which 1.17 mW is leakage. The sign-off report's power
check splits it into 26.52 mW in the macros, 8.41 mW in the registers, 4.75 mW in the clock tree
and 4.76 mW in the other logic. At that power run 17 measured 0.88% on VDD and 1.11% on VSS. Our
own map (``make ir-map``) counts 49.26 mW at the peak workload and reads 1.36% on VDD and 1.52% on
VSS against 3% at 1.25 times that power (61.58 mW). The worst drop of both rails lies between copy
G's register files. The plan's Power grid section has the grid's layer table and both maps.

Clocking
========

``clk`` is the only clock port. It carries the 1.0 ns clock in functional mode and the 10 ns shift
clock in shift mode. The chip selects the test clock ahead of the block. The tree inside starts at
a root buffer at the centre of the sorter's registers and is balanced through the 320 clock gates
to the register and macro clock pins. Each of the 12 macro clock pins sits behind a clock gate of
its own, which the tree balances like the gates of the register groups. The tree is routed on M4
to M7 and built for 30 ps of skew and 60 ps of slew (18.4 ps of register skew at SS in run 17).

The chip must balance its own tree to the block's insertion delay, treating the ``clk`` pin as a
sink whose registers are clocked one insertion delay later. ``make clock-report`` writes the
insertion delay of the final layout to ``build/alkaid_wfq/clock_report/``, one session for each
corner and mode, with the earliest, latest and mean arrival at the registers, their skew and the
offset of the macros' clock pins from the register mean. ``macro_pins.txt`` there gives each
macro clock pin with the clock gate it comes through, if any, and its arrival in every session.
The report fails when a macro clock pin cannot be traced back to ``clk`` through buffers,
inverters and the clock inputs of clock gates. The final stage also sums up the tree in
``final_clock.txt``, and the timing views carry the latency as the clock-tree path of ``clk`` at
each corner. These figures change with every layout. For run 17 they are, from the ``clk`` pin
with the port driver of the constraints and without derates:

======  =====================  ==============  =============  =========================
Corner  Registers, min-max     Register mean   Register skew  Macro pins from the mean
======  =====================  ==============  =============  =========================
SS      242.9 to 261.3 ps      252.2 ps        18.4 ps        -10.4 to -3.8 ps
TT      181.5 to 195.7 ps      188.6 ps        14.2 ps        -8.0 to -1.0 ps
FF      146.6 to 160.6 ps      153.2 ps        14.0 ps        -6.9 to +0.6 ps
======  =====================  ==============  =============  =========================

Shift mode has the same tree and the same figures.

A chip balances its tree to the views of the release it takes. The register mean at SS was
246.6 ps in release 1.6's layout (run 14), so a chip that moves from it to 1.7 balances again.

``make gate-timing`` reports the setup and hold slack at the enable (ENA) and test (SE) pins of
every clock gate, again in one session for each corner and mode, and writes the tables to
``build/alkaid_wfq/gate_timing/``. Gates whose output reaches a macro clock pin through buffers
and inverters are listed on their own with that pin. The check fails on negative slack, on a
session that finds no clock gate or does not finish, on a table line that it cannot read, and on
an enable that is neither timed nor held by case analysis. Both modes hold ``scan_en``, so the
test pins have no timing and are shown as held at 0 in functional mode and at 1 in shift mode.
The least slack at ENA over the 320 gates of run 17, in functional mode, is:

======  =========  ========
Corner  Setup      Hold
======  =========  ========
SS      104.2 ps   165.8 ps
TT      358.0 ps   113.9 ps
FF      500.5 ps   82.6 ps
======  =========  ========

In shift mode hold is the same and setup 9 ns larger. ``make gate-timing-selftest`` shows the
check failing with a 600 ps clock and 300 ps of hold uncertainty, and on a database cut short.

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
lengths differ by one at most (1,802 or 1,803 of the 14,418 flip-flops in run 17). The 87 spare
flip-flops are on no chain, with their scan inputs and clocks on tie cells.

The kit's scan flip-flop has only an inverted output, which feeds the next scan input, so the
shifted data is inverted at every flip-flop. The buffers on the chains never invert, and
inverters appear on them only in pairs (``make scan-sim`` measured each chain's polarity on run
17's final netlist). A bit applied at ``scan_in[i]`` thus leaves ``scan_out[i]`` inverted once for
each flip-flop of the chain, and the pattern generator must take each chain's polarity from the
netlist. ``scan_chains.txt`` has for
each chain a line ``chain i scan_in[i] scan_out[i] length``, followed by the instance names of
its flip-flops from scan input to scan output, one a line.

There is no test-mode pin. ``scan_en`` is also the test enable of the 320 clock gates, which opens
every gate during shift. In capture the gates follow their functional enables and must be modelled
that way. The eight macros belong to no chain and have no bypass or built-in test. Their read data
must be taken as unknown in capture. In functional mode ``scan_en`` must be held low. Both modes
hold ``scan_en`` constant and leave its changes untimed inside the block. It should therefore
change at least one shift period before the next clock edge.

Timing views
============

``make views`` writes one Liberty view for each corner and mode from the final database and its
extracted parasitics: the functional mode at SS, TT and FF and shift mode at SS and FF. Each view
is written in a session of its own, because a model written with several corners loaded can carry
the slow clock-to-output into the fast view. The constraints of the views are those of the mode
without the port drivers, because the model would otherwise count a driver into every arc from the
clock port. The chip times the ports with its own drivers.

=================  =====================  ====================================
View               Corner                 Slack in run 17, setup/hold (ps)
=================  =====================  ====================================
``func_ss``        SS, 0.63 V, 100 C      +60.5 / +7.7
``func_tt``        TT, 0.70 V, 25 C       +264.0 / +8.9
``func_ff``        FF, 0.77 V, 0 C        +337.2 / +3.7
``shift_ss``       SS                     +5,550 / +7.7
``shift_ff``       FF                     +5,737 / +3.7
=================  =====================  ====================================

Two properties of the views matter when the chip reads them. The clock-to-output arcs are
nominal delays, while the setup and hold arcs already hold the block's 5% variation, so the chip
must apply its own cell-delay derate to the views as it does to its cells. With the 5% derate the
views agreed with the block's own output timing to 0.3 ps on run 8's layout, and without it the
outputs read 14 to 30 ps better than they are at SS. Later layouts, run 17's included, were read
back with the derate only (``make readback`` below), so these two figures were not measured on
them. The block's own output slack also counts the clock-reconvergence credit between its
reference register and the launching register (up to 13.5 ps at SS and 11.7 ps at FF in run 17),
which the views cannot carry, so the chip sees less output slack than the block's timing shows,
for example 239.5 ps of setup slack on ``eg_*`` at SS where the block reads 255.9 ps.

``make readback`` reads the committed abstract and the SS and FF functional views the way the
chip does. It instantiates the block in a top level, gives each port the budget, driver and load
of the constraints, and reports the setup and hold slack of each port group at both corners. It
fails when any group or port differs from the block's own timing of the same ports by more than
5 ps. The top level's clock driver sees the view's clock pin as one lumped capacitance, where the
block's sees the resistive net, and the view's tables are interpolated. Together these moved the
port slacks of run 17 by 2.0 to 2.9 ps, and the two parts were not measured apart. It also fails
when a port is missing from the abstract or a pin is not where ``flow/pins.csv`` puts it.
``make readback-selftest`` shows it failing on a view with one arc removed, on an abstract with
one pin moved to the north edge, on the slow view given as the fast one and on a cut file. The
largest difference in run 17 is 2.9 ps.

Spare cells and ECOs
====================

The layout carries 87 clusters of spare cells, 1,044 cells and 87 tie cells, listed with their
master and place in ``doc/spares.csv``. Each cluster has two each of INVx1, BUFx2, NAND2x1 and
NOR2x1, and one each of AOI21x1, OAI21x1, AO22x1 and SDFHx1 (LVT), all inputs on one TIELOx1 and
the outputs open. The clusters follow the logic, and run 17 has 53 in the sorter, 11 in the grant
loop, 15 in the header store with egress and 8 in intake. The spare flip-flops are on no scan
chain and their clock pins are tied low.

A timing ECO is a stage of the flow. ``flow/eco.tcl`` reads the routed database, extracts it,
times SS and FF in both modes, repairs whatever misses by sizing and buffering, routes the changed
nets again and writes ``eco.odb``, which the final stage reads. ``flow/eco_changes.txt`` in the
build lists every change with the slacks before and after. A database with nothing to fix passes
through unchanged. Hold is repaired here on extracted wires, to 6 ps and to 10 ps at the macros'
inputs, because our hold slack there reads above sign-off's (run record *Hold: the layout tool
against sign-off*). ``make eco-test`` weakens a routed copy and shows that the stage repairs it.

A functional ECO changes the logic in metal and vias only, on the spare cells. The RTL change is
made first, and a short description of the matching netlist change, in the names of ``final.v``,
is committed with it. Each line of the description makes one change.

===============================  ==============================================================
Line                             Change
===============================  ==============================================================
``net NAME``                     a new net
``split NET NEW_NET``            the driver of NET moves to NEW_NET, the loads and the port stay
``gate LABEL TYPE PIN=NET ...``  a gate of TYPE (``INVx1`` or the full master name) on the nets
                                 given, with the inputs left out still tied low
``connect INSTANCE/PIN NET``     the pin moves to NET
``disconnect INSTANCE/PIN``      the pin is left open
===============================  ==============================================================

For example, ``tests/cases/eco_invert_err_corr.txt`` inverts ``eg_err_corr`` at the port, and
``tests/cases/eco_invert_err_corr.patch`` makes the same change in the RTL::

    split eg_err_corr eg_err_corr_true
    gate invert_err_corr INVx1 A=eg_err_corr_true Y=eg_err_corr

``make functional-eco FUNCTIONAL_ECO=FILE`` reads ``final.odb`` from ``FUNCTIONAL_ECO_SOURCE``
(the build by default) and writes a new ``final.odb``, ``final.def``, ``final.v``, ``final_pg.v``,
``final.spef`` and ``final.gds`` into ``FUNCTIONAL_ECO_BUILD`` (``build/alkaid_wfq-functional-eco``
by default). It never writes into its source or into ``build/alkaid_wfq``. Each gate goes on the
free spare of its type whose summed distance to the pins of its nets is smallest, a spare being
free while its inputs are on the tie cell and its output is open. Every net whose pins changed,
the tie nets included, is routed again by the incremental global router and the detailed router.
No cell moves and the fill is not touched. The ECO stops without writing a layout if a name does not
exist, if no free spare of a type is left, or if a net would end with two drivers or none.
``functional_eco.txt`` lists each gate with its spare, the nets routed again and the router's
violations, and ``functional_eco_timing.txt`` gives setup and hold at both corners with the paths
through each gate. The target then compares the DEF and GDS with the source, fails if any cell,
pin, supply shape or the outline differs, and lists the layers whose wires and vias changed.

Before a changed layout is released, the new ``final.v`` must be proved equal to the changed RTL
with scan held off, the sign-off command's ``frozen`` check must pass against the signed-off DEF
with ``keep = ["base_layers", "pins", "outline"]`` (``tests/eco/functional_eco.toml`` is such a
configuration, with ``-D build=FOLDER -D start=DEF``), and the whole sign-off must pass on the new
folder. ``make functional-eco-test`` runs the example on a copy of the signed-off layout in
``build/alkaid_wfq-functional-eco-test``, in about 5 minutes on run 17's layout:

=============  ==========================================  =========================================
Check          Input                                       Result
=============  ==========================================  =========================================
ECO            its own source folder, a misspelt net, one  refused, each with its reason
               inverter more than there are spares
ECO            the example                                 1 spare used, 3 nets routed again, 0
                                                           router violations
Layers         the example against the source              only M2 to M6 and V1 to V5 changed
Layers         a moved and an added cell                   fails
Equivalence    the patched RTL                             equal
Equivalence    the unpatched RTL                           a difference at ``eg_err_corr``
``frozen``     the example                                 passes, no cell added, removed or moved
``frozen``     a moved and an added cell                   fails on the base layers
=============  ==========================================  =========================================

Checks at the top level
=======================

The chip must repeat these checks with the block in place:

* timing of every port at the three corners in both modes, with the chip's drivers and loads, its
  clock balanced to the block's insertion delay and its own cell-delay derate applied to the
  views, hold included, as ``make readback`` does for the block alone,
* that the chip's pins and routing match ``flow/pins.csv``, which stays fixed through ECOs,
* that ``rst_n`` comes from a register on ``clk`` without a crossing and stays low for at least 2
  cycles, and that the queue engines restore their slot credits at each reset,
* static drop with the bumps at the block's feed points, including the drop of the package and
  the bumps,
* DRC and LVS of the chip with the block's GDS and netlist with supply pins, and the antenna
  check of the chip's nets that reach the block's pins, since the abstract carries no antenna
  data; the block's own DRC in run 17 drew 79 of the die's 392 windows, listed in
  ``runs/drc/alkaid_wfq-1.7/`` with those of 19 further seeds on the same layout (282 windows
  in all, 6.9% of the routed wiring left out), and the windows that no run drew were not checked,
* after a functional ECO, the equivalence, ``frozen`` and whole sign-off runs named above,
* a shift simulation through all 8 chains in the order of the chain file and with each chain's
  polarity, as ``make scan-sim`` runs it on the block's final netlist,
* that no wire of the chip crosses the outline and that the bumps above the block stand where the
  feed points expect them.

The derivative alkaid_wfq128
============================

``alkaid_wfq128`` is the same RTL with 128 functions, for an endpoint that exposes all of them. It
is a block of its own: another outline, other timing and other views, with the same ports, pin
order, clocks, modes, scan chains, memories and power rules. Everything above holds for it, with
the changes below. Its figures come from run 18 of the run table, the whole sign-off run of its
layout of release 1.7, on the same RTL commit as ``alkaid_wfq``'s. Its outline and pins are those
of release 1.2, so 1.7 is a drop-in at the abstract level for a chip floorplanned on 1.2 or a
later release, which takes the new views, netlists, SPEF, GDS, scan chains and spare list as
listed under Outline and pins.

A chip takes it by running ``make handoff LEVEL=alkaid_wfq128`` in a checkout of the release commit.
Its views are committed as ``handoff/alkaid_wfq128.lef``, ``handoff/alkaid_wfq128_func.sdc``,
``_shift.sdc`` and ``handoff/alkaid_wfq128_func_ss.lib`` to ``_shift_ff.lib``, its spare list is
``doc/alkaid_wfq128_spares.csv``, and its build products land in ``build/alkaid_wfq128/``. The
cell of the abstract, the Liberty cell and its libraries (``alkaid_wfq128_func_ss`` and so on),
the module of the netlist with supply pins and the top cell of the hand-off GDS
(``build/alkaid_wfq128/handoff/alkaid_wfq128.gds``) are all named ``alkaid_wfq128``, so that a chip
holding both blocks cannot take one's views for the other's. The logic netlist and the SPEF for
the chip's timing are renamed copies at write-out, ``build/alkaid_wfq128/handoff/alkaid_wfq128.v``
and ``alkaid_wfq128.spef``, and ``make readback-netlist`` reads them back under that name and
compares their slack with the originals'. The layout itself, ``final.gds``, ``final.v`` and
``final.spef``, keeps the RTL's top name ``alkaid_wfq``, under which the block was signed off; the
chip's GDS merge, its LVS and its timing take the renamed files. ``make lef-compare`` holds the
derivative's abstract to its release 1.2 list, ``runs/lef_pins_128_1.2.txt``.

=================  =================================================  ==============================
Figure             Value                                              Source
=================  =================================================  ==============================
Die                291.60 x 145.80 um, 42,515.3 um2                   fixed at its RTL freeze
Core               287.28 x 143.64 um, from (2.16, 1.08) um           fixed at its RTL freeze
Utilization        50.2% of the core at the start (14,171.4 um2 of    ``make check-floorplan``,
                   cells and 6,554.2 um2 of macros)                   run 18
Placed cells       94,844, of which 1,404 spare and tie cells         run 18
Spare cells        108 clusters, 1,296 cells and 108 tie cells        ``make handoff``, run 18
Clock gates        416, least ENA slack +59.0 ps setup (SS) and       ``make gate-timing``, run 18
                   +82.9 ps hold (FF)
Insertion delay    273.2 ps mean at SS (199.5 TT, 158.9 FF)           ``make clock-report``, run 18
Register skew      22.2 ps SS, 19.1 TT, 21.3 FF                       ``make clock-report``, run 18
Macro pins         -3.7 to +8.9 ps from the register mean at SS       ``make clock-report``, run 18
Setup, hold        +50.8 ps at SS, +7.9 ps at FF                      sign-off, run 18
Power              46.50 mW at the peak workload, 1.21 mW leakage     sign-off, run 18
Static drop        0.93% VDD, 1.15% VSS at that power                 sign-off, run 18
Own drop map       1.61% VDD, 1.73% VSS at 65.37 mW                   ``make ir-map``, run 18
=================  =================================================  ==============================

The pins come from ``flow/levels/alkaid_wfq128_pins.csv``, written by ``scripts/pin_plan.py`` from
the derivative's own macro placement. The list, the edges, the layers and the order along each
edge are those of ``alkaid_wfq``, spread over the taller edges (``tests/test_pins.py`` compares the
two files).

=========================================  ====  =================  ================
Pins                                       Edge  Layer              y (um)
=========================================  ====  =================  ================
intake (``in_*``), ``rst_n``, ``scan_en``  W     M4 and M6 in turn  1.212 to 34.572
``clk``                                    W     M6                 72.912
``scan_in[i]``, ``scan_out[i]``            W, E  M6                 10.064 to 135.760
egress (``eg_*``)                          E     M4 and M6 in turn  1.260 to 55.308
credit return (``cr_*``)                   E     M4 and M6 in turn  55.644 to 77.200
=========================================  ====  =================  ================

The bump feed points for the derivative's grid are in ``signoff/alkaid_wfq128.bumps.toml``, 140 for
each rail on the same 40 um checkerboard. Its eight scan chains hold 2,178 or 2,179 of the 17,426
flip-flops each, in the order of ``build/alkaid_wfq128/scan_chains.txt``, and its 108 spare
flip-flops are on no chain. The chip must re-time the block with the derivative's views and
balance its clock to the derivative's insertion delay, which is 21.0 ps longer at SS than
``alkaid_wfq``'s, and run the checks at the top level above with the derivative's files in place
of ``alkaid_wfq``'s. Its DRC in run 18 drew 90 of the die's 450 windows, and with 17 further seeds
326, listed in ``runs/drc/alkaid_wfq128-1.7/``.

The speed grade alkaid_wfq_1g2
==============================

``alkaid_wfq_1g2`` is ``alkaid_wfq`` closed at 1.2 GHz (833 ps) for a chip that needs the faster
bin or more margin. It places ``alkaid_wfq``'s synthesized netlist of release 1.7 (``synth.v``,
SHA-256 47caa05c...) on the same outline, pins, macro places, power grid and bump map, so it is a
drop-in for ``alkaid_wfq``'s floorplan: its abstract equals ``alkaid_wfq``'s in size and in every
pin and shape, and only the cell name differs (``make lef-compare LEVEL=alkaid_wfq_1g2`` against
``runs/lef_pins_1.3.txt``). A chip floorplanned on the grade of release 1.4 takes 1.7's grade in
the same way, with the new files listed under Outline and pins. Its ports, clocks, modes, reset,
scan ports and memories are ``alkaid_wfq``'s, and it behaves as ``alkaid_wfq`` cycle for cycle, so
its latency and rate in cycles are the same. Its figures come from run 19 of the run table.

The layout inside is its own. The repairs at 833 ps made 20.3% of the cells SLVT and resized
others, so the tree, the hold buffers and the spare cells' places differ from ``alkaid_wfq``'s. The
scan chains are stitched after the first global placement, which the period does not change, so
``build/alkaid_wfq_1g2/scan_chains.txt`` equals ``alkaid_wfq``'s line for line, with the same
polarity (``make scan-sim``), and ``alkaid_wfq``'s scan patterns apply to the grade, shifted at the
same 100 MHz. A chip that takes the grade in place of ``alkaid_wfq`` keeps its floorplan, pin plan,
bump map and scan patterns and changes these:

* the views: ``handoff/alkaid_wfq_1g2.lef``, ``handoff/alkaid_wfq_1g2_func.sdc``, ``_shift.sdc``
  and ``handoff/alkaid_wfq_1g2_func_ss.lib`` to ``_shift_ff.lib``, whose functional views are
  characterized at 833 ps, and the renamed netlist and SPEF
  (``build/alkaid_wfq_1g2/handoff/alkaid_wfq_1g2.v`` and ``alkaid_wfq_1g2.spef``), read back by
  ``make readback-netlist``,
* the instance's cell name, ``alkaid_wfq_1g2``, which the abstract, the Liberty cell and its
  libraries, the netlist with supply pins and the hand-off GDS carry,
* the clock: 833 ps at ``clk`` in functional mode, and the tree balanced to the grade's insertion
  delay,
* the spare list, ``doc/alkaid_wfq_1g2_spares.csv``,
* the power budget: 53.50 mW at the peak workload in sign-off, with 1.33 mW of leakage.

=================  =================================================  ==============================
Figure             Value                                              Source
=================  =================================================  ==============================
Die                273.24 x 136.62 um, 37,330.0 um2                   ``alkaid_wfq``'s outline
Clock              833 ps in ``func``, 10 ns in ``shift``             the grade's limits
Placed cells       81,095, of which 1,131 spare and tie cells         run 19
SLVT               16,447 cells (20.3%), no flip-flop                 ``make check-final``, run 19
Clock gates        320, least ENA slack +62.7 ps setup (SS) and       ``make gate-timing``, run 19
                   +66.8 ps hold (FF)
Insertion delay    264.0 ps mean at SS (198.2 TT, 162.1 FF)           ``make clock-report``, run 19
Register skew      34.2 ps SS, 30.5 TT, 29.3 FF                       ``make clock-report``, run 19
Macro pins         -0.2 to +8.6 ps from the register mean at SS       ``make clock-report``, run 19
Setup, hold        +7.5 ps at SS, +6.6 ps at FF                       sign-off, run 19
Static drop        1.15% VDD, 1.30% VSS at 53.50 mW                   sign-off, run 19
Own drop map       1.60% VDD, 1.80% VSS at 74.17 mW                   ``make ir-map``, run 19
=================  =================================================  ==============================

The port budgets stay those of the interface document in picoseconds (400 ps for intake and
configuration, 500 ps for credit return, 450 ps for egress), since the neighbours' launch and
wire delays do not shrink with the clock. Inside the block every port group meets them at SS
with at least 18 ps in run 19 (56.5 ps for the intake outputs, 62.7 ps for the credit inputs,
77.6 ps for the intake inputs, 87.5 ps for egress). The views, which lack the block's clock
reconvergence credit, read +72.4 ps for egress at SS and at least +9.6 ps for any group at
either corner (``cr_*`` hold at FF). The grade's register mean at SS is 11.8 ps more than
``alkaid_wfq``'s (252.2 ps), so a chip that swaps one level for the other balances its tree again
to the views it takes. Its DRC in run 19 drew 79 of the die's 392 windows, and with 19 further
seeds 283, listed in ``runs/drc/alkaid_wfq_1g2-1.7/``.
