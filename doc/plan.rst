========================
Alkaid-WFQ specification
========================

Alkaid-WFQ decides, every cycle, which function of a many-function PCIe Gen5 x16 endpoint sends
its next transaction layer packet header. The queue engines deliver headers on the west edge.
Each header waits in its function's queue in SRAM, and only the head of each queue competes, by
its weighted fair queueing finish tag, in a pipelined tournament tree. Granted headers leave on
the east edge to the transmit transaction layer, one per cycle. A head whose class lacks
flow-control credit sits out without being reordered, and the headers of one function leave in
the order in which they arrived.

The block is one flat level, ``alkaid_wfq``, in ASAP7 at 1.0 GHz (the Gen5 x16 line on a 512-bit
datapath needs 984 MHz). It holds eight headers for each of 128 functions in four 256x128
single-port SRAMs and two copies of each function's state in four 64x64 register files. The
ports, the header format, the configuration registers and the rules seen at the ports are given
in the Alkaid-WFQ interface document, which is the second part of this specification.

=====================  ======================================================================
Module                 Job
=====================  ======================================================================
``wfq_intake``         two-entry intake buffer, header parse, function range check
``wfq_config``         configuration writes, reciprocal divider (``wfq_recip_div``)
``wfq_queue_ctrl``     head pointer, count and busy flag of each function
``wfq_hdr_store``      four header banks, their write buffer, ECC encoders
``wfq_func_state``     copies I and G of the function state, write owner, pending weights
``wfq_tag_intake``     tags of a new head for an idle function
``wfq_grant_loop``     tags of the next head after a grant, virtual time, state writes
``wfq_sorter``         leaves, tournament tree, root and grant register
``wfq_credit_gate``    credit counters, eligibility status, large-head hold
``wfq_egress``         ECC correction, ID rebuild, error reports, slot return
=====================  ======================================================================

Clocking and reset
==================

There is one clock domain. All flip-flops and the eight macros run on ``clk`` (1.0 ns). In shift
mode the scan clock ``shift_clk`` (10 ns) is defined on the same port. The clock tree is built
from a root at the centre of the block and balanced through the clock gates to the register and
macro clock pins. It is built for 30 ps of skew, and the skew over all register and macro clock
pins must stay within 100 ps at every corner in both modes. Clock gates are instances of
``wfq_clock_gate`` and take ``scan_en`` as their test enable. Each gate is placed at the group or
macro that it clocks. The gates and what they save are described under Clock gates below.

The endpoint's reset controller delivers ``rst_n`` synchronous to ``clk``. The block therefore has
no synchronizer and no clock-domain crossing. ``rst_n`` is registered once (``rst <= ~rst_n``) and
``rst`` is distributed as data to the control registers, which reset synchronously. Wide datapath
registers are not reset unless they drive an output. ``in_ready`` also takes ``rst_n`` directly and
falls in the cycle after ``rst_n`` first falls.

``rst_n`` must be low for at least 2 cycles. In the first, the reset register loads. At the end of
the second, one edge with ``rst`` high has cleared the control registers, and the first cycle with
``rst_n`` high already shows the control outputs at their reset values. No register needs more,
because each control register takes ``rst`` directly and each clock gate of a register with a
reset is enabled while ``rst`` is high. ``rst_n`` is asserted only together with the link's flow-control initialization.

A reset returns every queue, tag, credit count, pending weight and configuration register to its
reset value:

* The intake buffer, head pointers, counts, busy flags, write buffer and grant pipeline empty.
  The header banks keep contents that no pointer reaches any more.
* The leaves become invalid with tag 0, and virtual time ``V`` returns to 0.
* The six credit types become unconfigured with a count of 0, and the hold counters clear.
* The pending weights clear, the divider stops and the bus number returns to 0.
* When ``rst`` falls, a walk through the 64 rows of all four register files writes a last finish
  tag of 0 and the reciprocal 65280 (weight 1) to both copies of the function state.
  ``in_ready`` stays low until the walk ends.

Because ``in_ready`` is registered, a header accepted in the cycle in which ``rst_n`` first falls
is lost with everything else queued. The queue engines must restore 8 slot credits per function
whenever ``rst_n`` is asserted, and ignore ``in_free_*`` while it is low.

Clock gates
===========

A clock edge costs power at every clock pin that it reaches, whether the register or macro uses
it or not. Each macro clock pin draws 1.345 pJ an edge by its timing view (about 2.7 mW at 1 GHz),
whatever its enables do, and a flip-flop's clock pin costs more than its data. We therefore gate
the clock of every macro port and of every register group that loads in only a small share of the
cycles. The gate's enable is the group's load condition, so a gated group needs no hold
multiplexer. A macro samples its enables at the same edge that its gate passes, and its enable is
its gate's enable, so no access can lose its edge.

===========================================  =====  ==========  ======================================
Gated group                                  Gates  Registers   Enable
===========================================  =====  ==========  ======================================
Header bank ``clk``                          4      macro       read or write of that bank
Register file ``rclk``                       4      macro       read enable of that file
Register file ``wclk``                       4      macro       write enable of that file
Write-buffer entry (bank, row and word)      17     2,346       push into that entry
Store register W0 (bank, row and word)       1      138         header written (``wr_valid``)
Queue controller, head, tail and count       96     960         reset, enqueue or dequeue of the
of one function                                                 function
Pending weight of one function               96     1,536       weight set for the function
State write register (row and word)          1      70          write owner's write
Weight merge register                        1      32          weight merge cycle
Leaf tag, class and data credits             96     4,128       reset, leaf write or rewrite
===========================================  =====  ==========  ======================================

A cycle of the peak workload has two bank reads, one copy G read, one state write into one macro
of each copy and no copy I read, and on average one bank write. A bank writes whenever it is not
read and its queue holds an entry, so two queues can drain in one cycle. About half of the 12
macro clock pins therefore get an edge in a peak cycle, and at idle none does. The clock
testbench counted 4.0 pins a cycle on average and at most 5 over 1,000 peak cycles. At one header a cycle a write-queue
entry loads about once in 24 cycles, and a function's queue state twice in each of its grant
intervals, so these clocks are stopped in most cycles.

The table is for ``alkaid_wfq``, 320 gates in all. Queue state, pending weights and leaves have
one gate for each function (128 each in ``alkaid_wfq128``, and 128 for queue state and pending
weights in releases 1.1 and 1.2 of ``alkaid_wfq``).

No macro is read or written while ``rst`` is high, so no macro clock edge passes in reset,
when the registers that start reads are not yet cleared.

While ``scan_en`` is high every gate passes every edge, so gated registers shift like the others
and the macros are clocked in every shift cycle, as in a block without gates. The macros' contents
are therefore not kept through scan shift.

Pipeline
========

A header is handshaken in cycle A and taken from the intake buffer in A+1 (E) when the buffer was
empty. A grant is registered in cycle G.

=======  ======================================================================================
Cycle    Intake and intake tag path
=======  ======================================================================================
A        handshake, header into the intake buffer
A+1 (E)  parse, range check, configuration write, or enqueue at the queue controller
A+2      ECC encode into store register W0, push to the write buffer, copy I read
A+3      copy I word decoded
A+4      start tag ``S``
A+5      product ``cost x R``
A+6      finish tag ``F``
A+7      leaf write port A, registered on the way from the west band to the leaves
A+8      leaf holds the new head (stage-1 input)
A+9      stage-1 register (stage 2 in A+10, stage 3 in A+11)
A+12     root register, grant select with the exact credit check
A+13     grant register (G), credits consumed, copy G read
=======  ======================================================================================

=======  ======================================================================================
Cycle    Grant loop and egress
=======  ======================================================================================
G+1      copy G decoded, dequeue at the queue controller
G+2      bank reads of the granted slot and the next slot, write-queue bypass search
G+3      bank data registered
G+4      next header's class and cost decoded, egress ECC decode
G+5      next head's ``R`` (pending or copy G), ``cost x R``, state write, ``V`` update,
         ID rebuild and drop decision
G+6      next head's ``F``, egress outputs registered (``eg_valid``)
G+7      leaf write port B
G+8      next head at the stage-1 input
=======  ======================================================================================

The budgets follow from this plan. Idle latency is counted from the handshake to the cycle in
which ``eg_valid`` shows the header, for an empty arbiter with open credits.

=========================================================  ===========  =====
Figure (cycles)                                            Plan         Bound
=========================================================  ===========  =====
Idle latency (A to A+19)                                   19           22
Tag loop, grant register to next head at stage-1 input     8            12
Stage-1 input to grant register                            5
Lone backlogged function, grant to grant                   13           17
One stage-1 group, grant to grant (see Sorter)             5
=========================================================  ===========  =====

We keep the spare cycles of idle latency for wire pipelining across the die. One of the four
registers the finish tag between the tag unit in the west band and the leaves (A+7), and three
remain. A lone
backlogged function is granted once in 8 + 5 = 13 cycles and its headers leave 13 cycles apart.
The loop bound of 12 would allow 17.

A header for an idle function starts the intake tag path. A header for a busy function joins its
queue and becomes a head through the grant loop. The queue controller takes one enqueue and one
dequeue per cycle. When both name one function in one cycle and the dequeue empties it, the new
header becomes the next head through the grant loop. A header for a function that a grant
emptied 2 to 5 cycles earlier waits in the intake buffer until the grant's state write (G+5) has
landed in copy I, and its start tag then comes from the granted finish tag. The grant loop keeps
the last five grants for this check. When the next header is still in W0 or the write buffer, the
grant loop's read takes it from there.

Tags
====

Tags and virtual time ``V`` are 32-bit values on a ring. Tag ``a`` is earlier than tag ``b`` when
bit 31 of ``a - b`` is 1, which is correct while the two lie within 2^31 of each other.

A head with ``d`` data credits (0 to 256) costs ``c = 1 + d``, from 1 to 257. A weight ``w`` of 1
to 255 is held as its reciprocal ``R = floor(65280 / w)``, from 65280 at weight 1 down to 256 at
weight 255. The step ``c x R`` is at most 257 x 65280 = 16,776,960, which is below
2^24 = 16,777,216 and fits a 24-bit product.

The start tag is ``S = max(V, F_last)``, or ``V`` when the function's leaf is expired, and the
finish tag is ``F = S + c x R``. For a head made by the grant loop, ``F_last`` is the granted head's
finish tag ``F_g``. After each grant, ``V = max(V, S_g)``, where ``S_g = F_g - c_g x R_g`` is
rebuilt in the grant loop. Copy G always holds the reciprocal that tagged the current head, which
makes ``S_g`` exact.

Live tags lie less than 2^25 ahead of ``V``. A start tag is either ``V`` or the finish tag of the
function's previous head. That head was granted, and its start tag was at most ``V``, which puts
its finish tag below ``V + 2^24``. One more step keeps the new finish tag below ``V + 2^25``, and
``V`` only moves forward. For the same reason ``V`` moves by less than 2^24 per grant.

Tags that stop moving fall behind ``V``. This matters for the last finish tag of an idle function
and for a head held back by a long credit stall. Each leaf compares the top three bits of its tag
with ``V`` in each cycle and takes the tag as stale when ``(V[31:29] - tag[31:29]) mod 8`` is 2 or
3. A tag ahead of ``V`` gives 0 or 7 and a tag less than 2^29 behind gives 0 or 1, and neither is
flagged. A tag between 2^30 and 3 x 2^29 behind ``V`` is always flagged, and since ``V`` moves less
than 2^24 per cycle, a falling tag cannot skip this window. A valid stale leaf has its tag
rewritten to ``V`` in the next cycle. An invalid stale leaf sets its expired flag, which stays
until the leaf is written and makes that function's next start tag ``V``. The leaf keeps its tag
when it is invalidated at a grant, and an idle leaf therefore ages with the function's last
finish tag.

A tag is at most 2^30 + 2^25 behind ``V`` when it is rewritten, and any two live tags are less
than 2^30 + 2^26 apart. That is 2^30 - 2^26 (60 maximum steps of ``V``) short of the 2^31 at which
the compare would fail.

Header store
============

Four 256x128 single-port banks (``wfq_hdr_sram``) hold eight slots for each of 128 functions,
whatever ``NUM_FUNCS`` is. Header ``k`` of a function after reset takes slot ``i = k mod 8``, and
slot ``i`` of function ``f`` lies in bank ``(i + f) mod 4``, row ``2f + floor(i / 4)``. The offset
by ``f`` spreads functions that start together at slot 0 over the four banks, and the two reads
of one grant (the granted slot and the next) always fall in different banks. An entry holds the
header without its ID field, plus its class, as two (64,57) SEC-DED codewords. Its layout is
given under Stored form in the interface document.

At peak there are two reads and one write per cycle over the four banks. Reads have priority.
Writes wait in one buffer of 17 entries that the four banks share, each entry holding a bank, a
row and a word. With reads of banks ``b`` and ``b + 1`` the buffer writes its lowest entry of
bank ``b + 3``, or of ``b + 2`` when ``b + 3`` has none, and in a cycle without reads ``b`` is
taken as 0 and 2 in turn. W0 writes its own bank directly when that bank is not read and the
buffer writes no bank of the same parity, and otherwise joins the buffer. At most two banks are
written in a cycle. A slot's entry is dropped in the cycle after its granted read, and the slot's
next header reaches W0 a cycle later at the earliest, so the buffer holds a slot at most once. A
read takes W0 when W0 holds its slot, else the buffer's entry, else the bank's word, which is
always the youngest write. The queue controller enqueues a header only when the buffer and W0,
less the cycle's writes and drop, hold fewer than 17 headers. The buffer cannot overflow, and
``in_ready`` falls behind a full buffer instead.

Whatever the map of slots to banks, for a given slot a quarter of the functions keep it in one
bank. When ``n`` such functions move in step, that bank is read in ``2n`` cycles running (the next
slot in one round, the granted slot in the next), and each granted slot is refilled in the same
bank, because a full queue's only free slot is the one just granted. A refill reaches the buffer
7 cycles after its granted read at the earliest, so ``n - 8`` refills plus W0 wait for that bank.
With 24 functions in step that is 17, the buffer's size. At 128 functions 32 in step need 25, and
two such sets in adjacent phases need more than any buffer of this size, so ``in_ready`` falls for
a few cycles, most often in their first round. The fixed outlines leave no room for more entries.

Function state
==============

Four 64x64 register files (``wfq_state_rf``) hold two copies of each function's state word.
Copy I is read by the intake tag path and copy G by the grant loop. Each copy has one macro for
functions 0 to 63 and one for 64 to 127, with function ``f`` in row ``f mod 64``. A state word is
one (64,57) codeword of the last finish tag (32 bits) and the weight reciprocal (16 bits). Both
copies receive the same writes, and either can rebuild the other. The write mask is tied on
because the code covers the whole word. A read of the row written in the same cycle returns the
old word. The kit's model has the wrong ports, and ``wfq_state_rf`` comes with our own model.

Copy I is read in three cases only, once each: in the cycle after a header is enqueued for an
idle function (A+2), for a weight write of an idle function, and at G+3 when the granted
function's copy G word cannot be corrected. A header that becomes a head through the grant loop
does not read it. The read enable of each copy I macro is low in every other cycle, because an
extra read changes no result but costs read power. Copy G is read likewise only in each grant
cycle (G) and for the repair of a copy I word, including a weight write of an idle function whose
copy I word cannot be corrected.

Copy I's two macros share one read address and one decoder, and the grant loop's read at G+3 has
priority on that port because the grant loop cannot wait. A weight write of an idle function whose
read falls in that cycle reads a cycle later, and its hold on new intake tag paths grows by that
cycle. A header for an idle function is not enqueued in G+2 when the grant loop has found the
granted copy G word uncorrectable, so that no A+2 read meets the G+3 read, and it is enqueued a
cycle later.

One write owner in ``wfq_func_state`` merges all writes to both copies. A lower-priority write
waits for a free cycle. The priority is:

1. the reset walk,
2. the grant loop's state write (last finish tag and reciprocal), made at G+5 when the grant
   empties the function or applies a pending weight,
3. the repair write of a word rebuilt from the other copy,
4. the weight write of an idle function.

A weight write arrives from the divider 18 cycles after its configuration header is taken. For a
busy function (one with a head in the tag paths, the tree or the grant loop) it goes into that
function's pending entry, and a later write replaces it. A weight write therefore never waits
for a grant. The grant loop reads and clears the entry at G+5 for the next head's tag, and its
state write carries the new reciprocal into both copies. Copy G then again holds the reciprocal
of the current head. For an idle function the weight is written at once by reading copy I,
merging the reciprocal and writing both copies, which takes no grant cycle, and no intake tag
path starts meanwhile. A header
of that function taken in the same cycle as the weight write is held as well, so that its tag
path reads the merged word. A weight write within 5 cycles after a grant of that function (G+1 to
G+5, the cycle of the grant's state write included) waits until the grant's state write has
landed and is then handled as above. The pending entries (a valid bit and a 16-bit reciprocal
for each function) are 2,176 flip-flops, counted in the size.

Credits and eligibility
=======================

The credit gate keeps a counter for each of the six credit types (PH, PD, NPH, NPD, CPLH, CPLD).
Class ``c`` (0 posted, 1 non-posted, 2 completion) uses one header type and one data type. Each
counter holds the limits written so far (each write adds new minus old), plus credits returned
on ``cr_*`` and refunded by egress drops, minus credits consumed. A grant consumes one header
credit and ``d`` data credits of its class in the grant cycle. A limit write is counted from the
second cycle after it leaves the intake buffer. A write that lowers what the type admits (a
non-zero limit below the old one, or any non-zero limit in place of an unlimited one) is applied
to the limit, the counter and the unlimited flag a cycle earlier, so that in the cycle between the
root's check sees the stricter of the old and the new setting. The old limit is that of a write to
the same type still in flight. A write of 0 is a raise, and a raise or a rewrite costs no grant. The rules seen at the ports are
given under Credits in the interface document.

A head of class ``c`` with ``d`` data credits is eligible when the class is not held, its header
type is configured and unlimited or has a credit, and its data type is unlimited or shows at
least ``d`` credits. A head without data needs only a header credit. A poisoned head (class 3) is
always eligible and consumes nothing. The gate registers a status per class (header credit
present, exactly one header credit of a limited type, data unlimited, data count clamped to 0
to 511, hold), and each stage of the tree applies it. Candidates of a class that has just run dry
thus drop out of the tournaments in flight. Because the status lags the counters by a cycle, the
root checks its two candidates against the counters after the current grant and grants the
better one that passes.

Large heads
-----------

A head that needs many data credits could wait forever behind small heads of its class that take
the credits as they return. To avoid this, a head is called short when it is valid and finds
fewer than ``d`` credits in a data type written with a limit other than 0 (an unconfigured or
unlimited one starts no hold), and blocked when it is short while its class has a header credit.
A run of a class starts in a cycle with a blocked head and ends only after 8 cycles in a row in
which no head of the class is short, whether the class has a header credit or not. A head that
fits for a cycle or two can lose those credits to a grant already in the tree and be short again,
and a limited header type that is refilled in bursts has no credit in most cycles. In the run's
32nd cycle the class enters hold, provided that a head of the class was granted in a cycle of the
run in which another was short, and otherwise at the first such grant after that. A class whose
heads only wait for returns is held only when one of its grants falls within two cycles of a
cycle in which a head of it was short. In hold no head of the class is eligible, in the tree or
at the root. A hold lasts at least 2 cycles, which clears the class from every stage of the
tree. From its 2nd cycle it ends when the returns of the cycle cover every outstanding data
credit of the class, and from its 4th cycle also when no head of the class is short any longer.
The run then starts afresh.

The short flags are ORed over the leaves per class in two register stages, so the hold starts
34 cycles after a run starts at the earliest. Because the flags arrive two cycles late, a grant
counts as one past a short head when the flags show a short head of the class in the grant's cycle
or in either of the two cycles after it. Header and data credits come back together, so right
after a return a large head fits for a cycle or two, and the small heads already in the tree take
the header credits and its data credits in those very cycles. Allowing for the tournaments in flight, no head of
the class is granted from 35 cycles after the run starts at the earliest. The status is loaded
with the counts after the current grant, so the flags that end a hold in its 4th cycle already
include the last grant before it. A held class consumes no data credit, and the hold
ends at the latest two cycles after the partner has returned the data credits that were
outstanding when it began, and after two cycles when nothing was outstanding. The blocked head then has its credits and competes by its tag like
any other head. Header credits of the class are not consumed during the hold either, and neither
the run nor the hold can end for lack of a header credit. A head with more data credits than its type's limit
can never be granted. A data limit must therefore be 0 or at least the credits of the largest
TLP that the queue engines send (256 for a 4 KB payload).

Sorter
======

There is one leaf per function, holding ``{valid, F, class, d, expired}`` behind its own clock
gate. Function ``f`` sits at tree position ``p = (f mod 4) x (NUM_FUNCS / 4) + floor(f / 4)``, and
neighbouring functions meet late in the tree. Stage 1 takes four leaves to the best one. Stage 2
takes four candidates to the best three, stage 3 takes the first two of each of four stage-2
triples to the best two, and the root takes the two stage-3 pairs to the best two. Candidates are ordered by the wrap-safe compare, and equal tags go to the lower
tree position. Inputs of nodes beyond ``NUM_FUNCS`` are invalid.

When the grant register holds function ``f``, stages 2 and 3 and the root mask ``f`` at their inputs
in that cycle. Stage 1 and the leaves see the grant one cycle later, from a register of the grant
placed among the leaves, because a same-cycle broadcast to the far stage-1 nodes would not meet
1 ns. The leaf is invalidated then, and stage 2 also masks the previous grant. No tournament in
flight can grant ``f`` twice. A masked winner leaves its runner-up instead of a hole. Stage 2
keeps a third head because the registers above it hold only two, and the heads that the root is
about to grant often hold both places of one stage-2 node there. Stage 3 takes from each stage-2
triple the first two heads that are neither the current nor the likely next grant, so it still
sees two of the node's heads when one of them is being granted. With two kept, a subtree whose
two heads above stage 2 are granted would need three cycles from the stage-2 register to the
grant register for its next head; with three, the 16 functions of one stage-2 node alone get
0.79 grants per cycle, of the 0.8 that their four stage-1 groups allow. Leaf writes come from
port A (intake tag path), port B (grant loop), the invalidation and the stale rewrite. A new tag from port A or B wins over a stale rewrite in the same cycle.

The root also names the likely next grant. It is the first of its two candidates that is not the
current grant, passing over one whose class has a single header credit that the current grant
takes. The exact counts are not looked at, which keeps this path short. Stages 2 and 3 and the
root mask the likely next grant one cycle early, so that its copies leave their places to other
heads. Stage 2 needs this when one node is granted in three cycles running: its three places
would all hold heads already on their way up, and its next head would reach the grant register a
cycle late. A register among the leaves takes it as well, and stage 1 hides that head in the
cycle of its grant. A wrong guess keeps that head out of stages 2 and 3 and the root for a cycle.
It comes back from the stage-1 register and reaches the grant register three cycles later than it
could have.

A class with exactly one header credit takes at most one of the two places of each best-two
register, because its second head could not be granted next. The other place keeps a head of
another class. After the last credit is taken, the status lags by a cycle and the tree still
holds heads of the dry class, but the root then grants those other heads instead of idling while
the tree refills.

We keep only the best at stage 1, for area and timing, and this bounds the service order. The functions
``16m + q``, ``16m + q + 4``, ``16m + q + 8`` and ``16m + q + 12`` (``q`` 0 to 3) share a stage-1
node. When the group's winner is granted in cycle G, stage 1 hides it in G as the likely grant and
masks it from G+1, the runner-up is in the stage-1 register in G+1, and it reaches the grant
register in G+5 (G+6 when the guess missed the winner). A group whose stage-1 winner changes only
through its own grants therefore gets at most one grant in any 5 consecutive cycles, and four
heavy functions in one group share about a fifth of the grants, whatever their weights. Any other
change of the winner puts one more head of the group into the tree while the copies of the old
winner are still on their way up. Such a change is a new head with an earlier tag, a change of
credit status, a stale rewrite or a likely grant that is not granted. Each can let one more
header of the group through, as little as one cycle after the previous one.

The group limit must cover what the weights ask of a group, or its light functions fall behind
``V`` and take the group's turns ahead of a heavy function's new head. Take 24 backlogged
functions at equal costs, 4 at weight 255 in four groups and 20 at weight 1. The loop holds each
heavy function to 1 / 13 of the grants and each light one gets 9 / 260, so a group with one heavy
and three light functions asks for 47 / 260, about 0.18 grants per cycle, which a fifth covers and
a sixth would not. Any 24 backlogged functions span at least 6 groups, which allow 6 / 5 grants per
cycle between them, and the loop allows 24 / 13 grants per cycle. At most 16 of them share a
stage-2 node, which allows about 0.79, and the other 8 span at least two more groups. None of these
bounds keeps 24 backlogged functions below one grant per cycle. The rate run checks a full
stage-2 node with two more groups at every node, with equal and with unequal weights and costs.

Errors
======

The header store and the function state use the (64,57) extended Hamming code, which corrects one
error and detects two per codeword (Kodér a dekodér samoopravného kódu pro programovatelné
paměti typu ROM, section 3.4).

* Egress decodes both codewords of each granted header. A corrected error is reported on
  ``eg_err_corr``. An uncorrectable header is dropped. Its slot is freed, the credits its grant
  took are refunded, and ``eg_err_drop`` names its function. A corrupt address, type or length
  cannot be made safe to send by poisoning it.
* The grant loop decodes only codeword 0 of the next header, for its class and length. If it is
  uncorrectable, the next head is poisoned (class 3, ``d`` = 0). It is tagged with cost 1, wins in
  its turn without taking credit, and egress drops and reports it.
* An uncorrectable state word in copy I is read again from copy G. The intake tag path moves the
  head to a repair slot, holds new intake tag paths, and asks the root for one cycle without a
  grant, which frees copy G's read port. A weight write of an idle function that finds copy I's
  word uncorrectable asks for one cycle without a grant in the same way, reads copy G and merges
  the new reciprocal into copy G's word. An uncorrectable copy G word in the grant loop is read
  again from copy I at G+3. A word rebuilt from the other copy is written back to both copies and
  reported on ``eg_err_corr``.
* When both copies are bad, the word becomes a last finish tag of ``V`` and weight 1 (``R`` 65280),
  is written to both copies, and the loss is reported on ``eg_err_drop`` with the function. A
  wrong ``R`` in the grant loop moves ``V`` at most to the granted finish tag, which is a live tag,
  and the tag ranges hold.
* A single error in a state word is corrected on use and reported on ``eg_err_corr``. The next
  state write of that function replaces the word.
* A header dropped for an uncorrectable codeword also reports ``eg_err_corr`` when its other
  codeword was corrected.

Protocol models
===============

Two Murphi models under ``make model`` check the protocol at the smallest size at which requests
collide. Each runs in under five minutes.

The message model has the queue engines, the block and the link partner exchange intake, slot
returns, grants, credit returns, configuration writes and resets, with 2 functions of 2 slots and
a one-entry intake buffer. It checks that no header is written into an owned slot or freed twice,
that headers leave in order without loss or duplicate, that slot credits are conserved, that no
credit is overdrawn and the partner is never sent beyond its advertisement, and that every queued
header leaves once the engines stop. It leaves out tags and service order, the class hold, the
poisoned next header, the bus number and the completion class.

The pipeline model steps the grant pipeline cycle by cycle with the queue controller, the
in-flight table, the stage masks (stage 1 one cycle late), the credit gate, the pending weight and
two banks with a shared write buffer of 2 entries. It has 2 functions and 2 slots, and shortens the intake tag
path to 2 cycles and the class hold to 3. It checks that no head is granted twice, that a slot is
not rewritten before its granted header has been read, that the next-header fetch returns the
header now in the slot, that copy G holds the reciprocal that tagged the head, that no tag path
reads a stale last finish tag, and that the pipeline always makes progress once the intake stops.
It leaves out tag values and ``V``, the stale-tag rewrite, state-word repair, header credits,
egress after the bank read, and the buffer's choice of entry (in the model it may write any entry,
or none, into a bank that is not read).

Both models pass (3,785,118 and 975,198 states). Their earlier versions gave two decisions that
are now part of Function state. A weight write for an idle function must also hold a header of
that function taken in the same cycle, or its tag path reads the old reciprocal. A weight write
in the cycle of a grant's state write (G+5) must wait a cycle, or one of the two writes is lost.
The refill stall after an emptying grant (the grant's state write must land before the new
header's copy I read) has one cycle of margin, since 4 cycles also pass the model and 3 fail.
Broken variants of both models (stage masks removed, the stall shortened, the weight hold removed,
and others) each fail, and each such counterexample is a case in the testbench.

Size
====

The sorter sets the size. ``NUM_FUNCS`` (96, 112 or 128, a multiple of 16) is set from the first
synthesis, to the legal value whose cell count comes nearest 50,000, and the planned size is
corrected to the count if even 96 is well above it. Nothing is cut to reach a size. The header
store and the function state's register files keep the 128-function size whatever ``NUM_FUNCS``
is, because they are memories. Since release 1.3 every per-function register, clock gate and
decoder output of the queue controller and the function state, and the busy and expiry vectors,
are sized to ``NUM_FUNCS``, and lookups by a function number at or above it read an idle, empty
function from a copy padded to 128.

The first synthesis counted 95,207 cells at 128 leaves (17,813 flip-flops), of which the sorter
took about 58,000 (leaves 18,900, stage 1 23,400, stage 2 9,000, stage 3 5,600), the header store
16,400, the queue controller 10,100 and the function state 9,200. At 96 leaves the block has
83,227 cells and 15,771 flip-flops. ``NUM_FUNCS`` is therefore 96, and the planned size of the
block is about 83,000 cells. The estimate of the plan was low mainly because same-polarity
registers on ASAP7 (whose flip-flops have only an inverted output) each bring an inverter, and
because the write queues and the per-function arrays need wide enable multiplexers. The run
record of the first synthesis has the details. In release 1.1 the clock gates of those groups
replace their hold multiplexers, and synthesis counts 72,496 cells against 82,535 in release 1.0,
with the same 15,771 flip-flops. Release 1.3 removes the state of functions 96 to 127 at 96
functions: 69,003 cells, 14,907 flip-flops and 327 clock gates. Release 1.6 shares the write
buffer at 17 entries and keeps three heads at stage 2: 69,586 cells, 14,412 flip-flops and 320
clock gates (85,830 cells and 17,420 flip-flops at 128 functions).

The derivative ``alkaid_wfq128`` builds 128 leaves, for which the plan had estimated about 50,000
cells. Synthesis counts 85,423 cells and 17,813 flip-flops (19,187 um2), against 72,496 and
15,771 at 96 functions, and the planned size of the derivative is corrected to about 85,000
cells. The sorter takes all of the difference, 12,774 cells, and the other units keep their size
within synthesis's noise. These are synthesis's own counts, and sign-off may count slightly
differently.

Derivative alkaid_wfq128
========================

The derivative is the same RTL built with 128 functions. Its design description sets the define
``WFQ_NUM_FUNCS`` to 128, and synthesis, simulation and the equivalence proof all take the count
from there. Without the define the top takes 96, which is the level ``alkaid_wfq``. The sorter
accepts 96, 112 or 128 and stops elaboration on any other count.

At 128 the range check passes every function number whose bit 7 is 0. Functions 96 to 127, which
``alkaid_wfq`` drops and reports at intake, are queued, tagged and granted like the others, and
their weight writes are taken. Function numbers 128 to 255 are dropped and reported as before, so
bit 7 is still 0 in ``in_free_func``, in ``eg_func`` and in the rebuilt ID.

The tree keeps its depth. A quarter holds 32 tree positions, so function ``f`` sits at
``p = (f mod 4) x 32 + floor(f / 4)``, and stage 1 has 32 nodes instead of 24. The stage-1 groups
keep their members (``16m + q + 4j``), and there are 8 of them more. Stage 2 has 8 nodes, which
fill every input of stage 3, where at 96 the last two are invalid. The pipeline, its cycle counts
and the service limits under Sorter are the same. The leaves bring 32 more clock gates, so that
their gated group has 128 gates and 5,504 registers.

The ports, the header format, the configuration registers, the memories, the clocks, the modes and
the other clock gates are those of ``alkaid_wfq``. The header store and the register files keep
128 functions at both counts; at 128 the per-function state of the queue controller and the
function state is the whole array, and the derivative's netlist is the same as before release
1.3's resizing. The
derivative has an outline of its own, derived from its own scan netlist by the rule under
Floorplan: its scan netlist frozen for release 1.2 had ``A`` = 14,064.9 um2, which gave a core of
287.28 x 143.64 um (532 rows) in a die of 291.60 x 145.80 um; release 1.6's has 14,117.5 um2 and
starts there at 50.1%. The macros stand as in ``alkaid_wfq``, relative to
the core's edges, so the sorter field to the west grows with the outline, and the pins keep the
order of ``alkaid_wfq`` on the taller edges.

Speed grade alkaid_wfq_1g2
==========================

The speed grade is ``alkaid_wfq`` at 1.2 GHz (833 ps) in functional mode. It is not a new design:
it places the synthesized netlist of ``alkaid_wfq`` of the same release, which synthesis gives at
1,000 ps from the same RTL, on ``alkaid_wfq``'s outline, pins and bump map, and only the layout's repairs work to the
shorter period. Everything in this specification holds for it unchanged, the cycle counts of the
pipeline included, since the logic is the same. The shift clock stays at 100 MHz, and the port
budgets stay in picoseconds (400, 500 and 450 ps), so they take a larger share of the period. The
SRAM power for analysis scales with the access rate to 3.6 mW a bank and 1.44 mW a register file.

Floorplan
=========

The outline is a rectangle twice as wide (west to east) as it is tall, at 50% starting
utilization counted as (standard cells + macros) / core. The macros take 6,554 um2 (four
16.72 x 84 um banks and four 8.36 x 28 um register files). With ``A`` the standard-cell area of
the scan netlist, ``W x H = 2 (A + 6,554)`` and ``W = 2H``, which gives

    ``H = sqrt(A + 6,554) um`` and ``W = 2H``,

rounded up to whole rows and sites. The scan netlist frozen for release 1.3 had ``A`` = 11,479.3
um2, which gave the outline below; release 1.6's has 11,490.2 um2 and starts in it at 49.9%. It is fixed in the level's settings at that freeze, so that
the macro places and the bump feed points stay put, and the floorplan check fails unless the scan
netlist is the frozen one and starts within half a point of 50%. Releases 1.0 to 1.2 had a core of
278.64 x 139.32 um (516 rows) in a die of 282.96 x 141.48 um, fixed at the first freeze for ``A`` =
12,808 um2, in which 1.1's smaller scan netlist (``A`` = 12,028 um2) started at 47.9%. The x
positions in the band table are for a 230 um core and scale with the width.

=====================  ==============================  =====================
Outline                Width x height (um)             Rows and sites
=====================  ==============================  =====================
Core                   268.92 x 134.46                 498 rows, 4,980 sites
Die                    273.24 x 136.62                 2.16 um margin east and west, 1.08 um north and south
Starting utilization   49.9%                           (11,490 + 6,554) / 36,159 um2
=====================  ==============================  =====================

===========  ==========  =============================================================================
Band         x (um)      Contents
===========  ==========  =============================================================================
West band    0 to 28     intake, configuration and divider, ECC encoders, first write-path register,
                         copy I
Sorter       28 to 95    leaves in a north and a south half, the tree between them, root and credit
                         gate near x 85 to 90 at mid-height
East field   112 to 230  four header banks, copy G, grant loop datapath, egress ECC, east-edge
                         registers
===========  ==========  =============================================================================

The banks stand upright (84 um tall) flush with the north core edge, leaving the strip below them
with tapped rows. Their signal pins lie along one long edge on M4, and they stand in two pairs,
MY then R0, whose pins face a shared channel. The field needs about 102 um for banks, two channels
and halos, and about 117 um with hold buffers and the east-edge registers. Copy G stands at the
south edge below the banks, which needs a core at least 117 um tall (84 + 5 + 28). On a lower
core its two macros go below the two pin channels instead, where only the banks' halos overlap
them. Copy I stands in the west band. The macros have halos of at least 5 um. The fakeram pins
need about 50 ps of hold at every corner, and the channels leave room for hold buffers.

Pins are on the west and east edges only, each at a fixed place that ``flow/pins.csv`` gives, so
that the chip can floorplan against them and they stay put through layouts and ECOs. Intake,
``in_free_*``, ``rst_n`` and ``scan_en`` are on the west edge south of copy I, facing the intake
and tag path. Egress is on the east edge below the banks and credit return above it, level with
the credit gate. Buses run south to north in bit order on M4 and M6 alternately. ``clk`` is at
mid-height of the west edge, and ``scan_in[i]`` and ``scan_out[i]`` face the middle of chain band
``i`` on M6, which passes over copy I. ``scripts/pin_plan.py`` writes the file from the macro
placement, and the pin stage stops when a port is missing from it or it names one that does not
exist.

Signals use M1 to M7, and M8 and M9 carry only power. In ASAP7, M4 and M6 run horizontally. The
128-bit write path therefore runs west to east over the sorter on M4 and M6, with a register
halfway, and the tracks taken by the M6 straps are counted against it. The macros block M1 to M4
only.

Spare cells
===========

The layout carries clusters of spare cells for metal-only changes. Run 12 has 86 clusters with
1,032 cells in all, 1.3% of the 76,756 placed cells. Each cluster holds two each of INVx1, BUFx2, NAND2x1 and NOR2x1, and one each of
AOI21x1, OAI21x1, AO22x1 and SDFHx1, all LVT, because those are the sizes and the flavour that
synthesis and repair use most. The library has no two-input multiplexer, so AO22 with a spare
inverter on the select serves as one. The clusters are shared out by the logic cells of each
region after global placement, which in run 12 gave 49 to the sorter, 12 to the grant loop with
copy G, the queue controller and the pending weights, 16 to the header store with egress and the
credit gate, and 9 to intake with copy I, the configuration and the tag path. Within a region
they go where its cells are densest. One tie cell holds every input of a cluster low, clock and
scan pins of its flip-flop included, and the outputs are open. The cells are kept from repair,
stay off the scan chains and the clock tree, and are listed in ``doc/spares.csv``.

Power grid
==========

The grid carries VDD and VSS from bumps over the whole outline down to the rails of the cell rows.
Bumps of 16 um stand on a 40 um checkerboard, VDD and VSS alternating, and each bump feeds the M9
straps of its own net that pass under its pad, 140 feed points a rail. From M5 up every layer has
straps of both nets, each VSS strap half a pitch from a VDD strap, so the pitches below are those
of one net.

=========  ==========  ==========  ===========  ==============================================
Layer      Width (um)  Pitch (um)  Direction    Connects
=========  ==========  ==========  ===========  ==============================================
M1, M2     0.018       0.54        east-west    supply pins of the cells, on every row boundary
M5         0.12        7.2         north-south  M2 rails (through via stacks) to M6
M6         0.288       7.2         east-west    M5 to M7
M7         0.544       10.8        north-south  M6 to M8
M8         2.0         10          east-west    M7 to M9, from die edge to die edge
M9         2.0         10          north-south  bumps to M8; the block's supply pins
=========  ==========  ==========  ===========  ==============================================

The macros block M1 to M4 and have grids of their own. Over each bank, M5 straps at a 2.4 um
pitch cross the bank's M4 supply pins and reach the core's M6. A register file draws about as
much current as a bank from a tenth of its area, so it has M5, M6 and M7 straps at 1.2, 2.4 and
3.6 um pitch, which spread its current over more vias on the way to M8. M8 and M9 straps are 2.0
um wide, the layers' maximum. These layers carry no signals, so the dense straps cost no routing
tracks.

Static drop must stay within 3% per rail at 1.25 times the power of the peak workload. Static
drop is linear in current, which makes the limit 3 / 1.25 = 2.4% at peak power. The peak workload
has every function backlogged with single-cycle posted writes, all credits open and a grant each
cycle. Its activity comes from the testbench's sustained run, with SRAM power of 3.0 mW per bank
and 1.2 mW per register file.

.. figure:: ir_vdd.png

   Static drop on VDD at 1.25 times the peak workload's power (run 12)

.. figure:: ir_vss.png

   Static drop on VSS at 1.25 times the peak workload's power (run 12)

``make ir-pictures`` draws both maps from our own drop map (``make ir-map``). The map takes the
activity of the workload's steady window on the final netlist, adds the SRAM power above, scales
the power of every instance by 1.25 and solves each rail at the typical corner. Each square
micron shows the worst drop at a cell pin within it. The dots are the feed points, and a ring
marks the worst point. On run 12's layout, at 59.99 mW (1.25 times 48.0 mW by the map's count),
the worst drop is 10.0 mV (1.43%) on VDD at a clock-tree leaf buffer between the two register
files of copy G (165.3, 21.3 um), and 10.1 mV (1.44%) on VSS at a clock-tree leaf buffer east of
bank 3 (262.0, 69.7 um).

The sign-off command solves the grid at the peak workload's own power, 43.45 mW by its count,
against 2.4%. In run 12 it read 6.8 mV (0.97%) on VDD at a logic cell east of copy G (185.2, 33.8
um) and 7.7 mV (1.09%) on VSS at the same clock buffer as the map. Because the drop is linear
in current, these figures times 1.25 (1.21% and 1.37%) are what a map at 1.25 times would read for
the same distribution, against the map's 1.43% and 1.44%. Part of the difference is that the map
counts more power at the peak workload (48.0 mW against 43.45 mW). Each stays under its limit.

Scan and test
=============

In the scan netlist the flip-flops are scan flip-flops, and ``A`` above includes them. They form 8
chains, stitched by location from ``scan_in`` on the west edge to ``scan_out`` on the east.
``scan_en`` selects shift and is also the test enable of the clock gates, which lets gated
flip-flops shift. In shift mode ``scan_en`` is 1 by case analysis and ``shift_clk`` runs at 10 ns.

Modes and constraints
=====================

===========================  =============================================  ========================
Item                         ``func``                                       ``shift``
===========================  =============================================  ========================
Clock on port ``clk``        ``clk``, 1.000 ns                              ``shift_clk``, 10.000 ns
Uncertainty, setup and hold  30 ps and 8 ps                                 30 ps and 8 ps
``scan_en``                  0 by case analysis                             1 by case analysis
Input delay                  ``cr_*`` 500 ps, other inputs 400 ps           4.0 ns (40%)
Output delay                 450 ps                                         4.0 ns (40%)
Port drive and load          ``BUFx4_ASAP7_75t_L``, 10 fF                   the same
===========================  =============================================  ========================

Setup and hold are met at SS (0.63 V, 100 C) and FF in both modes, with 5% OCV and extracted
parasitics. LVT cells are used freely, and SLVT cells make up at most 32% of cells. We keep the
block flat because its cells and eight macros fit one run, and the tree root and the grant loop
need the whole block in one timing view. There is no hierarchy to time flat, and the IR-drop
limit is not shared with a lower level.
