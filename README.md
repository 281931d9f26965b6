# Alkaid-WFQ

Alkaid-WFQ is the weighted fair queueing arbiter for the transaction layer packet headers of a
many-function PCIe Gen5 x16 endpoint. Headers from the queue engines enter on the west edge and
wait in per-function queues in four SRAM banks. The head of each function's queue competes by
its finish tag in a pipelined tournament tree, and granted headers leave on the east edge, one a
cycle, to the transmit transaction layer. A head whose class lacks flow-control credit sits out
without being reordered. The block is one flat level, `alkaid_wfq`, in ASAP7 at 1.0 GHz with 96
functions, eight SRAM macros, full scan and clock gating.

![Placed layout](doc/layout.png)

The specification is [doc/plan.rst](doc/plan.rst) with
[doc/interface.rst](doc/interface.rst), and the design review is
[doc/design_review.rst](doc/design_review.rst). The run records are in [runs/](runs/runs.rst).

## Status

Figures come from the whole sign-off run of the layout built from commit 763cb54 (RTL) with
the back end of commit 3a4f7e0, at `NUM_FUNCS` = 96, unless a row says otherwise. The run is
recorded in [runs/](runs/runs.rst). The design is **not signed off**: the items in the last
rows are open and stand in [signoff/pending](signoff/pending).

| Target | Required | Measured | State |
|---|---|---|---|
| Main clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0 GHz | +62 ps at SS; met in both modes at SS, TT and FF (sign-off `slack`, 36 items) | closed |
| Hold at FF (and SS, TT), 8 ps uncertainty | >= 0 | +1.1 ps at FF, +23 ps at SS | closed |
| Scan shift clock | 100 MHz | met in mode `shift` | closed |
| Port budgets (intake 400 ps, credits 500 ps, egress 450 ps) | as stated | sign-off `sdc`, `constrained`, `clocks` pass | closed |
| Grant rate, 24 functions backlogged | 1.0 | 1.0 (`grant_rate_24`) | closed |
| Grant rate, peak workload | 1.0 | 1.0 (`grant_rate_peak`) | closed |
| Idle latency | <= 22 cycles | 19 (`idle_latency_cycles`) | closed |
| Tag loop (grant to next stage-1 comparison) | <= 12 cycles | 8 by design; lone function re-granted every 13 cycles (bound 17) | closed on RTL; final netlist by the sign-off gate simulation of every bench run |
| Outline | 2:1 at 50% starting utilization | core 279.18 x 139.59 um, 49.8% at floorplan | closed |
| Pins | intake west, egress and credits east | `scripts/check_floorplan.py` passes | closed |
| Layers | signals M1-M7, M8/M9 power only | sign-off `routing` passes with `top_layer` M7 | closed |
| SLVT share | <= 32% of cells | 3.9% after placement (flow report) | closed |
| Size | about 50,000 planned; limit 150,000 | 83,227 cells at synthesis; planned size corrected to about 83,000 | closed (see run record) |
| Coverage | 90% lines and branches | pass | closed |
| Mutants | 85% of 30, 70% of 20 | 90% and 95% (two benches) | closed |
| DRC, LVS, equivalence, RTL match, crossings | clean | pass | closed |
| Static IR drop at peak workload (76.9 mW) | <= 2.4% per rail | 2.87% VDD, 3.04% VSS at copy I's register files | **open** |
| Port buffers | a buffer at each port | 8 `in_func` bits without one; with port buffers added (run 5) `electrical` and `slack` pass when run alone | **open** until the next whole run |
| Structure | no unlisted constant output or unread input | bit 7 of function numbers and the stripped ID bits, now listed with reasons | **open** until the next whole run |
| Recorded figures | `runs/signoff.csv` | not yet recorded | **open** |

## Building and testing

The test command, which the landing script runs on a clean clone, is:

    make ci

It runs the project's own Python tests, the sign-off command's lock, design, bench and mutants
checks, the flow from synthesis through placement with its report checks, an equivalence proof
of the placed netlist against the RTL, the floorplan and scan checks, and the sign-off command's
early constraint check on the placed design. `make signoff` rebuilds the whole layout from the
RTL to GDS and runs the full sign-off. `make model` runs the protocol models, outside CI.

Stages keep their results under `build/`, which may be a link to a cache folder. A stage runs
again only when the content of its inputs changes.

## Tools

The project needs the machine's `signoff` command (its verdict is the sign-off), a synthesis
tool, a layout tool that takes OpenROAD's commands, a simulator and an equivalence checker, which
[tools/README.rst](tools/README.rst) names with their versions, and OpenROAD, KLayout, Verilator,
Yosys and Python 3 with pytest. The ASAP7 platform of OpenROAD-flow-scripts must be at
`$FLOW_HOME/platforms/asap7`. Debian's `rumur` package is needed for `make model`.
