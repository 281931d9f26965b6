Power of release 1.0 (commit 8150a8f)
=====================================

Sign-off gives release 1.0 (commit 8150a8f) 77.05 mW at the peak workload. The largest parts are the
macro clock pins (32.47 mW), the macro power of the limits (16.80 mW), the flip-flops on the ungated
tree (15.19 mW) and the clock tree (6.76 mW).

The record breaks sign-off's power of release 1.0 (commit 8150a8f) down by unit and by kind, and
gives our own power of three workloads on the same final netlist and SPEF at the typical corner (TT)
in functional mode. It was written by this command, which runs ``scripts/power_record.py``:

.. code-block:: text

   make power-record POWER_BUILD_NAME='release 1.0 (commit 8150a8f)' POWER_NETLIST='/var/cache/alkaid-r10/alkaid_wfq/final.v' POWER_SPEF='/var/cache/alkaid-r10/alkaid_wfq/final.spef' POWER_ODB='/var/cache/alkaid-r10/alkaid_wfq/final.odb' POWER_DEF='/var/cache/alkaid-r10/alkaid_wfq/final.def' POWER_DIR='/var/cache/alkaid-build/pw/r10' SIGNOFF_POWER_TABLE='/var/cache/alkaid-r10/power/instances.tsv' SIGNOFF_REPORT='/var/cache/alkaid-r10/report.json'

Every total includes the SRAM power of the limits file (3.0 mW for each fakeram_256x128, 1.2 mW for
each fakeregfile_64x64), which sign-off adds on top of the cells' Liberty power, so it is the same
in every workload, idle included. Activity comes from gate simulations without cell delays, so
glitches are not counted.

Sign-off power by unit
----------------------

===================  ==========  =====  =====  ======
Unit                 Flip-flops  Gated     mW   Share
===================  ==========  =====  =====  ======
u_intake                    247      0   0.80    1.0%
u_config                     70      0   0.09    0.1%
u_queue_ctrl               1316      0   1.73    2.2%
u_hdr_store                3687      0  30.06   39.0%
u_func_state               2318      0  29.84   38.7%
u_tag_intake                458      0   0.68    0.9%
u_grant_loop                568      0   1.02    1.3%
u_credit_gate               219      0   0.30    0.4%
u_sorter                   6499   4128   4.24    5.5%
u_egress                    328      0   0.83    1.1%
top level                    61      0   0.08    0.1%
between units                 -      -   0.41    0.5%
clock tree buffers            -      -   6.63    8.6%
port buffers                  -      -   0.22    0.3%
hold buffers                  -      -   0.12    0.2%
spare cells                 103      0   0.00    0.0%
fill, tap and decap           -      -   0.00    0.0%
Total                     15874   4128  77.05  100.0%
===================  ==========  =====  =====  ======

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

==============================  ======  =====  ======
Kind                             Cells     mW   Share
==============================  ======  =====  ======
macro clock pins                     8  32.47   42.1%
flip-flops behind a clock gate    4128   0.06    0.1%
flip-flops on the ungated tree   11643  15.19   19.7%
flip-flops with a tied clock       103   0.00    0.0%
clock tree                         594   6.76    8.8%
combinational                   189878   4.60    6.0%
leakage                         206354   1.17    1.5%
macro power of the limits            8  16.80   21.8%
Total                                   77.05  100.0%
==============================  ======  =====  ======

Every kind but leakage holds internal and switching power, and leakage holds that of every cell. The
macro clock pins are the macro instances' own power, which their Liberty views charge almost wholly
to the clock pins on every edge. A flip-flop is behind a clock gate when its clock pin, traced back
through buffers and inverters, reaches an integrated clock gate, and on the ungated tree when it
reaches the clock port. The spare flip-flops have their clocks tied off. The clock tree holds those
buffers and inverters and the clock gates.

Own figures
-----------

========  ============  ==============  ==========  ==========
Workload   Window (ns)  Pins annotated  Cells (mW)  Total (mW)
========  ============  ==============  ==========  ==========
peak         0 to 3867          100.0%       60.05       76.85
idle         86 to 586          100.0%       53.58       70.38
rate24    1590 to 2590          100.0%       61.48       78.28
========  ============  ==============  ==========  ==========

- peak: the main testbench's run ``+test=workload +seed=1`` over the whole run (3867 ns), as
  sign-off runs it.
- idle: the idle testbench (``tests/power/idle_tb.sv``), 500 ns after the initialization walk that
  follows reset, with no traffic and no configuration write.
- rate24: the main testbench's run ``+test=rate24 +seed=2``, 1000 ns from the start of its
  measurement window 1.

Cells is the sum of the per-instance table, and total adds the SRAM power of the limits. At idle
release 1.0 (commit 8150a8f) gives 70.38 mW, 92% of its peak. The same figures by kind:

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

Own peak against sign-off
-------------------------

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

Wall times
----------

Each workload runs its testbench once without the dump, which must pass, then once with it, then the
power session and the breakdown, with four threads. Once the dump has started, the simulator keeps a
slow pace to the end of the run, and a dump that starts at a window takes as long as one from the
start of the run, so the rate24 run stops at the end of its window.

========  =============  ==============  =========  =============
Workload  Check run (s)  Dumped run (s)  Power (s)  Breakdown (s)
========  =============  ==============  =========  =============
peak                  4             283         22             22
idle                  2              40         10             15
rate24                4             197         12             19
========  =============  ==============  =========  =============
