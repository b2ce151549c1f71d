.. ==========================================================================
.. plan.rst  Specification, floorplan and clocking of Lewes-RPL
.. ==========================================================================

==============================
Lewes-RPL Design Specification
==============================

1. Design
=========

Lewes-RPL is the replay and ack/nak engine of a chiplet link controller on
ASAP7, built for 1.1 GHz at the SS corner (0.63 V, 100 C). Four identical replay
partitions (``rpl_link``, instances ``u_link0`` to ``u_link3`` from west to east)
stand in a row under the top level (``lewes_rpl``). The top holds the rule
walker, which serves retry events from all four links, the register port and
register block that load its tables, and the two table SRAMs. The chip has about
111,000 cells and 22 SRAMs.

Behaviour at the ports, the register map and the outcome of every request that
meets another on one resource are given in the Lewes-RPL Interface
Specification. This document gives the structure, the pipeline, the sizes and
margins, the floorplan, the clocks and the power plan.

2. Levels and sizes
===================

The design is built in two levels, each with its own sign-off configuration. The
partition is hardened first, and the top uses its abstract and per-corner
Liberty views.

========= ============= ============= =================================== =============
Level     Module        Planned cells SRAMs                               Signal layers
========= ============= ============= =================================== =============
partition ``rpl_link``  24,000        4 x ``fakeram7_64x256``,            M1 to M6
                                      1 x ``fakeram7_256x32``
top       ``lewes_rpl`` 15,000 own    1 x ``fakeram_256x64``,             M1 to M7
                                      1 x ``fakeram7_128x64``
========= ============= ============= =================================== =============

The timer wheel's slot count, ``TIMER_SLOTS``, is the parameter that moves the
partition's size most. It may be set from 32 to 128. Each slot holds a 12-bit
sequence number and a valid bit, and is compared with the window every cycle, so
one slot costs about 13 flip-flops and 40 other cells. The value is chosen after
the first synthesis to bring the partition nearest 24,000 cells, and the chosen
value with the counts behind it is in the run record of that synthesis.

3. Partition ``rpl_link``
=========================

3.1 Units
---------

A flit enters from the fabric port at the north edge, is stamped, is written into
the replay buffer and the metadata store, and leaves on the adapter port at the
south edge in the same pass. Acks and naks return on the sideband, also at the
south edge.

============== ==============================================================================
Unit           Function
============== ==============================================================================
``rpl_window`` head and tail pointers, 256-bit selective-ack and nak bitmaps, window check of
               each sideband word in one cycle (12-bit modular compare and tail select)
``rpl_resend`` resend engine: go-back-N and selective replay, one-cycle find-first over 256
               bits, replay staging register, merge of replayed and new flits
``rpl_timer``  timer wheel of ``TIMER_SLOTS`` deadline-indexed slots
``rpl_buffer`` four ``fakeram7_64x256`` banks (bank ``seq[1:0]``, row ``seq[7:2]``) and the
               4:1 bank mux
``rpl_meta``   ``fakeram7_256x32`` metadata store with a one-entry write buffer
``rpl_event``  retry event interface to the rule walker, one event outstanding
``rpl_ports``  fabric input stage with skid register, transmit register with a two-entry
               queue, sideband input register
============== ==============================================================================

Every port of the partition is registered inside it, with one exception.
``adp_tx_ready`` drives only the load enables of the transmit register and of
the two-entry queue behind it, which holds the flits already issued, including a
bank read in flight. All other logic uses its registered copy.

3.2 Replay buffer and bank ports
--------------------------------

A new flit is written to bank ``seq[1:0]`` in the cycle in which it enters the
transmit path. Consecutive new flits therefore go to consecutive banks. While a
replay streams the fabric port is closed, so no write meets a replay read. A
nak's prefetch reads the nak'd entry into the replay staging register while the
walker decides, and waits one cycle if it meets a write to the same bank. The
next entry to resend is found and registered during the same wait, for both
resend modes, so the walker's response only selects the bank address. The
second resent flit then leaves in the cycle after the first.

3.3 Metadata store
------------------

Every new flit writes its metadata (protocol, virtual channel, 27-bit timestamp)
and every event reads the metadata of its entry. The SRAM is single-port. An
event's read takes the port, and the new flit's metadata goes into a one-entry
write buffer. The buffer drains in the first cycle without a new write, which a
replay always provides. A read of the buffered entry is served from the buffer.
Only a second event read while the buffer is full closes the fabric port for one
cycle.

3.4 Nak to first resent flit
----------------------------

The architecture bounds the time from a nak at a partition's sideband port to the
first resent flit at its transmit port to 12 cycles without contention. The
pipeline below counts clock edges after the sideband word is at the port.

==== ========================================================= =========
Edge Step                                                      Level
==== ========================================================= =========
1    sideband register                                         partition
2    window check, metadata read, bank prefetch read           partition
3    retry event register (partition output)                   partition
4    event register at the walker                              top
5    arbitration and context read                              top
6    rule read, addressed from the context SRAM's output       top
7    decision register                                         top
8    response register (top output), context write-back        top
9    response register (partition input), staged flit selected partition
10   transmit register, first resent flit at the port          partition
==== ========================================================= =========

The adapter samples the flit at edge 11, ten cycles after the sideband word. Two
cycles remain for a pipeline register each way on the longest top wires. A new
event that finds the walker idle restarts the context SRAM's two-cycle frame, so
the count is the same in both phases of the frame. The testbench measures it on
every link in both phases.

3.5 Throughput
--------------

The transmit port sustains one flit a cycle, new or resent, which is 256 bits at
1.1 GHz, or 281.6 Gb/s. The workload goal of 281.0 Gb/s leaves about one lost
cycle in 470, so a replay must not add an empty cycle. New flits keep flowing
while an event is outstanding, the first resent flit follows the staged prefetch,
the rest stream one a cycle, and new flits resume after the last resent flit
without a bubble.

4. Top level ``lewes_rpl``
==========================

4.1 Rule walker
---------------

The walker takes one event from each link through a round-robin arbiter. It reads
the context SRAM (128 x 64) and then the rule SRAM (256 x 64), whose address
comes from the context SRAM's output. The context SRAM works in a two-cycle
frame, with reads in one phase and write-backs from the decision register in the
other, and rule reads follow context reads by one cycle. The walker therefore
starts at most one event every second cycle, which is four times the rate that
four links with one event outstanding each can ask for. A register access takes
the next free slot of its table ahead of a new event.

Each link holds one event outstanding and the context index contains the link,
so two events for one context are never in flight together and no bypass between
the write-back and a later read is needed. The only write that can meet an event
in flight is a register write, which cancels that event's write-back.

4.2 Register port and register block
------------------------------------

The register port is a four-phase request and acknowledge port in the ``reg_clk``
domain. ``reg_req`` is synchronized into ``core_clk`` by a two-flop synchronizer.
Address, direction and write data are captured in ``reg_clk`` flip-flops and held
stable by the handshake until the core takes them, which makes them a qualified
crossing. The core's acknowledge returns through a second synchronizer, and read
data are loaded into ``reg_clk`` flip-flops when the synchronized acknowledge
rises. ``reg_irq`` is synchronized into ``reg_clk``. A register access takes about
two ``reg_clk`` cycles each way for the synchronizers and a few core cycles for the
table slot.

The register block in ``core_clk`` holds each link's configuration (enable, tick
length, initial timeout and window limit), event counters, last event, the
interrupt registers and the table access path.

4.3 Wrappers
------------

SRAMs, clock gates, synchronizers and reset synchronizers are used only through
the wrappers ``sram_64x256``, ``sram_256x32``, ``sram_256x64``, ``sram_128x64``,
``clock_gate``, ``sync_bit`` and ``reset_sync``. Clock gates map to the kit's
``ICGx*`` cells with their test enable on ``scan_en``. The kit's
``fakeram7_64x256`` and ``fakeram7_128x64`` ship no behavioural model and the
kit's models of the other two OR each write into the old word, so the project
keeps its own models of all four with the kit's pin names.

5. Clocks and resets
====================

``core_clk`` (909 ps) and ``reg_clk`` (10 ns) are asynchronous in the functional
mode. Both run at 10 ns in scan shift. Setup uncertainty is 27 ps and hold
uncertainty 8 ps on every clock in every mode, with 5% derates on cells and nets,
early and late. Hold is also met at the FF corner.

Each domain's reset is sampled by a two-flop synchronizer in that domain and used
synchronously by every other register of the domain, which also suits the kit's
scan flops, which have no asynchronous reset. Each partition synchronizes
``core_rst_n`` for itself. Every handshake output and every SRAM chip enable is
gated by the synchronized reset, so from the second edge after the reset input
falls the ports are closed and the tables are quiet.

5.1 Clock tree
--------------

``core_clk`` enters at the south-west corner of the top. A trunk of placed buffers
runs along the south strip on M6, which is horizontal in this kit, with a
double-width rule, to a root at the strip's centre. From there a balanced tree
reaches the four partition clock pins at the centre of each partition's south
edge with equal delay, using M7 only for vertical runs. The top's own registers
and the table SRAMs hang on leaf trees delayed to the partitions' internal
insertion.

The insertion budget is 595 ps from ``core_clk`` to any register and skew is
limited to 100 ps across both levels, measured flat. Every path from the pin to a
partition is about 620 um of wire.

============================== ========= ===============================================
Item                           Delay     Basis
============================== ========= ===============================================
Trunk, pin to partition pin    300 ps    BUFx16f repeaters on M6, fitted wire R and C
Partition tree                 200 ps    own tree from the south-edge clock pin
Late derate (5%)               25 ps     on 500 ps
Margin                         70 ps     to the 595 ps limit
============================== ========= ===============================================

The flow's clock-wire estimate is set to the trunk layer's fitted R and C,
because the platform's default of 51 ohm/um would show the trunk about 250 ps
slower than it is.

6. Floorplan
============

6.1 Partition
-------------

Utilization is the standard-cell and macro area of the synthesized netlist over
the core area, as OpenROAD's ``initialize_floorplan`` computes it. The partition
starts at 54% with an aspect of 1.2:1 (width to height).

=============================================== ===============
Item                                            Value
=============================================== ===============
Four banks, 33.25 x 46.80 um each               6,224 um2
Metadata store, 8.36 x 42.00 um                 351 um2
Standard cells (planned)                        about 4,000 um2
Core at 54%                                     about 19,600 um2
Core width x height at 1.2:1                    about 153 x 128 um
=============================================== ===============

The banks stand in two stacks of two against the west and east edges with their
pins, which are all on one side edge on M4, facing a central spine. The west stack
is mirrored for that. The spine carries the data path from the fabric input
register at the north edge, through the write broadcast and the metadata store,
to the bank mux and transmit register at the south edge. The window tracker,
timer wheel and walker interface sit at the south, near the sideband port. Fabric
ports are on the north edge, and adapter, sideband, walker, configuration and
status ports and the clock on the south edge. Signals use M1 to M6, and the power
pins are on M6.

The fakeram views ask for 50 ps of hold on every input, so about one hold buffer
on each SRAM input (up to 1,100 in a partition) comes on top of the synthesized
count. The floorplan leaves room for them in front of the macro pins.

6.2 Top
-------

The top is a 4:1 rectangle. For a partition of width W and height H, a table
column of width C and a margin m, the top is ``W_top = 4W + 24 + C + 2m`` wide and
``W_top / 4`` high, rounded to whole rows. The core is split into a strip along
the north edge of height S_n, the partitions' row of height H, and a strip along
the south edge of height ``W_top/4 - 2m - H - S_n``.

The partitions stand in a row under the north strip, so that the fabric pins on
the north edge fall straight onto them. ``u_link0`` and ``u_link1``, and
``u_link2`` and ``u_link3``, are separated by plain channels no wider than 12 um.
Between ``u_link1`` and ``u_link2`` stands a column of the top's own logic. It
holds the rule and context SRAMs unrotated, with their pins (all on one side
edge, on M4) facing the walker's table-side logic, which fills the rest of the
column, so no part of it is a plain channel. The column puts both tables at the
centre, equally far from every link. The south strip holds the rest of the top's
logic, with the walker's link side at its centre and the register port and
register block at its west end. Top signals use M1 to M7. M8 and M9 carry power
only, and the partitions are joined from M7.

Every port of the top that switches has a buffer of its own at its pin. The
partition's buffers behind its own pins do not count for the top. The fabric
ports' buffers stand in the north strip, the adapter and sideband ports' buffers
in the south strip, and the register and test ports' buffers at the west end of
the south strip. Only ``core_clk`` and ``reg_clk`` are left without one.

A partition's origin must lie on the row grid (0.27 um) and on the M4 and M5
track grid (0.048 um), so that its side pins meet the top's tracks. The two
grids meet every 2.16 um. Rows are cut 2.16 um from each partition, so a north
strip under 2.16 um holds no row. The north strip is therefore the cut plus two
rows (2.70 um), rounded up to the next 2.16 um step, which gives 4.32 um and
eight rows. The south strip gives up the same height, so the outline keeps its
size. Each partition has 263 fabric pins at least 0.432 um apart, and a port
buffer (``BUFx4``) is 0.378 um wide, so the buffers fit in the strip's outer two
rows within half a micrometre of their pins.

The floorplan built from the partition's outline is given below.

=============================================== =====================
Item                                            Value
=============================================== =====================
Partition outline, W x H                        146.988 x 123.120 um
Table column, C                                 29.052 um
Margin, m                                       5.4 um
Die                                             651.804 x 163.080 um
Die area                                        106,296 um2
North strip, S_n                                4.32 um, 8 rows
South strip                                     24.84 um
Plain channels                                  11.940 and 11.988 um
=============================================== =====================

7. Power
========

The partition grid has M1 and M2 rails and M5 and M6 straps. The top adds M7, M8
and M9 straps over the whole die, fed from bumps on M9. The static IR-drop limit
of 3% per rail is shared between the levels, because their drops add.

========= ========= ================================================================
Level     IR share  SRAM power assumed for IR analysis (estimates)
========= ========= ================================================================
partition 1.0%      3.0 mW per ``fakeram7_64x256``, 1.2 mW per ``fakeram7_256x32``
top       2.0%      2.5 mW for ``fakeram_256x64``, 2.0 mW for ``fakeram7_128x64``
========= ========= ================================================================

The top grid is listed below. Every strap layer carries one VDD and one VSS
strap in each pitch, and the M9 straps are the top's supply pins.

===== ========== ========= ======== ===============================================
Layer Direction  Width um  Pitch um Joins
===== ========== ========= ======== ===============================================
M1    horizontal 0.018     0.54     the cells' supply pins in the strip and column
M2    horizontal 0.018     0.54     M1, and M5 through stacked vias
M5    vertical   0.120     5.4      the table SRAMs' M4 supply pins
M6    horizontal 0.288     5.4      M5 and M7
M7    vertical   0.544     5.4      every M6 supply strap of each partition
M8    horizontal 1.600     10.8     M7 and M9
M9    vertical   1.600     10.8     bumps
===== ========== ========= ======== ===============================================

M7 crosses each partition's M6 supply straps every 5.4 um along their length.
The rows are cut 2.16 um from each partition and table SRAM, and the grid's
halo around them is 1.08 um on each side along which a rail runs (south and
north of every partition and table SRAM), so that the rails on the cut keep
their vias to M5.

8. Technology and flow
======================

The flow is Yosys and OpenROAD Tcl, one script a stage with a checkpoint, driven
by make. A Python script generates the technology set-up from the installed kit
at build time and only narrows it: routing layers, cell lists for synthesis,
clock tree and hold repair, the don't-use list and the SLVT cap. LVT is the main
flavour and SLVT is held to 28% of cells at each level. Timing figures that
involve the fakeram macros rest on their typical-only abstract views and are
estimates.
