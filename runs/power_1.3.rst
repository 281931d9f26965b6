Power of alkaid_wfq 1.1 and alkaid_wfq 1.3
==========================================

Sign-off gives alkaid_wfq 1.1 43.84 mW at the peak workload. The largest parts are the macro power
of the limits (16.80 mW), the macro clock pins (8.68 mW), the flip-flops on the ungated tree (6.72
mW) and the clock tree (4.78 mW).

Sign-off gives alkaid_wfq 1.3 43.45 mW at the peak workload. The largest parts are the macro power
of the limits (16.80 mW), the macro clock pins (8.68 mW), the flip-flops on the ungated tree (6.72
mW) and the combinational (4.49 mW).

The record breaks sign-off's power of alkaid_wfq 1.1 and alkaid_wfq 1.3 down by unit and by kind,
and gives our own power of three workloads on the same final netlist and SPEF at the typical corner
(TT) in functional mode. It was written by this command, which runs ``scripts/power_record.py``:

.. code-block:: text

   make power-record POWER_BUILD_NAME='alkaid_wfq 1.3' POWER_BEFORE_DIR='build/power_1.1' POWER_BEFORE_NAME='alkaid_wfq 1.1' POWER_NETLIST='build/alkaid_wfq/final.v' POWER_SPEF='build/alkaid_wfq/final.spef' POWER_ODB='build/alkaid_wfq/final.odb' POWER_DEF='build/alkaid_wfq/final.def' POWER_DIR='build/alkaid_wfq/power' SIGNOFF_POWER_TABLE='build/signoff/alkaid_wfq/power/instances.tsv' SIGNOFF_REPORT='build/signoff/alkaid_wfq/report.json'

Every total includes the SRAM power of the limits file (3.0 mW for each fakeram_256x128, 1.2 mW for
each fakeregfile_64x64), which sign-off adds on top of the cells' Liberty power, so it is the same
in every workload, idle included. Activity comes from gate simulations without cell delays, so
glitches are not counted.

Sign-off power by unit
----------------------

===================  ====================  ====================  =================  ====================  ====================  =================  ===========
Unit                 Flops alkaid_wfq 1.1  Gated alkaid_wfq 1.1  mW alkaid_wfq 1.1  Flops alkaid_wfq 1.3  Gated alkaid_wfq 1.3  mW alkaid_wfq 1.3  Change (mW)
===================  ====================  ====================  =================  ====================  ====================  =================  ===========
u_intake                              247                     0               0.83                   247                     0               0.81        -0.03
u_config                               70                     0               0.09                    70                     0               0.09         0.00
u_queue_ctrl                         1316                  1280               0.28                   996                   960               0.28         0.00
u_hdr_store                          3687                  3402              22.14                  3687                  3402              22.11        -0.03
u_func_state                         2318                  2150               8.16                  1774                  1638               8.09        -0.07
u_tag_intake                          458                     0               0.68                   458                     0               0.68         0.00
u_grant_loop                          568                     0               1.02                   568                     0               1.00        -0.02
u_credit_gate                         219                     0               0.30                   219                     0               0.29         0.00
u_sorter                             6499                  4128               4.26                  6499                  4128               4.24        -0.02
u_egress                              328                     0               0.83                   328                     0               0.83         0.00
top level                              61                     0               0.08                    61                     0               0.08         0.00
between units                           -                     -               0.36                     -                     -               0.34        -0.02
clock tree buffers                      -                     -               4.37                     -                     -               4.04        -0.33
port buffers                            -                     -               0.26                     -                     -               0.27        +0.01
hold buffers                            -                     -               0.19                     -                     -               0.30        +0.11
spare cells                            91                     0               0.00                    86                     0               0.00         0.00
fill, tap and decap                     -                     -               0.00                     -                     -               0.00         0.00
Total                               15862                 10960              43.84                 14993                 10128              43.45        -0.39
===================  ====================  ====================  =================  ====================  ====================  =================  ===========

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

==============================  ====================  =================  ====================  =================  ===========
Kind                            Cells alkaid_wfq 1.1  mW alkaid_wfq 1.1  Cells alkaid_wfq 1.3  mW alkaid_wfq 1.3  Change (mW)
==============================  ====================  =================  ====================  =================  ===========
macro clock pins                                   8               8.68                     8               8.68        +0.01
flip-flops behind a clock gate                 10960               1.17                 10128               1.17         0.00
flip-flops on the ungated tree                  4811               6.72                  4779               6.72         0.00
flip-flops with a tied clock                      91               0.00                    86               0.00         0.00
clock tree                                       990               4.78                   896               4.43        -0.35
combinational                                 172901               4.52                161451               4.49        -0.03
leakage                                       189761               1.18                177348               1.16        -0.02
macro power of the limits                          8              16.80                     8              16.80         0.00
Total                                                             43.84                                    43.45        -0.39
==============================  ====================  =================  ====================  =================  ===========

Every kind but leakage holds internal and switching power, and leakage holds that of every cell. The
macro clock pins are the macro instances' own power, which their Liberty views charge almost wholly
to the clock pins on every edge. A flip-flop is behind a clock gate when its clock pin, traced back
through buffers and inverters, reaches an integrated clock gate, and on the ungated tree when it
reaches the clock port. The spare flip-flops have their clocks tied off. The clock tree holds those
buffers and inverters and the clock gates.

Own figures
-----------

========  ============  ===================  =======================  =======================  ===================  =======================  =======================  ===========
Workload   Window (ns)  Pins alkaid_wfq 1.1  Cells mW alkaid_wfq 1.1  Total mW alkaid_wfq 1.1  Pins alkaid_wfq 1.3  Cells mW alkaid_wfq 1.3  Total mW alkaid_wfq 1.3  Change (mW)
========  ============  ===================  =======================  =======================  ===================  =======================  =======================  ===========
peak         0 to 3867               100.0%                    27.24                    44.04               100.0%                    26.83                    43.63        -0.41
idle         86 to 586               100.0%                    11.68                    28.48               100.0%                    11.27                    28.07        -0.40
rate24    1590 to 2590               100.0%                    31.03                    47.83               100.0%                    30.68                    47.48        -0.35
========  ============  ===================  =======================  =======================  ===================  =======================  =======================  ===========

- peak: the main testbench's run ``+test=workload +seed=1`` over the whole run (3867 ns), as
  sign-off runs it.
- idle: the idle testbench (``tests/power/idle_tb.sv``), 500 ns after the initialization walk that
  follows reset, with no traffic and no configuration write.
- rate24: the main testbench's run ``+test=rate24 +seed=2``, 1000 ns from the start of its
  measurement window 1.

Cells is the sum of the per-instance table, and total adds the SRAM power of the limits. At idle
alkaid_wfq 1.1 gives 28.48 mW, 65% of its peak. At idle alkaid_wfq 1.3 gives 28.07 mW, 64% of its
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

Wall times
----------

Each workload runs its testbench once without the dump, which must pass, then once with it, then the
power session and the breakdown, with four threads. Once the dump has started, the simulator keeps a
slow pace to the end of the run, and a dump that starts at a window takes as long as one from the
start of the run, so the rate24 run stops at the end of its window.

========  ============================  =============================  ========================  ============================  ============================  =============================  ========================  ============================
Workload  Check run (s) alkaid_wfq 1.1  Dumped run (s) alkaid_wfq 1.1  Power (s) alkaid_wfq 1.1  Breakdown (s) alkaid_wfq 1.1  Check run (s) alkaid_wfq 1.3  Dumped run (s) alkaid_wfq 1.3  Power (s) alkaid_wfq 1.3  Breakdown (s) alkaid_wfq 1.3
========  ============================  =============================  ========================  ============================  ============================  =============================  ========================  ============================
peak                                 2                            167                        24                            25                             3                            133                        13                            17
idle                                 1                             24                        19                            23                             1                             19                         9                            20
rate24                               7                            152                        18                            17                             5                            140                        19                            19
========  ============================  =============================  ========================  ============================  ============================  =============================  ========================  ============================
