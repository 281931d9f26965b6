Power of alkaid_wfq 1.3 and alkaid_wfq_1g2 1.4
==============================================

Sign-off gives alkaid_wfq 1.3 43.45 mW at the peak workload. The largest parts are the macro power
of the limits (16.80 mW), the macro clock pins (8.68 mW), the flip-flops on the ungated tree (6.72
mW) and the combinational (4.49 mW).

Sign-off gives alkaid_wfq_1g2 1.4 52.38 mW at the peak workload. The largest parts are the macro
power of the limits (20.16 mW), the macro clock pins (10.41 mW), the flip-flops on the ungated tree
(8.22 mW) and the combinational (5.49 mW).

The record breaks sign-off's power of alkaid_wfq 1.3 and alkaid_wfq_1g2 1.4 down by unit and by
kind, and gives our own power of three workloads on the same final netlist and SPEF at the typical
corner (TT) in functional mode. It was written by this command, which runs
``scripts/power_record.py``:

.. code-block:: text

   make power-record POWER_BUILD_NAME='alkaid_wfq_1g2 1.4' POWER_BEFORE_DIR='build/alkaid_wfq/power' POWER_BEFORE_NAME='alkaid_wfq 1.3' POWER_NETLIST='build/alkaid_wfq_1g2/final.v' POWER_SPEF='build/alkaid_wfq_1g2/final.spef' POWER_ODB='build/alkaid_wfq_1g2/final.odb' POWER_DEF='build/alkaid_wfq_1g2/final.def' POWER_DIR='build/alkaid_wfq_1g2/power' SIGNOFF_POWER_TABLE='build/signoff/alkaid_wfq_1g2/power/instances.tsv' SIGNOFF_REPORT='build/signoff/alkaid_wfq_1g2/report.json'

Every total includes the SRAM power of the level's limits file, which sign-off adds on top of the
cells' Liberty power, so it is the same in every workload of a build, idle included. It is 3.0 mW
for each fakeram_256x128 and 1.2 mW for each fakeregfile_64x64 in alkaid_wfq 1.3, and 3.6 mW for
each fakeram_256x128 and 1.44 mW for each fakeregfile_64x64 in alkaid_wfq_1g2 1.4. Activity comes
from gate simulations without cell delays, so glitches are not counted. Our own testbenches ran at
the clock period of each level's design description, 1 ns (1.00 GHz) for alkaid_wfq 1.3 and 0.833 ns
(1.20 GHz) for alkaid_wfq_1g2 1.4. The clock of alkaid_wfq_1g2 1.4 ran at 0.834 ns (1.199 GHz) in
the simulator, since half of 0.833 ns is rounded to its time precision, and the windows count cycles
of that clock.

Sign-off power by unit
----------------------

===================  ====================  ====================  =================  ========================  ========================  =====================  ===========
Unit                 Flops alkaid_wfq 1.3  Gated alkaid_wfq 1.3  mW alkaid_wfq 1.3  Flops alkaid_wfq_1g2 1.4  Gated alkaid_wfq_1g2 1.4  mW alkaid_wfq_1g2 1.4  Change (mW)
===================  ====================  ====================  =================  ========================  ========================  =====================  ===========
u_intake                              247                     0               0.81                       247                         0                   0.95        +0.15
u_config                               70                     0               0.09                        70                         0                   0.12        +0.02
u_queue_ctrl                          996                   960               0.28                       996                       960                   0.37        +0.09
u_hdr_store                          3687                  3402              22.11                      3687                      3402                  26.45        +4.34
u_func_state                         1774                  1638               8.09                      1774                      1638                   9.60        +1.51
u_tag_intake                          458                     0               0.68                       458                         0                   0.83        +0.15
u_grant_loop                          568                     0               1.00                       568                         0                   1.24        +0.24
u_credit_gate                         219                     0               0.29                       219                         0                   0.37        +0.07
u_sorter                             6499                  4128               4.24                      6499                      4128                   5.30        +1.06
u_egress                              328                     0               0.83                       328                         0                   1.00        +0.17
top level                              61                     0               0.08                        61                         0                   0.10        +0.02
between units                           -                     -               0.34                         -                         -                   0.49        +0.15
clock tree buffers                      -                     -               4.04                         -                         -                   4.94        +0.90
port buffers                            -                     -               0.27                         -                         -                   0.33        +0.06
hold buffers                            -                     -               0.30                         -                         -                   0.30        +0.01
spare cells                            86                     0               0.00                        86                         0                   0.00         0.00
fill, tap and decap                     -                     -               0.00                         -                         -                   0.00         0.00
Total                               14993                 10128              43.45                     14993                     10128                  52.38        +8.93
===================  ====================  ====================  =================  ========================  ========================  =====================  ===========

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

==============================  ====================  =================  ========================  =====================  ===========
Kind                            Cells alkaid_wfq 1.3  mW alkaid_wfq 1.3  Cells alkaid_wfq_1g2 1.4  mW alkaid_wfq_1g2 1.4  Change (mW)
==============================  ====================  =================  ========================  =====================  ===========
macro clock pins                                   8               8.68                         8                  10.41        +1.73
flip-flops behind a clock gate                 10128               1.17                     10128                   1.40        +0.23
flip-flops on the ungated tree                  4779               6.72                      4779                   8.22        +1.50
flip-flops with a tied clock                      86               0.00                        86                   0.00         0.00
clock tree                                       896               4.43                       950                   5.38        +0.96
combinational                                 161451               4.49                    158222                   5.49        +1.00
leakage                                       177348               1.16                    174173                   1.31        +0.15
macro power of the limits                          8              16.80                         8                  20.16        +3.36
Total                                                             43.45                                            52.38        +8.93
==============================  ====================  =================  ========================  =====================  ===========

Every kind but leakage holds internal and switching power, and leakage holds that of every cell. The
macro clock pins are the macro instances' own power, which their Liberty views charge almost wholly
to the clock pins on every edge. A flip-flop is behind a clock gate when its clock pin, traced back
through buffers and inverters, reaches an integrated clock gate, and on the ungated tree when it
reaches the clock port. The spare flip-flops have their clocks tied off. The clock tree holds those
buffers and inverters and the clock gates.

Own figures
-----------

========  ==================================  ===================  =======================  =========================  =======================  =======================  ===========================  =============================  ===========================  ===========
Workload                         Window (ns)  Pins alkaid_wfq 1.3  Cells mW alkaid_wfq 1.3  Leakage mW alkaid_wfq 1.3  Total mW alkaid_wfq 1.3  Pins alkaid_wfq_1g2 1.4  Cells mW alkaid_wfq_1g2 1.4  Leakage mW alkaid_wfq_1g2 1.4  Total mW alkaid_wfq_1g2 1.4  Change (mW)
========  ==================================  ===================  =======================  =========================  =======================  =======================  ===========================  =============================  ===========================  ===========
peak                0 to 3867, 0 to 3225.078               100.0%                    26.83                       1.16                    43.63                   100.0%                        32.46                           1.30                        52.62        +8.98
idle            86 to 586, 71.724 to 488.724               100.0%                    11.27                       1.17                    28.07                   100.0%                        13.71                           1.35                        33.87        +5.80
rate24    1590 to 2590, 1326.060 to 2160.060               100.0%                    30.68                       1.17                    47.48                   100.0%                        37.16                           1.34                        57.32        +9.84
========  ==================================  ===================  =======================  =========================  =======================  =======================  ===========================  =============================  ===========================  ===========

- peak: the main testbench's run ``+test=workload +seed=1`` over the whole run (3867 cycles), as
  sign-off runs it.
- idle: the idle testbench (``tests/power/idle_tb.sv``), 500 cycles after the initialization walk
  that follows reset, with no traffic and no configuration write.
- rate24: the main testbench's run ``+test=rate24 +seed=2``, 1000 cycles from the start of its
  measurement window 1.

Cells is the sum of the per-instance table, and total adds the SRAM power of the limits. At idle
alkaid_wfq 1.3 gives 28.07 mW, 64% of its peak. At idle alkaid_wfq_1g2 1.4 gives 33.87 mW, 64% of
its peak. The same figures by kind:

alkaid_wfq 1.3:

==============================  =========  =========  ===========
Kind                            peak (mW)  idle (mW)  rate24 (mW)
==============================  =========  =========  ===========
macro clock pins                     8.69       0.00        10.99
flip-flops behind a clock gate       1.18       0.00         1.49
flip-flops on the ungated tree       6.67       5.81         7.00
flip-flops with a tied clock         0.00       0.00         0.00
clock tree                           4.52       4.29         4.57
combinational                        4.63       0.00         5.47
leakage                              1.16       1.17         1.17
macro power of the limits           16.80      16.80        16.80
Total                               43.63      28.07        47.48
==============================  =========  =========  ===========

alkaid_wfq_1g2 1.4:

==============================  =========  =========  ===========
Kind                            peak (mW)  idle (mW)  rate24 (mW)
==============================  =========  =========  ===========
macro clock pins                    10.42       0.00        13.18
flip-flops behind a clock gate       1.41       0.00         1.78
flip-flops on the ungated tree       8.17       7.13         8.57
flip-flops with a tied clock         0.00       0.00         0.00
clock tree                           5.50       5.23         5.57
combinational                        5.66       0.00         6.72
leakage                              1.30       1.35         1.34
macro power of the limits           20.16      20.16        20.16
Total                               52.62      33.87        57.32
==============================  =========  =========  ===========

Leakage by threshold voltage
----------------------------

===========  ====================  =========================  ========================  =============================  ===========
Cells        Count alkaid_wfq 1.3  Leakage mW alkaid_wfq 1.3  Count alkaid_wfq_1g2 1.4  Leakage mW alkaid_wfq_1g2 1.4  Change (mW)
===========  ====================  =========================  ========================  =============================  ===========
LVT                        174665                      0.106                    148944                          0.096       -0.011
SLVT                         2675                      0.021                     25221                          0.178       +0.157
RVT                             0                      0.000                         0                          0.000       +0.000
SRAM macros                     8                      1.031                         8                          1.031       +0.000
Total                      177348                      1.159                    174173                          1.305       +0.146
===========  ====================  =========================  ========================  =============================  ===========

Leakage is taken from the per-instance table of our own peak workload. The Liberty leakage depends
on each cell's state, so it moves a little from one workload to another. The SRAM macros' row is
their Liberty leakage, which is apart from the SRAM power of the limits.

Own peak against sign-off
-------------------------

alkaid_wfq 1.3:

Our peak workload gives 43.63 mW, sign-off 43.45 mW (+0.42%).

==============================  =============  =============  ===============
Kind                            Sign-off (mW)  Own peak (mW)  Difference (mW)
==============================  =============  =============  ===============
macro clock pins                         8.68           8.69             0.00
flip-flops behind a clock gate           1.17           1.18            +0.01
flip-flops on the ungated tree           6.72           6.67            -0.05
flip-flops with a tied clock             0.00           0.00             0.00
clock tree                               4.43           4.52            +0.09
combinational                            4.49           4.63            +0.14
leakage                                  1.16           1.16             0.00
macro power of the limits               16.80          16.80             0.00
Total                                   43.45          43.63            +0.18
==============================  =============  =============  ===============

alkaid_wfq_1g2 1.4:

Our peak workload gives 52.62 mW, sign-off 52.38 mW (+0.44%).

==============================  =============  =============  ===============
Kind                            Sign-off (mW)  Own peak (mW)  Difference (mW)
==============================  =============  =============  ===============
macro clock pins                        10.41          10.42             0.00
flip-flops behind a clock gate           1.40           1.41            +0.01
flip-flops on the ungated tree           8.22           8.17            -0.06
flip-flops with a tied clock             0.00           0.00             0.00
clock tree                               5.38           5.50            +0.12
combinational                            5.49           5.66            +0.17
leakage                                  1.31           1.30             0.00
macro power of the limits               20.16          20.16             0.00
Total                                   52.38          52.62            +0.23
==============================  =============  =============  ===============

Wall times
----------

Each workload runs its testbench once without the dump, which must pass, then once with it, then the
power session and the breakdown. Once the dump has started, the simulator keeps a slow pace to the
end of the run, and a dump that starts at a window takes as long as one from the start of the run,
so the rate24 run stops at the end of its window. The times of alkaid_wfq 1.3 give no thread counts.
alkaid_wfq_1g2 1.4 ran its simulations with 2 threads and its power sessions with 2.

========  ============================  =============================  ========================  ============================  ================================  =================================  ============================  ================================
Workload  Check run (s) alkaid_wfq 1.3  Dumped run (s) alkaid_wfq 1.3  Power (s) alkaid_wfq 1.3  Breakdown (s) alkaid_wfq 1.3  Check run (s) alkaid_wfq_1g2 1.4  Dumped run (s) alkaid_wfq_1g2 1.4  Power (s) alkaid_wfq_1g2 1.4  Breakdown (s) alkaid_wfq_1g2 1.4
========  ============================  =============================  ========================  ============================  ================================  =================================  ============================  ================================
peak                                 3                            133                        13                            17                                 2                                181                            18                                17
idle                                 1                             19                         9                            20                                 1                                 20                            15                                21
rate24                               5                            140                        19                            19                                 6                                129                            22                                22
========  ============================  =============================  ========================  ============================  ================================  =================================  ============================  ================================
