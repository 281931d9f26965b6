====================
Alkaid-WFQ interface
====================

All ports of ``alkaid_wfq`` are synchronous to the rising edge of ``clk``. Headers enter on the west
edge through a valid/ready stream, one per cycle, and configuration packets ride the same stream.
Granted headers leave on the east edge, one per cycle and without a ready, and the link's
flow-control credits come back on the east edge as counts per cycle. Signals are active high
except ``rst_n``. A cycle named below is a cycle of ``clk``, and an event in cycle t is sampled at
the rising edge that ends it.

Ports
=====

=================  ===  =====  ====  =======  ==============================================================
Port               Dir  Width  Edge  Budget   Meaning
=================  ===  =====  ====  =======  ==============================================================
``clk``            in   1      W              clock, 1.0 ns (``shift_clk``, 10 ns, in shift mode)
``rst_n``          in   1      W     400 ps   reset, active low, synchronous to ``clk``
``scan_en``        in   1      W     400 ps   scan shift enable and test enable of the clock gates, 0 in functional mode
``scan_in``        in   8      W     400 ps   scan chain inputs
``scan_out``       out  8      E     450 ps   scan chain outputs
``in_valid``       in   1      W     400 ps   a header is offered
``in_ready``       out  1      W     450 ps   the block takes the offered header (registered)
``in_hdr``         in   128    W     400 ps   TLP header, DW0 in bits 127:96
``in_func``        in   8      W     400 ps   function number
``in_class``       in   2      W     400 ps   0 posted, 1 non-posted, 2 completion, 3 configuration
``in_free_valid``  out  1      W     450 ps   one header slot of ``in_free_func`` is free again
``in_free_func``   out  8      W     450 ps   function of the freed slot
``eg_valid``       out  1      E     450 ps   a granted header leaves this cycle
``eg_hdr``         out  128    E     450 ps   the header, with its ID field rebuilt
``eg_func``        out  8      E     450 ps   its function number
``eg_class``       out  2      E     450 ps   its class (0 to 2)
``eg_err_corr``    out  1      E     450 ps   a corrected ECC error is reported
``eg_err_drop``    out  1      E     450 ps   a header or a state word is dropped or lost
``eg_err_func``    out  8      E     450 ps   function of the ``eg_err_drop`` report
``cr_ph``          in   8      E     500 ps   posted header credits returned this cycle
``cr_pd``          in   12     E     500 ps   posted data credits returned this cycle
``cr_nph``         in   8      E     500 ps   non-posted header credits returned this cycle
``cr_npd``         in   12     E     500 ps   non-posted data credits returned this cycle
``cr_cplh``        in   8      E     500 ps   completion header credits returned this cycle
``cr_cpld``        in   12     E     500 ps   completion data credits returned this cycle
=================  ===  =====  ====  =======  ==============================================================

The budget is the delay outside the block within the 1.0 ns cycle, with ``BUFx4_ASAP7_75t_L``
driving each input and 10 fF on each output. In shift mode each port has 4.0 ns of the 10 ns
cycle. The outputs come straight from flip-flops, and no path runs from an input port to an
output port. ``eg_hdr``, ``eg_func`` and ``eg_class`` mean something only with ``eg_valid``, and
``eg_err_func`` only with ``eg_err_drop``.

Function count
==============

``NUM_FUNCS`` is the number of functions that the block serves. It is 96 in the level
``alkaid_wfq`` and 128 in the derivative ``alkaid_wfq128``, which has the same ports, header
format, configuration registers and timing at the ports. Functions 0 to ``NUM_FUNCS`` - 1 are in
range. At 128 that is every function number whose bit 7 is 0, so functions 96 to 127 are queued and
granted, their weight writes are taken, and the queue engines hold 8 slot credits for each of the
128. Function numbers 128 to 255 are dropped and reported at both counts. Bit 7 of
``in_free_func`` and ``eg_func`` is always 0, and ``eg_err_func`` has it set only in the report of
such a drop.

Intake
======

A header is transferred in a cycle in which ``in_valid`` and ``in_ready`` are both high.
``in_ready`` is registered and does not depend on ``in_valid``, and the source may raise or lower
``in_valid`` in any cycle. The block has a two-entry intake buffer, and while ``in_ready`` is high
an offered header always has room. The class is taken from ``in_class``, not from the header's
type field. Headers of class 0 to 2 are stored and granted. Class 3 headers are configuration
writes, and their ``in_func`` is ignored.

``in_ready`` is low during reset and the initialization after it. At other times it falls only
when the intake buffer is full, because the header at its head has to wait. This happens when:

* its function already holds 8 headers (a ninth header),
* the header store's write buffer is full (functions that move in step can fill it for a few
  cycles, most often in their first round, see the plan's Header store),
* a grant emptied its function in the previous 2 to 5 cycles,
* new heads for idle functions are held for a state-word repair or a weight write (for a weight
  write the hold starts 19 cycles after the write leaves the intake buffer and lasts 1 cycle when
  its function is busy and 6 when it is idle, longer while the function state is busy),
* it is a configuration header and the previous weight write has not yet been taken (it leaves
  the intake buffer 20 cycles after the weight write when the write's function is busy and 25
  when it is idle, and later while grant-loop state writes use the function state),
* its function is out of range and the previous out-of-range report still waits.

The headers behind it wait too, whatever their function.

The queue engines hold 8 slot credits for each function below ``NUM_FUNCS``. A header of class 0
to 2 spends one. Each such header that leaves on egress, or is dropped there, returns one with a
pulse of ``in_free_valid`` and its ``in_free_func``, one cycle after its ``eg_valid`` or
``eg_err_drop``. Configuration headers and out-of-range headers take no slot and return none.

Header format
=============

==========  ==============  =====================================================================
Bits        Field           Use
==========  ==============  =====================================================================
127:96      DW0             Fmt in 127:125, with bit 126 set when the TLP carries data,
                            Length in 105:96 (DW, 0 means 1024)
95:80       DW1[31:16]      ID field, dropped at intake and rebuilt at egress
79:64       DW1[15:0]       carried
63:32       DW2             carried, and the register address of a configuration write
31:0        DW3             carried, and the data of a configuration write
==========  ==============  =====================================================================

A header with data needs ``d = ceil(L / 4)`` data credits, where ``L`` is its Length in DW (1024 for
a Length of 0). A header without data needs none. A 1 DW write needs 1, a 64-byte write 4, a
4 KB write 256, and a read 0. Its cost for the tag arithmetic is ``1 + d``.

The ID field is rebuilt for every class as ``{BUS_NUMBER, 1'b0, f[6:0]}``, which is the requester ID
of a request and the completer ID of a completion. The other 112 bits leave as they arrived.

Stored form
===========

A header is stored as 114 bits, ``payload = {class, DW0, DW1[15:0], DW2, DW3}``, with the class in
bits 113:112 and DW3 in bits 31:0. Codeword 0 carries ``payload[113:57]`` (class, DW0, DW1[15:0],
DW2[31:25]) and codeword 1 carries ``payload[56:0]`` (DW2[24:0], DW3). A bank word is
``{codeword 0, codeword 1}``, codeword 0 in bits 127:64. The slot, bank and row of each header are
given under Header store in the plan part of this specification.

Each codeword is a (64,57) extended Hamming code. Bits 1 to 63 are Hamming positions 1 to 63. The
parity bits sit at positions 1, 2, 4, 8, 16 and 32, and the 57 data bits fill the other positions
in increasing order, data bit 0 at position 3 and data bit 56 at position 63. Bit 0 is the XOR of
bits 1 to 63, so a clean codeword has even parity. On decode, ``s`` is the XOR of the positions of
all set bits among 1 to 63 and ``p`` is the XOR of all 64 bits. ``p = 0`` and ``s = 0`` is clean.
``p = 1`` is a single error at position ``s`` (bit 0 when ``s = 0``), which is corrected. ``p = 0``
with ``s`` not 0 is uncorrectable.

A function-state word is one such codeword with data ``{9'b0, R[15:0], F_last[31:0]}``. Copy I and
copy G each have one register file for functions 0 to 63 and one for 64 to 127, with function
``f`` in row ``f mod 64``. After reset each word holds ``F_last = 0`` and ``R = 65280``.

Configuration registers
=======================

A class 3 header writes ``DW3`` to the register at address ``DW2``. The registers are write-only.
Writes to other addresses, and weight writes for functions at or above ``NUM_FUNCS``, are taken
and ignored. Data bits above the register's width are ignored.

==========================  ============  =========  ===============================================
Address                     Register      Data bits  Meaning, reset value
==========================  ============  =========  ===============================================
0x000 + f (f 0 to 127)      WEIGHT[f]     7:0        weight of function f, 0 taken as 1, reset 1
0x100                       PH limit      7:0        posted header credits, 0 unlimited
0x101                       PD limit      11:0       posted data credits, 0 unlimited
0x102                       NPH limit     7:0        non-posted header credits, 0 unlimited
0x103                       NPD limit     11:0       non-posted data credits, 0 unlimited
0x104                       CPLH limit    7:0        completion header credits, 0 unlimited
0x105                       CPLD limit    11:0       completion data credits, 0 unlimited
0x108                       BUS_NUMBER    7:0        bus number of the rebuilt ID, reset 0
==========================  ============  =========  ===============================================

The limits have no reset value. Each credit type is unconfigured after reset until its first limit
write. Limit and bus number writes take effect before any later header can be granted. A limit
write is counted from the third cycle after it leaves the intake buffer. A weight write takes
effect when the function state takes it, at least 19 cycles after its handshake because the
reciprocal ``floor(65280 / w)`` is computed by a sequential divider. Data headers behind it are
not held for it.

Credits
=======

A class 0 header uses the PH and PD types, class 1 NPH and NPD, and class 2 CPLH and CPLD. Each
type has an available count, kept from the first cycle with ``rst_n`` high, as the sum of the
limit changes (each write adds the new limit minus the old one, the old one being 0 before the
first write) plus the credits returned, minus the credits consumed. The count runs in all
states, before the first limit write and under an unlimited limit too. A count holds -256 to 255
header or -4,096 to 4,095 data credits, so a type with more than 255 header or 4,095 data credits
outstanding under an unlimited limit must not be given a limit before the next reset.

* A type has no credit before its first limit write, so nothing is granted in a class until its
  header type has been written, and no header with data until its data type has been written too.
* A header is granted only when its header type is unlimited or has at least 1 credit, and its
  data type is unlimited or has at least ``d``. A header with ``d = 0`` needs only the header credit.
* A grant consumes 1 header credit and ``d`` data credits, 6 cycles before the header's
  ``eg_valid``. A header dropped at egress has its credits refunded inside the block, and the
  partner is not told.
* ``cr_*`` is added in each cycle with ``rst_n`` high. Values presented while ``rst_n`` is low are
  ignored.
* In the cycle before a limit write is counted, a header is granted only when both the old and the
  new setting allow it (an unlimited setting allows every header), so a raise or a rewrite costs
  no grant and a lowered limit is never overdrawn.
* A limit lowered below what is outstanding leaves the count negative, and nothing that needs that
  type is granted until returns lift it again.
* Per class, once heads have lacked data credits for 35 cycles from a cycle in which the class had
  a header credit, in a data type written with a limit other than 0 (an unconfigured or unlimited
  one starts no hold), and a header of the class was granted in one of those cycles while another
  lacked data credits in that cycle or in one of the two before it (or else from the first such
  grant after them), no header of that class is granted until the class's heads all fit its data
  credits, or until every data credit of the class has been returned. Gaps of fewer than 8 cycles
  in which no head lacks data credits do not restart the count, whether the class has a header
  credit or not. A head that needs more than its type's limit can never be granted, and the rate of its
  class is then not specified.

A limited type never grants a header that its count, as described above, does not cover. A data limit must be 0 or at least the data
credits of the largest TLP sent, since a header needing more is never granted.

Egress and ordering
===================

Each granted header leaves once with ``eg_valid``, and the receiver must take one header per cycle.
The headers of one function leave in the order of their handshakes. Across functions the grant
goes, as far as the pipelined tree allows, to the eligible head with the earliest finish tag, as
given under Tags in the plan part. A head with more data credits or a smaller weight gets a later
tag. Over a long run the cost served to continuously backlogged functions (``1 + d`` summed over
their headers) is in proportion to their weights. Two limits apply to this. A function leaves at
most one header every 13 cycles, and the four functions ``16m + q + 4j`` (``j`` 0 to 3) of one
stage-1 group leave one header in 5 cycles between them while the group's winner changes only
through its own grants. Equal tags go to the lower
tree position, ``(f mod 4) x (NUM_FUNCS / 4) + floor(f / 4)``.

==================================================================  ===========================
Timing at the ports                                                 Cycles
==================================================================  ===========================
Handshake to ``eg_valid``, idle arbiter, open credits               19 (bound 22)
A lone backlogged function, one ``eg_valid`` to its next            13 (bound 17)
A stage-1 group, one ``eg_valid`` to the group's next               at least 5, as above
24 or more functions backlogged, credits open                       one header every cycle
Grant (credits consumed) to ``eg_valid``                            6
``eg_valid`` or egress ``eg_err_drop`` to ``in_free_valid``         1
First cycle with ``rst_n`` high to ``in_ready`` high                at least 65, at most 68
==================================================================  ===========================

Error reports
=============

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Event
     - Outcome at the ports
   * - Single error in a stored header
     - header leaves corrected, ``eg_err_corr`` with its ``eg_valid``
   * - Uncorrectable stored header
     - no ``eg_valid``, ``eg_err_drop`` with its function, slot returned on ``in_free``, credits
       refunded
   * - Uncorrectable codeword 0 when the header becomes a head in the grant loop
     - head poisoned and granted without credit, then dropped with ``eg_err_drop`` and ``in_free``
   * - State word bad in one copy
     - rebuilt from the other copy, ``eg_err_corr`` without a header
   * - State word bad in both copies
     - weight 1 and last tag ``V``, ``eg_err_drop`` with the function, no header lost
   * - Function number at or above ``NUM_FUNCS``
     - header dropped, ``eg_err_drop`` with ``in_func`` 2 cycles after the header leaves the
       intake buffer when no other report waits, no ``in_free``
   * - Single error in a state word
     - corrected on use, ``eg_err_corr`` without a header

``eg_err_corr`` is high for one cycle per corrected event, and events that meet in one cycle merge
into one pulse. A header dropped for one uncorrectable codeword also pulses ``eg_err_corr`` when its
other codeword was corrected. ``eg_err_drop`` reports one event per cycle. An egress drop is reported first and
in its own cycle, a state loss next and an out-of-range drop last, each waiting one cycle per
report ahead of it. A second state loss that occurs while one still waits is not reported.

Reset at the ports
==================

Call r0 the first cycle in which ``rst_n`` is low. ``rst_n`` must stay low for at least 2 cycles.
A header accepted in r0 is lost, because ``in_ready`` is registered. ``in_ready`` is low from r0+1.
Headers granted before the reset may still leave in r0 and r0+1, with their error reports. A
header leaving in r0 has its ``in_free`` in r0+1, and one leaving in r0+1 has none. From r0+2 the
outputs are at their reset values, with ``eg_valid``, ``eg_err_corr``, ``eg_err_drop`` and
``in_free_valid`` low. Queued headers, tags, credit counts, pending weights
and configuration registers are cleared. In the first cycle with ``rst_n`` high, and until the
function-state initialization ends, ``in_ready`` stays low and no header is accepted. The queue
engines must restore 8 slot credits per function whenever ``rst_n`` is asserted, and ignore
``in_free_*`` while it is low. ``rst_n`` is asserted only together with the link's flow-control
initialization, and the partner restarts its credit accounting with it.

Scan and clock gating
=====================

Release 1.1 gates the clocks of the macros and of the rarely loaded register groups. The gates
change no cycle and no value seen at the functional ports, which stay exactly as described above.
``scan_en`` high opens every clock gate, so every scan flip-flop shifts and every macro is clocked
in each shift cycle with whatever enables the chains hold. Queued headers and state words are
therefore not kept through scan, and ``rst_n`` must be asserted after scan and before headers are
offered again, as after power-up. ``scan_en`` must be 0 in functional operation.

Where requests meet
===================

A header is enqueued in the cycle after its handshake when the intake buffer is empty, and later
when headers wait ahead of it. The port-side cycles in brackets assume an empty buffer. A function
is busy from the enqueue of a header into its empty queue until the grant that empties the queue,
6 cycles before the last header's ``eg_valid``, and idle otherwise.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Intake and a grant of one function, the header enqueued by the cycle after the grant
       (handshake 6 or more cycles before the granted header's ``eg_valid``)
     - both counted, and if the grant empties the queue the new header becomes the next head
       through the grant loop
   * - Header for a function that a grant emptied, enqueued 2 to 5 cycles after the grant
       (handshake 5 to 2 cycles before the granted header's ``eg_valid``)
     - waits in the intake buffer until that grant's state write has landed, then starts from the
       granted finish tag, and ``in_ready`` may fall
   * - Later header for that function
     - starts from the granted finish tag at once
   * - Ninth header of a function
     - ``in_ready`` stalls and nothing is overwritten. The header is taken once a header of that
       function has been granted, and it leaves the intake buffer 3 cycles after that grant, 3
       cycles before the granted header's ``eg_valid``.
   * - Function number at or above ``NUM_FUNCS``
     - dropped and reported, no slot, no ``in_free``
   * - Weight write, function busy
     - held as pending (a later write replaces it) and applied from the next head whose tag is
       computed
   * - Weight write, function idle
     - written at once and used by its next head
   * - Weight write within 5 cycles after a grant of that function
     - waits until that grant's state write has landed, then as busy or idle
   * - Weight write and heads of that function tagged in the same few cycles
     - order free, either weight may tag such a head
   * - Bus number write and headers leaving in the next few cycles
     - a header whose ``eg_valid`` comes 2 or more cycles after the write leaves the intake
       buffer carries the new number and an earlier one the old, and the bus number should be
       changed only while egress is idle
   * - Credit return in a grant cycle
     - both counted
   * - Limit write, credit return and grant in one cycle
     - all three counted
   * - Access in the first cycle after reset
     - not accepted, ``in_ready`` is low until the initialization ends
   * - Two error reports in one cycle
     - egress drop first, the others one cycle later each, in the order given under Error reports
   * - Two heads with equal finish tags
     - lower tree position first
   * - Two grants of one head
     - cannot happen, grants are masked in the tree
