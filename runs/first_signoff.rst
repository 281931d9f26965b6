First whole sign-off
====================

The first layout at ``NUM_FUNCS`` = 96 went from the RTL to GDS in about six minutes on four
threads (synthesis 35 s, placement 30 s, clock tree 52 s, global route 82 s, detailed route
83 s, final 24 s, GDS 25 s). Global routing ended with no overflow, and the router left no
violation. The whole sign-off run then took 68 minutes on six threads.

.. code-block:: text

   SIGNOFF FAIL alkaid_wfq (not signed off): 25 passed; failed: structure, ir, electrical, record

=================================  ==========================================
Figure                             Value
=================================  ==========================================
Setup slack, SS / TT / FF (func)   +62.0 / +264.7 / +329.7 ps
Hold slack, SS / TT / FF (func)    +23.0 / +14.3 / +1.1 ps
Setup slack, shift mode, SS        +5,558 ps
Clock latency, skew, slew (TT)     252 ps, 46 ps, 35.5 ps
Port skew                          10.1 ps
Power at the peak workload         76.9 mW (macros 50.3 mW, clock 6.6 mW)
Static IR drop                     2.87% VDD, 3.04% VSS (limit 2.4%)
Cells placed, cell area            90,309, 13,687 um2; utilization 52.5%
Wire length                        724,567 um, M2 to M7 only
DRC, router violations             0, 0 (62,326 markers of rules that stock blocks break)
Coverage, mutants                  pass; mutants 90% of 30 and 95% of 20
=================================  ==========================================

Failures and what followed
--------------------------

``electrical`` failed because eight bits of ``in_func`` met logic with no buffer between the
port and the cells, which the check requires:

.. code-block:: text

   fail port_buffers: 8 ports meet logic with no buffer or pad between: in_func[0], in_func[1],
   in_func[3], in_func[4], in_func[5] and 3 more

The placement script now buffers every port before repair. A layout rebuilt with that change
(run 5) passed ``electrical`` (13 of 13 items) and ``slack`` (36 of 36) when run alone. It has
not had a whole run yet.

``structure`` failed on three constant outputs (bit 7 of ``eg_func``, of ``in_free_func`` and of
the rebuilt ID in ``eg_hdr``) and on the 16 unread bits of the stripped ID in ``in_hdr``. Both
are the specification's behaviour, since function numbers stop at 127 and the ID is rebuilt at
egress, so they are now listed under ``[[allow]]`` with that reason.

``ir`` failed at the function-state register files of copy I on the west edge:

.. code-block:: text

   fail drop/VDD: 2.8729 % (at most 2.4), 20.1 mV at u_func_state.u_copy_i0.u_regfile (6.34, 51.456)
   fail drop/VSS: 3.0361 % (at most 2.4), 21.3 mV at u_func_state.u_copy_i1.u_regfile (6.34, 89.52)

The drop is local to the register files' supply pins, which reach the grid through few vias. A
denser macro grid over both register-file pairs is the next change to the grid; it is not made
yet, so this item stays open with its figure.

``record`` failed because ``runs/signoff.csv`` does not exist yet. It is written by a whole run
with ``--record`` once the open items close.

Not run in this session: a whole sign-off run after the port-buffer change, and the project's
own checks of the final layout (scan shift simulation through every chain, the four-state reset
simulation, the IR map at 1.25 times, the latency bounds on the final netlist).
