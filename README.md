# Alkaid-WFQ

Alkaid-WFQ is the weighted fair queueing arbiter for the transaction layer packet headers of a
many-function PCIe Gen5 x16 endpoint. Headers from the queue engines enter on the west edge and
wait in per-function queues in four SRAM banks; the head of each function's queue competes by its
finish tag in a pipelined tournament tree, and granted headers leave on the east edge, one a
cycle. A head whose class lacks flow-control credit sits out without being reordered. The block is
one flat level in ASAP7 with eight SRAM macros, full scan and clock gating, delivered as three
levels from one RTL:

| Level | What it is | Layout |
|---|---|---|
| `alkaid_wfq` | 96 functions at 1.0 GHz, die 273.24 x 136.62 um | release 1.7 (run 17) |
| `alkaid_wfq128` | the same RTL at 128 functions, 1.0 GHz, die 291.60 x 145.80 um | release 1.7 (run 18) |
| `alkaid_wfq_1g2` | `alkaid_wfq`'s netlist, outline and pins closed at 1.2 GHz | release 1.7 (run 19) |

<img src="doc/layout.png" width="480" alt="Final layout of alkaid_wfq, release 1.7">

*`alkaid_wfq`'s final layout (release 1.7, run 17, half a micron a pixel): intake, configuration
and state copy I in the west band, the sorter's leaves and tree in the middle, and in the east
field the four header banks standing against the north edge with state copy G below them, the
grant loop and egress.*

The specification is [doc/plan.rst](doc/plan.rst) with [doc/interface.rst](doc/interface.rst);
the design review and the known weaknesses of the verification are in
[doc/design_review.rst](doc/design_review.rst); how to integrate a level is in
[doc/integration.rst](doc/integration.rst); the history of releases, with their commits and
figures, is in [doc/release_notes.rst](doc/release_notes.rst); and every run is in
[runs/runs.rst](runs/runs.rst).

## Status

Release 1.7 repairs two faults of release 1.6's RTL (commit ce694f1) and gives each level a new
layout from the repaired RTL, frozen at commit 395b1a6, on the same outlines and pins. Every
figure below is from the whole sign-off runs of commit 81c6b85, which adds the tests: run 17
(`alkaid_wfq`), run 18 (`alkaid_wfq128`) and run 19 (`alkaid_wfq_1g2`), recorded in
[runs/closure_1.7.rst](runs/closure_1.7.rst), unless a cell names another run.

- Closed in 1.7: a head of 256 data credits under a data limit of exactly 256 and two or three
  header credits is granted within the hold bound (never before); one stage-2 node beside two
  more groups with random classes and lengths gets one grant per cycle over 80,000 cycles (three
  headers lost before). Each repair has a test that fails on ce694f1 and passes now (design
  review rows 54 and 55). Release 1.6 closed the other grant-rate, write-buffer, hold and
  configuration cases of its rows 38 to 53.
- Open:
  - heads of a class at one or four header credits still hold up the other classes: the
    `scarce` test (`make bench-misses`) leaves 600 of 3,000 cycles without a header while
    completions wait (design review row 42, `signoff/pending`);
  - at 128 functions, 32 functions that move in one phase, and 48 in two adjacent phases at 96,
    fill the 17-entry write buffer and `in_ready` falls for a few cycles, most often in their
    first round; the `refill` run checks that no header is lost or changed then;
  - mutants 104 (`alkaid_wfq`) and 102 (`alkaid_wfq128`), class 2's `robbed` flag held at 0 at a
    run's gap end, change no output but are not proved equivalent, so they stand as survivors
    (design review row 53);
  - the tests of rows 54 and 55 catch their faults only under the conditions that the design
    review's list of weaknesses gives (a fixed partner delay; the simulator's one random stream);
  - the DRC windows that no run has drawn on the new layouts, after 19, 17 and 19 further seeds,
    all clean, hold 6.9%, 6.6% and 6.9% of their routed wiring, against 2%
    ([runs/drc_windows.rst](runs/drc_windows.rst)).

| Release | Commit | Levels | Record |
|---|---|---|---|
| 1.7 | 81c6b85 (runs), de370a1 (release run) | all three on the repaired RTL of 395b1a6 | [runs/closure_1.7.rst](runs/closure_1.7.rst), [runs/release.rst](runs/release.rst) |
| 1.6 | c359596 (runs) | all three on the repaired RTL | [runs/closure_1.6.rst](runs/closure_1.6.rst) |
| 1.5 | 2abe012 | no layout change; sign-off evidence | [runs/errors_sweep_1.5.rst](runs/errors_sweep_1.5.rst), [runs/directed_mutants_1.5.rst](runs/directed_mutants_1.5.rst) |
| 1.4 | bbc9328 | `alkaid_wfq_1g2` added; the other two unchanged | [runs/closure_1.4.rst](runs/closure_1.4.rst), [runs/release.rst](runs/release.rst) |
| 1.3 | 272e73c | `alkaid_wfq` on a new outline; `alkaid_wfq128` unchanged | [runs/closure_1.3.rst](runs/closure_1.3.rst) |
| 1.2 | fd3bf1e | `alkaid_wfq128` added | [runs/closure_1.2.rst](runs/closure_1.2.rst) |
| 1.1 | cb82f8c | `alkaid_wfq`, clock gating, 43.84 mW | [runs/closure_1.1.rst](runs/closure_1.1.rst) |
| 1.0 | 8150a8f | `alkaid_wfq`, first sign-off | [runs/closure.rst](runs/closure.rst) |

Each release rebuilds its layouts from its commit with `make signoff`. No ECO or metal patch was
needed for 1.6's or 1.7's layouts: each is a new run of the flow.

## Targets

The grade shares `alkaid_wfq`'s RTL and benches, so its cycle counts, coverage and mutants are
`alkaid_wfq`'s, checked again in its own run.

| Target | Required | `alkaid_wfq` | `alkaid_wfq128` | `alkaid_wfq_1g2` | State |
|---|---|---|---|---|---|
| Clock, setup at SS 0.63 V 100 C, 5% OCV, 30 ps uncertainty | 1.0, 1.0 and 1.2 GHz | +60.5 ps (TT +264.0, FF +337.2) | +50.8 ps (TT +244.3, FF +307.7) | +7.5 ps at 833 ps (TT +136.1, FF +176.8) | closed |
| Hold, 8 ps uncertainty, both modes | >= 0 | +3.7 ps at FF | +7.9 ps at FF | +6.6 ps at FF; no SLVT flip-flop | closed |
| Clock gate enables, both modes (`make gate-timing`) | timed, >= 0 | +104.2 ps setup, +82.6 ps hold, 320 gates | +59.0, +82.9, 416 gates | +62.7, +66.8, 320 gates | closed |
| Scan shift clock | 100 MHz | +5.55 ns | +5.52 ns | +5.64 ns | closed |
| Port budgets | as stated; grade: >= 18 ps at SS in the block, >= 0 from the views | `sdc`, `constrained`, `clocks` pass | pass | pass; +56.5 ps in the block, +9.6 ps from the views (`make readback`) | closed |
| Power at the peak workload (sign-off `power`) | <= 60, 60 and 72 mW | 44.45 mW | 46.50 mW | 53.50 mW | closed |
| Grant rate, 24 functions (lowest over the `rate24` sets) and peak workload | 1.0 | 1.0 and 1.0 | 1.0 and 1.0 | as `alkaid_wfq` | closed |
| Idle latency; tag loop | <= 22; <= 12 cycles | 19; 8 | 19; 8 | 19 on the final netlist; 8 | closed |
| Function count | 96 to 128 | 96 (`make leaf-count`) | 128 | 96 | closed |
| Outline | 2:1 at 50% starting utilization | 273.24 x 136.62 um, 49.9% | 291.60 x 145.80 um, 50.2% | `alkaid_wfq`'s outline and netlist | closed |
| Size; SLVT share | <= 100,000 cells; <= 32% | 76,015 placed; 2.6% | 94,844; 2.9% | 81,095; 20.3% | closed |
| Static IR drop at peak; own map at 1.25 x peak | <= 2.4%; <= 3.0% per rail | 0.88/1.11%; 1.36/1.52% | 0.93/1.15%; 1.61/1.73% | 1.15/1.30%; 1.60/1.80% | closed |
| Clock skew, registers and macro pins (`make clock-report`) | <= 100, 100 and 80 ps | 18.4 and 7.5 ps | 22.2 and 14.9 ps | 34.2 and 10.1 ps | closed |
| Scan chains; reset | 8 balanced; no unknown output | 1,802 to 1,803, `make scan-sim` 0 errors; none in 143 cycles | 2,178 to 2,179; the same | `alkaid_wfq`'s chains; the same | closed |
| Layers, pins, abstract | M1-M7 signals; fixed pins; abstract equal to the level's release | `routing` pass; `make lef-compare` equal to 1.3's | equal to 1.2's | equal to 1.3's but the name | closed |
| Spares; ECO stage; functional ECO | 1-2% of cells; scripted; metal only | 1,131 cells in 87 clusters; `make eco-test` -42.7 to +15.8 ps; `make functional-eco-test` pass | 1,404; -6.3 to +24.8 ps; pass | 1,131; -41.6 to +9.6 ps; pass | closed |
| Hand-off views | committed, rebuilt, read back | `rebuilt` 8 of 8; read-back 2.9 ps | 8 of 8; 3.6 ps | 8 of 8; 3.4 ps | closed |
| Equivalence, RTL match, crossings, LVS, gate simulation | pass | pass | pass | pass | closed |
| Coverage, lines and branches | >= 90% | 99.59% and 99.43%; 99.4% and 99.1% by the main testbench alone | the same | `alkaid_wfq`'s | closed |
| Mutants by the main testbench alone | >= 85% of 30, >= 70% of 20 | 93.3% and 90.0%; with every testbench 30 of 30 and 19 of 20 (run 17) | 93.3% and 90.0%; 30 of 30 and 19 of 20 (run 18) | 93.3% and 90.0%; 30 of 30 and 19 of 20 (run 19) | closed |
| Hold at the SRAM inputs against sign-off | within the ECO stage's 10 ps macro margin | up to 6.5 ps above sign-off ([runs/hold_correlation.rst](runs/hold_correlation.rst)) | up to 6.5 ps | up to 5.7 ps; other register inputs up to 7.5 ps, above the 6 ps margin, with sign-off at +6.6 ps or more | closed |
| One-credit class beside other classes (`make bench-misses`) | no idle cycle while other classes wait | 600 of 3,000 cycles idle | 600 | as `alkaid_wfq` | open |
| DRC windows not drawn | <= 2% of the routed wiring, drawn windows clean | 282 of 392 drawn over 20 runs, clean; 6.9% of the wiring not drawn | 326 of 450 over 18 runs, clean; 6.6% | 283 of 392 over 20 runs, clean; 6.9% | open |
| Whole sign-off | SIGNOFF PASS | run 17, 29 passed | run 18, 29 passed | run 19, 29 passed | closed |
| Release run | SIGNOFF PASS `--release`, each level in one piece | 1.7 (de370a1): 29 passed, `lock` run alone after | 29 passed, `lock` run alone after | 30 passed | closed ([runs/release.rst](runs/release.rst)) |
| CI on a clean clone | <= 20 minutes | 725 s | 760 s | 434 s | closed: 767 s (commit 183c9c1), 968 s in the CI run of 029ab12 |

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
  from `alkaid_wfq`'s frozen netlist, `make frozen-synth`), the leaf count against the function count, an
  equivalence proof of the placed netlist, the floorplan and scan checks, and the sign-off
  command's early constraint check on the placed design;
- `ci-sims` (`alkaid_wfq` and `alkaid_wfq128`): the simulator's four-state runs of every bench with
  the output X check (`make xcheck-sims`). The comparison of the port traces with release 1.1's
  RTL (`make port-compare`) stays outside CI, since the repairs of 1.6 change the cycles in which
  headers leave.

The CI run of commit 029ab12 passed in 968 s. A clean clone of commit 183c9c1 with an empty home
folder passed `.ci/run` in 767 s (12.8 minutes), beside three DRC window runs of two cores each
for its first minutes: `alkaid_wfq` took 725 s (function checks 722 s, flow and netlist checks
423 s, simulations 45 s), `alkaid_wfq128` 760 s (757, 489 and 52 s) and `alkaid_wfq_1g2` 434 s
(design check 12 s, flow 431 s). The function checks set the time.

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
testbench's `errors` test over seeds 1 to 50, `make unit-benches` runs the unit benches at 96 and
128 functions, `make test-groute-check` tests the global-routing stage's overflow stop, `make
bench-misses` runs the bench cases that the design does not meet yet (it fails), and `make model`
runs the protocol models, all outside CI. Stages keep their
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
