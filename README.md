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

The RTL is frozen at commit 763cb54 ([runs/rtl_freeze.rst](runs/rtl_freeze.rst)), and the
outline is fixed at 282.96 x 141.48 um (core 278.64 x 139.32 um). **The design is signed off:**
`make signoff` on commit 52c4adf (run 8) ended in `SIGNOFF PASS alkaid_wfq: 29 passed`, and every
own check of the final netlist and layout passed after it. Figures come from that run, on the
layout of commit a46f5b2 at `NUM_FUNCS` = 96, unless a row says otherwise. Nothing is pending.

| Target | Required | Measured | State |
|---|---|---|---|
| Main clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | +57.5 ps at SS, +253.1 at TT, +330.8 at FF (sign-off `slack`, 36 items, both modes) | closed |
| Hold, 8 ps uncertainty | >= 0 | +5.0 ps at FF, +19.7 at TT, +25.7 at SS | closed |
| Scan shift clock | 100 MHz | met in mode `shift` at every corner (+5.55 ns at SS) | closed |
| Port budgets (intake 400 ps, credits 500 ps, egress 450 ps) | as stated | sign-off `sdc`, `constrained`, `clocks` pass | closed |
| Grant rate, 24 functions backlogged | 1.0 | 1.0 (`grant_rate_24`) | closed |
| Grant rate, peak workload | 1.0 | 1.0 (`grant_rate_peak`) | closed |
| Idle latency | <= 22 cycles | 19 on the RTL and on the final netlist (`make latency-final`) | closed |
| Tag loop | <= 12 cycles | 8 by design; a lone function is re-granted every 13 cycles (bound 17) on the RTL and on the final netlist | closed |
| Outline | 2:1 at 50% starting utilization | core 278.64 x 139.32 um, 49.9% at floorplan, fixed since RTL freeze | closed |
| Pins | intake west, egress and credits east | `check-floorplan` and `check-final` pass | closed |
| Layers | signals M1-M7, M8/M9 power only | sign-off `routing` passes with `top_layer` M7 | closed |
| SLVT share | <= 32% of cells | 1.4% (1,405 of 99,315 standard cells, `check-final`) | closed |
| Size | about 50,000 planned; limit 100,000 | 82,527 cells at synthesis; planned size corrected to about 83,000 | closed (see [runs/first_synthesis.rst](runs/first_synthesis.rst)) |
| Static IR drop at peak workload (77.2 mW) | <= 2.4% per rail | 1.71% VDD, 1.90% VSS (sign-off `ir`) | closed |
| Static IR drop at 1.25 x peak, own map | <= 3.0% per rail | 1.99% VDD, 2.36% VSS at 98.8 mW (`make ir-map`) | closed |
| Clock skew, registers and macro clock pins | <= 100 ps, every corner and mode | 26.2 ps at the registers, 7.3 ps at the macros (`make clock-report`) | closed |
| Scan chains | 8, balanced, west to east | 1,971 to 1,972 flip-flops each, 2,048 bits shifted through each chain of the final netlist (`make scan-sim`) | closed |
| Reset | no unknown control output after the minimum reset | none in 143 cycles of the final netlist from x (`make reset-sim`) | closed |
| Coverage | 90% lines and branches | 99.3% and 99.1% by the main testbench alone | closed |
| Mutants | 85% of 30, 70% of 20 | 30 of 30 and 19 of 20 (29 and 19 by the main testbench alone) | closed |
| DRC, LVS, equivalence, RTL match, crossings, gate simulation | clean | pass (DRC on the 87 of 435 windows that the sign-off command draws) | closed |
| Recorded figures | `runs/signoff.csv` | written by run 7 (24 figures); run 8's `record` passes, 26 of 26 | closed |
| Whole sign-off | SIGNOFF PASS | run 8: SIGNOFF PASS, 29 passed (frozen, antenna, rebuilt, levels and faults not applicable) | closed |

The one control mutant that survives both testbenches (copy I's lower register file read in every
cycle) changes no behaviour at the ports, only read power. The main testbench alone misses one
more of the 30 (a start-tag bit of the intake tag path), which the fault testbench catches. Both
are listed with the other known weaknesses in [doc/design_review.rst](doc/design_review.rst).

## Building and testing

The test command, which the landing script runs on a clean clone, is:

    make ci

It runs the project's own Python tests, the sign-off command's lock, design, bench, coverage and
mutants checks, the flow from synthesis through placement with its report checks, an equivalence proof
of the placed netlist against the RTL, the floorplan and scan checks, and the sign-off command's
early constraint check on the placed design. `make signoff` rebuilds the whole layout from the
RTL to GDS and the timing views, runs the full sign-off, and then the project's own checks of the
final netlist and layout (`make final-sims layout-checks check-floorplan`). `make model` runs the
protocol models, outside CI. The hand-off views and how to integrate the block are described in
[doc/integration.rst](doc/integration.rst).

Stages keep their results under `build/`, which may be a link to a cache folder. A stage runs
again only when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command (its verdict is the sign-off), a synthesis
tool, a layout tool that takes OpenROAD's commands, a simulator and an equivalence checker, which
[tools/README.rst](tools/README.rst) names with their versions, and OpenROAD, KLayout, Verilator,
Yosys and Python 3 with pytest. The ASAP7 platform of OpenROAD-flow-scripts must be at
`$FLOW_HOME/platforms/asap7`. Debian's `rumur` package is needed for `make model`.
