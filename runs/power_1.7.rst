Power of alkaid_wfq 1.7 and alkaid_wfq_1g2 1.7
==============================================

Sign-off gives alkaid_wfq 1.7 44.45 mW at the peak workload. The largest parts are the macro power
of the limits (16.80 mW), the macro clock pins (8.69 mW), the flip-flops on the ungated tree (7.36
mW) and the clock tree (4.74 mW).

Sign-off gives alkaid_wfq_1g2 1.7 53.50 mW at the peak workload. The largest parts are the macro
power of the limits (20.16 mW), the macro clock pins (10.42 mW), the flip-flops on the ungated tree
(8.79 mW) and the combinational (5.83 mW).

The record breaks sign-off's power of alkaid_wfq 1.7 and alkaid_wfq_1g2 1.7 down by unit and by
kind, and gives our own power of three workloads on the same final netlist and SPEF at the typical
corner (TT) in functional mode. It was written by this command, which runs
``scripts/power_record.py``:

.. code-block:: text

   make power-record POWER_RECORD='runs/power_1.7.rst' POWER_BUILD_NAME='alkaid_wfq_1g2 1.7' POWER_BEFORE_DIR='build/alkaid_wfq/power' POWER_BEFORE_NAME='alkaid_wfq 1.7' POWER_NETLIST='build/alkaid_wfq_1g2/final.v' POWER_SPEF='build/alkaid_wfq_1g2/final.spef' POWER_ODB='build/alkaid_wfq_1g2/final.odb' POWER_DEF='build/alkaid_wfq_1g2/final.def' POWER_DIR='build/alkaid_wfq_1g2/power' SIGNOFF_POWER_TABLE='build/signoff/alkaid_wfq_1g2/power/instances.tsv' SIGNOFF_REPORT='build/signoff/alkaid_wfq_1g2/report.json'

Every total includes the SRAM power of the level's limits file, which sign-off adds on top of the
cells' Liberty power, so it is the same in every workload of a build, idle included. It is 3.0 mW
for each fakeram_256x128 and 1.2 mW for each fakeregfile_64x64 in alkaid_wfq 1.7, and 3.6 mW for
each fakeram_256x128 and 1.44 mW for each fakeregfile_64x64 in alkaid_wfq_1g2 1.7. Activity comes
from gate simulations without cell delays, so glitches are not counted. Our own testbenches ran at
the clock period of each level's design description, 1 ns (1.00 GHz) for alkaid_wfq 1.7 and 0.833 ns
(1.20 GHz) for alkaid_wfq_1g2 1.7. The clock of alkaid_wfq_1g2 1.7 ran at 0.834 ns (1.199 GHz) in
the simulator, since half of 0.833 ns is rounded to its time precision, and the windows count cycles
of that clock.

Sign-off power by unit
----------------------

===================  ====================  ====================  =================  ========================  ========================  =====================  ===========
Unit                 Flops alkaid_wfq 1.7  Gated alkaid_wfq 1.7  mW alkaid_wfq 1.7  Flops alkaid_wfq_1g2 1.7  Gated alkaid_wfq_1g2 1.7  mW alkaid_wfq_1g2 1.7  Change (mW)
===================  ====================  ====================  =================  ========================  ========================  =====================  ===========
u_intake                              247                     0               0.84                       247                         0                   0.98        +0.14
u_config                               70                     0               0.09                        70                         0                   0.11        +0.02
u_queue_ctrl                         1001                   960               0.31                      1001                       960                   0.38        +0.06
u_hdr_store                          2873                  2484              22.19                      2873                      2484                  26.49        +4.30
u_func_state                         1775                  1638               8.09                      1775                      1638                   9.60        +1.51
u_tag_intake                          458                     0               0.69                       458                         0                   0.83        +0.14
u_grant_loop                          568                     0               1.02                       568                         0                   1.23        +0.21
u_credit_gate                         228                     0               0.33                       228                         0                   0.41        +0.08
u_sorter                             6809                  4128               4.92                      6809                      4128                   6.14        +1.23
u_egress                              328                     0               0.86                       328                         0                   1.02        +0.15
top level                              61                     0               0.08                        61                         0                   0.09        +0.02
between units                           -                     -               0.34                         -                         -                   0.50        +0.16
clock tree buffers                      -                     -               4.39                         -                         -                   5.32        +0.93
port buffers                            -                     -               0.27                         -                         -                   0.35        +0.08
hold buffers                            -                     -               0.03                         -                         -                   0.04        +0.02
spare cells                            87                     0               0.00                        87                         0                   0.00         0.00
fill, tap and decap                     -                     -               0.00                         -                         -                   0.00         0.00
Total                               14505                  9210              44.45                     14505                      9210                  53.50        +9.05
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
Kind                            Cells alkaid_wfq 1.7  mW alkaid_wfq 1.7  Cells alkaid_wfq_1g2 1.7  mW alkaid_wfq_1g2 1.7  Change (mW)
==============================  ====================  =================  ========================  =====================  ===========
macro clock pins                                   8               8.69                         8                  10.42        +1.73
flip-flops behind a clock gate                  9210               1.01                      9210                   1.21        +0.20
flip-flops on the ungated tree                  5208               7.36                      5208                   8.79        +1.43
flip-flops with a tied clock                      87               0.00                        87                   0.00         0.00
clock tree                                       987               4.74                       986                   5.76        +1.02
combinational                                 162564               4.68                    160494                   5.83        +1.15
leakage                                       178064               1.17                    175993                   1.33        +0.16
macro power of the limits                          8              16.80                         8                  20.16        +3.36
Total                                                             44.45                                            53.50        +9.05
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
Workload                         Window (ns)  Pins alkaid_wfq 1.7  Cells mW alkaid_wfq 1.7  Leakage mW alkaid_wfq 1.7  Total mW alkaid_wfq 1.7  Pins alkaid_wfq_1g2 1.7  Cells mW alkaid_wfq_1g2 1.7  Leakage mW alkaid_wfq_1g2 1.7  Total mW alkaid_wfq_1g2 1.7  Change (mW)
========  ==================================  ===================  =======================  =========================  =======================  =======================  ===========================  =============================  ===========================  ===========
peak                0 to 3898, 0 to 3250.932               100.0%                    27.84                       1.17                    44.64                   100.0%                        33.58                           1.33                        53.74        +9.10
idle            86 to 586, 71.724 to 488.724               100.0%                    12.21                       1.19                    29.01                   100.0%                        14.71                           1.39                        34.87        +5.86
rate24    1590 to 2590, 1326.060 to 2160.060               100.0%                    31.73                       1.18                    48.53                   100.0%                        38.39                           1.37                        58.55       +10.02
========  ==================================  ===================  =======================  =========================  =======================  =======================  ===========================  =============================  ===========================  ===========

- peak: the main testbench's run ``+test=workload +seed=1`` over the whole run (3898 cycles), as
  sign-off runs it.
- idle: the idle testbench (``tests/power/idle_tb.sv``), 500 cycles after the initialization walk
  that follows reset, with no traffic and no configuration write.
- rate24: the main testbench's run ``+test=rate24 +seed=2``, 1000 cycles from the start of its
  measurement window 1.

Cells is the sum of the per-instance table, and total adds the SRAM power of the limits. At idle
alkaid_wfq 1.7 gives 29.01 mW, 65% of its peak. At idle alkaid_wfq_1g2 1.7 gives 34.87 mW, 65% of
its peak. The same figures by kind:

alkaid_wfq 1.7:

==============================  =========  =========  ===========
Kind                            peak (mW)  idle (mW)  rate24 (mW)
==============================  =========  =========  ===========
macro clock pins                     8.71       0.00        10.99
flip-flops behind a clock gate       1.02       0.00         1.27
flip-flops on the ungated tree       7.31       6.42         7.62
flip-flops with a tied clock         0.00       0.00         0.00
clock tree                           4.83       4.60         4.89
combinational                        4.80       0.00         5.78
leakage                              1.17       1.19         1.18
macro power of the limits           16.80      16.80        16.80
Total                               44.64      29.01        48.53
==============================  =========  =========  ===========

alkaid_wfq_1g2 1.7:

==============================  =========  =========  ===========
Kind                            peak (mW)  idle (mW)  rate24 (mW)
==============================  =========  =========  ===========
macro clock pins                    10.44       0.00        13.18
flip-flops behind a clock gate       1.22       0.00         1.53
flip-flops on the ungated tree       8.74       7.71         9.10
flip-flops with a tied clock         0.00       0.00         0.00
clock tree                           5.87       5.60         5.94
combinational                        5.98       0.01         7.28
leakage                              1.33       1.39         1.37
macro power of the limits           20.16      20.16        20.16
Total                               53.74      34.87        58.55
==============================  =========  =========  ===========

Leakage by threshold voltage
----------------------------

===========  ====================  =========================  ========================  =============================  ===========
Cells        Count alkaid_wfq 1.7  Leakage mW alkaid_wfq 1.7  Count alkaid_wfq_1g2 1.7  Leakage mW alkaid_wfq_1g2 1.7  Change (mW)
===========  ====================  =========================  ========================  =============================  ===========
LVT                        174325                      0.106                    147643                          0.095       -0.012
SLVT                         3731                      0.030                     28342                          0.204       +0.175
RVT                             0                      0.000                         0                          0.000       +0.000
SRAM macros                     8                      1.031                         8                          1.031       +0.000
Total                      178064                      1.167                    175993                          1.330       +0.163
===========  ====================  =========================  ========================  =============================  ===========

Leakage is taken from the per-instance table of our own peak workload. The Liberty leakage depends
on each cell's state, so it moves a little from one workload to another. The SRAM macros' row is
their Liberty leakage, which is apart from the SRAM power of the limits.

Own peak against sign-off
-------------------------

alkaid_wfq 1.7:

Our peak workload gives 44.64 mW, sign-off 44.45 mW (+0.43%).

==============================  =============  =============  ===============
Kind                            Sign-off (mW)  Own peak (mW)  Difference (mW)
==============================  =============  =============  ===============
macro clock pins                         8.69           8.71            +0.02
flip-flops behind a clock gate           1.01           1.02            +0.01
flip-flops on the ungated tree           7.36           7.31            -0.05
flip-flops with a tied clock             0.00           0.00             0.00
clock tree                               4.74           4.83            +0.10
combinational                            4.68           4.80            +0.12
leakage                                  1.17           1.17             0.00
macro power of the limits               16.80          16.80             0.00
Total                                   44.45          44.64            +0.19
==============================  =============  =============  ===============

alkaid_wfq_1g2 1.7:

Our peak workload gives 53.74 mW, sign-off 53.50 mW (+0.44%).

==============================  =============  =============  ===============
Kind                            Sign-off (mW)  Own peak (mW)  Difference (mW)
==============================  =============  =============  ===============
macro clock pins                        10.42          10.44            +0.02
flip-flops behind a clock gate           1.21           1.22            +0.01
flip-flops on the ungated tree           8.79           8.74            -0.06
flip-flops with a tied clock             0.00           0.00             0.00
clock tree                               5.76           5.87            +0.11
combinational                            5.83           5.98            +0.15
leakage                                  1.33           1.33             0.00
macro power of the limits               20.16          20.16             0.00
Total                                   53.50          53.74            +0.24
==============================  =============  =============  ===============

Wall times
----------

Each workload runs its testbench once without the dump, which must pass, then once with it, then the
power session and the breakdown. Once the dump has started, the simulator keeps a slow pace to the
end of the run, and a dump that starts at a window takes as long as one from the start of the run,
so the rate24 run stops at the end of its window. alkaid_wfq 1.7 ran its simulations with 4 threads
and its power sessions with 2. alkaid_wfq_1g2 1.7 ran its simulations with 4 threads and its power
sessions with 2.

========  ============================  =============================  ========================  ============================  ================================  =================================  ============================  ================================
Workload  Check run (s) alkaid_wfq 1.7  Dumped run (s) alkaid_wfq 1.7  Power (s) alkaid_wfq 1.7  Breakdown (s) alkaid_wfq 1.7  Check run (s) alkaid_wfq_1g2 1.7  Dumped run (s) alkaid_wfq_1g2 1.7  Power (s) alkaid_wfq_1g2 1.7  Breakdown (s) alkaid_wfq_1g2 1.7
========  ============================  =============================  ========================  ============================  ================================  =================================  ============================  ================================
peak                                 2                             89                        11                            10                                 3                                131                             9                                 8
idle                                 1                             18                         7                            11                                 1                                 18                             8                                10
rate24                              25                             90                         8                            10                                23                                 89                             8                                10
========  ============================  =============================  ========================  ============================  ================================  =================================  ============================  ================================
