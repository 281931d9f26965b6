Power of release 1.0 (commit 8150a8f) and release 1.1 (commit ebafe4d)
======================================================================

Sign-off gives release 1.0 (commit 8150a8f) 77.05 mW at the peak workload. The largest parts are the
macro clock pins (32.47 mW), the macro power of the limits (16.80 mW), the flip-flops on the ungated
tree (15.19 mW) and the clock tree (6.76 mW).

Sign-off gives release 1.1 (commit ebafe4d) 43.84 mW at the peak workload. The largest parts are the
macro power of the limits (16.80 mW), the macro clock pins (8.68 mW), the flip-flops on the ungated
tree (6.72 mW) and the clock tree (4.78 mW).

The record breaks sign-off's power of release 1.0 (commit 8150a8f) and release 1.1 (commit ebafe4d)
down by unit and by kind, and gives our own power of three workloads on the same final netlist and
SPEF at the typical corner (TT) in functional mode. It was written by this command, which runs
``scripts/power_record.py``:

.. code-block:: text

   make power-record POWER_BUILD_NAME='release 1.1 (commit ebafe4d)' POWER_BEFORE_DIR='/var/cache/alkaid-build/pw/r10' POWER_BEFORE_NAME='release 1.0 (commit 8150a8f)' POWER_NETLIST='build/alkaid_wfq/final.v' POWER_SPEF='build/alkaid_wfq/final.spef' POWER_ODB='build/alkaid_wfq/final.odb' POWER_DEF='build/alkaid_wfq/final.def' POWER_DIR='build/alkaid_wfq/power' SIGNOFF_POWER_TABLE='build/signoff/alkaid_wfq/power/instances.tsv' SIGNOFF_REPORT='build/signoff/alkaid_wfq/report.json'

Every total includes the SRAM power of the limits file (3.0 mW for each fakeram_256x128, 1.2 mW for
each fakeregfile_64x64), which sign-off adds on top of the cells' Liberty power, so it is the same
in every workload, idle included. Activity comes from gate simulations without cell delays, so
glitches are not counted.

Sign-off power by unit
----------------------

===================  =========  =========  ======  =========  =========  ======  ===========
Unit                 Flops 1.0  Gated 1.0  mW 1.0  Flops 1.1  Gated 1.1  mW 1.1  Change (mW)
===================  =========  =========  ======  =========  =========  ======  ===========
u_intake                   247          0    0.80        247          0    0.83        +0.03
u_config                    70          0    0.09         70          0    0.09         0.00
u_queue_ctrl              1316          0    1.73       1316       1280    0.28        -1.44
u_hdr_store               3687          0   30.06       3687       3402   22.14        -7.92
u_func_state              2318          0   29.84       2318       2150    8.16       -21.68
u_tag_intake               458          0    0.68        458          0    0.68        -0.01
u_grant_loop               568          0    1.02        568          0    1.02        -0.01
u_credit_gate              219          0    0.30        219          0    0.30         0.00
u_sorter                  6499       4128    4.24       6499       4128    4.26        +0.02
u_egress                   328          0    0.83        328          0    0.83         0.00
top level                   61          0    0.08         61          0    0.08         0.00
between units                -          -    0.41          -          -    0.36        -0.05
clock tree buffers           -          -    6.63          -          -    4.37        -2.27
port buffers                 -          -    0.22          -          -    0.26        +0.04
hold buffers                 -          -    0.12          -          -    0.19        +0.07
spare cells                103          0    0.00         91          0    0.00         0.00
fill, tap and decap          -          -    0.00          -          -    0.00         0.00
Total                    15874       4128   77.05      15862      10960   43.84       -33.21
===================  =========  =========  ======  =========  =========  ======  ===========

A unit's power holds its cells' internal, switching and leakage power and the SRAM power of the
limits for its macros. Cells are given to units by these rules:

- An instance named ``u_NAME.*`` belongs to the unit NAME, a top-level instance of the RTL top.
- A register named ``signal$_TYPE_`` without a hierarchy belongs to the top module (top level).
- Clock tree buffers are the buffers and inverters met while each clock pin of a flip-flop, clock
  gate or macro is traced back to the clock port.
- Port buffers are named ``inputN``, ``outputN`` or ``scan_out_buffer_N`` and reach a port, directly
  or through hold buffers.
- Hold buffers are named ``holdN``, and spare cells ``spare_REGION_N_*``.
- Fill, tap and decap cells are not in the netlist and are known by their masters.
- Every other cell (synthesis names ``_N_``, repair buffers and remapped gates) belongs to the unit
  whose registers and macros its outputs reach through combinational cells and hold buffers.
- A cell whose outputs reach no register or macro takes the units that drive its inputs, and a tie
  cell that only drives an output port goes to the top level.
- A cell that reaches the registers of several units is counted under 'between units' (shared
  decoders and the scan enable and reset trees).

Sign-off power by kind
----------------------

==============================  =========  ======  =========  ======  ===========
Kind                            Cells 1.0  mW 1.0  Cells 1.1  mW 1.1  Change (mW)
==============================  =========  ======  =========  ======  ===========
macro clock pins                        8   32.47          8    8.68       -23.80
flip-flops behind a clock gate       4128    0.06      10960    1.17        +1.11
flip-flops on the ungated tree      11643   15.19       4811    6.72        -8.47
flip-flops with a tied clock          103    0.00         91    0.00         0.00
clock tree                            594    6.76        990    4.78        -1.98
combinational                      189878    4.60     172901    4.52        -0.08
leakage                            206354    1.17     189761    1.18         0.00
macro power of the limits               8   16.80          8   16.80         0.00
Total                                       77.05              43.84       -33.21
==============================  =========  ======  =========  ======  ===========

Every kind but leakage holds internal and switching power, and leakage holds that of every cell. The
macro clock pins are the macro instances' own power, which their Liberty views charge almost wholly
to the clock pins on every edge. A flip-flop is behind a clock gate when its clock pin, traced back
through buffers and inverters, reaches an integrated clock gate, and on the ungated tree when it
reaches the clock port. The spare flip-flops have their clocks tied off. The clock tree holds those
buffers and inverters and the clock gates.

Own figures
-----------

========  ============  ========  ============  ============  ========  ============  ============  ===========
Workload   Window (ns)  Pins 1.0  Cells mW 1.0  Total mW 1.0  Pins 1.1  Cells mW 1.1  Total mW 1.1  Change (mW)
========  ============  ========  ============  ============  ========  ============  ============  ===========
peak         0 to 3867    100.0%         60.05         76.85    100.0%         27.24         44.04       -32.81
idle         86 to 586    100.0%         53.58         70.38    100.0%         11.68         28.48       -41.90
rate24    1590 to 2590    100.0%         61.48         78.28    100.0%         31.03         47.83       -30.44
========  ============  ========  ============  ============  ========  ============  ============  ===========

- peak: the main testbench's run ``+test=workload +seed=1`` over the whole run (3867 ns), as
  sign-off runs it.
- idle: the idle testbench (``tests/power/idle_tb.sv``), 500 ns after the initialization walk that
  follows reset, with no traffic and no configuration write.
- rate24: the main testbench's run ``+test=rate24 +seed=2``, 1000 ns from the start of its
  measurement window 1.

Cells is the sum of the per-instance table, and total adds the SRAM power of the limits. At idle
release 1.0 (commit 8150a8f) gives 70.38 mW, 92% of its peak. At idle release 1.1 (commit ebafe4d)
gives 28.48 mW, 65% of its peak. The same figures by kind:

release 1.0 (commit 8150a8f):

==============================  =========  =========  ===========
Kind                            peak (mW)  idle (mW)  rate24 (mW)
==============================  =========  =========  ===========
macro clock pins                    32.48      32.28        32.52
flip-flops behind a clock gate       0.06       0.00         0.07
flip-flops on the ungated tree      14.63      13.21        15.13
flip-flops with a tied clock         0.00       0.00         0.00
clock tree                           6.93       6.90         6.93
combinational                        4.77       0.00         5.65
leakage                              1.17       1.18         1.18
macro power of the limits           16.80      16.80        16.80
Total                               76.85      70.38        78.28
==============================  =========  =========  ===========

release 1.1 (commit ebafe4d):

==============================  =========  =========  ===========
Kind                            peak (mW)  idle (mW)  rate24 (mW)
==============================  =========  =========  ===========
macro clock pins                     8.68       0.00        10.98
flip-flops behind a clock gate       1.18       0.00         1.49
flip-flops on the ungated tree       6.67       5.84         6.99
flip-flops with a tied clock         0.00       0.00         0.00
clock tree                           4.87       4.65         4.93
combinational                        4.68       0.00         5.46
leakage                              1.17       1.19         1.19
macro power of the limits           16.80      16.80        16.80
Total                               44.04      28.48        47.83
==============================  =========  =========  ===========

Own peak against sign-off
-------------------------

release 1.0 (commit 8150a8f):

Our peak workload gives 76.85 mW, sign-off 77.05 mW (-0.27%).

==============================  =============  =============  ===============
Kind                            Sign-off (mW)  Own peak (mW)  Difference (mW)
==============================  =============  =============  ===============
macro clock pins                        32.47          32.48            +0.01
flip-flops behind a clock gate           0.06           0.06             0.00
flip-flops on the ungated tree          15.19          14.63            -0.56
flip-flops with a tied clock             0.00           0.00             0.00
clock tree                               6.76           6.93            +0.17
combinational                            4.60           4.77            +0.17
leakage                                  1.17           1.17             0.00
macro power of the limits               16.80          16.80             0.00
Total                                   77.05          76.85            -0.21
==============================  =============  =============  ===============

release 1.1 (commit ebafe4d):

Our peak workload gives 44.04 mW, sign-off 43.84 mW (+0.46%).

==============================  =============  =============  ===============
Kind                            Sign-off (mW)  Own peak (mW)  Difference (mW)
==============================  =============  =============  ===============
macro clock pins                         8.68           8.68             0.00
flip-flops behind a clock gate           1.17           1.18            +0.01
flip-flops on the ungated tree           6.72           6.67            -0.06
flip-flops with a tied clock             0.00           0.00             0.00
clock tree                               4.78           4.87            +0.09
combinational                            4.52           4.68            +0.16
leakage                                  1.18           1.17             0.00
macro power of the limits               16.80          16.80             0.00
Total                                   43.84          44.04            +0.20
==============================  =============  =============  ===============

Wall times
----------

Each workload runs its testbench once without the dump, which must pass, then once with it, then the
power session and the breakdown, with four threads. Once the dump has started, the simulator keeps a
slow pace to the end of the run, and a dump that starts at a window takes as long as one from the
start of the run, so the rate24 run stops at the end of its window.

========  =================  ==================  =============  =================  =================  ==================  =============  =================
Workload  Check run (s) 1.0  Dumped run (s) 1.0  Power (s) 1.0  Breakdown (s) 1.0  Check run (s) 1.1  Dumped run (s) 1.1  Power (s) 1.1  Breakdown (s) 1.1
========  =================  ==================  =============  =================  =================  ==================  =============  =================
peak                      4                 283             22                 22                  2                 167             24                 25
idle                      2                  40             10                 15                  1                  24             19                 23
rate24                    4                 197             12                 19                  7                 152             18                 17
========  =================  ==================  =============  =================  =================  ==================  =============  =================
