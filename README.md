# Alkaid-WFQ

Alkaid-WFQ is the weighted fair queueing arbiter for the transaction layer packet headers of a
many-function PCIe Gen5 x16 endpoint. Headers from the queue engines enter on the west edge and
wait in per-function queues in four SRAM banks. The head of each function's queue competes by
its finish tag in a pipelined tournament tree, and granted headers leave on the east edge, one a
cycle, to the transmit transaction layer. A head whose class lacks flow-control credit sits out
without being reordered. The block is one flat level in ASAP7 at 1.0 GHz with eight SRAM macros,
full scan and clock gating, built at two function counts from the same RTL: `alkaid_wfq` with 96
functions, and the derivative `alkaid_wfq128` with 128, on an outline of its own. The speed grade
`alkaid_wfq_1g2` is `alkaid_wfq`'s netlist, outline and pins closed at 1.2 GHz.

| `alkaid_wfq` (96 functions, release 1.3) | `alkaid_wfq128` (128 functions, release 1.2's layout) | `alkaid_wfq_1g2` (1.3 at 1.2 GHz, release 1.4) |
|---|---|---|
| ![Final layout of alkaid_wfq](doc/layout.png) | ![Final layout of alkaid_wfq128](doc/alkaid_wfq128_layout.png) | ![Final layout of alkaid_wfq_1g2](doc/alkaid_wfq_1g2_layout.png) |

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst), and the design review is
[doc/design_review.rst](doc/design_review.rst). The run records are in [runs/](runs/runs.rst).

## Status

**Release 1.4** adds the speed grade `alkaid_wfq_1g2`: release 1.3's frozen netlist of
`alkaid_wfq` (the same `synth.v`, SHA-256 c77d6f2e..., held by `make frozen-synth`) on 1.3's
outline, pins, grid and bump map, closed at 833 ps. The period reaches the layout and sign-off
from the level's own settings and the sign-off mode's variable, while `constraints/func.sdc`
keeps 1,000 ps for the other levels. A first trial at 833 ps (run 13a,
[runs/trial_1g2.rst](runs/trial_1g2.rst)) showed that the layout's own repairs close every group
of endpoints with 17.6% SLVT and no SLVT flip-flop, so the RTL is unchanged and the grade is a
drop-in for 1.3's floorplan. `make signoff LEVEL=alkaid_wfq_1g2` with `--record` (run 13, commit
f898aef, [runs/closure_1.4.rst](runs/closure_1.4.rst)) ended in `SIGNOFF PASS alkaid_wfq_1g2: 29
passed` at 52.38 mW; its own checks passed on the same layout once they had run again after the
disk filled, and the ECO test after a fix of its own set-up (commit 4619231). The layouts of
`alkaid_wfq` (release 1.3) and `alkaid_wfq128` (release 1.2) are unchanged: their GDS, SPEF and
netlists rebuild byte for byte with the grade's changes in the flow.

The release run of 1.4, `make release` for the three levels side by side in a clean checkout of
bbc9328 with an empty build folder, ended in `SIGNOFF PASS alkaid_wfq: 30 passed` and `SIGNOFF
PASS alkaid_wfq128: 30 passed` with every own check passing, 27 of 27 recorded figures each, and
release 1.3's and 1.2's files byte for byte ([runs/release.rst](runs/release.rst)).
For `alkaid_wfq_1g2` the first run failed one item of the `routing` check alone, whose tool was
killed for want of memory while five runs shared the machine; every other check and every own
check passed. The same `make release` run again in that clone, on its build, ended its sign-off in
`SIGNOFF PASS alkaid_wfq_1g2: 30 passed` (routing 6 of 6, record 27 of 27); its own checks, which
had all passed in the first run on the same files, were still running when this was written.
**Release 1.4 is commit bbc9328.**

Two targets are open. The DRC windows that no draw has reached hold more than the 2% of the
routed wiring aimed at: 48.5% of the grade's, 12.8% of 1.3's and 22.6% of the derivative's, all
drawn windows clean ([runs/drc_windows.rst](runs/drc_windows.rst)). The landing checks take 1,265
s with three levels, 65 s over the 20 minutes aimed at.

**Release 1.3** is a new revision of `alkaid_wfq`: the state of functions 96 to 127, which no
input reaches at 96 functions, is removed (864 flip-flops, 64 clock gates, 3,493 cells at
synthesis, [runs/area_recovery_1.3.rst](runs/area_recovery_1.3.rst)), the RTL is frozen again at
commit 4fa59a5, and a new 2:1 outline is fixed for it at 49.9% starting utilization (die 273.24 x
136.62 um, now the die goal of the locked limits). Its ports behave as release 1.1's cycle for
cycle (`make port-compare`), but its pins, bumps, scan chains and timing views are new, so it is
not a drop-in for releases 1.0 to 1.2; a chip floorplanned on 1.0's abstract keeps taking release
1.2's `alkaid_wfq` (the integration notes list what a chip redoes). Run 12 (commit ad36f26,
[runs/closure_1.3.rst](runs/closure_1.3.rst)) signed it off; release 1.3 is commit 272e73c, whose
release run passed for both levels ([runs/release.rst](runs/release.rst)). `alkaid_wfq128` is
release 1.2's layout, with run 11 ([runs/closure_1.2.rst](runs/closure_1.2.rst)) giving its
figures. The release notes are [doc/release_notes.rst](doc/release_notes.rst).

Earlier releases stay buildable from their commits, each rebuilt byte for byte by `make signoff`
in a checkout of it: **release 1.3** is commit 272e73c, **release 1.2** is commit fd3bf1e
(`alkaid_wfq` with 1.1's layout, and `alkaid_wfq128`), **release 1.1** is commit cb82f8c (run
10, 43.84 mW, [runs/closure_1.1.rst](runs/closure_1.1.rst)) and **release 1.0** is commit
8150a8f (run 9, 77.05 mW, [runs/closure.rst](runs/closure.rst)). Releases 1.0 to 1.2 are not
signed off again against the limits as they stand after 1.3's outline.

| Target | Required | `alkaid_wfq` 1.3 (run 12) | `alkaid_wfq128` (run 11) | State |
|---|---|---|---|---|
| Power at the peak workload | <= 60 mW | 43.45 mW by sign-off `power`; own 43.63 peak, 28.07 idle, 47.48 with 24 functions, by unit against 1.1 in [runs/power_1.3.rst](runs/power_1.3.rst) | 45.06 mW; own 45.30 peak, 30.04 idle, 49.81 with 24 functions ([runs/power_128.rst](runs/power_128.rst)) | closed |
| Function count | 96 to 128 | 96 (`make leaf-count`: 96 leaves; every bench run finds functions 0 to 95); per-function state sized to 96 | 128 from the define in [designs/alkaid_wfq128.json](designs/alkaid_wfq128.json); 128 leaves, every bench run finds 0 to 127 | closed |
| Main clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | +60.8 ps at SS, +244.2 TT, +311.2 FF (sign-off `slack`, both modes) | +50.1 ps at SS, +262.8 TT, +347.8 FF | closed |
| Hold, 8 ps uncertainty | >= 0 in both modes | +6.2 ps at FF, +15.2 TT, +19.4 SS | +6.3 ps at FF, +13.0 TT, +21.9 SS | closed |
| Clock gate enables | timed in both modes | least slack 89.2 ps setup (SS), 76.4 ps hold (FF), 327 gates (`make gate-timing`) | 72.6 ps setup (SS), 75.9 ps hold (FF), 423 gates | closed |
| Scan shift clock | 100 MHz | +5.52 ns at SS in mode `shift` | +5.58 ns at SS | closed |
| Port budgets (intake 400 ps, credits 500 ps, egress 450 ps) | as stated | sign-off `sdc`, `constrained`, `clocks` pass | pass | closed |
| Grant rate, 24 functions backlogged | 1.0 | 1.0, the lowest of four sets (`grant_rate_24`) | 1.0 | closed |
| Grant rate, peak workload | 1.0 | 1.0 (`grant_rate_peak`) | 1.0, with the service-order allowance for 128 | closed |
| Idle latency | <= 22 cycles | 19 on the RTL and on the final netlist (`make latency-final`) | 19 on both | closed |
| Tag loop | <= 12 cycles | 8 (`tag_loop_cycles`); lone function re-granted every 13 cycles | 8; 13 | closed |
| Ports against release 1.1 | cycle for cycle | `make port-compare`: 27 runs of every bench, 322,880 cycles of port traces equal to 1.1's RTL | not compared (128 functions) | closed |
| No X on outputs | four-state runs, out-of-range headers | `make xcheck-sims`: 27 of 27 runs, no X or Z on an output after reset | 27 of 27 | closed |
| Outline | 2:1 at 50% starting utilization, fixed at RTL freeze | die 273.24 x 136.62 um, 37,330.0 um2 (goal `die_area_um2` in the locked limits), 49.9% of the frozen scan netlist; `make check-floorplan` fails unless within 0.5 points and on the frozen netlist | die 291.60 x 145.80 um, 42,515.3 um2 (goal in the locked limits), 50.0% | closed |
| Abstract against the level's release | equal | `make lef-compare`: size and all 379 pins with their 593 shapes equal to 1.3's list ([runs/lef_pins_1.3.txt](runs/lef_pins_1.3.txt)) | equal to release 1.2's list, 609 shapes | closed |
| Pins | fixed, intake and scan-in west, egress, credits and scan-out east | every pin from [flow/pins.csv](flow/pins.csv); `check-floorplan`, `check-final` and `readback` hold them to it | every pin from [flow/levels/alkaid_wfq128_pins.csv](flow/levels/alkaid_wfq128_pins.csv), same list, edges, layers and order (`tests/test_pins.py`) | closed |
| Layers | signals M1-M7, M8/M9 power only | sign-off `routing` passes with `top_layer` M7 | passes | closed |
| SLVT share | <= 32% of cells | 1.7% (1,321 of 76,756 cells, `check-final`) | 1.3% (1,254 of 95,551) | closed |
| Size | limit 100,000 | 68,995 cells at synthesis, 76,756 placed | 85,415 at synthesis, 95,551 placed | closed |
| Spare cells | about 1 to 2% of the cells | 1,032 spares and 86 tie cells in 86 clusters, [doc/spares.csv](doc/spares.csv) | 1,284 spares and 107 tie cells in 107 clusters, [doc/alkaid_wfq128_spares.csv](doc/alkaid_wfq128_spares.csv) | closed |
| ECO stage | scripted, after routing | `flow/eco.tcl`; `make eco-test` repairs a path weakened to -80.9 ps to +45.0 ps | `make eco-test` repairs -19.3 ps to +0.2 ps | closed |
| Hold repair | correlated with sign-off | the 1.0 margins, repaired in the ECO stage; 2,867 hold buffers | 2,780 hold buffers | closed |
| Static IR drop at peak workload | <= 2.4% per rail | 0.97% VDD, 1.09% VSS at 43.45 mW (sign-off `ir`), 140 bumps a rail | 0.88% VDD, 0.78% VSS at 45.06 mW | closed |
| Static IR drop at 1.25 x peak, own map | <= 3.0% per rail | 1.43% VDD, 1.44% VSS at 59.99 mW (`make ir-map`) | 1.38% VDD, 1.16% VSS at 63.16 mW | closed |
| Clock skew, registers and macro clock pins | <= 100 ps, every corner and mode | 37.7 ps registers, 11.3 ps macros (`make clock-report`) | 23.6 ps registers, 14.3 ps macros | closed |
| Gated clocks | no edge without a load or access | the clock testbench: every one of the 327 gates, the 12 macro pins included, rises exactly with its enable or `scan_en` | the same for 423 gates | closed |
| Scan chains | 8, balanced, west to east | 1,863 to 1,864 flip-flops each, 2,048 bits shifted through each chain of the final netlist (`make scan-sim`) | 2,226 to 2,227 flip-flops, 0 errors | closed |
| Reset | no unknown control output after the minimum reset | none in 143 cycles of the final netlist from x (`make reset-sim`) | none in 143 cycles | closed |
| Coverage | 90% lines and branches | 99.55% and 99.40% (99.3% and 99.1% by the main testbench alone) | 99.55% and 99.40% (99.3% and 99.1% alone) | closed |
| Mutants | 85% of 30, 70% of 20, by the main testbench alone at a release | run 12: 30 of 30 and 19 of 20; with the tags testbench, 30 of 30 and 20 of 20; 93.3% and 90.0% by the main testbench alone | 30 of 30 and 20 of 20 with the tags testbench; 93.3% and 100% by the main testbench alone with its new run list (86.7% and 90.0% in run 11) | closed |
| Equivalence without don't-cares | every x of the RTL free | synthesized and placed netlists `EQUIVALENT` | synthesized netlist `EQUIVALENT` | closed |
| Hand-off views | committed, rebuilt by every run | LEF, Liberty of both modes and SDC in [handoff/](handoff/); `rebuilt` 8 of 8; `make readback` within 2.2 ps (5 ps) | `handoff/alkaid_wfq128*`, cell and libraries named `alkaid_wfq128`, logic netlist and SPEF renamed at write-out and read back (`make readback-netlist`); 8 of 8; read-back within 3.2 ps | closed |
| Functional ECO | on spares, metal only | `make functional-eco-test` on 1.3's layout passes | passes on the derivative's layout | closed |
| DRC, LVS, equivalence, RTL match, crossings, gate simulation | clean; DRC windows not drawn at most 2% of the wiring | pass; DRC clean on 237 of the die's 392 windows over eight draws, the 155 not drawn (12.8% of the routed wiring) unchecked ([runs/drc_windows.rst](runs/drc_windows.rst)) | pass; DRC clean on 244 of the die's 450 windows over five draws; the 206 not drawn hold 22.6% of the routed wiring and were not checked | DRC windows open |
| Recorded figures | `runs/signoff.csv` | written by run 12 (25 figures) | written by run 11 (25 figures) | closed |
| Whole sign-off | SIGNOFF PASS | run 12: SIGNOFF PASS, 29 passed | run 11: SIGNOFF PASS, 29 passed | closed |
| Release run | SIGNOFF PASS with `--release` from a clean checkout | release 1.4: `make release` on bbc9328, SIGNOFF PASS, 30 passed, every own check passed, record 27 of 27, files equal to release 1.3's; 28 of 30 and 19 of 20 mutants, 99.32% and 99.09% coverage by the main testbench alone ([runs/release.rst](runs/release.rst)) | `make release LEVEL=alkaid_wfq128` on bbc9328: SIGNOFF PASS, 30 passed, every own check passed, record 27 of 27, files equal to release 1.2's; 28 of 30 and 20 of 20 mutants by the main testbench alone | closed |

The speed grade `alkaid_wfq_1g2` is held to the same targets as `alkaid_wfq` at 1.2 GHz, with the
changes of its locked limits and the plan (SRAM power scaled with the rate, skew within 80 ps).
Targets it shares with `alkaid_wfq` unchanged in value (function count, grant rates, latency and
tag loop in cycles, outline, pins, layers, size, coverage, mutants, equivalence, port comparison
and X check on the same RTL) hold as above; its own runs are these:

| Target | Required | `alkaid_wfq_1g2` (run 13, commit f898aef) | State |
|---|---|---|---|
| Main clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.2 GHz (833 ps) | +44.9 ps at SS, +138.8 TT, +180.8 FF (sign-off `slack`, both modes); the `sdc` check reads `create_clock -period 0.833` | closed |
| Hold, 8 ps uncertainty | >= 0 in both modes | +4.5 ps at FF, +12.3 TT, +18.1 SS; no SLVT flip-flop, least scan-input slack +6.5 ps at FF | closed |
| Port groups at SS in the block | >= 18 ps | least +59.1 ps (`cr_*` inputs; `in_*` +90.3, `eg_*` +100.8), `make readback` | closed |
| Port groups from the hand-off views | >= 0 | least +9.0 ps (`scan_in` hold at FF); `eg_*` setup +63.9 ps | closed |
| Clock gate enables | timed in both modes | least slack 83.0 ps setup (SS), 76.3 ps hold (FF), 327 gates | closed |
| Scan shift clock | 100 MHz | +5.66 ns at SS; 8 chains of 1,863 to 1,864 flip-flops, 0 errors (`make scan-sim`), the same order as 1.3's | closed |
| Power at the peak workload | <= 72 mW | 52.38 mW by sign-off `power` (1.31 mW leakage); own 52.62 peak, 33.87 idle, 57.32 with 24 functions, by unit against 1.3 in [runs/power_1.4.rst](runs/power_1.4.rst) | closed |
| SLVT share | <= 32% of cells | 17.5% (13,791 of 78,884 cells, `check-final`) | closed |
| Static IR drop at peak workload | <= 2.4% per rail | 1.32% VDD, 1.29% VSS at 52.38 mW | closed |
| Static IR drop at 1.25 x peak, own map | <= 3.0% per rail | 1.92% VDD, 1.91% VSS at 72.36 mW | closed |
| Clock skew, registers and macro clock pins | <= 80 ps, every corner and mode | 23.7 ps registers, 12.5 ps macros (`make clock-report`) | closed |
| Netlist and outline | release 1.3's `synth.v`, 49.9% on 1.3's outline | `make frozen-synth` passes; `make check-floorplan` 49.9% | closed |
| Abstract against 1.3's | equal but for the cell name | `make lef-compare`: 379 pins and 593 shapes of 1.3's list | closed |
| Reset and latency on the final netlist | as `alkaid_wfq` | no unknown output in 143 cycles; idle latency 19, lone interval 13 cycles, with clk at 0.833 ns (0.834 ns in the simulator) | closed |
| ECO test, functional ECO test, spares | on this layout | ECO test repairs -5.5 ps to +38.0 ps; functional ECO test passes; 1,032 spares and 86 ties ([doc/alkaid_wfq_1g2_spares.csv](doc/alkaid_wfq_1g2_spares.csv)) | closed |
| Hand-off views | committed, named `alkaid_wfq_1g2`, read back | `handoff/alkaid_wfq_1g2*`; `rebuilt` 8 of 8; read-back within 2.2 ps; renamed netlist and SPEF read back | closed |
| DRC, LVS, equivalence, RTL match, crossings, gate simulation | clean; DRC windows not drawn at most 2% of the wiring | pass; DRC clean on 134 of the die's 392 windows over two draws, the 258 not drawn (48.5% of the routed wiring) unchecked ([runs/drc_windows.rst](runs/drc_windows.rst)) | DRC windows open |
| Coverage, mutants | 90%; 85% and 70% by the main testbench at a release | 99.55% and 99.40%; 30 of 30 and 20 of 20 (93.3% and 95.0% by the main testbench alone) | closed |
| Whole sign-off | SIGNOFF PASS | run 13: SIGNOFF PASS, 29 passed | closed |
| Release run | SIGNOFF PASS with `--release` from a clean checkout | `make release LEVEL=alkaid_wfq_1g2` on bbc9328: first run SIGNOFF FAIL on one `routing` item, a tool killed for memory, every own check passed; run again on the same build, SIGNOFF PASS, 30 passed, record 27 of 27; 28 of 30 and 19 of 20 mutants by the main testbench alone ([runs/release.rst](runs/release.rst)) | closed |

The survivors of the mutants check, the runs chosen for the main testbench's margin and the other
known weaknesses are listed in [doc/design_review.rst](doc/design_review.rst).

## Building and testing

The test command, which the landing script runs on a clean clone, is:

    make ci

It runs the project's own Python tests once, and then the three levels side by side, each as
`make ci-level LEVEL=...` with 4 threads for the layout tools and 6 jobs for the sign-off command,
and with its log in `build/ci-LEVEL.log`. `alkaid_wfq` and `alkaid_wfq128` each run the sign-off
command's lock, design, bench, coverage and mutants checks; the flow from synthesis through
placement with its report checks; the leaf count of the synthesized netlist against the level's
function count (`make leaf-count`); an equivalence proof of the placed netlist against the RTL; the
floorplan and scan checks; the sign-off command's early constraint check on the placed design; and
the four-state runs of every bench with the output X check (`make xcheck-sims`). `alkaid_wfq` also
compares its port traces with release 1.1's RTL (`make port-compare`). `alkaid_wfq_1g2` reads the
same RTL and benches as `alkaid_wfq`, whose part runs their function checks once; its own part runs
the sign-off command's lock check and what reads its own netlist and constraints: the flow through
placement at 833 ps, which starts only from release 1.3's netlist (`make frozen-synth`), the leaf
count, the placed-netlist proof, the floorplan and scan checks and the early constraint check.

A clean clone of commit 845ca3d with an empty home folder passed `.ci/run` in 1,265 s (21.1
minutes, against the 20 minutes aimed at) with the three levels side by side on an otherwise idle
machine: `alkaid_wfq` took 1,162 s (function checks 641 s), `alkaid_wfq128` 1,252 s and
`alkaid_wfq_1g2` 593 s. The third level's part raised the time from 1,156 s with two levels
(commit f9f4ff3), mostly by slowing the others' function checks while it ran beside them.

Every target takes `LEVEL=alkaid_wfq` (the default), `LEVEL=alkaid_wfq128` or `LEVEL=alkaid_wfq_1g2`;
each level has its design description ([design.json](design.json),
[designs/alkaid_wfq128.json](designs/alkaid_wfq128.json), [designs/alkaid_wfq_1g2.json](designs/alkaid_wfq_1g2.json)),
configuration in [signoff/](signoff/), settings and pin file in [flow/levels/](flow/levels/), build
folder `build/LEVEL` and hand-off views. `make signoff` rebuilds the whole layout from the RTL to
GDS and the hand-off views, runs the full sign-off, and then the project's own checks of the final
netlist and layout (`make final-sims layout-checks leaf-count check-floorplan eco-test`), and
`make release` does the same with the sign-off command's release bars. The layout checks include
the comparison of the abstract with the level's released one (`make lef-compare`), the read-back of
the derivative's renamed netlist and SPEF (`make readback-netlist`) and the timing of the clock
gates' enables (`make gate-timing`). `make handoff` copies the built views
to `handoff/` and lists the build products with their sums, `make power` and `make power-record`
give the own power figures and their record, `make functional-eco-test` tests the functional ECO,
`make errors-sweep` runs the main testbench's `errors` test over seeds 1 to 50 at the level
([runs/errors_sweep_1.5.rst](runs/errors_sweep_1.5.rst)), and `make model` runs the protocol
models, outside CI. The hand-off views and how to integrate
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
