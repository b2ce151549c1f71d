.. ==========================================================================
.. interface.rst  Ports, registers and behaviour seen at the pins
.. ==========================================================================

=====================================
Lewes-RPL Interface Specification
=====================================

1. Design
=========

Lewes-RPL is the replay and ack/nak engine of a chiplet link controller. It
serves four die-to-die links. Each link has one replay partition (``rpl_link``),
which stamps every flit from the protocol layer with a 12-bit sequence number,
keeps it in a 256-entry replay buffer until the far side acknowledges it, and
resends it on a nak or a timeout. The top level (``lewes_rpl``) holds the rule
walker, which decides for every retry event which resend mode, timeout and
window limit the link uses next, and the register port that loads the walker's
tables.

Everything in this document is seen at the ports of ``lewes_rpl``. Section 12
lists the ports of ``rpl_link``, whose behaviour at the adapter, fabric and
sideband ports is the same as at the top.

2. Clocks, resets and modes
===========================

The design has two clocks, asynchronous to each other in the functional mode.

============ ================ ================= ===========================
Clock        Functional       Scan shift        Logic
============ ================ ================= ===========================
``core_clk`` 909 ps (1.1 GHz) 10 ns             links, walker, register block
``reg_clk``  10 ns            10 ns             register port handshake
============ ================ ================= ===========================

Each domain has an active-low reset input, ``core_rst_n`` and ``reg_rst_n``. The
input is sampled by a two-flop synchronizer in its own domain, so a reset is
asserted and released on clock edges. A domain is in reset from the second
rising edge of its clock after its reset input falls, and leaves reset at the
second rising edge after the input rises. A transfer sampled at the second edge
after the fall still takes place, and none is taken at a later edge while the
reset lasts. The first transfer after the reset can be sampled at the edge after
the second edge following the rise. A reset input must be held low for at
least four cycles of its clock. Section 10 gives what each reset does alone.

In the functional mode ``scan_mode`` and ``scan_en`` are 0. In scan shift both
are 1, both clocks run at 10 ns, and ``scan_in[k]`` shifts to ``scan_out[k]``.
Scan outputs are 0 whenever ``scan_mode`` is 0.

3. Top-level ports
==================

The ports of ``lewes_rpl`` are listed below. N is the link number, 0 to 3. All
inputs are sampled and all outputs change on the rising edge of the clock named.

=========================== ===== ===== ========== ===========================================
Port                        Dir   Width Clock      Function
=========================== ===== ===== ========== ===========================================
``core_clk``                in    1     .          core clock
``core_rst_n``              in    1     async      core reset, active low
``fabN_valid``              in    1     core_clk   fabric flit valid
``fabN_ready``              out   1     core_clk   fabric port accepts a flit
``fabN_flit``               in    256   core_clk   flit payload
``fabN_protocol``           in    3     core_clk   protocol of the flit
``fabN_vc``                 in    2     core_clk   virtual channel of the flit
``adpN_tx_valid``           out   1     core_clk   transmit flit valid
``adpN_tx_ready``           in    1     core_clk   adapter accepts a flit
``adpN_tx_flit``            out   256   core_clk   flit payload
``adpN_tx_seq``             out   12    core_clk   sequence number of the flit
``adpN_tx_replay``          out   1     core_clk   1 for a resent flit
``adpN_sb_valid``           in    1     core_clk   sideband word valid
``adpN_sb_ready``           out   1     core_clk   sideband port accepts a word
``adpN_sb_data``            in    32    core_clk   sideband word (section 6)
``reg_clk``                 in    1     .          register port clock
``reg_rst_n``               in    1     async      register port reset, active low
``reg_req``                 in    1     reg_clk    access request
``reg_write``               in    1     reg_clk    1 write, 0 read
``reg_addr``                in    16    reg_clk    register word address
``reg_wdata``               in    64    reg_clk    write data
``reg_ack``                 out   1     reg_clk    access acknowledge
``reg_rdata``               out   64    reg_clk    read data, valid while ``reg_ack`` is 1
``reg_irq``                 out   1     reg_clk    interrupt, level
``scan_mode``               in    1     static     test mode
``scan_en``                 in    1     static     scan shift enable
``scan_in[10:0]``           in    11    core_clk   scan chain inputs
``scan_out[10:0]``          out   11    core_clk   scan chain outputs
``scan_in[11]``             in    1     reg_clk    scan chain input, ``reg_clk`` registers
``scan_out[11]``            out   1     reg_clk    scan chain output, ``reg_clk`` registers
=========================== ===== ===== ========== ===========================================

A transfer takes place on a fabric, adapter or sideband port in every cycle in
which both valid and ready are 1 at the rising edge. A valid may rise and fall
freely, and data need not be held when ready is 0.

4. Fabric port
==============

The fabric port accepts one flit a cycle. An accepted flit is stamped with the
link's next sequence number (``head``, 0 after reset, counting modulo 4096), is
kept in the replay buffer with its protocol, virtual channel and timestamp, and
is sent on the adapter port as a new flit (``adpN_tx_replay`` = 0) with the same
payload. New flits leave in the order in which they were accepted, each exactly
once.

``fabN_ready`` is 0 in any cycle in which one of these holds:

* the core domain is in reset, or ``enable`` of ``LINKN_CFG`` is 0,
* the window is full, that is ``head - tail`` (modulo 4096) has reached the window limit,
* a replay is streaming (from the walker's response to the last resent flit),
* the transmit path is stalled by the adapter and the two-flit fabric input
  stage is full.

An accepted flit waits in the input stage, unstamped, until the window and the
transmit path have room. ``fabN_ready`` may also fall for one cycle when a
retry event reads the metadata store while its write buffer is full. In every
other cycle ``fabN_ready`` is 1, from at most six cycles after such a condition
ends.

With ``adpN_tx_ready`` held at 1, no replay and an open window, a flit accepted
at edge n is sampled by the adapter at edge n + 3 or later, and the link
sustains one flit a cycle (256 bits at 1.1 GHz, 281.6 Gb/s).

5. Adapter transmit port
========================

``adpN_tx_valid``, ``adpN_tx_flit``, ``adpN_tx_seq`` and ``adpN_tx_replay`` come
from a register. ``adpN_tx_ready`` is the only input that acts in the cycle in
which it is sampled: a flit is held on the port until a cycle with
``adpN_tx_ready`` = 1, and none is lost or repeated, whatever the pattern of
``adpN_tx_ready``. The port sends one flit a cycle while ``adpN_tx_ready`` is 1
and flits are available, new or resent, including back-to-back resent flits
after the first one of a replay.

A resent flit carries ``adpN_tx_replay`` = 1, its original sequence number and
its original payload.

6. Sideband port
================

The sideband carries acknowledgements from the far side. ``adpN_sb_ready`` is 1
whenever the core domain is out of reset, so one word is taken every cycle. The
word is decoded as follows.

=========== ====== =================================================================
Bits        Field  Meaning
=========== ====== =================================================================
``[31:30]`` type   ``00`` none, ``01`` ACK, ``10`` SACK, ``11`` NAK
``[29:12]`` .      reserved, ignored
``[11:0]``  seq    sequence number
=========== ====== =================================================================

The window holds the sequence numbers from ``tail`` (the oldest entry not yet
acknowledged) to ``head - 1``. A sequence number s is in the window when
``(s - tail) mod 4096 < (head - tail) mod 4096``. A word whose sequence number
is outside the window has no effect.

* ACK s acknowledges every entry from ``tail`` to s. ``tail`` becomes s + 1 and
  those entries are freed. Acks may arrive back to back, one a cycle.
* SACK s marks entry s as received (its selective-ack bit). It frees nothing.
* NAK s marks entry s as lost (its nak bit) and asks for a resend (section 7).
* A word of type ``00`` has no effect.

7. Replay
=========

7.1 Retry events
----------------

A link has at most one retry event outstanding at the rule walker. An event is
raised for a NAK, or for a timeout. A NAK s raises a nak event for s when no
event is outstanding and no replay is streaming. A timeout raises a timeout
event for the current ``tail``. While an event is outstanding or a replay
streams, a NAK only sets its nak bit, and a timeout is held.

When a replay has ended, the link raises the next event. The oldest entry in the
window whose nak bit is still set raises a nak event for that entry. If there is
none, a held timeout raises a timeout event for the current ``tail``, unless the
window is empty, in which case it is dropped. Otherwise no event is raised.

7.2 Resend list
---------------

The walker's response gives the resend mode, a timeout and a window limit for
the link (section 8). On the response, the replay starts at ``start``. This is
the event's sequence number while that entry has not been freed since the event
was raised, and the current ``tail`` once an ACK has freed it. The decision
follows the ACK, not a compare of sequence numbers at the response, because the
window can wrap round while the walker decides. A flit prefetched for a freed
entry is discarded. Which entries are resent, in ascending sequence order,
depends on the mode.

================ ============ ====================================================
Mode             Event        Entries resent
================ ============ ====================================================
go-back-N        nak, timeout every entry from ``start`` to ``head - 1``
selective        nak          every entry from ``start`` whose nak bit is set
selective        timeout      every entry in the window without a selective-ack bit
================ ============ ====================================================

A resend clears the entry's nak bit. The bits of an entry are read when the
replay chooses it, in the cycle before its bank read, so a NAK or SACK counts
for an entry beyond the last one chosen. An entry freed by an ACK before it is
resent is not resent, also during the replay. The check is made where a resent
entry enters the transmit register or its queue. An ACK sampled at edge n frees
entries for this check from edge n + 2, so an entry that enters the transmit path at
edge n + 1 or earlier may still be sent. Such a flit carries its own payload, because
freed storage is written again only by new flits, which wait until the replay
has ended. A SACK does not remove an entry from a go-back-N replay. If no entry
remains, the replay ends without sending anything. The fabric port stays closed
while the replay streams. ``head`` does not move during a replay, so no entry
beyond ``head - 1`` at the response is ever part of it.

A NAK during a replay sets its entry's nak bit. If the entry lies beyond the
last one chosen and the mode would send it, it is resent in this replay.
Otherwise it raises a nak event after the replay ends (section 7.1). Either way
the entry is resent with its own payload and no other entry is dropped.

7.3 Order at the adapter port
-----------------------------

Every new flit stamped before a replay starts reaches the adapter port before
the first resent flit of that replay. The resent flits follow one a cycle. The
one exception is an ACK that frees, in the cycle of its bank read, the entry
that a selective replay is reading. That entry is dropped and its cycle stays
empty. New flits accepted before the replay starts follow the last resent flit
without an empty cycle. With ``adpN_tx_ready`` at 1, ``fabN_ready`` rises again
at the edge at which the last resent flit is sampled.

7.4 Timer wheel
---------------

The link measures time in ticks of ``tick + 1`` core cycles (``LINKN_CFG``). A
tick counter counts cycles from 0 and the wheel advances in a cycle in which the
counter has reached ``tick``, so a smaller written ``tick`` takes effect at
once. A timer wheel of ``TIMER_SLOTS`` slots (64 in this build, see
``PARAMETERS``) advances one slot a tick. A new flit is entered in the cycle
after it is accepted (when it is stamped). A flit stamped while the wheel is at
slot p is due in slot (p + T) mod ``TIMER_SLOTS``, where T is the link's timeout
in ticks. A slot holds the highest sequence number due in it. When the wheel
reaches a slot whose sequence number is still in the window, a timeout is
raised, and the slot is emptied. Every slot is compared with the window every
cycle, and a slot whose sequence number has left the window (acknowledged) is
emptied at once, so a sequence number that wraps round can never match an old
slot. The timeout of a flit therefore falls between ``(T - 1) x (tick + 1) + 1``
and ``T x (tick + 1)`` cycles after it was stamped, and a timeout occurs only
for an entry that has been unacknowledged for at least that long.

On the walker's response every slot is cleared and a held timeout is dropped.
In the next cycle the newest entry (``head - 1``) is entered in the slot T ticks
ahead, where T is the timeout of the response, or the written one when a
``LINKN_CFG`` load falls in the response's cycle. This holds for every response, also one whose replay
sends nothing. The replay is therefore timed afresh as a whole.

7.5 Nak to first resent flit
----------------------------

With no other event at the walker, no register access to the tables and
``adpN_tx_ready`` at 1, a NAK sampled on the sideband port at edge n gives the
first resent flit, sampled by the adapter at edge n + k, with k at most 12. This
holds on every link and in either phase of the walker's two-cycle frame. The
first resent flit is the nak'd entry, in both modes, when that entry is still in
the window. When an ACK has freed the event's entry before the response, the
first resent flit is the first entry from the tail that the mode resends (7.2),
sampled by the adapter three edges after the response, or four when a new flit
is stamped in the response's cycle.

8. Rule walker
==============

8.1 Tables
----------

The walker has two tables, loaded through the register port. The rule table has
256 rules of 64 bits.

=========== ============= ===========================================================
Bits        Field         Meaning
=========== ============= ===========================================================
``[0]``     mode          0 go-back-N, 1 selective
``[15:8]``  timeout       ticks, read as 1 when 0 and as ``TIMER_SLOTS`` when larger
``[24:16]`` window        window limit, read as 1 when 0 and as 256 when larger
``[35:32]`` retry limit   events for one entry before the rule advances, 0 never
``[47:40]`` next rule     rule used after the retry limit is reached
others      .             reserved, write 0
=========== ============= ===========================================================

The context table has 128 contexts of 64 bits, one for each link, protocol and
virtual channel. The context index is ``{link[1:0], protocol[2:0], vc[1:0]}``,
taken from the metadata of the event's entry.

=========== ============= ===========================================================
Bits        Field         Meaning
=========== ============= ===========================================================
``[7:0]``   rule          current rule pointer
``[15:8]``  first rule    rule for a new entry
``[19:16]`` count         events for the last entry under the current rule
``[20]``    last valid    1 once an event has used the context
``[32:21]`` last seq      sequence number of the last event
``[63:33]`` events        events served, modulo 2^31
=========== ============= ===========================================================

8.2 Decision
------------

For an event for entry s on a context, the walker reads the context and then one
rule, sends the response to the link and writes the context back.

* ``same`` is 1 when last valid is 1 and last seq equals s. Only repeated events
  for one entry count towards the retry limit. An event for another entry
  restarts the count on the first rule.
* The rule read is the current rule pointer when ``same`` is 1, else the first
  rule.
* The new count is count + 1 when ``same`` is 1, else 1.
* When the retry limit is not 0 and the new count, compared before it is cut to
  four bits, reaches or passes it, the written rule pointer is the rule's next
  rule, the count is written as 0, and the link's bit in ``IRQ_STATUS`` is set
  when the write-back takes place. A write-back cancelled by a register write
  sets no bit, because the rule did not advance. Otherwise the rule pointer is
  written as the rule read and the count as the new count.
* last seq becomes s, last valid becomes 1, events increases by 1, and first rule
  is unchanged. With a retry limit of 0 the count wraps modulo 16.
* The response carries the rule's mode, timeout and window, as clamped in 8.1.
  The link uses that timeout and window limit until the next response or the
  next write of ``LINKN_CFG``.

An event uses the rule as it stands at its rule read. Table contents are kept
through a core reset and are unknown after power-up, so software must load
every rule and context that can be used before traffic runs.

8.3 Scheduling
--------------

Events from the four links are served in round-robin order. After reset the
order starts at link 0, and after a grant to link N the next grant goes to the
first waiting link after N. Both tables are single-port. The context table runs
in a two-cycle frame, with reads in one phase and write-backs in the other, so
the walker starts at most one event every second cycle. When no event is in
flight, a new event starts the frame afresh, so its nak-to-replay time does not
depend on the phase.

A register access to a table takes the next free cycle of that table ahead of a
new event, so it waits at most two core cycles for the table. A register access
can use the cycle of a cancelled write-back. An event is delayed by the events
ahead of it (at most three) and by at most two core cycles for each register
access that meets it. The register port completes at most one access in six
``reg_clk`` cycles, so an event meets at most one. A register write to a
context that an event in flight has already read wins. That event's write-back
is cancelled, the register value stands, and the event's response is sent
unchanged. A register read of such a context returns the value before the event.
A register write to a rule takes effect for every event whose rule read comes
later.

9. Register port
================

9.1 Handshake
-------------

The register port is a four-phase request and acknowledge port in the
``reg_clk`` domain.

1. The host sets ``reg_addr``, ``reg_write`` and ``reg_wdata`` and raises
   ``reg_req``. It holds them until ``reg_ack`` falls.
2. The access is carried out in the ``core_clk`` domain, and ``reg_ack`` rises.
   For a read, ``reg_rdata`` is valid from that edge while ``reg_ack`` is 1.
   During a write's acknowledge the value of ``reg_rdata`` is not specified.
3. The host lowers ``reg_req``, and ``reg_ack`` falls.
4. The next request may be raised in the cycle after ``reg_ack`` is seen at 0.

From the fall of ``core_rst_n`` until the core reset has ended, no request is
acknowledged. A request not yet acknowledged when the input falls is carried
out after the reset, also when the core domain had served it before.

9.2 Register map
----------------

Every register is 64 bits wide and ``reg_addr`` is a word address. Reads of
unmapped addresses return 0, writes to them and to read-only registers are
ignored, and every access is acknowledged. Fields not listed read 0.

======================= ================ ====== ============================================================================================
Address                 Name             Access Fields (reset value)
======================= ================ ====== ============================================================================================
``0x0000 + 0x10 x N``   LINKN_CFG        RW     ``[0]`` enable (1), ``[15:8]`` tick (15), ``[23:16]`` timeout (32), ``[40:32]`` window (256)
``0x0001 + 0x10 x N``   LINKN_STATUS     RO     ``[11:0]`` head, ``[27:16]`` tail, ``[32]`` replay streaming, ``[33]`` event outstanding
``0x0002 + 0x10 x N``   LINKN_EVENTS     RO     ``[31:0]`` nak events, ``[63:32]`` timeout events
``0x0003 + 0x10 x N``   LINKN_LAST_EVENT RO     ``[11:0]`` seq, ``[12]`` kind (1 timeout), ``[22:16]`` context, ``[58:32]`` timestamp
``0x0100 + i``, i < 256 RULE[i]          RW     rule word (section 8.1)
``0x0200 + j``, j < 128 CONTEXT[j]       RW     context word (section 8.1)
``0x0300``              IRQ_STATUS       RW1C   ``[3:0]`` rule advanced on link N (0)
``0x0301``              IRQ_ENABLE       RW     ``[3:0]`` interrupt enable (0)
``0x0302``              PARAMETERS       RO     ``[7:0]`` ``TIMER_SLOTS``
======================= ================ ====== ============================================================================================

A write of ``LINKN_CFG`` loads the written timeout and window limit into the
link at once (clamped as in 8.1, while the register reads back as written), in
place of those of the last response. The tick length and enable take effect
within three core cycles of the write. The event counters count every event that
the link raises and wrap at 2^32. The timestamp of an entry is the core cycle
count at which it was accepted, modulo 2^27, counted from 0 in the first cycle
after the core reset ends. ``reg_irq`` is 1 while any bit of ``IRQ_STATUS`` and
``IRQ_ENABLE`` are both set. ``reg_irq`` follows them within three ``reg_clk``
cycles. Writing 1 to a bit of ``IRQ_STATUS`` clears it. A rule advance and a
clearing write in the same cycle leave the bit set.

10. Resets alone
================

A reset of one domain alone does the following.

================ =========================================================================
Reset            Outcome
================ =========================================================================
``core_rst_n``   From the second ``core_clk`` edge after the input falls, ``fabN_ready``,
                 ``adpN_tx_valid`` and ``adpN_sb_ready`` are 0 and no flit, word or event is
                 taken. Every link loses its window. Sequence numbers restart at 0 and
                 flits not yet acknowledged are discarded. ``LINKN_CFG``, the counters,
                 ``LINKN_LAST_EVENT``, ``IRQ_STATUS`` and ``IRQ_ENABLE`` return to their
                 reset values. The rule and context tables keep their contents. A
                 register request is not acknowledged until the reset ends, and is then
                 carried out (9.1). A table write served just before the reset is so
                 made twice, with the same data. An acknowledged request keeps
                 ``reg_ack`` at 1 until ``reg_req`` falls.
``reg_rst_n``    From the second ``reg_clk`` edge after the input falls, ``reg_ack``,
                 ``reg_rdata`` and ``reg_irq`` are 0 and no request is taken. The links and
                 the walker run on. An access whose request the core domain has already
                 taken is completed in the core, so a write in flight may or may not take
                 effect. After the reset ends, the next request is served normally.
================ =========================================================================

In the first cycle after a reset ends, every port of that domain works. The
fabric port accepts a flit (``LINKN_CFG`` enable is 1 after reset), the sideband
port takes a word, and a register request raised in that cycle is served.

11. Requests that meet
======================

The outcome where two requests meet on one address or resource is given below.

=============================================== ===================================================
Case                                            Outcome
=============================================== ===================================================
Register access and walker on the context table Access takes the next free slot and waits at
                                                most two core cycles, walker events wait
                                                behind it
Register access and walker on the rule table    As above, and an event uses the rule at its
                                                rule read
Register write to a context in flight           Register value stands, event write-back cancelled
Register read of a context in flight            Value before the event
Events from all four links in one cycle         Served round-robin (8.3), one start every second
                                                cycle, each answered once
NAK during an outstanding event                 Nak bit set, and the entry is resent by this
                                                replay or raises the next event (7.1, 7.2)
NAK during a replay                             As above
ACK during an outstanding event                 Entries freed, and the replay starts at the
                                                later of the event's entry and the tail (7.2)
ACK during a replay                             Freed entries not yet resent are skipped
Timeout during an outstanding event             Held, then dropped at the response (7.4)
Timeout during a replay                         Held, raised after the replay ends (7.1)
Bank prefetch against a write to the same bank  Prefetch waits one cycle, within the 12-cycle bound
Event read of the entry in the write buffer     Served from the buffer, same fields as if written
Metadata read with the write buffer full        ``fabN_ready`` falls for one cycle
Two SACKs or NAKs for one entry                 Same as one
SACK and NAK for one entry                      Both bits kept, each acts as in 7.2
Several of the above in one cycle               Order free, the outcome is one of the orders
ACK, SACK or NAK outside the window             No effect
Write of ``LINKN_CFG`` during an event          Response replaces the written timeout and window
                                                when it arrives later
``LINKN_CFG`` load in the cycle of a response   The written timeout and window win
=============================================== ===================================================

12. Partition ports
===================

``rpl_link`` has the fabric, adapter and sideband ports of one link without the
link number, the walker and register-block ports below, ``link_id``, and eight
scan chains. The top ties ``link_id`` to the link number and threads chain k of
every partition in series, from ``u_link0`` to ``u_link3``, on ``scan_in[k]``.
The partition's own ports are listed below.

==================== ===== ===== ==========================================================================================
Port                 Dir   Width Function
==================== ===== ===== ==========================================================================================
``link_id``          in    2     link number, static
``walk_evt_valid``   out   1     event, one-cycle pulse, at most one outstanding
``walk_evt_kind``    out   1     0 nak, 1 timeout
``walk_evt_seq``     out   12    entry of the event
``walk_evt_context`` out   7     ``{link_id, protocol, vc}`` of the entry
``walk_evt_stamp``   out   27    timestamp of the entry
``walk_rsp_valid``   in    1     response, one-cycle pulse, one for each event, one or more cycles after ``walk_evt_valid``
``walk_rsp_mode``    in    1     0 go-back-N, 1 selective
``walk_rsp_timeout`` in    8     timeout in ticks, clamped by the link
``walk_rsp_window``  in    9     window limit, clamped by the link
``cfg_enable``       in    1     fabric port enable
``cfg_tick``         in    8     tick length minus one, in cycles
``cfg_timeout``      in    8     timeout loaded by ``cfg_load``, and taken while the core domain is in reset
``cfg_window``       in    9     window limit loaded by ``cfg_load``, and taken while the core domain is in reset
``cfg_load``         in    1     one-cycle pulse on a ``LINKN_CFG`` write
``sts_head``         out   12    next sequence number
``sts_tail``         out   12    oldest unacknowledged entry
``sts_replay``       out   1     replay streaming
``sts_event``        out   1     event outstanding
``scan_in``          in    8     scan chain inputs
``scan_out``         out   8     scan chain outputs
==================== ===== ===== ==========================================================================================

The metadata word of an entry is ``{timestamp[26:0], vc[1:0], protocol[2:0]}``.
