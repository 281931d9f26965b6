RTL freeze and the sign-off after it
====================================

RTL freeze
----------

The RTL is frozen at commit 763cb54, the last commit that changed ``rtl/``. The whole sign-off
run of that RTL (run 4) asked for no RTL change, and the only later changes of the design were in
the layout: port buffers, the fixed outline, the register-file grid and a larger hold margin. The
main testbench alone covers 99.3% of the RTL's lines and 99.1% of its branches (sign-off
``coverage`` on commit a154603), against the bar of 90%. From here on an RTL change needs a reason
from a report, a review or a failing test, and is recorded here.

The outline that 50% utilization gives the frozen scan netlist (12,808 um2 of cells and 6,554 um2
of macros) is a core of 278.64 x 139.32 um (516 rows) in a die of 282.96 x 141.48 um. It is fixed
in ``flow/settings.tcl`` and given in the specification under Floorplan, and the floorplan stage
stops if a later netlist needs more than two rows more. The bump feed points in
``signoff/alkaid_wfq.bumps.toml`` are those of this outline.

RTL change for release 1.1
--------------------------

The RTL is frozen again at commit ebafe4d. Commit 8b5fddb gates the macro clocks and the rarely
loaded register groups. Commit bdf513d gives each gated group registers of its own, because the
RTL reader of the sign-off command took the gated array elements for memories with a write clock
each and could not map them. Commit ebafe4d holds the macro enables low in reset, because a random
start of the final netlist's gate simulation read copy G at the second reset edge, from a grant
register not yet cleared, and the testbench counted one copy G read more than grants. The reason is the sign-off power table of release 1.0 (commit 8150a8f): of 77.05
mW at the peak workload, the twelve macro clock pins drew 32.3 mW, because the macros' timing
views charge 1.345 pJ for every clock edge whatever the enables do, and the flip-flops of the
header store, the function state and the queue controller drew 9.2 mW while loading in a small
share of the cycles. By the cycle plan at most 6 of the 12 macro clock pins need an edge in a
peak cycle, and none at idle. Release 1.1 keeps the outline, the pins and the function, and
targets 60 mW at the peak workload.

The change puts a ``wfq_clock_gate`` before each bank clock (enable: the bank's chip enable), each
register-file read and write clock (their own enables), each write-queue entry, the W0 register,
each function's queue state, each pending weight, and the state write and weight merge registers.
The specification lists them under Clock gates. Synthesis of the new RTL counts 72,496 cells
against 82,535, with the same 15,771 flip-flops and 391 clock gates (96 before). The main bench
and the fault bench pass on it, and the main bench alone covers 99.3% of the lines and 99.1% of
the branches. The power baseline and the comparison of both releases are in ``power.rst``.


Static drop at the register files
---------------------------------

Run 4 missed the drop limit of 2.4% at peak power at the register files (2.87% VDD at copy I's
lower file, 3.04% VSS at its upper one). The sign-off command's power table shows why: each
register file draws 5.4 mW in its two clock pins, which toggle in every cycle, and the limits add
1.2 mW, so 6.7 mW comes from 234 um2, about fifteen times the block's mean density. Only the
core's M6 (7.2 um) and M7 (10.8 um) straps crossed each file, so the current of the whole macro
passed through a few via rows.

We compared grid changes on the run 5 layout with OpenROAD's grid analysis, the run 4
per-instance power (with the SRAM figures of the limits added), the kit's layer resistances and
the feed points of the bump file. Each line below is one analysis of both rails:

===================================================================  ========  ========
Grid change on the run 5 layout                                      VDD (%)   VSS (%)
===================================================================  ========  ========
None (reproduces sign-off's 2.87% and 3.04% within 0.04 points)      2.83      3.01
Register-file grid: M5 2.4 um, M6 2.4 um, M7 3.6 um pitch            2.37      2.42
The same with M5 at 1.2 um                                           2.22      2.26
The same with the core's M7 at 5.4 um                                2.11      2.27
M8 and M9 straps 2.0 um wide (from 1.6), no register-file grid       2.40      2.76
Register-file grid (M5 1.2 um) and M8 and M9 straps 1.8 um wide      2.03      not run
Register-file grid (M5 1.2 um) and M8 and M9 straps 2.0 um wide      1.68      1.88
===================================================================  ========  ========

The last line was taken (commit a46f5b2). It costs no signal track, since the register-file grid
lies only over the files and M8 and M9 carry no signals, while a denser core M7 would have taken
a fifth of M7's tracks. Clock gates on the register files' clock pins would have cut their power
at the source, but that is an RTL change and the grid alone met the limit.

Run 6: the frozen RTL on the fixed outline
------------------------------------------

The layout of commit a46f5b2 went from the synthesized netlist to GDS and timing views in about
five minutes on eight threads. The 20 ps hold margin (10 ps before) took 11,551 hold buffers at
the clock-tree stage, and 10,203 of the final netlist's 12,502 hold buffers drive a scan input.
The standard-cell area grew from 13,687 to 14,365 um2 (53.9% utilization). The sign-off
command's logic, layout, deck and timing groups then passed every check except the three pending
rows that had become stale (structure, electrical and IR drop all passed), and those rows were
removed.

=================================  ==========================================
Figure (run 6)                     Value
=================================  ==========================================
Setup slack, SS / TT / FF (func)   +57.5 / +253.1 / +330.8 ps
Hold slack, SS / TT / FF (func)    +25.7 / +19.7 / +5.0 ps
Static IR drop at 77.2 mW          1.71% VDD, 1.90% VSS (limit 2.4%)
DRC, LVS                           pass, pass
=================================  ==========================================

The worst hold path at FF runs from ``u_func_state.store_code[43]`` into the write data of copy I's
upper register file, whose pins need 50 ps of hold.

The project's own checks of the same layout (``make final-sims layout-checks``) passed:

=================================  ==========================================
Check                              Result (run 6)
=================================  ==========================================
Scan shift, 8 chains               1,971 to 1,972 flip-flops, 15,771 in all, 2,048 bits a chain
Reset from x                       no unknown control output in 143 cycles, ``in_ready`` after 67
Latency on the final netlist       idle 19 cycles (bound 22), lone function 13 (bound 17)
Clock skew, SS / TT / FF           registers at most 26.2 ps, macro pins 7.3 ps (bound 100 ps)
Static drop at 1.25 x peak         1.99% VDD, 2.36% VSS at 98.8 mW (limit 3.0%)
Outline, pins, layers, SLVT        pass; SLVT 1.4% of 99,315 cells
=================================  ==========================================

The own drop analysis reads the workload's activity from a simulation of the final netlist and
runs the layout tool's solver, which read higher than the sign-off command's on the same input
(3.66% against 2.88% on VDD on the run 5 layout), so its margin is conservative.

Run 7: the whole sign-off
-------------------------

``make signoff`` on commit a154603 rebuilt nothing (every stage's inputs were unchanged, so the
layout is run 6's), ran the sign-off command with five jobs in about 68 minutes with
``--record``, and then the own checks above, which all passed again.

.. code-block:: text

   SIGNOFF FAIL alkaid_wfq (not signed off): 28 passed; failed: record; not applicable: frozen,
   antenna, rebuilt, levels, faults
   FAIL  record       0 of 1 items passed
           fail pending/*: nothing fails under the pending row alkaid_wfq:record: remove the row
           note: 24 figures were written to runs/signoff.csv, not compared

Every check of the design passed: mutants caught 29 of 30 and 19 of 20 with both benches (28 and
18 by the main bench alone), coverage 99.3% of lines and 99.1% of branches, the bench and the
gate simulations of both netlists, equivalence and the RTL match, DRC and LVS, IR drop (1.71% VDD,
1.90% VSS), and timing in both modes at SS, TT and FF. The only failure was the pending row for
the record itself, which had nothing left to excuse once the run wrote ``runs/signoff.csv``. The
row and the file ``signoff/pending`` were then removed, and two mutants that only the fault bench
had caught were given main-bench tests (commit 7fb5085).

Run 8: SIGNOFF PASS
-------------------

``make signoff`` on commit 52c4adf again rebuilt nothing and ran the sign-off command with five
jobs in about 65 minutes, then the own checks, which all passed.

.. code-block:: text

   SIGNOFF PASS alkaid_wfq: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  mutants      2 of 2 items passed
           note: all: 96.7% by the design's own bench alone, which is what binds at a release
           note: control: 95.0% by the design's own bench alone, which is what binds at a release
           note: survivor 108 (control): rtl/wfq_func_state.sv:248: u_func_state.read_i_en stuck
           at 1 in 'read_i_en && !read_i_func[6]', in the logic of u_func_state.u_copy_i0.read_en
   PASS  record       26 of 26 items passed
   signoff and own checks: exit 0

The mutants check caught 30 of 30 and 19 of 20 with both benches. The figures equal run 7's,
since the layout is the same, and ``record`` found all of them within 2% of
``runs/signoff.csv``.

A clean clone of commit 33a7697 passed the landing checks (``.ci/run``) in 16.5 minutes, and
``make gds views`` in that clone then rebuilt the back end in 4.9 minutes. Its ``final.def``,
``final.v``, ``final.spef``, slow timing view and bump feed points equal those of runs 6 to 8
byte for byte. Its ``final.gds`` has the same size and differs in 1,688 bytes, starting in the
library header's date fields.


RTL freeze of alkaid_wfq128 (release 1.2)
-----------------------------------------

The derivative builds the same RTL with ``WFQ_NUM_FUNCS`` = 128 from its design description
(``designs/alkaid_wfq128.json``). Its RTL is frozen at commit 7f7148b, whose only change is the
sorter's elaboration check of the function count; the 96-function netlist is byte-identical to
release 1.1's (``synth.v`` SHA-256 350fb0bd...). The first synthesis at 128 gave 85,423 cells
(``first_synthesis.rst``), and placement met timing at SS with scan, clock gates, OCV and
uncertainty (+58.9 ps on the placed netlist of commit 92bd4e5), so no long path needed an RTL
change.

The outline that 50% gives this level's frozen scan netlist (14,064.9 um2 of cells and 6,554.2
um2 of macros) is a core of 287.28 x 143.64 um (532 rows) in a die of 291.60 x 145.80 um, 42,515.3
um2. It is fixed in ``flow/levels/alkaid_wfq128.tcl``, and the locked limits of the level carry it
as a ``die_area_um2`` goal (the level's configuration held it until they did). The bump feed points in
``signoff/alkaid_wfq128.bumps.toml`` (140 for each rail) are those of this outline, and the pins
stand where ``flow/levels/alkaid_wfq128_pins.csv`` puts them.

RTL freeze of alkaid_wfq (release 1.3)
--------------------------------------

The RTL of ``alkaid_wfq`` is frozen again at commit 4fa59a5, which sizes the per-function state
of the queue controller and the function state, the busy and expiry vectors and their clock gates
to ``NUM_FUNCS`` (``area_recovery_1.3.rst``). The reason is the count by unit of release 1.2's
96-function netlist: 864 flip-flops, 64 clock gates and at least 1,297 logic cells held the state
of functions 96 to 127, which no input reaches. The 128-function netlist is byte-identical to
release 1.2's (``synth.v`` SHA-256 ee22a662...), so the derivative's freeze stays 7f7148b.

Synthesis of the frozen RTL gives 69,003 cells (72,496 in 1.1) with 14,907 flip-flops and 327
clock gates. The scan netlist holds 11,479.3 um2 of cells (12,808 um2 at the first freeze, in release
1.0). The outline that 50% gives it with the 6,554.2 um2 of macros is a core of 268.92 x 134.46 um
(498 rows, 49.9%) in a die of 273.24 x 136.62 um, 37,330.0 um2, 6.8% less than the 40,033.2 um2 of
1.0's. It is fixed in ``flow/levels/alkaid_wfq.tcl``, the level's configuration holds it as a
``die_area_um2`` goal until the limits carry it, and the floorplan check fails from here on unless
the scan netlist is the frozen one and starts within half a point of 50%. The die is still taller
than 136 um, so the bumps stay seven by four on the 40 um checkerboard, and
``signoff/alkaid_wfq.bumps.toml`` holds this outline's 140 feed points for each rail.
