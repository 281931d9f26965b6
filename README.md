# Alkaid-WFQ

Alkaid-WFQ is the weighted fair queueing arbiter for the transaction layer packet headers of a
many-function PCIe Gen5 x16 endpoint. Headers from the queue engines enter on the west edge and
wait in per-function queues in four SRAM banks. The head of each function's queue competes by
its finish tag in a pipelined tournament tree, and granted headers leave on the east edge, one a
cycle, to the transmit transaction layer. A head whose class lacks flow-control credit sits out
without being reordered. The block is one flat level in ASAP7 at 1.0 GHz with eight SRAM macros,
full scan and clock gating, built at two function counts from the same RTL: `alkaid_wfq` with 96
functions, and the derivative `alkaid_wfq128` with 128, on an outline of its own.

| `alkaid_wfq` (96 functions, release 1.1's layout) | `alkaid_wfq128` (128 functions) |
|---|---|
| ![Final layout of alkaid_wfq](doc/layout.png) | ![Final layout of alkaid_wfq128](doc/alkaid_wfq128_layout.png) |

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst), and the design review is
[doc/design_review.rst](doc/design_review.rst). The run records are in [runs/](runs/runs.rst).

## Status

**Release 1.2** adds the level `alkaid_wfq128`: the same RTL with `WFQ_NUM_FUNCS` = 128, the
sorter's planned leaf count, for an endpoint that exposes all 128 functions, on its own 2:1
outline at 50% starting utilization of its frozen scan netlist (291.60 x 145.80 um), with the
ports, pin order, memories, clocks, modes, scan and clock gating of `alkaid_wfq`. One flow builds
both levels, chosen by `LEVEL` (`make signoff LEVEL=alkaid_wfq128`); `alkaid_wfq` built by it gives
release 1.1's GDS, SPEF and netlists byte for byte, so its figures below are release 1.1's (run 10).
`make signoff` of the derivative with `--record` (run 11, commit 772b97a,
[runs/closure_1.2.rst](runs/closure_1.2.rst)) ended in `SIGNOFF PASS alkaid_wfq128: 29 passed`, and
every own check passed. **Release 1.2 is commit fd3bf1e.** Its release run, `make release` for
both levels side by side in a clean checkout of fd3bf1e with an empty build folder, ended in
`SIGNOFF PASS alkaid_wfq: 30 passed` and `SIGNOFF PASS alkaid_wfq128: 30 passed` with every own
check passing, each level's recorded figures within 2% of its run's (`record` 27 of 27), and the GDS, SPEF and
netlists equal to the runs' builds byte for byte ([runs/release.rst](runs/release.rst)). The release
notes are [doc/release_notes.rst](doc/release_notes.rst). Figures come from run 10 (`alkaid_wfq`) and run 11
(`alkaid_wfq128`) unless a row says otherwise. Nothing is pending in the sign-off; the one target
missed is the starting utilization of `alkaid_wfq` in release 1.0's outline, as the Outline row says.

**Release 1.1** is commit cb82f8c (`alkaid_wfq` only), signed off in run 10 at 43.84 mW
([runs/closure_1.1.rst](runs/closure_1.1.rst)). **Release 1.0** is commit 8150a8f, signed off in run
9 at 77.05 mW ([runs/closure.rst](runs/closure.rst)). Each stays buildable: `make signoff` in a
checkout of its commit rebuilds it byte for byte.

| Target | Required | `alkaid_wfq` (run 10) | `alkaid_wfq128` (run 11) | State |
|---|---|---|---|---|
| Power at the peak workload | <= 60 mW | 43.84 mW by sign-off `power`; own 44.04 peak, 28.48 idle, 47.83 with 24 functions ([runs/power.rst](runs/power.rst)) | 45.06 mW; own 45.30 peak, 30.04 idle, 49.81 with 24 functions, by unit against 1.1 in [runs/power_128.rst](runs/power_128.rst) | closed |
| Function count | 96 to 128 | 96 (`make leaf-count`: 96 leaves; every bench run finds functions 0 to 95) | 128 from the define in [designs/alkaid_wfq128.json](designs/alkaid_wfq128.json); 128 leaves, every bench run finds 0 to 127 and fails otherwise | closed |
| Main clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | +67.1 ps at SS, +267.6 TT, +347.0 FF (sign-off `slack`, both modes) | +50.1 ps at SS, +262.8 TT, +347.8 FF | closed |
| Hold, 8 ps uncertainty | >= 0 in both modes | +8.4 ps at FF, +9.7 TT, +10.7 SS | +6.3 ps at FF, +13.0 TT, +21.9 SS | closed |
| Clock gate enables | timed in both modes | least slack 102.7 ps setup (SS), 80.8 ps hold (FF), 391 gates (`make gate-timing`) | 72.6 ps setup (SS), 75.9 ps hold (FF), 423 gates | closed |
| Scan shift clock | 100 MHz | +5.58 ns at SS in mode `shift` | +5.58 ns at SS | closed |
| Port budgets (intake 400 ps, credits 500 ps, egress 450 ps) | as stated | sign-off `sdc`, `constrained`, `clocks` pass | pass | closed |
| Grant rate, 24 functions backlogged | 1.0 | 1.0, the lowest of four sets (`grant_rate_24`) | 1.0 | closed |
| Grant rate, peak workload | 1.0 | 1.0 (`grant_rate_peak`) | 1.0, with the service-order allowance for 128 | closed |
| Idle latency | <= 22 cycles | 19 on the RTL and on the final netlist (`make latency-final`) | 19 on both | closed |
| Tag loop | <= 12 cycles | 8 (`tag_loop_cycles`); lone function re-granted every 13 cycles | 8; 13 | closed |
| Outline | 2:1 at 50% starting utilization, fixed at RTL freeze | die 40,033 um2 (goal `die_area_um2`), fixed at the first RTL freeze for 49.9%; 1.1's smaller netlist starts at 47.9% in it, because the outline must stay release 1.0's | die 291.60 x 145.80 um, 42,515.3 um2 (goal `die_area_um2` in the level's configuration), 50.0% of its frozen scan netlist (`make check-floorplan`) | `alkaid_wfq`: 1.0's outline kept, 50% missed by 1.1's netlist; `alkaid_wfq128`: closed |
| Outline and pins of release 1.0 | equal, for `alkaid_wfq` | `make lef-compare`: size and all 379 pins with their 598 shapes equal to 1.0's abstract | not compared (an outline of its own) | closed |
| Pins | fixed, intake and scan-in west, egress, credits and scan-out east | every pin from [flow/pins.csv](flow/pins.csv); `check-floorplan`, `check-final` and `readback` hold them to it | every pin from [flow/levels/alkaid_wfq128_pins.csv](flow/levels/alkaid_wfq128_pins.csv), same list, edges, layers and order (`tests/test_pins.py`) | closed |
| Layers | signals M1-M7, M8/M9 power only | sign-off `routing` passes with `top_layer` M7 | passes | closed |
| SLVT share | <= 32% of cells | 2.4% (1,885 of 79,709 cells, `check-final`) | 1.3% (1,254 of 95,551) | closed |
| Size | limit 100,000 | 72,488 cells at synthesis, 79,709 placed | 85,415 at synthesis (the plan's size for the derivative), 95,551 placed | closed |
| Spare cells | about 1 to 2% of the cells | 1,092 spares and 91 tie cells in 91 clusters, [doc/spares.csv](doc/spares.csv) | 1,284 spares and 107 tie cells in 107 clusters, [doc/alkaid_wfq128_spares.csv](doc/alkaid_wfq128_spares.csv) | closed |
| ECO stage | scripted, after routing | `flow/eco.tcl`; `make eco-test` repairs a weakened path and fails without the repair | `make eco-test` repairs -19.3 ps to +0.2 ps | closed |
| Hold repair | correlated with sign-off | the 1.0 margins, repaired in the ECO stage; 2,072 hold buffers | 2,780 hold buffers | closed |
| Static IR drop at peak workload | <= 2.4% per rail | 0.87% VDD, 0.99% VSS at 43.84 mW (sign-off `ir`) | 0.88% VDD, 0.78% VSS at 45.06 mW, 140 bumps a rail | closed |
| Static IR drop at 1.25 x peak, own map | <= 3.0% per rail | 1.41% VDD, 1.54% VSS at 60.5 mW (`make ir-map`) | 1.38% VDD, 1.16% VSS at 63.16 mW | closed |
| Clock skew, registers and macro clock pins | <= 100 ps, every corner and mode | 19.2 ps registers, 14.9 ps macros (`make clock-report`) | 23.6 ps registers, 14.3 ps macros | closed |
| Gated clocks | no edge without a load or access | the clock testbench: every one of the 391 gates, the 12 macro pins included, rises exactly with its enable or `scan_en` | the same for 423 gates | closed |
| Scan chains | 8, balanced, west to east | 1,971 to 1,972 flip-flops each, 2,048 bits shifted through each chain of the final netlist (`make scan-sim`) | 2,226 to 2,227 flip-flops, 0 errors | closed |
| Reset | no unknown control output after the minimum reset | none in 143 cycles of the final netlist from x (`make reset-sim`) | none in 143 cycles | closed |
| Coverage | 90% lines and branches | 99.55% and 99.40% (99.3% and 99.1% by the main testbench alone) | 99.55% and 99.40% (99.3% and 99.1% alone) | closed |
| Mutants | 85% of 30, 70% of 20, by the main testbench alone at a release | 28 of 30 and 19 of 20 in run 10; with the testbenches of release 1.2, 29 of 30 and 19 of 20, 90.0% and 90.0% by the main testbench alone (survivors 7 and 96, unreachable at 96 functions) | 29 of 30 and 20 of 20; 86.7% and 90.0% by the main testbench alone (26 of 30 and 18 of 20 in the release run); survivor 9 | closed |
| Hand-off views | committed, rebuilt by every run | LEF, Liberty of both modes and SDC in [handoff/](handoff/); `rebuilt` 8 of 8; `make readback` within 2.4 ps (5 ps) | `handoff/alkaid_wfq128*`, cell and libraries named `alkaid_wfq128`; 8 of 8; read-back within 3.2 ps | closed |
| Functional ECO | on spares, metal only | `make functional-eco-test` on run 10's layout passes | passes on the derivative's layout | closed |
| DRC, LVS, equivalence, RTL match, crossings, gate simulation | clean | pass; DRC clean on 245 of the die's 435 windows over seven draws, the 190 not drawn (14.6% of the wiring) unchecked ([runs/drc_windows.rst](runs/drc_windows.rst)) | pass; DRC clean on 244 of the die's 450 windows over five draws; the 206 not drawn hold 22.6% of the routed wiring and were not checked | closed |
| Recorded figures | `runs/signoff.csv` | written by run 10 (25 figures) | written by run 11 (25 figures) | closed |
| Whole sign-off | SIGNOFF PASS | run 10: SIGNOFF PASS, 29 passed | run 11: SIGNOFF PASS, 29 passed | closed |
| Release run | SIGNOFF PASS with `--release` from a clean checkout | release 1.1: `make release` on cb82f8c, SIGNOFF PASS, 30 passed ([runs/release.rst](runs/release.rst)) | release 1.2: `make release LEVEL=alkaid_wfq128` on fd3bf1e, SIGNOFF PASS, 30 passed, every own check passed, record 27 of 27 equal to run 11 ([runs/release.rst](runs/release.rst)); `alkaid_wfq`'s release run on fd3bf1e passed the same way against run 10 | closed |

The survivors of the mutants check are listed with their reasons in
[doc/design_review.rst](doc/design_review.rst), with the other known weaknesses.

## Building and testing

The test command, which the landing script runs on a clean clone, is:

    make ci

It runs the project's own Python tests once, and then, for each level in turn (`alkaid_wfq`, then
`alkaid_wfq128`, as `make ci-level LEVEL=...`): the sign-off command's lock, design, bench, coverage
and mutants checks; the flow from synthesis through placement with its report checks; the leaf
count of the synthesized netlist against the level's function count (`make leaf-count`); an
equivalence proof of the placed netlist against the RTL; the floorplan and scan checks; and the
sign-off command's early constraint check on the placed design. A clean clone passed it for both
levels in 2,700 s (design review, row 22).

Every target takes `LEVEL=alkaid_wfq` (the default) or `LEVEL=alkaid_wfq128`; each level has its
design description ([design.json](design.json), [designs/alkaid_wfq128.json](designs/alkaid_wfq128.json)),
configuration in [signoff/](signoff/), settings and pin file in [flow/levels/](flow/levels/), build
folder `build/LEVEL` and hand-off views. `make signoff` rebuilds the whole layout from the RTL to
GDS and the hand-off views, runs the full sign-off, and then the project's own checks of the final
netlist and layout (`make final-sims layout-checks leaf-count check-floorplan eco-test`), and
`make release` does the same with the sign-off command's release bars. The layout checks include
the comparison of the abstract with release 1.0's (`make lef-compare`, for `alkaid_wfq` only) and
the timing of the clock gates' enables (`make gate-timing`). `make handoff` copies the built views
to `handoff/` and lists the build products with their sums, `make power` and `make power-record`
give the own power figures and their record, `make functional-eco-test` tests the functional ECO,
and `make model` runs the protocol models, outside CI. The hand-off views and how to integrate
either block are described in [doc/integration.rst](doc/integration.rst). The floorplans by unit
are in [doc/floorplan.png](doc/floorplan.png) and
[doc/alkaid_wfq128_floorplan.png](doc/alkaid_wfq128_floorplan.png).

Stages keep their results under `build/`, which may be a link to a cache folder. A stage runs
again only when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command (its verdict is the sign-off), a synthesis
tool, a layout tool that takes OpenROAD's commands, a simulator and an equivalence checker, which
[tools/README.rst](tools/README.rst) names with their versions, and OpenROAD, KLayout with its
Python module (for the GDS, the pictures and the count of DRC windows), Verilator, Yosys and
Python 3 with pytest. The ASAP7 platform of OpenROAD-flow-scripts must be at
`$FLOW_HOME/platforms/asap7`. Debian's `rumur` package is needed for `make model`.
