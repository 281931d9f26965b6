Power of alkaid_wfq 1.1 and alkaid_wfq128
=========================================

Sign-off gives alkaid_wfq 1.1 43.84 mW at the peak workload. The largest parts are the macro power
of the limits (16.80 mW), the macro clock pins (8.68 mW), the flip-flops on the ungated tree (6.72
mW) and the clock tree (4.78 mW).

Sign-off gives alkaid_wfq128 45.06 mW at the peak workload. The largest parts are the macro power of
the limits (16.80 mW), the macro clock pins (8.40 mW), the flip-flops on the ungated tree (7.53 mW)
and the clock tree (5.45 mW).

The record breaks sign-off's power of alkaid_wfq 1.1 and alkaid_wfq128 down by unit and by kind, and
gives our own power of three workloads on the same final netlist and SPEF at the typical corner (TT)
in functional mode. It was written by this command, which runs ``scripts/power_record.py``:

.. code-block:: text

   make power-record POWER_BUILD_NAME='alkaid_wfq128' POWER_BEFORE_DIR='build/alkaid_wfq/power' POWER_BEFORE_NAME='alkaid_wfq 1.1' POWER_NETLIST='build/alkaid_wfq128/final.v' POWER_SPEF='build/alkaid_wfq128/final.spef' POWER_ODB='build/alkaid_wfq128/final.odb' POWER_DEF='build/alkaid_wfq128/final.def' POWER_DIR='build/alkaid_wfq128/power' SIGNOFF_POWER_TABLE='build/signoff/alkaid_wfq128/power/instances.tsv' SIGNOFF_REPORT='build/signoff/alkaid_wfq128/report.json'

Every total includes the SRAM power of the limits file (3.0 mW for each fakeram_256x128, 1.2 mW for
each fakeregfile_64x64), which sign-off adds on top of the cells' Liberty power, so it is the same
in every workload, idle included. Activity comes from gate simulations without cell delays, so
glitches are not counted.

Sign-off power by unit
----------------------

===================  ====================  ====================  =================  ===================  ===================  ================  ===========
Unit                 Flops alkaid_wfq 1.1  Gated alkaid_wfq 1.1  mW alkaid_wfq 1.1  Flops alkaid_wfq128  Gated alkaid_wfq128  mW alkaid_wfq128  Change (mW)
===================  ====================  ====================  =================  ===================  ===================  ================  ===========
u_intake                              247                     0               0.83                  247                    0              0.81        -0.02
u_config                               70                     0               0.09                   70                    0              0.09         0.00
u_queue_ctrl                         1316                  1280               0.28                 1316                 1280              0.30        +0.02
u_hdr_store                          3687                  3402              22.14                 3687                 3402             21.63        -0.51
u_func_state                         2318                  2150               8.16                 2318                 2150              8.22        +0.07
u_tag_intake                          458                     0               0.68                  458                    0              0.68         0.00
u_grant_loop                          568                     0               1.02                  568                    0              1.00        -0.02
u_credit_gate                         219                     0               0.30                  219                    0              0.30         0.00
u_sorter                             6499                  4128               4.26                 8541                 5504              5.26        +1.00
u_egress                              328                     0               0.83                  328                    0              0.80        -0.03
top level                              61                     0               0.08                   61                    0              0.08         0.00
between units                           -                     -               0.36                    -                    -              0.34        -0.02
clock tree buffers                      -                     -               4.37                    -                    -              5.00        +0.64
port buffers                            -                     -               0.26                    -                    -              0.31        +0.05
hold buffers                            -                     -               0.19                    -                    -              0.23        +0.04
spare cells                            91                     0               0.00                  107                    0              0.00         0.00
fill, tap and decap                     -                     -               0.00                    -                    -              0.00         0.00
Total                               15862                 10960              43.84                17920                12336             45.06        +1.22
===================  ====================  ====================  =================  ===================  ===================  ================  ===========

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

==============================  ====================  =================  ===================  ================  ===========
Kind                            Cells alkaid_wfq 1.1  mW alkaid_wfq 1.1  Cells alkaid_wfq128  mW alkaid_wfq128  Change (mW)
==============================  ====================  =================  ===================  ================  ===========
macro clock pins                                   8               8.68                    8              8.40        -0.27
flip-flops behind a clock gate                 10960               1.17                12336              1.11        -0.06
flip-flops on the ungated tree                  4811               6.72                 5477              7.53        +0.81
flip-flops with a tied clock                      91               0.00                  107              0.00         0.00
clock tree                                       990               4.78                 1283              5.45        +0.67
combinational                                 172901               4.52               197449              4.57        +0.05
leakage                                       189761               1.18               216660              1.19        +0.01
macro power of the limits                          8              16.80                    8             16.80         0.00
Total                                                             43.84                                  45.06        +1.22
==============================  ====================  =================  ===================  ================  ===========

Every kind but leakage holds internal and switching power, and leakage holds that of every cell. The
macro clock pins are the macro instances' own power, which their Liberty views charge almost wholly
to the clock pins on every edge. A flip-flop is behind a clock gate when its clock pin, traced back
through buffers and inverters, reaches an integrated clock gate, and on the ungated tree when it
reaches the clock port. The spare flip-flops have their clocks tied off. The clock tree holds those
buffers and inverters and the clock gates.

Own figures
-----------

========  ==========================  ===================  =======================  =======================  ==================  ======================  ======================  ===========
Workload                 Window (ns)  Pins alkaid_wfq 1.1  Cells mW alkaid_wfq 1.1  Total mW alkaid_wfq 1.1  Pins alkaid_wfq128  Cells mW alkaid_wfq128  Total mW alkaid_wfq128  Change (mW)
========  ==========================  ===================  =======================  =======================  ==================  ======================  ======================  ===========
peak            0 to 3867, 0 to 4459               100.0%                    27.24                    44.04              100.0%                   28.50                   45.30        +1.25
idle                       86 to 586               100.0%                    11.68                    28.48              100.0%                   13.24                   30.04        +1.56
rate24    1590 to 2590, 1662 to 2662               100.0%                    31.03                    47.83              100.0%                   33.01                   49.81        +1.98
========  ==========================  ===================  =======================  =======================  ==================  ======================  ======================  ===========

- peak: the main testbench's run ``+test=workload +seed=1`` over the whole run (3867 ns), as
  sign-off runs it.
- idle: the idle testbench (``tests/power/idle_tb.sv``), 500 ns after the initialization walk that
  follows reset, with no traffic and no configuration write.
- rate24: the main testbench's run ``+test=rate24 +seed=2``, 1000 ns from the start of its
  measurement window 1.

Cells is the sum of the per-instance table, and total adds the SRAM power of the limits. At idle
alkaid_wfq 1.1 gives 28.48 mW, 65% of its peak. At idle alkaid_wfq128 gives 30.04 mW, 66% of its
peak. The same figures by kind:

alkaid_wfq 1.1:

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

alkaid_wfq128:

==============================  =========  =========  ===========
Kind                            peak (mW)  idle (mW)  rate24 (mW)
==============================  =========  =========  ===========
macro clock pins                     8.41       0.00        11.02
flip-flops behind a clock gate       1.12       0.00         1.48
flip-flops on the ungated tree       7.48       6.72         7.88
flip-flops with a tied clock         0.00       0.00         0.00
clock tree                           5.55       5.32         5.63
combinational                        4.75       0.00         5.80
leakage                              1.19       1.20         1.20
macro power of the limits           16.80      16.80        16.80
Total                               45.30      30.04        49.81
==============================  =========  =========  ===========

Own peak against sign-off
-------------------------

alkaid_wfq 1.1:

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

alkaid_wfq128:

Our peak workload gives 45.30 mW, sign-off 45.06 mW (+0.52%).

==============================  =============  =============  ===============
Kind                            Sign-off (mW)  Own peak (mW)  Difference (mW)
==============================  =============  =============  ===============
macro clock pins                         8.40           8.41            +0.01
flip-flops behind a clock gate           1.11           1.12             0.00
flip-flops on the ungated tree           7.53           7.48            -0.06
flip-flops with a tied clock             0.00           0.00             0.00
clock tree                               5.45           5.55            +0.11
combinational                            4.57           4.75            +0.18
leakage                                  1.19           1.19             0.00
macro power of the limits               16.80          16.80             0.00
Total                                   45.06          45.30            +0.24
==============================  =============  =============  ===============

Wall times
----------

Each workload runs its testbench once without the dump, which must pass, then once with it, then the
power session and the breakdown, with four threads. Once the dump has started, the simulator keeps a
slow pace to the end of the run, and a dump that starts at a window takes as long as one from the
start of the run, so the rate24 run stops at the end of its window.

========  ============================  =============================  ========================  ============================  ===========================  ============================  =======================  ===========================
Workload  Check run (s) alkaid_wfq 1.1  Dumped run (s) alkaid_wfq 1.1  Power (s) alkaid_wfq 1.1  Breakdown (s) alkaid_wfq 1.1  Check run (s) alkaid_wfq128  Dumped run (s) alkaid_wfq128  Power (s) alkaid_wfq128  Breakdown (s) alkaid_wfq128
========  ============================  =============================  ========================  ============================  ===========================  ============================  =======================  ===========================
peak                                 2                            167                        24                            25                            3                           195                       14                           16
idle                                 1                             24                        19                            23                            1                            24                       10                           18
rate24                               7                            152                        18                            17                            7                           166                       14                           20
========  ============================  =============================  ========================  ============================  ===========================  ============================  =======================  ===========================
