.. ==========================================================================
.. design_review.rst  Plan review findings, fixes and covering tests
.. ==========================================================================

========================
Lewes-RPL Plan Review
========================

1. Findings
===========

The plan was reviewed before design work by reviewers who had only the
requirements and the plan. Each row gives a case that failed on the plan as it
stood, its severity, the fix now in the specification, and the test or run that
covers it. Rows R1 to R11 come from the first review, rows C1 to C5 from a second
reading of the corrected plan, and rows M1 onwards from the model checks
described in the Lewes-RPL Model Checking document. Rows beginning with K come
from the review of the top level's port strips and reset bound. Rows F1 to
F6 come from a review of release 1.1's run records for the power work of
release 1.2.

.. list-table::
   :header-rows: 1
   :widths: 6 44 8 22 20

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - Context SRAM double-booked. Event A reads its context at edge 5 and
       writes it back at 7, and event B, started two cycles later, reads at 7 on
       the same single port. Register accesses then wait up to eight cycles or
       starve in a retry storm.
     - high
     - Two-cycle frame, reads in one phase and write-backs in the other. A
       pending register access takes the next free slot ahead of a new event.
     - walker model; testbench run ``storm``
   * - R2
     - Selective replay cannot tell a lost entry from one in flight. Flit 40 is
       lost, sacks for 41 to 48 arrive and acks for 49 to 189 are on the way, so
       a scan for clear sack bits resends about 150 flits.
     - high
     - 256-bit nak bitmap set by every nak. A selective replay after a nak
       resends only nak'd entries.
     - link model; testbench run ``selective``
   * - R3
     - A replay does not re-arm the timer wheel, so resent entries time out
       while their acks are a round trip away and one nak becomes a run of
       timeouts.
     - high
     - On a replay start every slot is cleared, a held timeout is dropped and
       the newest entry enters the slot one timeout ahead.
     - link model; testbench run ``timeout``
   * - R4
     - A registered ``adp_tx_ready`` cannot stop the transmit register. The
       adapter lowers ready in cycle n and flit A is overwritten, or the rate
       halves to 140.8 Gb/s.
     - high
     - ``adp_tx_ready`` drives only the load enables of the transmit register
       and a two-entry queue.
     - testbench run ``backpressure``
   * - R5
     - A slot indexed by send tick fires after a full turn, so every flit times
       out after ``TIMER_SLOTS`` ticks whatever the rule says.
     - medium
     - Slots indexed by deadline, (k + T) mod ``TIMER_SLOTS``.
     - testbench run ``timeout``
   * - R6
     - A register write to a context in flight is lost. Event A reads context C
       at edge 5, the register port writes C at edge 6, A writes back its old
       copy at edge 8.
     - medium
     - The register write wins and the event's write-back is cancelled. A
       register read returns the value before the event.
     - walker model; testbench run ``storm``
   * - R7
     - The sideband port had no ready, so it took words while the core was in
       reset.
     - medium
     - ``adpN_sb_ready`` added, 0 while the partition is in reset.
     - testbench run ``core_reset``
   * - R8
     - An asynchronously asserted reset reaches thousands of synchronous-reset
       inputs at different times, so some registers reset a cycle late and
       ``fab_ready`` accepts a flit that is discarded.
     - medium
     - Reset sampled by a synchronizer, asserted and released on edges.
       Handshake outputs and SRAM enables gated by it.
     - testbench runs ``core_reset`` and ``reg_reset``
   * - R9
     - The table SRAMs have every pin on one side edge on M4, so they cannot
       face down in a 26 um column, and the empty column height was a plain
       channel.
     - medium
     - The column holds the SRAMs unrotated with the walker's table-side logic
       beside their pins, so it is a logic region.
     - floorplan check in CI; congestion map at the top's global route
   * - R10
     - The clock trunk cannot run east to west on M7, which is vertical, and on
       M6 with the platform's clock-wire estimate it reads about 250 ps slow.
     - medium
     - Trunk on M6 with a double-width rule, M7 for vertical runs only, clock
       wire estimate fitted to the trunk layer.
     - clock tree run records of the top (``runs/r05_top_route.rst`` and later)
   * - R11
     - A pipelined search for the next missing entry yields one index every k
       cycles, so selective replay drops below one flit a cycle.
     - medium
     - One-cycle find-first over 256 bits with the bank read pipelined after it.
     - testbench run ``selective``; placed timing of that path
   * - C1
     - An ack during the walker's decision frees the nak'd entry. The window is
       full (tail 100, head 356), 100 times out, an ack frees 100 to 149 and
       356 and 357 overwrite their storage. A go-back-N response from 100 sends
       the payload of 356 labelled 100.
     - high
     - The replay starts at the later of the event's entry and the tail. A staged
       flit since acknowledged is discarded, and the replay ends without sending
       if nothing remains.
     - link model; testbench run ``ack_race``
   * - C2
     - A nak during a replay needs a bank read for its prefetch while the replay
       holds the read port, so a stale staged flit can be sent in place of the
       nak'd entry.
     - high
     - During a replay a nak only sets its bit. After the replay the oldest
       entry whose nak bit is still set is prefetched and raises a new event.
     - link model; testbench runs ``ack_race`` and ``selective``
   * - C3
     - Context reads fall on one phase of the two-cycle frame, so half of all
       naks take one cycle more, 13 cycles with both spare wire registers used.
     - medium
     - A new event that finds the walker idle restarts the frame.
     - walker model; testbench run ``nak_latency`` on both phases
   * - C4
     - Recovered errors count towards the retry limit for ever. Four flits nak'd
       an hour apart, each delivered by its first resend, advance the rule to a
       window of 16.
     - medium
     - The event carries its sequence number and the context keeps the last
       one. Only repeats count. Another entry restarts the count on the first
       rule.
     - walker model; testbench run ``rules``
   * - C5
     - Every replay has an empty cycle after its first flit, because the next
       index is registered only after the response.
     - medium
     - The next index is found and registered while the walker decides, for both
       modes, so the second resent flit follows the first.
     - testbench runs ``replay``, ``selective`` and ``workload``
   * - M1
     - The replay start was decided by a window compare at the response. A NAK
       for s prefetches s, an ACK frees s, and while the walker decides the
       sequence numbers wrap round to s again. The compare finds s in the
       window, and the stale prefetched flit is sent as the new entry s.
     - high
     - The event's entry counts as passed from the ACK that frees it. That ACK
       discards the staged flit, and the replay then starts at the tail.
     - link model; partition bench ``rpl_link_alone_tb``, runs ``wrap_gbn``
       and ``wrap_selective``, which hold the response while the sequence
       numbers wrap round the freed entry
   * - M2
     - An ACK can free an entry after the resend engine has selected it and
       its bank read is in flight. The plan did not say whether it is sent.
     - low
     - The check is made where the entry enters the transmit path. A freed
       entry sent there still carries its own payload, because its storage is
       written again only after the replay.
     - testbench run ``replay`` (acks during a go-back-N replay)
   * - W1
     - With register requests at the highest rate the walker model allows, an
       event waits six cycles behind register accesses. The plan bounded only
       the register access's wait.
     - low
     - The event's wait is bounded in the specification by the register
       port's rate, one access in at least six ``reg_clk`` cycles, so an event
       meets at most one access.
     - walker model; testbench run ``storm``
   * - K1
     - The outline goals leave 0.5% above the frozen outline (18,200 um2
       against 18,097 um2 for the partition, 106,800 um2 against 106,296 um2
       for the top). An outline computed again from each new netlist at 54%
       could pass them by a row or a site column and move the top.
     - low
     - The partition's core is fixed at 144.828 x 120.960 um in its
       floorplan script, and the top's outline follows from it.
     - sign-off goals ``die_area_um2`` at both levels
   * - K2
     - One -70 ps minimum input budget on every straight input leaves 0.9 ps
       of setup on ``adp_tx_ready`` and 2.4 ps on ``fab_valid`` inside the
       partition, which no stage margin can share.
     - medium
     - The budget is set by input group (-60 ps on the fabric data, sideband
       and scan inputs, 0 on ``fab_valid`` and ``adp_tx_ready``), and the top
       pads those two on its own port buffers.
     - flat hold at SS and FF; stage-margin table of both levels
   * - K3
     - The raw ``core_rst_n`` was bounded to 909 ps at both levels, and each
       level checked only its own part. The path from the top's port to the
       first synchronizer stage in ``u_link3`` then took about 990 ps at SS,
       78 ps over the period, while both levels passed.
     - medium
     - The period is split at the partition pin: 300 ps from the pin to the
       first stage inside the partition, 609 ps from the port to the pin at
       the top, and 909 ps to the top's own synchronizer. The input delay
       counts from the clock edge, so no register's clock latency enters the
       bound.
     - flat timing at SS, which holds the whole path to 909 ps
   * - K4
     - A north strip under 2.16 um holds no row, because rows are cut 2.16 um
       from each partition. The fabric port buffers then find no site near
       their pins, and the legalizer takes them over a partition into the
       south strip.
     - medium
     - The north strip is the 2.16 um cut and two rows, rounded up to the
       2.16 um step on which the row and M4 and M5 track grids meet: 4.32 um
       with eight rows. The south strip gives up the same height.
     - floorplan check in CI (rows of the north strip over every partition);
       placed top (every fabric port buffer in the north strip at
       ``5_dplace``)
   * - F1
     - The top's global-route repair times every net late by 1.55 and aims
       at a 105 ps margin that it never reaches (+19.2 ps in R38, because the
       port-bound paths cannot move), while detailed routing then takes
       0.1 ps. The repair works on every path within 105 ps of the period.
     - low
     - The late allowance goes on the nets with a long run on M4 or M6
       (``long_route_nets`` in ``flow/global_route.tcl``), which carry the
       read mux's loss, and the margin is derived from the endpoints'
       losses (Lewes-RPL Constraints, section 5).
     - ``make stage-losses`` and ``make check-stage-margins`` of each build
   * - F2
     - The partition's repairs stop 65.2, 47.2 and 13.7 ps short of their
       margins because port paths bind, and the next stages take 3.2 of
       70, -20.2 of 55 and 1.0 of 30 ps of WNS. The margins were derived on
       earlier flows from stage WNS.
     - low
     - Every stage writes each endpoint's slack (``flow/endpoints.tcl``), and
       ``checks/stage_losses.py`` gives each margin's loss by endpoint, with
       register and port paths apart.
     - ``make stage-losses`` of each build (R40, R41)
   * - F3
     - The tree stage leaves ``reg_clk``'s wire from the west-edge port to
       the root of its tree, 346 um east, unbuffered, and the top's second
       ECO adds a BUFx16f on the routed clock net (R36, R38).
     - medium
     - The tree stage gives every clock-port load farther than 150 um from
       its port a buffer halfway, on the port net's rule
       (``flow/cts_lewes_rpl.tcl``). The second ECO keeps its repair as a
       guard.
     - top trial R41 (FLW-0148 at the tree stage, no clock cell added after
       routing)
   * - F4
     - The top's second ECO routes the whole design again for two or three
       nets, and its repair passes put ``_3452_`` beside the trunk in R35 and
       in R38's first attempt, which costs a second attempt of about 29
       minutes.
     - medium
     - Before any ECO routes, every net that it routes anew gets the
       clearance rule (``clear_trunk_neighbours`` in ``flow/eco_route.tcl``).
       The rule on every net within 2 um of the trunk as well turned 168
       nets' existing wires into markers (R41) and is off by default. The
       check after routing stays as a guard, and the top keeps two ECO
       stages.
     - top trial R41 (both ECOs on their first attempt); open in the
       Lewes-RPL Project Checks, section 12
   * - F5
     - DRT-1231 stops the partition's ECO on a pin that the ECO did not touch
       (``u_timer.live[11]/SE`` in R34 and R37, ``adp_tx_flit[17]/SE`` in
       R40), and the stopping pin changes between builds.
     - low
     - Diagnosed as far as R40: the recent stopping pins are scan-enable
       pins of SDFHx1 flops on nets that the ECO did not list, which the
       router's repair passes take up. The retry lists the net and routes
       it clean; it is not prevented.
     - partition trial R40; open in the Lewes-RPL Project Checks,
       section 12
   * - F6
     - The README said that scan insertion at the top keeps a ``tool:`` row
       in ``signoff/pending``, while the list is empty and equiv and rtl
       pass at the top (R38).
     - low
     - The README's tools paragraph states what the sign-off command checks
       at both levels.
     - README
