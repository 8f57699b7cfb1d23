Luino-CAB interface
===================

This is what you see at the ports of ``cab_top`` and ``cab_part`` and
through the register port, with the outcome wherever two requests meet on
one address or resource. The function behind it is described in the
`Specification <spec.rst>`_. Every port is sampled or driven at the rising
edge of its clock, and every output named "registered" comes straight
from a flop.


Top ports
---------

================ ===== ===== ============== =====================================================
Port             Dir   Width Clock          Meaning
================ ===== ===== ============== =====================================================
``clk``          in    1     \-             core clock, 500 MHz test clock in shift
``rst_n``        in    1     asynchronous   core reset, active low
``rclk``         in    1     \-             register port clock, asynchronous to ``clk``
``rrst_n``       in    1     asynchronous   register port reset, active low
``evt_valid``    in    1     ``clk``        an event is offered on ``evt_data``
``evt_ready``    out   1     ``clk``        registered, the block takes an event
``evt_data``     in    64    ``clk``        event (see `Event format`_)
``msg_valid``    out   1     ``clk``        registered, a message is offered on ``msg_data``
``msg_ready``    in    1     ``clk``        the receiver takes a message
``msg_data``     out   96    ``clk``        registered message (see `Message format`_)
``reg_req``      in    1     ``rclk``       register request, four-phase
``reg_we``       in    1     ``rclk``       1 write, 0 read
``reg_addr``     in    12    ``rclk``       word address
``reg_wdata``    in    32    ``rclk``       write data
``reg_ack``      out   1     ``rclk``       registered acknowledge
``reg_rdata``    out   32    ``rclk``       registered read data, 0 for a write
``test_mode``    in    1     static         1 in capture and shift
``scan_en``      in    1     ``clk``        1 in shift
``scan_mask_en`` in    1     ``clk``        1 while the compactor masks load
``scan_in``      in    16    shift groups   scan channels, broadcast to the four partitions
``scan_out``     out   16    shift group 0  compacted scan channels
``scan_phase``   out   1     ``clk``        registered, phase of the shift groups
================ ===== ===== ============== =====================================================

Event format
~~~~~~~~~~~~

=========== ======= =============================================================
Bits        Field   Meaning
=========== ======= =============================================================
[63:62]     op      01 add, 10 cancel, 11 modify, 00 reserved (rejected)
[61:50]     id      order id, 4096 ids
[49:46]     instr   instrument
[45]        side    1 bid, 0 ask
[44:31]     tick    absolute price tick
[30:11]     qty     quantity
[10:0]      \-      ignored
=========== ======= =============================================================

A cancel reads only op and id. A modify reads op, id and quantity, and
takes instrument, side and tick from the order table.

Message format
~~~~~~~~~~~~~~

=========== =========== =============================================================
Bits        Field       Meaning
=========== =========== =============================================================
[95:92]     instr       instrument
[91]        found       1 when volume is above 0
[90]        side        1 bid surplus, 0 otherwise
[89:76]     tick        collar base + p*
[75:44]     volume      executable volume at the tick
[43:12]     imbalance   magnitude of bid at or above minus ask at or below
[11:0]      sequence    per instrument, +1 per message, wraps at 4096
=========== =========== =============================================================

A republish message (1.1) has the same format, and no field tells it
from the message of a result.

Event and message handshakes
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block takes an event at every rising edge of ``clk`` at which
``evt_valid`` and ``evt_ready`` are both high. ``evt_ready`` is high in at
most one of any two consecutive cycles, on a fixed phase that the core
reset sets, and does not depend on ``evt_valid``. It is low while 4
taken events are neither rejected nor dispatched. You may change or
withdraw an event that has not been taken.

A message is taken at every rising edge at which ``msg_valid`` and
``msg_ready`` are both high. Once ``msg_valid`` is high, ``msg_valid`` and
``msg_data`` hold until the message is taken. ``msg_valid`` does not
depend on ``msg_ready``. The counter ``MESSAGES`` counts every taken
message, and ``REPUBLISHED`` (1.1) every taken republish message, one
``clk`` cycle after the transfer.


Register port
-------------

The register port is a four-phase handshake on ``rclk``.

===== ================================================================
Step  Action
===== ================================================================
1     You raise ``reg_req`` with ``reg_we``, ``reg_addr`` and
      ``reg_wdata`` stable.
2     The block performs the access in the core and raises ``reg_ack``,
      with ``reg_rdata`` valid for a read and 0 for a write.
3     You drop ``reg_req``.
4     The block drops ``reg_ack``.
===== ================================================================

Keep ``reg_we``, ``reg_addr`` and ``reg_wdata`` stable while ``reg_req``
is high, and raise ``reg_req`` again only after you have seen ``reg_ack``
low. ``reg_rdata`` is valid while ``reg_ack`` is high.

The request crosses to ``clk`` and the acknowledge back through two-flop
synchronizers. Counted from the ``rclk`` edge that takes ``reg_req``:

======================================================== ==========================
Step                                                     Time
======================================================== ==========================
Request level reaches the core through its synchronizer  2 to 3 ``clk`` edges
Core captures the request fields                         1 ``clk`` edge
Core performs the access and raises its acknowledge      1 ``clk`` edge
Total in the core, at most 5 edges of 1.176 ns           before the next ``rclk``
                                                         edge
Acknowledge synchronizer on ``rclk``                     2 ``rclk`` edges
``reg_ack`` register                                     1 ``rclk`` edge
======================================================== ==========================

``reg_ack`` therefore rises at the third ``rclk`` edge after the edge
that takes ``reg_req``. Counted from the rise of ``reg_req``, which the
next ``rclk`` edge takes, that is 3 to 4 ``rclk`` cycles. It is later
while the core is in reset or clearing. ``reg_ack`` falls at the third
``rclk`` edge after the edge that samples ``reg_req`` low.

This timing holds in functional mode. In capture mode the register port
runs on group 0 of the core clock, and its timing is not specified
there.

Register map
~~~~~~~~~~~~

Addresses are word addresses. ``i`` runs over the instruments 0 to 15.

=============== ======================== ====== ============ ===========================================
Address         Name                     Access Reset value  Content
=============== ======================== ====== ============ ===========================================
0x000           ``STATUS``               RO     see text     [0] ready (clearing done),
                                                             [3:1] ``INSTR_PER_PART``,
                                                             [4] ``RANGE_REFUSED`` (1.3),
                                                             [31:5] 0
0x001           ``ENABLE``               RW     0            [15:0] one bit per instrument
0x002           ``REPUBLISH`` (1.1)      WO     \-           [15:0] one republish request per
                                                             instrument, reads 0
0x010 + i       ``BASE[i]``              RW     0            [13:0] collar base of instrument i
0x020           ``ACCEPTED``             RO     0            accepted events
0x021           ``REJ_RESERVED``         RO     0            events with op 00
0x022           ``REJ_ADD_ZERO``         RO     0            adds with quantity 0
0x023           ``REJ_ADD_USED``         RO     0            adds to a used id
0x024           ``REJ_CANCEL_FREE``      RO     0            cancels of a free id
0x025           ``REJ_MODIFY_FREE``      RO     0            modifies of a free id
0x026           ``REJ_MODIFY_ZERO``      RO     0            modifies to quantity 0
0x027           ``REJ_DISABLED``         RO     0            events for a disabled or absent instrument
0x028           ``MESSAGES``             RO     0            messages taken on the port, republish
                                                             messages included
0x029           ``REFUSED``              RO     0            refused ``BASE`` writes
0x02A           ``REPUBLISHED`` (1.1)    RO     0            republish messages taken on the port
0x030 + i       ``RESTING[i]``           RO     0            [12:0] resting orders of instrument i
=============== ======================== ====== ============ ===========================================

Registers marked (1.1) are added by release 1.1. In the release 1.0
build their addresses are unmapped. ``STATUS[4]`` (1.3) is added by the
metal-only change of release 1.3 (``cab_top_1g_eco``) and reads 0 in
every other build.

Each counter from 0x020 to 0x02A is 32 bits and wraps. A rejected event
increments one counter only, the first that applies in the order of the
addresses from 0x021 to 0x027. ``ENABLE`` bits at or above ``NUM_INSTR``
(``4 x INSTR_PER_PART``) stay 0. For an instrument at or above
``NUM_INSTR``, ``BASE[i]`` and ``RESTING[i]`` read 0 and a write to
``BASE[i]`` is ignored without counting. Because an access waits for
clearing, a read of ``STATUS`` returns ready = 1, and with 4 instruments
per partition it reads 0x9, or 0x19 after a refusal for range (1.3).

``ENABLE`` and ``BASE`` take effect at the core edge that performs the
write. An event sees the new ``ENABLE`` value when that edge comes at or
before the edge that brings the event into the decision stage (edge 2 of
the latency table in the specification). A ``BASE`` write can only be
accepted while its instrument is disabled and idle, so every event uses
the base that was in place when it was taken.

A ``BASE`` write is refused, with no change and ``REFUSED`` + 1, in
either of two cases. The first is that the instrument was enabled, had
resting orders, or had an event in flight in the core cycle before the
write. The second is that the written word, read as a 32-bit unsigned
number, is above 16128, so that base + 255 fits 14 bits.

``STATUS[4]`` (1.3) gives the cause of the most recent refusal. A refused
write sets it to 1 when its word is above 16128, whether or not the
instrument was also in use, and to 0 when the instrument was in use and
the word was in range. An accepted write leaves it as it is. The core
reset clears it, and ``rrst_n`` alone does not. It changes at the core
edge that performs the refused write, as ``REFUSED`` does.

An event is in flight from one cycle after its accept decision is
registered (edge 5 of the latency table for an uncontended event) until
one cycle after its publish compare (edge 29). The refusal reads these
conditions one core cycle old. This is safe, because an enable write and
a base write are separate register transfers, and no event of a
disabled instrument is accepted.

To move a collar, you cancel the instrument's resting orders while it is
enabled, clear its ``ENABLE`` bit and write ``BASE[i]``. The write is
refused while the last cancels are still in flight, which you see as a
rise of ``REFUSED``, and you then repeat it. In the changed 1 GHz top
(1.3), repeat it only while ``STATUS[4]`` reads 0, because a word above
16128 is refused every time. Set the ``ENABLE`` bit again afterwards. A
cancel of a disabled instrument's order is rejected like any other event
for it.

A write to ``REPUBLISH`` sets a republish request for each instrument
whose bit in [15:0] is 1. A 0 bit leaves that instrument's request as it
is. Bits [31:16] and bits at or above ``NUM_INSTR`` are ignored, and with
16 instruments there are none of the latter. The register block performs
the write at the core edge that ends the cycle in which it decodes it
(cycle W), and the requests are pending in the egress from cycle W+2.
Each pending request gives exactly one message. The specification gives
its content in the section Republish request, and the read slot that
takes it in the section Republish slots.


Partition ports
---------------

Every port of ``cab_part`` except ``test_mode`` is on the partition's
``clk``, which is its group clock from the top.

================== ===== ===== ===============================================================
Port               Dir   Width Meaning
================== ===== ===== ===============================================================
``clk``            in    1     group clock from the top
``rst``            in    1     synchronous reset, active high, registered in the top and
                               again at the pin
``upd_valid``      in    1     one event
``upd_instr``      in    2     local instrument
``upd_offset``     in    8     clamped tick offset
``upd_side``       in    1     1 bid
``upd_change``     in    21    signed volume change
``upd_credit``     out   1     registered one-cycle pulse, an input queue entry became free,
                               low from the first edge with ``rst`` high until the next issue
``res_valid``      out   1     registered one-cycle pulse, one result
``res_instr``      out   2     local instrument
``res_found``      out   1     1 when volume is above 0
``res_offset``     out   8     p*
``res_volume``     out   32    executable volume
``res_imbalance``  out   32    magnitude of the imbalance
``res_side``       out   1     1 bid surplus
``clear_busy``     out   1     high from ``rst`` until the tree is zeroed
``test_mode``      in    1     static
``scan_en``        in    1     1 in shift
``scan_in``        in    16    chain inputs
``scan_out``       out   16    chain outputs, 0 in the RTL, connected by scan insertion
================== ===== ===== ===============================================================

The top holds 4 credits per partition and sends ``upd_valid`` only with a
credit, so the partition's 4-entry input queue never overflows. The
partition never waits on its output. ``res_valid`` pulses once per event,
in the order the events were issued, and the top always has room for the
result. No event arrives while ``clear_busy`` is high.


Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - Back-to-back events on one order id
     - Each event sees the entry as the previous event left it, through the
       order table's one-deep forward. The outcome equals handling the
       events one at a time in arrival order.
   * - Back-to-back events on one tree word (one instrument)
     - Each result is computed from the book after exactly its own event
       and every earlier one. Events issued 3 cycles apart take the
       previous event's word through the bank's forward, and events issued
       6 or more apart read the written word.
   * - Events on one instrument
     - Results and messages leave in event order, and the sequence number
       rises by one per message. A result that meets the previous
       result's store write takes that write's data.
   * - Events on different instruments
     - Their messages may leave in any order relative to each other.
       Results of different partitions that arrive together enter the
       result queue in partition order.
   * - (1.1) Republish and results of one instrument
     - The egress handles them in the order of their read slots, wherever
       they meet around the publish read, compare and store write. Their
       messages leave in that order with consecutive sequence numbers, and
       each sees the other's store write through the forward or the
       store. A republish taken after a result carries that result's
       values.
   * - (1.1) ``REPUBLISH`` write for an instrument whose request is pending
     - The write merges with the pending request unless that request is
       taken first, in which case it sets a second request. The
       specification's section Republish slots gives the cycles. Each
       request gives one message.
   * - (1.1) Republish requests against waiting results, up to a full
       result queue
     - The read slots are shared by the rule in the specification's
       section Republish slots. A republish never enters the result queue
       and changes neither its counts nor dispatch's. A result that waits
       longer fills the queue and stops dispatch as in release 1.0.
   * - ``ENABLE`` write against events in flight
     - Events already past the dispatch stage finish and publish as
       usual. Later events of a disabled instrument are rejected and
       counted in ``REJ_DISABLED``. Resting orders and the book stay as
       they are.
   * - (1.1) ``REPUBLISH`` of a disabled instrument
     - Sent as for an enabled instrument. ``REJ_DISABLED`` does not
       change.
   * - ``BASE`` write against events in flight
     - Refused and counted in ``REFUSED`` while the instrument has an event
       in flight, so a published tick always uses the base its event was
       clamped with.
   * - (1.1) ``BASE`` write against a republish
     - A republish neither starts nor ends an in-flight count, so the
       ``BASE`` rule is unchanged. A write to a disabled, idle instrument
       is accepted while its republish is pending or in the egress, and
       later results use the new base. The republish message carries the
       stored absolute tick, which the new base does not change. While the
       instrument's last cancel waits behind ``msg_ready`` low, a
       republish of it does not let the write through. The write is
       refused, and the cancel's message carries the old base's tick.
   * - Counter or ``RESTING`` read against its increment in the same core
       cycle
     - The read returns the value before the increment. The increment is
       kept. ``ACCEPTED``, the ``REJ_`` counters and ``RESTING[i]`` step at
       edge 4 of the latency table in the specification, so a read performed
       at edge 5 or later counts the event. ``MESSAGES`` and ``REPUBLISHED``
       (1.1) count a message one ``clk`` cycle after the transfer, so a read
       in the cycle of the transfer or the next one returns the count
       without it.
   * - ``msg_ready`` held low
     - The message register and one spare hold messages. The result queue
       then fills, dispatch stops while the queue has no room for the
       events on their way, and ``evt_ready`` falls by the rule in `Event
       and message handshakes`_. No event or result is lost, and traffic
       resumes when ``msg_ready`` rises.
   * - (1.1) ``msg_ready`` held low with republish requests pending
     - The requests stay pending and go on ageing, and no message is lost
       or sent twice. Once ``msg_ready`` rises, every pending request gives
       exactly one message.
   * - Events during reset and clearing
     - ``evt_ready`` and ``msg_valid`` fall at edge 3 of ``rst_n``, the
       edge at which the internal core reset rises (the specification's
       section Resets counts the edges). An event taken at edge 3 enters
       logic that is not yet in reset, and the reset discards it. No event
       is taken at edge 4 or later, and no message is offered after edge
       3. ``evt_ready`` stays low until the order table, the publish store
       and every tree are cleared. ``evt_valid`` may be high meanwhile.
   * - Register access during clearing
     - The access waits, and ``reg_ack`` rises after clearing.
   * - Register transfer across ``rst_n``
     - A request that the core performed before the reset is not
       performed again after clearing, even while ``reg_req`` is still
       high. If its acknowledge had not yet reached the ``rclk`` side, it
       is still acknowledged, with the data read before the reset, and the
       reset undoes a write's effect. A write whose performing edge is edge
       4 of ``rst_n`` has no effect, because the reset has priority, and is
       acknowledged in the same way. A request that the ``rclk`` side had
       taken and the core had not performed is performed once after
       clearing. A read therefore returns either the value before the
       reset or the value after clearing.
   * - (1.1) Republish requests across ``rst_n``
     - Every pending request, including one still on its way to the
       egress, is cleared with ``REPUBLISHED``, and no message is sent for
       it. A ``REPUBLISH`` write that the core performs after clearing, as
       in the row above, sets its requests then.
   * - Register transfer across ``rrst_n``
     - ``reg_ack`` falls and ``reg_rdata`` reads 0 at edge 3 of ``rrst_n``,
       the ``rclk`` edge at which the ``rclk``-side reset rises. No
       acknowledge rises at that edge or later during the reset, so a
       request not acknowledged before that edge gets none. A request that
       the core has not started when ``rrst_n`` withdraws it, because the
       core is in reset or clearing, is not performed. Any other request
       that the ``rclk`` side had taken is performed once in the core, and a
       write takes effect. The core drops its acknowledge when it sees the
       request withdrawn. After ``rrst_n`` ends, a request still or newly
       held high is taken as a new request once the core's acknowledge,
       synchronized, is low.
   * - (1.1) Republish requests across ``rrst_n`` alone
     - Pending requests and ``REPUBLISHED`` are kept, because they are core
       state. A ``REPUBLISH`` write across the reset has the outcome of
       any write in the row above.
   * - Both resets together
     - Both outcomes apply. A request open at the reset is performed at
       most once and is not acknowledged. The port is usable once both
       resets have ended and clearing is done.
   * - ``BASE`` write above 16128
     - Refused, no change, ``REFUSED`` + 1, and ``STATUS[4]`` (1.3) reads 1,
       also when the instrument is in use.
   * - Write to a read-only or unmapped address
     - Ignored and acknowledged. Reads of an unmapped address return 0.
