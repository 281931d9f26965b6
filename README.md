# Alkaid-WFQ

Alkaid-WFQ is the weighted fair queueing arbiter for the transaction layer packet headers of a
many-function PCIe Gen5 x16 endpoint. Headers from the queue engines enter on the west edge and
wait in per-function queues in four SRAM banks; the head of each function's queue competes by its
finish tag in a pipelined tournament tree, and granted headers leave on the east edge, one a
cycle. A head whose class lacks flow-control credit sits out without being reordered. The block is
one flat level in ASAP7 with eight SRAM macros, full scan and clock gating, delivered as three
levels from one RTL:

| Level | What it is | Release |
|---|---|---|
| `alkaid_wfq` | 96 functions at 1.0 GHz, die 273.24 x 136.62 um | 1.3's layout (run 12) |
| `alkaid_wfq128` | the same RTL at 128 functions, 1.0 GHz, die 291.60 x 145.80 um | 1.2's layout (run 11) |
| `alkaid_wfq_1g2` | `alkaid_wfq`'s netlist, outline and pins closed at 1.2 GHz | 1.4's layout (run 13) |

<img src="doc/layout.png" width="480" alt="Final layout of alkaid_wfq, release 1.3">

*`alkaid_wfq`'s final layout (release 1.3, half a micron a pixel): intake, configuration and
state copy I in the west band, the sorter's leaves and tree in the middle, and in the east field
the four header banks standing against the north edge with state copy G below them, the grant
loop and egress.*

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst);
the design review and the known weaknesses of the verification are in
[doc/design_review.rst](doc/design_review.rst); how to integrate a level is in
[doc/integration.rst](doc/integration.rst); the history of releases 1.0 to 1.4, with their commits
and figures, is in [doc/release_notes.rst](doc/release_notes.rst); and every run is in
[runs/runs.rst](runs/runs.rst).

## Status

Release 1.4 (commit bbc9328) is the latest release; its release record is
[runs/release.rst](runs/release.rst). Release 1.5 completes the sign-off evidence without
changing any layout, netlist, constraint or RTL, and is in progress:

- Closed in 1.5: the main testbench's `errors` reference (a header taken after its function's
  emptying grant reads copy I) with a directed case on every seed, and a 50-seed sweep at both
  function counts ([runs/errors_sweep_1.5.rst](runs/errors_sweep_1.5.rst)); directed cases that
  catch every mutant of both draws by construction, so that the main testbench alone catches 30
  of 30 and 20 of 20 ([runs/directed_mutants_1.5.rst](runs/directed_mutants_1.5.rst)); the run
  lists held at twelve runs and the grade's lists held equal to `alkaid_wfq`'s by a test; the
  cause of the hold gap at the SRAM inputs (the extraction,
  [runs/hold_correlation.rst](runs/hold_correlation.rst)); and CI within 20 minutes with the three levels (1,012 s).
- Open: 
  - the DRC windows that no seed has drawn still hold 7.6% of `alkaid_wfq`'s routed
    wiring, 9.6% of `alkaid_wfq128`'s and 7.5% of `alkaid_wfq_1g2`'s, against 2%, every
    drawn window clean ([runs/drc_windows.rst](runs/drc_windows.rst)); the seeds go on in the
    next sessions;
  - the release run of 1.5 (each level in one piece, its products byte for byte to its release)
    has not been made, nor the measurement of a whole sign-off run's peak memory and disk;
  - the hold gap at the SRAM inputs is explained, and its fix waits for a release that moves a
    layout.

The design review's findings and the known weaknesses of the verification are in
[doc/design_review.rst](doc/design_review.rst), rows 33 to 37 for this release.

| Release | Commit | Levels | Record |
|---|---|---|---|
| 1.4 | bbc9328 | `alkaid_wfq_1g2` added; the other two unchanged | [runs/closure_1.4.rst](runs/closure_1.4.rst), [runs/release.rst](runs/release.rst) |
| 1.3 | 272e73c | `alkaid_wfq` on a new outline; `alkaid_wfq128` unchanged | [runs/closure_1.3.rst](runs/closure_1.3.rst) |
| 1.2 | fd3bf1e | `alkaid_wfq128` added | [runs/closure_1.2.rst](runs/closure_1.2.rst) |
| 1.1 | cb82f8c | `alkaid_wfq`, clock gating, 43.84 mW | [runs/closure_1.1.rst](runs/closure_1.1.rst) |
| 1.0 | 8150a8f | `alkaid_wfq`, first sign-off | [runs/closure.rst](runs/closure.rst) |

Each release rebuilds byte for byte from its commit with `make signoff`; releases 1.0 to 1.2 are
not signed off again against the limits as they stand after 1.3's outline.

## Targets

Figures are from the whole sign-off runs that made each layout, run 12 (`alkaid_wfq`, commit
ad36f26), run 11 (`alkaid_wfq128`, commit 772b97a) and run 13 (`alkaid_wfq_1g2`, commit f898aef),
unless a cell names another run. The grade shares `alkaid_wfq`'s RTL and benches, so cycle
counts, coverage and mutants are `alkaid_wfq`'s.

| Target | Required | `alkaid_wfq` | `alkaid_wfq128` | `alkaid_wfq_1g2` | State |
|---|---|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0, 1.0 and 1.2 GHz | +60.8 ps (TT +244.2, FF +311.2) | +50.1 ps (TT +262.8, FF +347.8) | +44.9 ps at 833 ps (TT +138.8, FF +180.8) | closed |
| Hold, 8 ps uncertainty, both modes | >= 0 | +6.2 ps at FF | +6.3 ps at FF | +4.5 ps at FF; no SLVT flip-flop | closed |
| Clock gate enables, both modes | timed, >= 0 | +89.2 ps setup, +76.4 ps hold, 327 gates | +72.6, +75.9, 423 gates | +83.0, +76.3, 327 gates | closed |
| Scan shift clock | 100 MHz | +5.52 ns | +5.58 ns | +5.66 ns | closed |
| Port budgets | as stated; grade: >= 18 ps at SS in the block, >= 0 from the views | `sdc`, `constrained`, `clocks` pass | pass | pass; +59.1 ps in the block, +9.0 ps from the views (`make readback`) | closed |
| Power at the peak workload (sign-off `power`) | <= 60, 60 and 72 mW | 43.45 mW | 45.06 mW | 52.38 mW | closed |
| Grant rate, 24 functions and peak workload | 1.0 | 1.0 and 1.0 | 1.0 and 1.0 | as `alkaid_wfq` | closed |
| Idle latency; tag loop | <= 22; <= 12 cycles | 19; 8 | 19; 8 | 19 on the final netlist; 8 | closed |
| Function count | 96 to 128 | 96 (`make leaf-count`) | 128 | 96 | closed |
| Outline | 2:1 at 50% starting utilization | 273.24 x 136.62 um, 49.9% | 291.60 x 145.80 um, 50.0% | 1.3's outline and netlist | closed |
| Size; SLVT share | <= 100,000 cells; <= 32% | 76,756 placed; 1.7% | 95,551; 1.3% | 78,884; 17.5% | closed |
| Static IR drop at peak; own map at 1.25 x peak | <= 2.4%; <= 3.0% per rail | 0.97/1.09%; 1.43/1.44% | 0.88/0.78%; 1.38/1.16% | 1.32/1.29%; 1.92/1.91% | closed |
| Clock skew, registers and macro pins | <= 100, 100 and 80 ps | 37.7 and 11.3 ps | 23.6 and 14.3 ps | 23.7 and 12.5 ps | closed |
| Scan chains; reset | 8 balanced; no unknown output | 1,863 to 1,864, `make scan-sim` 0 errors; none in 143 cycles | 2,226 to 2,227; the same | 1.3's chains; the same | closed |
| Layers, pins, abstract | M1-M7 signals; fixed pins; abstract equal to the level's release | `routing` pass; `make lef-compare` equal to 1.3's | equal to 1.2's | equal to 1.3's but the name | closed |
| Spares; ECO stage; functional ECO | 1-2% of cells; scripted; metal only | 1,032 spares; `make eco-test` -80.9 to +45.0 ps; pass | 1,284; -19.3 to +0.2 ps; pass | 1,032; -5.5 to +38.0 ps; pass | closed |
| Hand-off views | committed, rebuilt, read back | `rebuilt` 8 of 8; read-back 2.2 ps | 8 of 8; 3.2 ps | 8 of 8; 2.2 ps | closed |
| Equivalence, RTL match, crossings, LVS, gate simulation | pass | pass | pass | pass | closed |
| Coverage, lines and branches | >= 90% | 99.55% and 99.40%; 99.3% and 99.1% by the main testbench alone (CI of 928a15e) | 99.55% and 99.40%; 99.3% and 99.1% alone | `alkaid_wfq`'s | closed |
| Mutants by the main testbench alone | >= 85% of 30, >= 70% of 20 | 30 of 30 and 20 of 20 (CI of 928a15e) | 30 of 30 and 20 of 20 (100%, 100%) | 100% and 100% (its own `--only design,bench,mutants`) | closed |
| `errors` test on any seed | passes | `make errors-sweep`: seeds 1 to 50 pass | 50 of 50 | `alkaid_wfq`'s | closed |
| DRC windows not drawn | <= 2% of the routed wiring, drawn windows clean | 268 of 392 windows drawn, all clean; the 124 not drawn hold 7.6% of the wiring (12.8% before 1.5) | 312 of 450 windows drawn, all clean; the 138 not drawn hold 9.6% of the wiring (22.6% before 1.5) | 268 of 392 windows drawn, all clean; the 124 not drawn hold 7.5% of the wiring (48.5% before 1.5) | open |
| Hold at the SRAM inputs against sign-off | cause found | the layout tool reads up to 10.2 ps more on the grade's layout: extraction ([runs/hold_correlation.rst](runs/hold_correlation.rst)); fix waits for a new layout | | | closed |
| Whole sign-off | SIGNOFF PASS | run 12, 29 passed | run 11, 29 passed | run 13, 29 passed | closed |
| Release run | SIGNOFF PASS `--release`, each level in one piece | 1.4: 30 passed | 1.4: 30 passed | 1.4: 30 passed in a second run on the same build; 1.5: not yet run | open |
| CI on a clean clone | <= 20 minutes | 924 s | 997 s | 849 s | closed: 1,012 s |


## Building and testing

The test command, which the landing script runs on a clean clone, is:

    make ci

It runs the project's own Python tests, and then the three levels side by side, each as
`make ci-level LEVEL=...` with 4 threads for the layout tools and 6 jobs for the sign-off command,
logging to `build/ci-LEVEL.log`. Each level's part runs three chains side by side, since none reads
another's results, each with its log in `build/LEVEL/ci-CHAIN.log`:

- `ci-function`: the sign-off command's lock, design, bench, coverage and mutants checks
  (`alkaid_wfq` and `alkaid_wfq128`); the grade, which reads `alkaid_wfq`'s RTL and benches, runs
  lock and design, and `tests/test_grade_lists.py` holds its run lists equal to `alkaid_wfq`'s;
- `ci-layout`: the flow from synthesis through placement with its report checks (the grade starts
  from release 1.3's netlist, `make frozen-synth`), the leaf count against the function count, an
  equivalence proof of the placed netlist, the floorplan and scan checks, and the sign-off
  command's early constraint check on the placed design;
- `ci-sims` (`alkaid_wfq` and `alkaid_wfq128`): the simulator's four-state runs of every bench with
  the output X check (`make xcheck-sims`), and for `alkaid_wfq` the comparison of its port traces
  with release 1.1's RTL (`make port-compare`).

A clean clone of commit 928a15e with an empty home folder passed `.ci/run` in 1,012 s (16.9
minutes) on an otherwise idle machine: `alkaid_wfq` took 924 s (function checks 920 s, flow and
netlist checks 829 s, simulations 171 s), `alkaid_wfq128` 997 s (993, 935 and 81 s) and
`alkaid_wfq_1g2` 849 s (design check 22 s, flow 845 s). The function checks set the time; the
directed cases of release 1.5 add 1.8% to the cycles of the run lists.

Every target takes `LEVEL=alkaid_wfq` (the default), `LEVEL=alkaid_wfq128` or
`LEVEL=alkaid_wfq_1g2`; each level has its design description ([design.json](design.json),
[designs/alkaid_wfq128.json](designs/alkaid_wfq128.json),
[designs/alkaid_wfq_1g2.json](designs/alkaid_wfq_1g2.json)), configuration in
[signoff/](signoff/), settings and pin file in [flow/levels/](flow/levels/), build folder
`build/LEVEL` and hand-off views in [handoff/](handoff/). `make signoff` rebuilds the whole layout
from the RTL to GDS and the hand-off views, runs the full sign-off and then the project's own checks
of the final netlist and layout; `make release` does the same with the sign-off command's release
bars. The own checks include the comparison of the abstract with the level's released one (`make
lef-compare`), the read-back of the hand-off views (`make readback`, `make readback-netlist`), the
timing of the clock gates' enables (`make gate-timing`), the final-netlist simulations (`make
final-sims`), the ECO tests (`make eco-test`, `make functional-eco-test`) and the clock and drop
reports (`make clock-report`, `make ir-map`). `make handoff` copies the built views to `handoff/`,
`make power` and `make power-record` give the own power figures, `make errors-sweep` runs the main
testbench's `errors` test over seeds 1 to 50, and `make model` runs the protocol models, outside CI. Stages keep their
results under `build/`, which may be a link to a cache folder, and run again only when the content
of their inputs changes. The DRC windows that further seeds draw are counted by
`scripts/drc_windows.py` ([runs/drc_windows.rst](runs/drc_windows.rst)).

## Tools

The project needs the machine's `signoff` command (its verdict is the sign-off), a synthesis
tool, a layout tool that takes OpenROAD's commands, a simulator and an equivalence checker, which
[tools/README.rst](tools/README.rst) names with their versions, and OpenROAD, KLayout with its
Python module (for the GDS, the pictures and the count of DRC windows), Verilator, Yosys and
Python 3 with pytest. The ASAP7 platform of OpenROAD-flow-scripts must be at
`$FLOW_HOME/platforms/asap7`. Debian's `rumur` package is needed for `make model`.
