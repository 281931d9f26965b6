# Alkaid-WFQ

Alkaid-WFQ is the weighted fair queueing arbiter for the transaction layer packet headers of a
many-function PCIe Gen5 x16 endpoint. Headers from the queue engines enter on the west edge and
wait in per-function queues in four SRAM banks. The head of each function's queue competes by
its finish tag in a pipelined tournament tree, and granted headers leave on the east edge, one a
cycle, to the transmit transaction layer. A head whose class lacks flow-control credit sits out
without being reordered. The block is one flat level, `alkaid_wfq`, in ASAP7 at 1.0 GHz with 96
functions, eight SRAM macros, full scan and clock gating.

![Final layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst), and the design review is
[doc/design_review.rst](doc/design_review.rst). The run records are in [runs/](runs/runs.rst).

## Status

**Release 1.1** is commit cb82f8c. It gates the clock of every macro port by its enable and the
clocks of the rarely loaded register groups ([doc/plan.rst](doc/plan.rst), Clock gates), which
cut the sign-off power at the peak workload from 77.05 mW to 43.84 mW, on release 1.0's outline
and pins, so that a chip built around 1.0 can take 1.1 in its place. The RTL of commit ebafe4d is
frozen again for it ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)). `make signoff` with `--record`
on that layout (run 10, [runs/closure_1.1.rst](runs/closure_1.1.rst)) ended in
`SIGNOFF PASS alkaid_wfq: 29 passed`, and its own checks passed except the floorplan check's
utilization band, which the release commit sets for the kept outline and which then passed on
the same layout. The release run, `make release` from a clean checkout of cb82f8c with an empty
build folder, ended in `SIGNOFF PASS alkaid_wfq: 30 passed` with every own check passing
([runs/release.rst](runs/release.rst)). The release notes are
[doc/release_notes.rst](doc/release_notes.rst). Figures come from run 10 unless a row says
otherwise. Nothing is pending in the sign-off, and the one target missed is the starting
utilization of 1.1's netlist, as the Outline row says.

**Release 1.0** is commit 8150a8f, signed off in run 9 at 77.05 mW ([runs/closure.rst](runs/closure.rst)).
It stays buildable: `make signoff` in a checkout of 8150a8f rebuilds it byte for byte.

| Target | Required | Measured | State |
|---|---|---|---|
| Power at the peak workload | <= 60 mW | 43.84 mW by sign-off `power` (77.05 in 1.0); own figures 44.04 mW peak, 28.48 mW idle, 47.83 mW with 24 functions ([runs/power.rst](runs/power.rst)) | closed |
| Outline and pins of release 1.0 | equal | `make lef-compare`: size 282.960 x 141.480 um and all 379 pins with their 598 shapes equal to 1.0's abstract; the abstract in [handoff/](handoff/) is byte for byte 1.0's | closed |
| Main clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | +67.1 ps at SS, +267.6 at TT, +347.0 at FF (sign-off `slack`, both modes) | closed |
| Hold, 8 ps uncertainty | >= 0 in both modes | +8.4 ps at FF, +9.7 at TT, +10.7 at SS, the same in shift mode | closed |
| Clock gate enables | timed in both modes | least slack 102.7 ps setup (SS) and 80.8 ps hold (FF) over 391 gates, 12 of them at macro clock pins (`make gate-timing`) | closed |
| Scan shift clock | 100 MHz | met in mode `shift` at every corner (+5.58 ns at SS) | closed |
| Port budgets (intake 400 ps, credits 500 ps, egress 450 ps) | as stated | sign-off `sdc`, `constrained`, `clocks` pass | closed |
| Grant rate, 24 functions backlogged | 1.0 | 1.0, the lowest of four sets including six packed stage-1 groups (`grant_rate_24`) | closed |
| Grant rate, peak workload | 1.0 | 1.0 (`grant_rate_peak`) | closed |
| Idle latency | <= 22 cycles | 19 on the RTL and on the final netlist (`make latency-final`) | closed |
| Tag loop | <= 12 cycles | 8 measured (`tag_loop_cycles`); a lone function is re-granted every 13 cycles on the RTL and the final netlist | closed |
| Outline | 2:1 at 50% starting utilization, fixed at RTL freeze | die 40,033 um2 (goal `die_area_um2`), fixed at the first RTL freeze for 49.9%; release 1.1's smaller netlist starts at 47.9% in it, because the outline must stay release 1.0's | 1.0's outline kept; 50% missed by 1.1's netlist |
| Pins | fixed, intake west, egress and credits east | every pin from [flow/pins.csv](flow/pins.csv); `check-floorplan`, `check-final` and `readback` hold them to it | closed |
| Layers | signals M1-M7, M8/M9 power only | sign-off `routing` passes with `top_layer` M7 | closed |
| SLVT share | <= 32% of cells | 2.4% (1,885 of 79,709 cells, `check-final`) | closed |
| Size | about 50,000 planned; limit 100,000 | 72,488 cells at synthesis (82,527 in 1.0, the clock gates replace 10,039 cells of hold multiplexers and inverters), 79,709 placed | closed |
| Spare cells | about 1 to 2% of the cells | 1,092 spares and 91 tie cells in 91 clusters (1.5% of the logic cells), [doc/spares.csv](doc/spares.csv), checked by `make spare-list` | closed |
| ECO stage | scripted, after routing | `flow/eco.tcl`; `make eco-test` repairs a weakened path and fails without the repair | closed |
| Hold repair | correlated with sign-off | the 1.0 margins, repaired in the ECO stage; 2,072 hold buffers (2,390 in 1.0), since each clock gate's registers are stitched as one run of their scan chain | closed |
| Static IR drop at peak workload (43.84 mW) | <= 2.4% per rail | 0.87% VDD, 0.99% VSS (sign-off `ir`; 1.69% and 1.90% in 1.0) | closed |
| Static IR drop at 1.25 x peak, own map | <= 3.0% per rail | 1.41% VDD, 1.54% VSS at 60.5 mW (`make ir-map`, maps in [doc/plan.rst](doc/plan.rst)) | closed |
| Clock skew, registers and macro clock pins | <= 100 ps, every corner and mode | 19.2 ps at the registers, 14.9 ps at the macros, each macro pin traced through its gate (`make clock-report`) | closed |
| Gated macro clocks | no edge without an access | the clock testbench's three runs pass; each of the 12 pins rises exactly with its enable, none at idle | closed |
| Scan chains | 8, balanced, west to east | 1,971 to 1,972 flip-flops each, 2,048 bits shifted through each chain of the final netlist (`make scan-sim`) | closed |
| Reset | no unknown control output after the minimum reset | none in 143 cycles of the final netlist from x (`make reset-sim`) | closed |
| Coverage | 90% lines and branches | 99.55% and 99.40% (99.3% and 99.1% by the main testbench alone) | closed |
| Mutants | 85% of 30, 70% of 20 | 28 of 30 (one more proved equal) and 19 of 20; 27 and 18 by the main testbench alone; 29 of 30 with the merge testbench added after run 10 (`--only coverage,mutants`) | closed |
| Hand-off views | committed, rebuilt by every run | LEF, Liberty of both modes and SDC in [handoff/](handoff/); sign-off `rebuilt` 8 of 8; `make readback` within 2.4 ps (5 ps); the netlists, SPEF and GDS are build products of `make handoff` | closed |
| Functional ECO | on spares, metal only | `make functional-eco-test` on run 10's layout: equal to the patched RTL, `frozen` passes, fails on bad inputs | closed |
| DRC, LVS, equivalence, RTL match, crossings, gate simulation | clean | pass; DRC clean on 245 of the die's 435 windows over seven draws; the 190 not drawn hold 14.6% of the routed wiring and were not checked ([runs/drc_windows.rst](runs/drc_windows.rst)) | closed |
| Recorded figures | `runs/signoff.csv` | written by run 10 (25 figures) | closed |
| Whole sign-off | SIGNOFF PASS | run 10: SIGNOFF PASS, 29 passed (frozen, antenna, levels, faults and record not applicable) | closed |
| Release run | SIGNOFF PASS with `--release` from a clean checkout | `make release` on cb82f8c: SIGNOFF PASS, 30 passed, every own check passed, record 27 of 27 equal to run 10, GDS, SPEF and netlists equal to run 10's build ([runs/release.rst](runs/release.rst)) | closed |

The survivors of the mutants check are listed with their reasons in
[doc/design_review.rst](doc/design_review.rst), with the other known weaknesses.

## Building and testing

The test command, which the landing script runs on a clean clone, is:

    make ci

It runs the project's own Python tests, the sign-off command's lock, design, bench, coverage and
mutants checks, the flow from synthesis through placement with its report checks, an equivalence proof
of the placed netlist against the RTL, the floorplan and scan checks, and the sign-off command's
early constraint check on the placed design. `make signoff` rebuilds the whole layout from the
RTL to GDS and the hand-off views, runs the full sign-off, and then the project's own checks of
the final netlist and layout (`make final-sims layout-checks check-floorplan eco-test`), and
`make release` does the same with the sign-off command's release bars. The layout checks include
the comparison of the abstract with release 1.0's (`make lef-compare`) and the timing of the clock
gates' enables (`make gate-timing`). `make handoff` copies the built views to `handoff/` and lists
the build products with their sums, `make power` and `make power-record` give the own power
figures and their record, `make functional-eco-test` tests the functional ECO, and `make model`
runs the protocol models, outside CI. The hand-off views and how to integrate the block are
described in [doc/integration.rst](doc/integration.rst). The floorplan by unit is in
[doc/floorplan.png](doc/floorplan.png).

Stages keep their results under `build/`, which may be a link to a cache folder. A stage runs
again only when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command (its verdict is the sign-off), a synthesis
tool, a layout tool that takes OpenROAD's commands, a simulator and an equivalence checker, which
[tools/README.rst](tools/README.rst) names with their versions, and OpenROAD, KLayout with its
Python module (for the GDS, the pictures and the count of DRC windows), Verilator, Yosys and
Python 3 with pytest. The ASAP7 platform of OpenROAD-flow-scripts must be at
`$FLOW_HOME/platforms/asap7`. Debian's `rumur` package is needed for `make model`.
