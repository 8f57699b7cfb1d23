Luino-CAB specification
=======================

Luino-CAB keeps the call-auction book of one matching engine and publishes
an indicative price for each of its instruments. It takes order events
(add, cancel, modify), keeps the resting orders in an order table, adds
each event's volume change into a segment tree of bid and ask volume per
instrument, and after every event searches the tree for the tick that
maximizes executable volume. When that result differs from the last one
published for the instrument, the block sends a message.

The block is hardened in ASAP7 at 850 MHz at SS, 0.63 V and
100 C, as two levels. The top, ``cab_top``, holds the event ingress, the
order table, dispatch, the result queue, the publish store and the
register port. The partition, ``cab_part``, holds the trees of its
instruments and is placed four times (``u_part0`` to ``u_part3``).
Instrument ``i`` belongs to partition ``i mod 4`` as local index
``i div 4``, so events spread over the instruments also spread over the
partitions. The sizing parameter ``INSTR_PER_PART`` sets the instruments
per partition. It is 4, which gives 16 instruments, and the first
synthesis confirmed it (see `Sizes`_).

Release 1.1 adds the republish request, with which you have the block
send the current published state of chosen instruments again (see
`Republish request`_). It is built as an ECO on the release 1.0 layout,
and the release 1.0 build stays available.

Release 1.2 is a 1 GHz grade of release 1.1. It implements the same
function again from synthesis, on the same outlines and top pins, so a
chip can take its views in release 1.1's place (see `1 GHz grade`_).
Releases 1.0 and 1.1 build unchanged beside it.

Release 1.3 adds spare cells to both levels of the 1 GHz grade, so that
a late function fix costs metal masks only, and proves that route with
one change, ``STATUS[4]`` (see `Spare cells and the metal-only change`_).

You find the ports, the event and message formats and the registers in
`Interface <interface.rst>`_, and the hook-up of clocks, resets, test
port and power in `Integration notes <integration.rst>`_.


Function
--------

Order table
~~~~~~~~~~~

The order table has 4096 entries, one per order id. An entry holds
instrument, side, tick and quantity, and a quantity of 0 marks a free
entry. Every entry is free after the core reset.

Each event is checked in the order of the table below. The first check
that applies rejects the event and names its counter. A rejected event
changes nothing but that counter and sends no message.

===== ======================================================= ===================
Order Condition                                               Counter
===== ======================================================= ===================
1     Reserved operation (op 00)                              ``REJ_RESERVED``
2     Add with quantity 0                                     ``REJ_ADD_ZERO``
3     Add to a used id                                        ``REJ_ADD_USED``
4     Cancel of a free id                                     ``REJ_CANCEL_FREE``
4     Modify of a free id                                     ``REJ_MODIFY_FREE``
5     Modify to quantity 0                                    ``REJ_MODIFY_ZERO``
6     Instrument disabled, or at or above ``NUM_INSTR``       ``REJ_DISABLED``
===== ======================================================= ===================

The instrument of check 6 is the event's own for an add and the table
entry's for a cancel or modify. An accepted event changes the table and
the book as follows, and increments ``ACCEPTED``.

======= =============================== ================================ ===============
Op      Order table                     Volume change                    Resting count
======= =============================== ================================ ===============
add     writes the entry                +quantity at the event's tick    +1
cancel  frees the entry                 -old quantity at the entry's     -1
                                        tick
modify  writes the new quantity         new minus old quantity (may be   unchanged
                                        0) at the entry's tick
======= =============================== ================================ ===============

A modify changes quantity only. Instrument, side and tick come from the
table, so a price change is a cancel followed by an add. The change fits
21 bits signed because a quantity has 20 bits.

Collar
~~~~~~

Each instrument has a collar of 256 ticks starting at its collar base
(``BASE``). The offset of an event is its tick minus the base, taken as a
signed number. An offset outside 0 to 255 is clamped where that keeps every
sum inside the collar right, because a bid above the collar and an ask
below it are executable at every collar tick.

=========================== ===================================
Case                        Offset and change sent to the tree
=========================== ===================================
Offset 0 to 255             offset as is, change as is
Bid above (offset > 255)    offset 255, change as is
Ask below (offset < 0)      offset 0, change as is
Bid below or ask above      offset 0, change 0
=========================== ===================================

Every accepted event is dispatched to its partition and produces exactly
one result, including an event whose change is 0.

Book and result
~~~~~~~~~~~~~~~

The book of an instrument is ``bid[t]`` and ``ask[t]`` for t from 0 to
255, the sums of the clamped changes. With 4096 orders of at most
2\ :sup:`20` - 1 lots, no sum reaches 2\ :sup:`32`, so 32-bit sums never
overflow. After each event the block computes a result from the book as
it stands after that event. Write ``A(<=p)`` for the ask volume at or
below tick p, ``B(>=p)`` for the bid volume at or above p, and
``L(p) = A(<p)``.

============= ===========================================================
Result field  Value
============= ===========================================================
p*            the highest p in 0 to 255 with ``L(p) <= B(>=p)``
volume        ``min(A(<=p*), B(>=p*))``
found         1 when volume is above 0
imbalance     ``|B(>=p*) - A(<=p*)|``
side          1 when ``B(>=p*) > A(<=p*)``, else 0
tick          base + p*, 14 bits
============= ===========================================================

Since ``L(0) = 0``, p* always exists. The rule for p* is also the
tie-break between ticks of equal volume, and the reference model follows
it exactly.

Publish
~~~~~~~

The publish store keeps, per instrument, the last published found, side,
tick, volume, imbalance and sequence number, all 0 after the core reset.
A result whose found, side, tick, volume and imbalance differ from the
stored ones is sent as a message with the stored sequence number plus 1
(modulo 4096) and then stored. An equal result sends nothing. Messages of
one instrument leave in event order. Messages of different instruments may
interleave in any order.

Republish request
~~~~~~~~~~~~~~~~~

A write to ``REPUBLISH`` sets a republish request for each instrument
whose bit is 1 (see the register map in `Interface <interface.rst>`_).
For every pending request the block sends exactly one message for that
instrument. It carries the stored found, side, tick, volume and
imbalance and the stored sequence number plus 1 (modulo 4096), and the
new sequence number is written back to the store. The message therefore
repeats the instrument's last message with the next sequence number. For
an instrument that has sent nothing since the core reset, it carries
found, side, tick, volume and imbalance of 0 and sequence number 1.

The tick is the stored absolute tick, so a ``BASE`` write after the
result was stored does not change it. A republish is sent whatever the
instrument's ``ENABLE`` bit. It is not an event. It leaves the order
table, the book and the resting and in-flight counts as they are, and of
the counters it steps only ``MESSAGES`` and ``REPUBLISHED``. Because it
writes back the stored values, it neither causes nor suppresses the
message of a later result.


Pipeline
--------

An event passes five stages from west to east. They are the ingress with
the order table, dispatch, the partition's tree, the result queue, and
publish. The top paces events at one every 2 cycles, because the order
table and the publish store each take a read and a write per event on
one port.

Order table
~~~~~~~~~~~

The ingress registers ``evt_data`` at the pins. It raises ``evt_ready``
in at most one of two cycles, on a fixed phase that the egress shares, and
holds it low by the rule of `Interface <interface.rst>`_, section Event
and message handshakes. The ingress counts an event's release by
dispatch one cycle late, which can only hold ``evt_ready`` low for one
cycle more than needed.

The table is two 2048x39
macros (bank = id bit 0), and the 2 cycles per event give one read slot
and one write slot. The table write of event k lands after the read of
event k+1, so event k+1's read data is replaced by event k's new entry
when both carry the same id. This one-deep forward makes back-to-back
events on one id behave as if each had finished before the next.

========= ============================================================
Edge      Step
========= ============================================================
0         ingress register at the pins
1         table read (the macro samples the address)
2         table data registered, forward from the previous write
3         decision register with the new entry and the change, and the
          dispatch queue entry with the clamped offset
4         table write of this event (after the next event's read)
========= ============================================================

Dispatch
~~~~~~~~

Each accepted event enters a 4-entry dispatch queue at edge 3, between
the decision register and the spine. The queue's head is sent in the same
cycle when it may go, so an event that finds the queue empty reaches the
first spine register at edge 4. Dispatch sends the local instrument,
offset, side and change along the spine to the owning partition through
two registers. Dispatch needs two things for an event.

- A credit for the target partition. Each partition has a 4-entry input
  queue and returns one credit per freed entry, through two spine
  registers. The credit loop from dispatch to the credit's return is 8
  cycles, so 4 credits allow one event every 2 cycles into a
  partition, more than the partition's own rate of one every 3.
- Room in the result queue. An event is dispatched only while the free
  entries of the result queue exceed the events on their way to it,
  counting the event being dispatched. An event is on its way from its
  dispatch until its result enters the queue. Dispatch counts the results sent and not
  yet read out of the queue and sends while that count is below 15, which
  is the same rule. One of the 16 entries therefore always stays free, and
  the queue holds at most 15 results.

The result queue has 16 entries and takes up to four results per cycle
(in partition order when they arrive together). It feeds the publish
stage one result every 2 cycles. Its size follows from the dispatch loop.
From the dispatch queue (edge 3) to the publish read (edge 26) is 23
cycles, and partition slot alignment adds up to 2, so at one event every
2 cycles about 12 results are sent and not yet read out. That is below
the 15 that the rule allows, and the remaining entries absorb results
from several partitions that arrive together. The partitions never stall.

The ingress's hold limit and the dispatch queue both count 4 events, so
the queue never overflows. Events wait in it while a partition has no
credit or the result queue has no room, and ``evt_ready`` is low while
it is full.

Dispatch also keeps an in-flight count per instrument for the ``BASE``
write rule. The count rises one cycle after the registered accept pulse
of the decision register (edge 5 for an uncontended event) and falls one
cycle after the publish compare (edge 29). The register block reads a
registered busy vector that ORs, per instrument, the enable bit, a
resting count above 0 and an in-flight count above 0, so its view is one
core cycle old. This is safe because an enable write and a base write are
separate register transfers, and no event of a disabled instrument is
accepted.

Partition
~~~~~~~~~

Each partition keeps, per instrument, a radix-4 tree of bid and ask
volume over the collar. A word is one node's four children, each as a
64-bit lane of bid and ask. The root words are flops, and levels 1, 2 and 3
are the three banks (see `Memories`_). Each bank is single-port and sees
three accesses per event: the update read, the update write and the
descent read. The partition issues an event into a slot of 3 cycles whose
phases give each access its own cycle, and level l+1 runs 3 cycles after
level l. In each bank, counted from the bank's update read of event k:

========= ======== ================== =============== ======= ======= ============
Cycle     0        1                  2               3       4       5
========= ======== ================== =============== ======= ======= ============
Event k   read     data registered,   modify (add     held    write   descent read
                   changed field      the change)
                   selected
Event k+1                                               read
========= ======== ================== =============== ======= ======= ============

At cycle 1 the bank registers the read word and, beside it, the 32-bit
field that the event changes, taken from the read data or from the
forward. At cycle 2 it adds the change into that field and loads the
modified word. Event k+1 reads before event k has written. When the rows
match, its changed field is taken from event k's modified word, which is
still held in the modify register, and only that field loads. This
one-deep forward keeps the modify at one cycle. The descent of event k
reads after k's write and before k+1's, at every level, so it sees
exactly the book after event k. A descent read is registered as lane
pair sums, with the asks of lanes 0 and 1 and the bids of lanes 2 and 3
already added (and at the leaves the other two pairs as well), which
moves one add ahead of the register.

The root words are flops, 192 per instrument. The descent never reads
the bid of lane 0 or the ask of lane 3 above the leaves, because it
always keeps the first child and carries only the bids above the chosen
one, so those two fields are not kept and read as 0. The root field is
selected at the issue edge (7), the change is added at edge 8, and at
edge 9 the field is written together with a copy of the instrument's
root word, from which the descent starts. The timing at the partition's
ports is the same as with an update in the issue cycle.

An event issues when the previous issue was exactly 3 cycles earlier or
at least 6 cycles earlier. Otherwise it waits in the input queue. The
rule follows from the schedule above. An issue 1 cycle after event k
would write in the cycle of k's descent read, and 4 or 5 cycles after
would read in the cycle of k's write or descent read. An issue 2 cycles
after k fits k alone, but it would collide with the event before k when
that one issued 3 cycles before k, and its modify would need a second
forward path. A partition with no bank access pending issues an
arriving event at once.

Descent
~~~~~~~

The descent finds p* level by level, from the root to the ticks. It keeps
two running sums, ``Lacc`` (ask volume below the current node) and
``Uacc`` (bid volume at or above the end of the current node), both 0 at
the root. For child j of the node, with first tick t\ :sub:`j`, it forms

- ``L_j = Lacc + sum over i < j of ask_i``,
- ``U_j = Uacc + sum over i >= j of bid_i``,

and chooses the last j with ``L_j <= U_j``. It then sets
``Lacc = L_j`` and ``Uacc = Uacc + sum over i > j of bid_i`` and goes
down into child j. Child 0 always qualifies, because ``L_0 = 0`` at the
root, and below the root child 0 starts at the tick that qualified in the
parent. At the leaves p* = t\ :sub:`j`, ``A(<=p*) = L_j + ask_j`` and
``B(>=p*) = U_j``.

Each level takes 3 cycles (read, register, prefix sums and compare with
the next address), so the descent moves down the tree at the pace of the
update. Results leave the partition in issue order.

Why p* maximizes the executable volume
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``L(p)`` never falls as p rises and ``B(>=p)`` never rises, so the ticks
with ``L(p) <= B(>=p)`` form a run from 0 up to p*, and the descent finds
its end. At each node, ``L_j`` and ``U_j`` are exactly ``L`` and ``B(>=)``
at the child's first tick, so the last qualifying child holds p*.

Write ``f(p) = min(A(<=p), B(>=p))``. For p < p*,
``f(p) <= A(<=p) <= A(<p*) = L(p*) <= B(>=p*)``, and
``A(<=p) <= A(<=p*)``, so ``f(p) <= f(p*)``. For p > p*, the tick p*+1
fails the condition, so
``B(>=p) <= B(>=p*+1) < L(p*+1) = A(<=p*)``, and
``B(>=p) <= B(>=p*)``, so again ``f(p) <= f(p*)``. Hence p* maximizes
``min(ask at or below, bid at or above)``, and among ticks of equal
volume the rule picks the highest crossing tick.

Publish
~~~~~~~

The egress reads the result queue one result every 2 cycles, reads the
instrument's row of the publish store, compares, and offers a message on
a change. It keeps its own copy of the 16 collar bases, one cycle behind
the registers, and selects the instrument's base at the read stage to
form the tick. The copy cannot be stale for a result, because a ``BASE``
write is refused while its instrument has an event in flight.

The store write is sampled in the cycle after the compare. A result that
reads the row before the previous result's write has landed
takes that write's data when the instruments match, the same one-deep
forward as in the order table.

Republish slots
~~~~~~~~~~~~~~~

A republish request travels from the register block in the west column
to the egress in the east column through two registers, the same path as
the egress's copy of the collar bases. The register block decodes a
``REPUBLISH`` write in core cycle W and loads the written bits into a
one-cycle request vector (``republish_request``) at the edge that ends W.
At the next edge the egress's 16 pending flags take them, so the requests
are pending from cycle W+2.

The egress alternates read and write cycles in step with the ingress. A
read slot is a read cycle outside the clearing of the store. As in
release 1.0, a read slot has room when fewer than two of the message
register, its spare, the read stage and the compare stage hold a valid
entry (``msg_valid + spare_valid + read_valid + compare_valid < 2``).
Each pending request has its own age, which is 0 when the request is set
and rises by 1 in every read slot in which the request stays pending, up
to 16. A request of age 16 is aged. A write performed at the edge that
ends cycle W merges with its instrument's pending request when that
request is still pending in cycle W+2, and the request keeps its age.
When the pending request is taken in read slot W+1 or earlier, the write
sets a new request of age 0, which gives a second message. A result
waits when the result queue is not empty. A read slot with room takes
the first entry of the table below that applies, and sets or clears the
flag ``aged_last`` as the table gives. A read slot without room takes
nothing and leaves ``aged_last`` as it is, while the ages go on rising.

======== ============================================= ========================== ==============
Priority Condition                                     Taken                      ``aged_last``
======== ============================================= ========================== ==============
1        a result waits, a request is aged and         the lowest-numbered aged   set
         ``aged_last`` is clear                        request
2        a result waits                                the result, as in 1.0      cleared
3        a request is pending                          the lowest-numbered        cleared
                                                       pending request
======== ============================================= ========================== ==============

A republish passes the read and compare stages like a result. The read
stage reads the instrument's row of the publish store and sets its valid
bit with a republish flag, and the result queue is not read. The compare
stage takes the stored record after the one-deep forward, as for a
result, and always sends. The message and the store write carry the
stored fields with the sequence number plus 1. The republish keeps the
read and compare valid bits set, so the room rule counts it. It does not
end an in-flight count (``publish_done`` pulses for results only), and
the result queue's and dispatch's counts never see it. The message
register and its spare carry a republish bit, from which the egress
registers the count pulse of ``REPUBLISHED`` and sends it west to the
counters beside that of ``MESSAGES``.

With ``msg_ready`` high every read slot has room. Take one ``REPUBLISH``
write with no other request pending, and number the read slots from 1,
the first in which its requests are pending. Under any traffic, the k-th
of its requests in ascending instrument order (k from 0) is taken by read
slot 17 + 2k at the latest. A result at the head of the result queue
waits at most one read slot (2 cycles) for a republish, because a
republish taken at priority 1 sets ``aged_last``, and the next read slot
with room then goes to the result. An event whose result waits behind a
republish counts as contended.


Memories
--------

Every memory is a single-port macro of the ASAP7 kit behind a wrapper.
Read data is valid in the cycle after the read edge only and is
registered at the next edge.

================ ======================= ===== ========================== =====================================
Memory           Instances (macro)       Rows  Row of an access           Word
                                         used
================ ======================= ===== ========================== =====================================
Order table      ``u_table0``,           2048  id[11:1], bank id[0]       {instrument 4, side 1, tick 14,
                 ``u_table1`` (2048x39)  each                             quantity 20}, instrument at bit 38
Publish store    ``u_publish_a``,        16    instrument                 A {tick 14, volume 32},
                 ``u_publish_b`` (32x46)                                  B {imbalance 32, side 1, found 1,
                                                                          sequence 12}
Tree root        flops, 256 per local    \-    local instrument           four lanes, lane = offset[7:6]
                 instrument
Tree level 1     ``u_level1`` (64x256)   4 x   instr x 4 + offset[7:6]    four lanes, lane = offset[5:4]
                                         IPP
Tree level 2     ``u_level2`` (64x256)   16 x  instr x 16 + offset[7:4]   four lanes, lane = offset[3:2]
                                         IPP
Tree level 3     ``u_level3_bid``,       64 x  instr x 64 + offset[7:2]   bid or ask half of four lanes,
                 ``u_level3_ask``        IPP                              lane = offset[1:0]
                 (256x128)
================ ======================= ===== ========================== =====================================

IPP stands for ``INSTR_PER_PART`` and instr for the local instrument. A
256-bit word holds four lanes, and lane j is bits ``[64*j +: 64]`` with
ask in its low 32 bits and bid in its high 32 bits. At level 3 the bid
macro holds the bid of lane j at ``[32*j +: 32]`` and the ask macro the ask
of lane j at the same bits. At 4 instruments per partition, levels 2 and
3 use every row of their macros, so 4 is the largest value these macros
allow. Level 1 uses 16 of its 64 rows, because the 64x256 is the
library's only 256-bit macro.


Throughput and latency
----------------------

=============================== ================== =====================================
Stage                           Rate               Limit
=============================== ================== =====================================
Ingress, order table, publish   1 event / 2 cycles read slot and write slot on one port
Partition                       1 event / 3 cycles three bank accesses per event
Events spread evenly            1 event / 2 cycles each partition gets 1 / 8 on average
Events on one instrument        1 event / 4 cycles needed, 1 / 3 available
=============================== ================== =====================================

Events are spread evenly when the instruments take them in rotation, each
instrument every 16th event.

Latency is counted in registers from the edge at which ``evt_valid`` and
``evt_ready`` are both high (edge 0) to the edge at which the message is
first offered on ``msg_valid``. A store or partition with nothing
pending starts at once.

======== ======================================================
Edge     Register
======== ======================================================
0        ingress register at the pins
1        order-table read (the macro samples)
2        table data registered
3        decision register and dispatch queue
4, 5     spine registers
6        partition input register
7        issue, with the root field select and the level 1 update read
8, 9     root add, root write with the descent's copy
12       descent read of level 1
15       descent read of level 2
18       descent read of level 3
19       leaf data registered
20       leaf prefix sums
21       result register
22       partition output register
23, 24   spine registers
25       egress input register (result queue)
26       publish read (the macros sample)
27       publish data registered, compare
28       message register, ``msg_valid``
======== ======================================================

An isolated event takes 28 cycles against the requirement's bound of 32.
An event is without contention when ``msg_ready`` is high and no other
event, result or republish waits ahead of it in any queue, so that it
waits only for slot alignment. Under load without contention, slot
alignment adds at most 1 cycle at the order table, 2 at the partition's
issue and 1 at the publish store, so the latency stays within 32.

While no republish request is pending, the egress runs cycle for cycle
as in release 1.0, so the rates and the latency above hold unchanged. The
delay that a request adds is given in `Republish slots`_.


Clocks and modes
----------------

The core clock ``clk`` and the register clock ``rclk`` are asynchronous
to each other. In shift, ``clk`` carries a 500 MHz test clock.

======== ============= =========== ========== ========================================
Mode     ``test_mode`` ``scan_en`` ``clk``    Group gates
======== ============= =========== ========== ========================================
func     0             0           1.176 ns   open, ``rclk`` at 10 ns drives the
                                              register port
capture  1             0           1.176 ns   open, the register port runs on group 0
shift    1             1           2.0 ns     each passes one pulse in five
======== ============= =========== ========== ========================================

The clock control in the top (``u_clock_ctrl``) sits at the split of the
clock trunk in the spine. It holds a five-bit ring counter ``ring`` on the
ungated ``clk`` and five group gates, which are clock-gating cells.
Group 0 clocks the top's logic and groups 1 to 4 clock ``u_part0`` to
``u_part3``. Gate n is enabled by ``!(test_mode & scan_en) | ring[n]``.
The ring counter's next state is

- ``5'b00001`` while ``scan_en`` is low,
- the rotation ``{ring[3:0], ring[4]}`` while ``scan_en`` is high and
  ``ring`` is one-hot,
- ``5'b00001`` otherwise.

In shift, group n therefore pulses 2n ns after group 0, with a period of
10 ns, and the generated clocks ``shift_g0`` to ``shift_g4`` sit on the
gates' outputs. Every shift cycle starts with group 0, so the top takes
the partitions' chain ends before the partitions move. The ring has no
reset and reaches one-hot within one cycle from any state. The output
``scan_phase`` is ``ring[0]``, a flop output, and is high in the test
clock cycle whose closing rising edge pulses ``shift_g0``. It is high
whenever ``scan_en`` is low.

The register port's flops take ``rclk`` in functional mode and group 0
in test mode, through a clock multiplexer (``u_rclk_mux``), so they are
scanned with the top. Wide enabled registers at both levels have their
own clock gates, whose test enable is ``scan_en``.


Resets
------

``rst_n`` resets the core and ``rrst_n`` the register port's ``rclk``
side. Each passes a two-flop synchronizer and an output flop in its own
clock domain, and both assert and release synchronously, because no
ASAP7 scan flop has an asynchronous reset. Every register that needs a
reset takes it synchronously.

============== ============================================================= ==========
Reset          Effect                                                        Minimum
============== ============================================================= ==========
``rst_n``      Resets every core register that has a reset, which covers     8 ``clk``
alone          pipeline valid bits, queues, credits, counters, ``ENABLE``,
               ``BASE``, the scan masks (with ``test_mode`` low) and the
               register bridge's core side apart from its acknowledge
               level. After the release the top clears the order table
               (2048 cycles, both banks at once) and the publish store,
               and each partition clears its tree. ``evt_ready`` stays
               low and register accesses wait until clearing is done.
               (1.1) The republish request vector, the pending requests
               with their ages and ``aged_last`` are reset too.
``rrst_n``     Resets only the ``rclk`` side of the register bridge, so      4 ``rclk``
alone          ``reg_ack`` is low, ``reg_rdata`` 0 and no request open.
               Events and messages go on. (1.1) Pending republish
               requests are kept.
Both           Both effects. The register port is usable again once both     both
               have ended and clearing is done.
============== ============================================================= ==========

No port accepts a transfer while the logic behind it is in reset or
clearing. Count as edge 1 the first edge of a reset's clock that samples
its pin low. The synchronizer's stages take the reset at edges 1 and 2,
and the internal reset rises at edge 3. ``evt_ready`` and ``msg_valid``
fall at that edge, because the core synchronizer's second stage clears
them as well, and ``evt_ready`` stays low until clearing is done. In the
same way ``reg_ack`` falls and ``reg_rdata`` reads 0 at edge 3 of
``rrst_n``. When a fall meets an edge, each of these edges can come one
later. An event or a message can still be taken at edge 3, and none
after it, and no acknowledge rises at or after edge 3. Counting the first
``clk`` edge that samples ``rst_n`` high as edge 0, ``evt_ready`` first
rises at edge 2053, or one edge later when the release meets an edge.

A register transfer that a reset meets is answered once at most, and no
request is performed twice. The core's acknowledge level has no core
reset. It rises when the core performs a request and falls once the
synchronized request level is low. A request that the core performed
before a core reset is therefore not performed again after clearing, even
while ``reg_req`` stays high. Its acknowledge carries the data read
before the reset, because the core's read-data holding register has no
reset either, and the reset undoes a write's effect. A request that the
``rclk`` side had taken and the core had not performed is performed once
after clearing, so a read returns either the value before the reset or
the value after clearing. Across ``rrst_n``, a request that the ``rclk``
side had taken and not acknowledged by edge 3 gets no acknowledge. The
core performs it once, unless the core is in reset or clearing until
``rrst_n`` withdraws it, and the ``rclk`` side takes no new request until
the core's acknowledge, synchronized, is low. The interface description
lists each case.

Minimum lengths
~~~~~~~~~~~~~~~

A reset must stay low at its pin until it has reached the last register
that it resets, counted from the first clock edge that samples the pin
low. A fall that meets a clock edge is sampled cleanly one cycle later at
the latest, and the synchronized pulse is as long as the pin's low time
within one cycle, so a reset of the minimum length reaches every register.

=========================================================== ============= =============
Step                                                        ``rst_n``     ``rrst_n``
=========================================================== ============= =============
Two-flop synchronizer                                       2             2
Output flop of the synchronizer                             1             1
Register in the top that drives each partition's ``rst``    1             \-
Partition's pin register                                    1             \-
Last registers take the reset (the partition's, or the      1             1
register port's)
Margin                                                      2             \-
Total                                                       8 ``clk``     4 ``rclk``
=========================================================== ============= =============

The margin of the core reset covers a release that meets a clock edge,
with one cycle to spare. The partition registers its ``rst`` once at the
pin, and only that register, ``clear_busy`` and ``upd_credit`` take the
pin directly. ``upd_credit`` is low from the first reset edge until the
next issue, so the top's 4 credits always match the 4 empty queue
entries. The register port's 4 ``rclk`` cycles also cover the core
side's reaction to a request withdrawn by that reset, which takes a few
``clk`` cycles, well under one ``rclk`` cycle. The partition clears
``64 x INSTR_PER_PART`` rows, fewer than the top's 2048, so the top's
clearing covers it.

Scan
----

Both levels are full scan, and every chain enters its partition through
the top. Each partition has 16 chains, and each partition chain is
followed by a short segment of top flops, which makes 64 chains. The
chains are stitched by location during scan insertion.

The four partitions are copies, so ``scan_in[c]`` is broadcast, without a
top flop in the way, to chain c of all four, and one pattern tests all
four copies (Test Compression, chapter 8 of the lecture notes based on
VLSI Test Principles and Architectures, section Broadcast-Scan Based
Scheme). On the way out, the compactor in the top XORs one chain
end of each partition into each channel, each through a mask bit:

``scan_out[c] = XOR over p of (chain (c+p) mod 16 of partition p) & mask[p][(c+p) mod 16]``

A mask bit of 1 observes the chain. The 64 mask bits are 0 after a core
reset with ``test_mode`` low, and ignore the core reset while
``test_mode`` is high, because the reset synchronizer is on a chain and
its output then carries scan data. While ``scan_mask_en`` is high they shift in from the channels at
each group 0 edge (``mask[0][c]`` takes ``scan_in[c]`` and ``mask[p][c]``
takes ``mask[p-1][c]``), and they hold otherwise. After 4 such edges,
the bit driven first on ``scan_in[c]`` sits in ``mask[3][c]`` and the bit
driven last in ``mask[0][c]``.

The rotation by p is there because the four copies take identical loads.
Their good responses on one chain are identical, so a plain XOR of the
four copies of chain c would always give 0, and a failure that all four
share, such as a systematic defect in one flop's logic, would flip all
four bits and cancel. With the rotation, one channel sees four different
chains, and one flop failing in all four copies reaches four different
channels.

The SRAM outputs are the unknowns. Because the four copies take the same
load, an unknown lands at the same place of a chain in every copy, and a
chain mask would have to blank that chain in all of them. Every flop
whose D input an SRAM read output reaches through logic alone is
therefore stitched into an X chain. In the partition these are the
read-data registers of the three banks and the 32-bit changed-field
register of each bank, 864 flops, which fill chains 13, 14 and 15. The
top's flops of this kind, which capture the order-table and publish read
data, go into the top segments behind the partitions' X chains.

These registers hold in a capture that follows a shift. A flag
``read_hold`` in each partition, in the order table and in the egress
sets in every shift cycle (``test_mode`` and ``scan_en`` high), clears
only at a reset, and stays off the chains. While it is set, the clock
gates of the registers above are closed outside the shift, so they keep
their scan load through any number of capture pulses and no unknown SRAM
data enters the logic. A pattern must therefore load the reset
synchronizers and the partitions' reset registers inactive. In
functional mode, and in capture mode entered through a reset without a
shift, the flag is clear and the book runs as normal.

=================================== =========================================
Pattern                             Unknowns at the chains
=================================== =========================================
Shift, one capture pulse, shift     none, every mask may stay open
Shift, two capture pulses, shift    none, every mask may stay open
=================================== =========================================

The hold was chosen over two other ways of keeping the unknowns out. A
test-mode path that gives each SRAM's read data a known, scan-controlled
value would add a gate to the read paths, which set the clock and had 33
ps of setup slack at SS through the hierarchy. X chains widened to the
register stage behind the read registers would leave two-pulse patterns
blind to that stage, which holds the banks' modify adders and the
descent. The cost of the hold is that the SRAM read paths themselves (the
macros' read data, the lane-pair adders ahead of the read registers and
the changed-field select) are observed by no logic pattern. With the
SRAM contents unknown they were unobservable anyway. Everything behind
the read registers is launched from their scan load, so two-pulse
at-speed patterns test the modify step and the descent.

The masks are no longer needed against unknowns. They select which
chains of which partition reach a channel, so a failing bit can be traced
to one chain of one copy. An unknown that reaches the compactor corrupts
every bit compacted with it (Multi-modal response compaction adaptive to
x-density variation, introduction), which is why the masks act per chain
and per partition.

Two groups of top flops are left off the chains. The 5 flops of the ring
counter make the shift clocks, so shifting them would change the clocks
that shift them. The 64 mask flops must hold through the shift, because
they decide what each shift cycle observes.

The flops that release 1.1 adds for the republish request are ordinary
chain flops with a reset, stitched into the shortest top segments. None
of them captures SRAM read data, so none is on an X chain or under the
read hold.

In release 1.3 the spare flops of the 1 GHz grade are chain flops too,
stitched by location with the others: 26 in the partition's plain
chains and 84 in the top's segments. Their D input is tied low, so a
capture loads 0, and a spare flop that a change puts to use stays on its
chain. ``doc/scan-1.3`` lists them.

Every chain flop is an SDFH cell, whose only output is the inverted QN,
so every flop inverts the bit that it passes on. The parity of each
chain and segment, which tells whether a bit leaves inverted, is listed
in the scan description.

Every crossing between groups runs from a partition to the top. Partition
p launches at 2(p+1) ns after group 0 and the top captures at the next
group 0 edge, 10 ns after the last, which leaves at least 2 ns of setup
(``u_part3``) and 2 ns of hold (``u_part0``). A crossing the other way
would capture the new value 2 ns after launch. ``scan_in`` reaches every
group, so its timing at the test port is given against ``scan_phase``
(see `Integration notes <integration.rst>`_).

Scan description
~~~~~~~~~~~~~~~~

The flow stitches the chains by location at placement and writes the
scan description, which ``make scan-doc`` copies into the repository as
``doc/scan/cab_part_chains.txt`` (the 16 partition chains, flop by flop)
and ``doc/scan/cab_top_segments.txt`` (the 64 top segments, the channel
of each chain, the mask bit order and the flops on no chain). The
figures below come from the description generated at the placement of the
read-hold RTL (commit 937cf3e), whose chains the final layouts keep.

=============================================== ==================
Item                                            Placement
=============================================== ==================
Partition chains                                16
Flops per partition chain                       272 to 273
X chains (13, 14, 15), flops each               288
Top segments                                    64
Flops per top segment                           12 to 86
Top flops in the segments behind X chains       145
Top flops on no chain                           71
Shift cycles per load                           358
Shift cycles per load, required at most         800
=============================================== ==================

A load takes as many shift cycles as the longest partition chain with
its segment. Loading the masks takes 4 more shift cycles, one per
partition. A shift cycle is one period of the group clocks.

Segment lengths move by a few flops from one placement to the next,
because each synchronizer's last stage follows its first stage on the same
segment. ``make check-scan-cab_top`` compares the traced chains with the
list that the description is made from, so run it and ``make scan-doc``
after every placement.


Floorplan and clocking
----------------------

Top
~~~

The top is a 2:1 rectangle. Events flow west to east.

- The west column holds the pins for ``evt_*``, ``reg_*`` and ``scan_*``,
  the ingress, the register port and the two 2048x39 macros. The macros
  stand upright (166.6 um tall) with their pin edges facing the ingress
  logic, leaving room for the pins and the spine's entry.
- The four partitions sit 2 x 2 on either side of a west-to-east spine.
  The northern two are placed R0 with their ports on their south edge.
  The southern two are mirrored (MX), so their ports face the spine too.
- The spine is a logic channel for the dispatch and return registers,
  the clock trunk and the group gates. The plain channel between the
  western and eastern pairs is at most 12 um wide.
- The east column holds the egress, the two 32x46 macros and the
  ``msg_*`` pins.
- Both clock pins sit at the southwest corner, where the chip's spine
  ends.

The top routes M1 to M7 and the partitions M1 to M6. M8 and M9 carry
power.

Partition
~~~~~~~~~

The four macros line the partition's outer edge, each placed so that its
pin edge faces its bank's datapath. The root flops and the descent logic
sit between the banks. The port registers line the spine edge, inputs on
its west half and outputs on its east half, with the clock pin at its
middle. The partition's utilization is 53%, counting standard cells with
taps and the macros over the core area.

The plan derived the outlines below from the macro abstracts and cell
estimates. The last column gives the outlines of the first placement
(run record ``runs/first-placement.rst``). They were measured before
routing and are estimates of the final layout.

.. list-table::
   :header-rows: 1
   :widths: 22 38 18 22

   * - Item
     - Derivation
     - Plan
     - First placement
   * - Partition macros
     - 2 x 33.25 x 46.8 um + 2 x 16.72 x 84.0 um
     - 5,900 um\ :sup:`2`
     - same
   * - Partition cells
     - 4,600 scan flops of 0.36 um\ :sup:`2`, 19,400 others of
       0.09 um\ :sup:`2`
     - 3,400 um\ :sup:`2`
     - 4,402 flops, 15,781 cells (first synthesis)
   * - Partition core
     - (macros + cells) / 0.53
     - 17,600 um\ :sup:`2`
     - 52.2% utilization after placement
   * - Partition outline
     - about 20 um of logic under the 84 um macros
     - 170 x 104 um
     - 174.53 x 102.60 um
   * - Channel between the partition pairs
     - plain channel
     - at most 12 um
     - 5.62 um
   * - Spine
     - dispatch and return registers, clock trunk, group gates
     - 30 um
     - 21.6 um
   * - Top width
     - 2 partitions, the channel, west and east columns of about 64 um
     - 480 um
     - 457.92 um
   * - Top height
     - 2 partitions and the spine
     - 240 um
     - 228.96 um (2:1)

Clock tree
~~~~~~~~~~

The top's tree runs a trunk of LVT clock buffers on M6 and M7 from the
southwest pins to the centre of the spine. The group gates sit at the
trunk's split, one on each branch, so the 2 ns offsets between groups
hold within 150 ps at both corners. From the split, equal branches reach
the four partition clock pins and the top's own regions, allowing for
each partition's own insertion delay from its timing views. Insertion is
at most 600 ps and skew at most 100 ps over every register of the
hierarchy. The trunk's insertion is estimated at 500 ps with LVT
buffers, where RVT buffers would reach the limit.

The port budgets count from the block's mean clock arrival at its
registers. With an output delay of 640 ps and 35 ps of setup
uncertainty, a message output has 1176 - 640 - 35 = 501 ps from that
arrival, which holds only when the receiver's clock arrives as late as
the block's. The integration notes give that arrival as a requirement,
and the top's tree is designed for an insertion well under its limit.


Power and IR drop
-----------------

The static IR-drop limit is 3% per rail through the hierarchy, at 1.25
times the power of the sustained workload. Because the drops of the two
levels add, the limit is shared as 2% for the top and 1% for the
partition. Static drop scales with power, so sign-off measures at 1.0
times the workload against 1.6% and 0.8%. Each shift group is checked
alone with half its flops toggling at the 500 MHz edge rate.

============ ================ ========================
Macro        Power            Count
============ ================ ========================
256x128      2.0 mW           2 per partition
64x256       2.0 mW           2 per partition
2048x39      2.5 mW           2 in the top
32x46        0.5 mW           2 in the top
============ ================ ========================

The top's M8 and M9 mesh lies under bumps at a 50 um pitch that cover
the outline, alternating VDD and VSS, with the first bump 25 um from the
die's lower left corner. VDD and VSS straps alternate every 3 um on both
layers at their widest (2 um, with the 1 um spacing that straps this wide
need), so each 16 um pad covers two or three straps of its own net. M9 has
0.4 ohm a square, and a single strap pair under each bump row and column
drops about 4% at the workload. The top's M7 straps, at a 5.4 um pitch,
reach each partition's M6 straps through via stacks, with a join near
the middle of every partition pin strip. Each publish macro draws 2.9 mW
on 68 um\ :sup:`2`, 50 um from the nearest VSS bump, so it has M6 and M7
straps of its own above its M5 straps.


Sizes
-----

The first synthesis (run record ``runs/first-synthesis.rst``) set
``INSTR_PER_PART`` by the partition's cell count, taking the value that
comes nearest to the requirements' estimate of 24,000 cells. The
instruments (``4 x INSTR_PER_PART``), the tree rows, the root flops and
the outlines follow from it, and the rates and the latency do not depend
on it.

=============== ========= =========================================== ======= ==========
Level           Estimate  Synthesis                                   Planned Ceiling
=============== ========= =========================================== ======= ==========
``cab_part``    24,000    15,781 cells at 4 instruments (first        16,000  32,000
                          synthesis), 15.0k at 3, 14.5k at 2;
                          15,847 with the read hold
``cab_top``     14,000    15,139 cells (first synthesis); 15,197 with 14,000  28,000
                          the read hold
=============== ========= =========================================== ======= ==========

``INSTR_PER_PART`` stays 4, the largest value that the tree macros allow.
Even at that value the partition synthesizes to about two thirds of the
requirements' estimate, so the planned partition size is corrected from
24,000 to about 16,000 cells, and the cell ceiling of sign-off is twice
that. The whole block is then about 80,000 synthesized and 100,000 placed
cells. The read hold (see `Scan`_) adds a flag and its gate terms at
each place.

The outlines were frozen with the RTL. The partition's is the outline at
which the frozen netlist, with its taps and macros, fills 53% of the core
(9,210 um\ :sup:`2` of cells, taps and macros, a 17,378 um\ :sup:`2` core and
with the 1.08 um margins a die of 175.0 x 102.7 um, at most 17,975
um\ :sup:`2`). The top's is the 2:1 rectangle around four partitions at that
outline, the spine and the west and east columns, 459.0 x 229.5 um, at
most 105,400 um\ :sup:`2`. Sign-off holds both die areas to these goals.
Cell counts, flop counts, chain lengths and insertion delays that come
from synthesis or placement are estimates of the final layout until
routing, and the SRAM figures rest on the macros' abstracts.


1 GHz grade
-----------

Release 1.2 runs release 1.1's function at a core clock of 1.000 ns. Its
RTL is the frozen RTL with the republish patch, as the release 1.1 build
patches it, and both levels are implemented again from synthesis to GDS.
It is not an ECO. The outlines and the top's pins are those of release
1.1, so the chip takes the grade's views in the same slot.

Modules, instances, clocks, modes and ports keep release 1.1's names. At
the top the partition is still the ``cab_part`` macro, read through the
views and sign-off report of the 1 GHz partition. The grade's levels and
files are these:

============= ============================== ==============================
Item          Partition                      Top
============= ============================== ==============================
Level         ``cab_part_1g``                ``cab_top_1g``
Configuration ``signoff/cab_part_1g.toml``   ``signoff/cab_top_1g.toml``
Build folder  ``build/cab_part_1g/``         ``build/cab_top_1g/``
============= ============================== ==============================

Each configuration includes the locked limits file of the same name, such
as ``signoff/cab_top_1g.limits.toml``. Both levels use the constraints of
release 1.1. They take the core period in picoseconds from the variable
``CORE_PERIOD_PS``, which is 1176 when it is not set and 1000 for the
grade.

Targets
~~~~~~~

Only the core period changes. Every other target keeps the absolute value
that the requirements give it, so the budgets that depend on the period
get tighter.

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - Target
     - 1 GHz grade
   * - Core clock ``clk``, func and capture
     - 1.000 ns at SS, 0.63 V and 100 C (1.176 ns in release 1.1)
   * - Uncertainty and derates
     - 35 ps setup, 8 ps hold, 5% OCV, hold at SS and FF
   * - ``evt_*``, ``msg_*``
     - 530 ps and 640 ps outside the block
   * - ``reg_*``
     - 4 ns each way, ``rclk`` at 100 MHz
   * - Clock insertion and skew
     - at most 600 ps and 100 ps through the hierarchy
   * - Shift
     - 100 MHz per group from the 500 MHz test clock, group edges 2.0 ns
       apart within 150 ps at SS and FF
   * - SLVT share
     - at most 25% of the cells of each level
   * - Partition utilization
     - 53%, within the 1.5 points that ``make check-targets`` allows
   * - Plain top channels
     - at most 12 um
   * - Scan
     - 16 ``scan_in`` and 16 ``scan_out`` channels, at most 800 shift
       cycles a load
   * - Sustained rates
     - 2.0 cycles per event spread, 4.0 on one instrument
   * - Latency
     - at most 32 cycles
   * - Republish
     - the k-th request of one write by read slot 17 + 2k, a result held
       back at most 2 cycles at a time
   * - Static IR drop
     - see `Power at 1 GHz`_
   * - Partition outline
     - at most 17,975 um\ :sup:`2`
   * - Top outline
     - at most 105,400 um\ :sup:`2`, every pin on the same edge, in the
       same order and at the same place as in release 1.1

The partition's own pins may move.

Timing budgets
~~~~~~~~~~~~~~

Uncertainty and port delays are absolute, so a path of one full cycle
loses all 176 ps by which the period shrinks. Taken from release 1.1, the
worst paths start well below zero. The last column is derived, not
measured.

================================== ============= =========== ==============
Path                               Run           Release 1.1 At 1.000 ns
================================== ============= =========== ==============
Partition, worst setup (sign-off)  release 1.1,  +30.0 ps    about -146 ps
                                   b10a95d
Top, worst setup (sign-off)        release 1.1,  +52.3 ps    about -124 ps
                                   b10a95d
Flat, worst setup                  release 1.1,  +26.5 ps    about -150 ps
                                   b10a95d
Message outputs, setup (flat)      release 1.0,  +212.2 ps   about +36 ps
                                   84eb69c
================================== ============= =========== ==============

The port budgets follow from the period. Each counts from the mean clock
arrival at the port registers and leaves 35 ps of uncertainty.

================== ================== ==================================
Ports              Outside the block  Inside, at 1.000 ns
================== ================== ==================================
``evt_*``          530 ps             1000 - 530 - 35 = 435 ps
``msg_*``          640 ps             1000 - 640 - 35 = 325 ps
``reg_*``          4 ns on ``rclk``   unchanged
Partition ports    400 ps             1000 - 400 - 35 = 565 ps
================== ================== ==================================

The partition's constraints keep 40% of the period outside its ports for
the top's spine register and wire, which is 400 ps at 1.000 ns (470 ps in
release 1.1).

Cells and area
~~~~~~~~~~~~~~

The partition's kept outline is already at 53.2% utilization
(``make check-targets``, 84eb69c), and the tolerance of the layout check
is not area to spend. The top's outline and pins are fixed as well.
Timing must therefore close at zero net area, by these means in this
order:

- VT swaps, which keep the footprint in ASAP7. SLVT goes on the critical
  cones, up to 25% of each level's cells, LVT on the other paths and RVT
  wherever slack allows.
- Sizing. Downsizing off the critical paths pays for upsizing and for
  timing and hold repair.
- Placement of each bank's datapath against its macro's pins, with the
  root and descent logic between the banks.

A trial synthesis and placement at 1.000 ns comes first. It sorts the
violating paths by class and sets an area budget for each step of the
flow.

Clock tree and port arrival
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The partitions tap each SRAM's clock above the registers' leaves on
purpose, because the SRAM read paths set the partition's worst setup
slack and the early clock gives them that slack. The grade keeps this
advance. Register-to-register skew is cut only on the critical paths,
and the tree is judged by the setup of the worst paths, not by the global
skew, which stays at most 100 ps over every clock pin.

The port budgets count from the block's mean clock arrival at its port
registers, as in release 1.0. A shorter tree moves that arrival and the
launch together, so less insertion delay buys no message slack, and it
changes the arrival at which the chip must clock the neighbours. The
grade's mean arrival at SS, TT and FF, measured on its final layout,
goes into the integration notes beside release 1.1's (415.1, 313.8 and
257.1 ps).

Power at 1 GHz
~~~~~~~~~~~~~~

The static IR-drop limit stays 3% per rail at 1.25 times the power of the
sustained workload, now run at 1 GHz. It is shared as 1% for the
partition and 2% for the top, and sign-off measures 1.0 times the
workload against 0.8% and 1.6%. Each shift group is checked alone as
before. The SRAM figures scale with the clock:

============ ========== ==========
Macro        850 MHz    1 GHz
============ ========== ==========
256x128      2.0 mW     2.35 mW
64x256       2.0 mW     2.35 mW
2048x39      2.5 mW     2.94 mW
32x46        0.5 mW     0.59 mW
============ ========== ==========

Scaled by 1.176 from release 1.1, one partition copy draws about 30.3 mW
at 1.25 times the workload. The release 1.1 column gives the IR check's
power for the partition, which release 1.1 kept (``runs/ir-drop.rst``),
and the partition's drop in the release 1.1 run (b10a95d). The 1 GHz
column is an estimate.

================================== ============= ===============
One partition copy, 1.25 times     Release 1.1   1 GHz
================================== ============= ===============
Logic cells                        3.6 mW        4.2 mW
SRAM clock power of the views (4)  12.1 mW       14.3 mW
SRAM figures above (4)             10.0 mW       11.8 mW
Total                              25.7 mW       30.3 mW
Partition drop (share 1%)          0.96%         about 1.13%
================================== ============= ===============

Even without any logic power the partition would drop 0.97%, because its
worst drop lies at the SRAMs. The plan is one or both of the following:

- Gate each SRAM's clock in cycles with no access to that macro. A bank
  is accessed in about 3 cycles of 8 under the spread workload, which
  brings the estimate to about 0.80%. This changes the RTL, with the IR
  report as its reason.
- Strengthen the partition's grid at its SRAMs. It is tried first on the
  release 1.1 partition with its power scaled by 1.176, aiming at 0.9%.

The trials decide which of them the grade takes. The top's estimate,
release 1.1's grid drop scaled by 1.176, is 1.88% against its 2%, which
leaves 0.12 points for the power that closure adds in sizing, the clock
tree and hold buffers.

RTL changes
~~~~~~~~~~~

The RTL changes only where a report gives the reason: a path that VT,
sizing, placement and the clock tree cannot close, with its path report,
or the SRAM clock gating, with the IR report.

No register stage is added between an event and its message. An
isolated event takes 28 cycles, and slot alignment under load adds up to
4 (see `Throughput and latency`_), which makes exactly the 32-cycle
bound. Logic may move between the existing stages. Every change keeps
the one-cycle modify step, both sustained rates, the republish bounds
and the register map, and the latency table must still hold after it.
A change is a patch that the build applies to its copy of the sources
after the republish patch, so releases 1.0 and 1.1 build unchanged. It
is reviewed like any change of the plan, and the testbench must pass on
it unchanged.

The testbench, the reference model and the unit and shift benches run at
the grade's period (``+period_ns=1.0``). The register port's crossing is
then exercised at the new clock ratio, and the spread workload gives the
activity for power at 1 GHz. The republish tests join them once the
fault that the collar test shows at other periods is fixed (see `Design
review <design_review.rst>`_). The project's own checks run on the 1 GHz
top, and its hand-off views, with timing models of every mode at SS, TT
and FF, are built in a folder of their own.


Spare cells and the metal-only change
-------------------------------------

The 1 GHz grade is the layout of the next tapeout. Release 1.3 puts spare
cells into both of its levels, so that a function fix found after the
base layers are made can be wired from them in metal alone. Spare cells
are physical resources that the layout flow adds after synthesis, like
tap and filler cells. They serve no function of the base, and every size
figure gives them apart from the function's cells.

Clusters
~~~~~~~~

Spare cells come in clusters of 15 cells, 2.7 um wide and three rows
tall, in the level's most common threshold voltage (RVT at both levels):

=========================== ===== ==========================================
Cell                        Count Base connection
=========================== ===== ==========================================
``SDFHx1``                  2     clock, scan enable and chain as any flop,
                                  D tied low
``NAND2x1``                 2     inputs tied high, output open
``NOR2x1``                  2     inputs tied low, output open
``NAND4xp75``               1     inputs tied high, output open
``NOR4xp75``                1     inputs tied low, output open
``INVx1``                   2     input tied high, output open
``AO22x1``                  1     inputs tied high, output open
``XOR2x1``                  1     inputs tied low, output open
``BUFx2``                   1     input tied low, output open
``TIEHIx1``, ``TIELOx1``    2     the cluster's own ties
=========================== ===== ==========================================

The 4-input gates serve as 3-input gates with one input left on its tie.
Gates and ties are ``dont_touch``, so that no repair sizes, moves or
removes them. The flops are not, because the clock tree builder refuses a
``dont_touch`` sink. They take the clock of the level's ungated
registers, the partition's ``clk`` pin and at the top group 0's clock,
so the tree balances them in the base and a change never touches a clock
net. A used spare flop therefore runs on the core clock, stays on its
scan chain and takes part in every shift and capture.

Placement rule
~~~~~~~~~~~~~~

Every placed standard cell of a level lies within 40 um (Manhattan) of
the centre of a cluster. The flow (``flow/spares.tcl``) places clusters
FIXED after the first global placement and before the chains are
stitched. It puts one on each node of a grid of at most 40 um over the
core that lies within 10 um of free rows, then adds one beside the row
point farthest from any cluster until every row lies within 36 um. At
the top a finer grid of 15 um covers the register bridge's core side
(``u_reg_core``), where a change of the registers taps its write and read
data. ``make check-spares-<level>`` counts the clusters and fails when a
cell lies farther than 40 um from one.

=================== ========= ============ ========= ============
Level               Clusters  Spare cells  Area      Farthest cell
=================== ========= ============ ========= ============
``cab_part_1g``     13        195          26.5 um2  34.0 um
``cab_top_1g``      42        630          85.7 um2  37.9 um
=================== ========= ============ ========= ============

The figures are those of the routed layouts of commit 69f77a9. The top
needs more clusters than its area alone suggests, because its
standard cells lie in a thin frame of columns, spine and channels around
the four partitions. The four partition copies hold 780 spare cells.
Spares count in utilization, in the SLVT share and in the shift length.

Metal-only change
~~~~~~~~~~~~~~~~~

A change is made on the routed base top (``cab_top_1g``) and built as
the level ``cab_top_1g_eco``, whose patches are
``eco/refusal-cause-rtl.patch`` and ``eco/refusal-cause-bench.patch``.
No cell is added, removed, resized or moved. Spare cells near the logic
that the change taps take their new connections in place of their ties
(``flow/cab_top_1g_eco/gates.tcl``), only the nets whose pins change are
routed again, and every other net keeps its wires. The layout stage
writes the changed nets and the layers that changed, which are the
masks that a tapeout of the change must make again.

