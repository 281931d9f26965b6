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

**Release 1.0** is commit 8150a8f: the frozen RTL of commit 763cb54 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst))
on the fixed outline of 282.96 x 141.48 um, with fixed pins, spare cells, the ECO stage and the
committed hand-off views in [handoff/](handoff/). The release notes are
[doc/release_notes.rst](doc/release_notes.rst). `make signoff` with `--record` on commit e8dc01f (run 9,
[runs/closure.rst](runs/closure.rst)) ended in `SIGNOFF PASS alkaid_wfq: 29 passed`, on the layout
that release 1.0 rebuilds byte for byte. The release run, `make release` from a clean checkout
of 8150a8f with an empty build folder, ended in `SIGNOFF PASS alkaid_wfq: 30 passed` with every
own check passing ([runs/release.rst](runs/release.rst)). Figures come from run 9, and the release
run gave the same, unless a row says otherwise. Nothing is pending.

| Target | Required | Measured | State |
|---|---|---|---|
| Main clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | +56.2 ps at SS, +260.5 at TT, +337.8 at FF (sign-off `slack`, both modes) | closed |
| Hold, 8 ps uncertainty | >= 0 in both modes | +5.5 ps at FF, +10.9 at TT, +17.0 at SS, the same in shift mode | closed |
| Scan shift clock | 100 MHz | met in mode `shift` at every corner (+5.56 ns at SS) | closed |
| Port budgets (intake 400 ps, credits 500 ps, egress 450 ps) | as stated | sign-off `sdc`, `constrained`, `clocks` pass | closed |
| Grant rate, 24 functions backlogged | 1.0 | 1.0, the lowest of four sets including six packed stage-1 groups (`grant_rate_24`) | closed |
| Grant rate, peak workload | 1.0 | 1.0 (`grant_rate_peak`) | closed |
| Idle latency | <= 22 cycles | 19 on the RTL and on the final netlist (`make latency-final`) | closed |
| Tag loop | <= 12 cycles | 8 measured (`tag_loop_cycles`); a lone function is re-granted every 13 cycles on the RTL and the final netlist | closed |
| Outline | 2:1 at 50% starting utilization | die 40,033 um2 (goal `die_area_um2`), 49.9% at floorplan, fixed since RTL freeze | closed |
| Pins | fixed, intake west, egress and credits east | every pin from [flow/pins.csv](flow/pins.csv); `check-floorplan`, `check-final` and `readback` hold them to it | closed |
| Layers | signals M1-M7, M8/M9 power only | sign-off `routing` passes with `top_layer` M7 | closed |
| SLVT share | <= 32% of cells | 1.5% (1,375 of 90,537 cells, `check-final`) | closed |
| Size | about 50,000 planned; limit 100,000 | 82,527 cells at synthesis; planned size corrected to about 83,000 | closed (see [runs/first_synthesis.rst](runs/first_synthesis.rst)) |
| Spare cells | about 1 to 2% of the cells | 1,236 spares in 103 clusters (1.5% of the logic cells), [doc/spares.csv](doc/spares.csv), checked by `make spare-list` | closed |
| ECO stage | scripted, after routing | `flow/eco.tcl`; `make eco-test` repaired a path weakened to -14.4 ps to +5.6 ps, and fails without the repair | closed |
| Hold repair | correlated with sign-off | our FF hold within 5.5 ps of sign-off's; 2,390 hold buffers against 12,502 in run 8 ([runs/hold_correlation.rst](runs/hold_correlation.rst)) | closed |
| Static IR drop at peak workload (77.05 mW) | <= 2.4% per rail | 1.69% VDD, 1.90% VSS (sign-off `ir`) | closed |
| Static IR drop at 1.25 x peak, own map | <= 3.0% per rail | 2.31% VDD, 2.19% VSS at 98.4 mW (`make ir-map`, maps in [doc/plan.rst](doc/plan.rst)) | closed |
| Clock skew, registers and macro clock pins | <= 100 ps, every corner and mode | 35.4 ps at the registers, 25.2 ps at the macros (`make clock-report`) | closed |
| Scan chains | 8, balanced, west to east | 1,971 to 1,972 flip-flops each, 2,048 bits shifted through each chain of the final netlist (`make scan-sim`) | closed |
| Reset | no unknown control output after the minimum reset | none in 143 cycles of the final netlist from x (`make reset-sim`) | closed |
| Coverage | 90% lines and branches | 99.55% and 99.41% (99.3% and 99.1% by the main testbench alone) | closed |
| Mutants | 85% of 30, 70% of 20 | 30 of 30 and 20 of 20 (29 and 20 by the main testbench alone) | closed |
| Hand-off views | committed, rebuilt by every run | LEF, Liberty of both modes, SDC, netlist with supplies in [handoff/](handoff/); sign-off `rebuilt` 9 of 9; `make readback` within 2.6 ps (5 ps) | closed |
| Functional ECO | on spares, metal only | `make functional-eco-test`: equal to the patched RTL, `frozen` passes, fails on bad inputs | closed |
| DRC, LVS, equivalence, RTL match, crossings, gate simulation | clean | pass; DRC clean on 257 of the die's 435 windows over seven draws, the rest not checked ([runs/drc_windows.rst](runs/drc_windows.rst)) | closed |
| Recorded figures | `runs/signoff.csv` | written by run 9 (25 figures) | closed |
| Whole sign-off | SIGNOFF PASS | run 9: SIGNOFF PASS, 29 passed (frozen, antenna, levels, faults and record not applicable) | closed |
| Release run | SIGNOFF PASS with `--release` from a clean checkout | `make release` on 8150a8f: SIGNOFF PASS, 30 passed, every own check passed, all recorded figures and the GDS equal to run 9's ([runs/release.rst](runs/release.rst)) | closed |

The main testbench alone misses one of the 30 mutants (a start-tag bit of the intake tag path),
which the fault testbench catches. It and the other known weaknesses are listed in
[doc/design_review.rst](doc/design_review.rst).

## Building and testing

The test command, which the landing script runs on a clean clone, is:

    make ci

It runs the project's own Python tests, the sign-off command's lock, design, bench, coverage and
mutants checks, the flow from synthesis through placement with its report checks, an equivalence proof
of the placed netlist against the RTL, the floorplan and scan checks, and the sign-off command's
early constraint check on the placed design. `make signoff` rebuilds the whole layout from the
RTL to GDS and the hand-off views, runs the full sign-off, and then the project's own checks of
the final netlist and layout (`make final-sims layout-checks check-floorplan eco-test`), and
`make release` does the same with the sign-off command's release bars. `make handoff` copies the
built views to `handoff/`, `make functional-eco-test` tests the functional ECO, and `make model`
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
