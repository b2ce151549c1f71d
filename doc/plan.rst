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
register block that load its tables, and the two table SRAMs. The design holds
22 SRAMs.

Behaviour at the ports, the register map and the outcome of every request that
meets another on one resource are given in the Lewes-RPL Interface
Specification.

2. Levels and sizes
===================

The design is built in two levels, each with its own sign-off configuration. The
partition is hardened first, and the top uses its abstract and per-corner
Liberty views. The top's flow stages read the Liberty with the partition's own
derate share, and from global routing on its difference to flat timing, added
at the inputs that the top drives from its registers (Lewes-RPL Project
Checks, section 11).

The levels are listed below. Cells are synthesized cells, and the ceiling is
the limit of the level's sign-off configuration.

========= ============= ========= ========== =================================== =============
Level     Module        Planned   Ceiling    SRAMs                               Signal layers
========= ============= ========= ========== =================================== =============
partition ``rpl_link``  24,000    48,000     4 x ``fakeram7_64x256``,            M1 to M6
                                             1 x ``fakeram7_256x32``
top       ``lewes_rpl`` 4,798 own 10,000 own 1 x ``fakeram_256x64``,             M1 to M7
                                             1 x ``fakeram7_128x64``
========= ============= ========= ========== =================================== =============

The partition's planned size is the requirements' estimate, which the first
synthesis met (24,224 cells at 64 timer slots in R01, and 23,665 cells on the
frozen RTL in R06). The top's planned size is its own first synthesis, with the
partitions as black boxes (4,798 cells in R01). The requirements estimated
about 15,000 cells for it, but its own logic is only the rule walker, the
register port and block, the reset synchronizer and the scan threading, and no
logic was added to reach the estimate. With four partitions of 24,224 cells the
design holds about 101,700 synthesized cells, against the early estimate of
about 111,000. The cells that layout adds (port buffers, hold buffers and the
clock trees) are counted in the placed and routed runs.

Each ceiling is about twice the planned size, because synthesis settings alone
can move the count by half. The outlines are fixed at RTL freeze, and the die
area is a goal of sign-off. The partition's die may be at most 18,200 um2
against 18,097 um2 for its outline (section 6.1), and the top's at most
106,800 um2 against 106,296 um2 (section 6.2). The 0.5% between them allows for
row snapping.

The timer wheel's slot count, ``TIMER_SLOTS``, is the parameter that moves the
partition's size most. It may be set from 32 to 128. Each slot holds a 12-bit
sequence number and a valid bit and is compared with the window every cycle. A
line fitted to eight trial syntheses from 58 to 66 slots (R01) gives 130 cells a
slot and 24,000 cells at 63.7 slots, so ``TIMER_SLOTS`` is 64, which also keeps
the wheel's index a power of two.

3. Partition ``rpl_link``
=========================

3.1 Units
---------

A flit enters from the fabric port at the north edge, is stamped, is written into
the replay buffer and the metadata store, and leaves on the adapter port at the
south edge in the same pass. Acks and naks return on the sideband, also at the
south edge. The units are listed below.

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
1.1 GHz, or 281.6 Gb/s. The goal of 281.0 Gb/s is measured on all four links at
full load, with one flit in 1,000 lost and nak'd, round trips of 48 to 96
cycles, no back-pressure, and a far side that acknowledges an entry only once it
and every entry before it have arrived. It leaves about one lost cycle in 470,
so a replay must not add an empty cycle. New flits keep flowing while an event
is outstanding, the first resent flit follows the staged prefetch (or, when an
ACK has freed the event's entry, is read from its bank), and the rest stream one
a cycle. New flits accepted before the replay starts follow the last
resent flit without an empty cycle. With the adapter ready, the fabric port
opens again at the edge at which the last resent flit is sampled, and a source
that offers every cycle loses no cycle.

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
scan flops, which have no asynchronous reset. The one exception is the register
port's core reset state, a pair of ``reg_clk`` flops that the raw ``core_rst_n``
sets asynchronously, so that no acknowledge is given once a core reset has
begun. The kit has no scan flop with an asynchronous input, so the RTL
writes their scan path: ``scan_mode`` holds the set off, and the pair heads
chain 11 (section 5.2). Each partition synchronizes
``core_rst_n`` for itself. Every handshake output and every SRAM chip enable is
gated by the synchronized reset, so from the second edge after the reset input
falls the ports are closed and the tables are quiet.

5.1 Clock tree
--------------

``core_clk`` enters on the south edge at the south-west corner of the top. A
trunk of ``BUFx16f`` repeaters, at most 160 um apart, runs east on a line
5.4 um above the core's south edge to a root midway between the clock pins of
``u_link1`` and ``u_link2``. The root drives a branch buffer midway between
each pair of partitions, and each branch drives one buffer below the clock pin
of each of its two partitions, at the centre of the partition's south edge.
These leaf buffers stand in the band of M6 between the two pairs of power
straps nearest below the partitions' halo (24.84 um above the die's edge,
against 27.54 um, right under a strap pair, up to R30), so that the branch
wires run on M6 clear of the straps' vias.
The four paths from the pin are equal, each about 600 um of wire. Every net
from the clock port to the partition pins carries a routing rule of 0.096 um on
M6 and M7, three times the minimum width, because an even multiple of the
minimum breaks rules M6.W.3 and M7.W.3 of the kit's DRC deck.

The top's registers hang on a tap at the root. A chain of ``BUFx4`` buffers
delays the tap until the registers' mean arrival is the partition pins'
arrival plus the middle of the partition's own insertion range, read from its
Liberty view. Below the tap, below each clock gate and on ``reg_clk`` the tree
builder makes the register trees. Each clock gate is first moved to the centre
of its registers. Each leaf buffer is then moved to the centre of its
registers, and a leaf wider than 30 um (half perimeter) is split onto copies of
its buffer, so that no long wire drives clock pins directly. Each table SRAM
gets a buffer beside its clock pin, fed from the input of the nearest leaf
buffer, so it is clocked with the registers around it.

Insertion is limited to 595 ps from ``core_clk`` to any register, and skew to
100 ps across both levels, measured flat. The budget is split as below, with
the latest figures measured at SS.

============================== ========= ================================ ====================================
Item                           Budget    Basis                            Measured
============================== ========= ================================ ====================================
Trunk, pin to partition pin    300 ps    ``BUFx16f`` repeaters on M6      279.5 to 280.9 ps (R07, global route)
Partition tree                 200 ps    own tree from the south-edge pin 214 ps, skew 45 ps (R06, sign-off)
Late derate (5%)               25 ps     on 500 ps
Margin                         70 ps     to the 595 ps limit
============================== ========= ================================ ====================================

Across both levels R07 measured 507 ps of insertion and 89 ps of skew on
extracted parasitics. The tree described here, with the trunk rule of 0.096 um
and the split leaves, gave 489.8 ps and 64.0 ps at global routing on the
floorplan of section 6.2, and the routed and extracted make signoff of
5edec61 gives 531.4 ps and 80.4 ps at SS, 354.0 ps and 67.9 ps at FF (R38,
``make check-flat-timing``). The trunk's wire R and C are fitted to an
extracted trunk (Lewes-RPL Constraints, section 6).

The trunk keeps its routes through both ECOs of the top. The incremental
router reads a trunk wire at the default width, so the second ECO finds the
nets that the first one ran closer to a trunk wire than the wide wire's
spacing of 0.072 um and routes them again under a rule of 0.128 um spacing
on M6 and M7 (``flow/eco_lewes_rpl.tcl``). Routing the trunk itself again,
as R18 did, moved the west branch 23 to 32 ps and broke hold. The second
ECO's router works over the whole design and can move nets that the stage
did not list (R35), so the stage measures every net against the trunk again
after routing, and a net still too close is routed under the rule in the
next attempt (R38: ``_3452_``, routed clear in the second attempt).

``reg_clk`` gets a small tree of its own, whose gated branch has its root at
its sinks, 326 um from the port on the west edge. The tree builder leaves
that wire without a buffer, and its slew follows the layer that routing
takes (0.389 ns at SS on M4 in R35). The second ECO gives each load of a
clock port over the slew limit a clock buffer halfway from the port (R38:
worst slew in the design 269.6 ps at SS).

5.2 Scan
--------

Both levels use full scan. The partition has eight chains, each a horizontal
band of flops walked west to east. Each chain ends on a lockup latch (``DLLx1``,
transparent while ``core_clk`` is low), then on an AND gate with ``scan_mode``,
so that ``scan_out`` is 0 in the functional mode, and then on the port buffer.
The latch passes the last bit on at the falling edge, so the first flop of the
next partition captures it half a cycle later, whatever the skew between the two
partitions' trees.

The top threads chain k through ``u_link0`` to ``u_link3`` on the RTL's own
wiring and adds no latch. The last latch, in ``u_link3``, passes its bit on at
the falling edge, which leaves half a shift cycle for the 600 um to the
top's west-edge ``scan_out`` ports. A rising-edge scan flop of the top's own
tree (``scan_stage_k``, ``SDFHx1``) therefore takes the bit at the east
end of the top's own registers, so that the port path starts at a rising edge; it adds one shift
cycle and one inversion to chains 0 to 7. The top gates the stage's output
with ``scan_mode``, so that ``scan_out`` is 0 in the functional mode. The
top's own flops form chains 8 to 11, with no chain changing clock. The
register port's ``core_down`` pair (``DFFASRHQNx1``, set asynchronously by
``core_rst_n``; section 5) has no scan twin, so the RTL writes its scan path:
``scan_in[11]`` reaches the first flop's D through an AND with ``scan_en``, the
second flop takes the first, and ``scan_mode`` holds their set off. The flow
checks that structure (``flow/scan_stitch.tcl``) and continues chain 11 from
the second flop's ``QN``. The chains of the build of 8bd6173 (R53, R54) are
listed below. The lockup latches add no shift cycle.

========== ============ ============================================
Chains     Clock        Flops
========== ============ ============================================
0 to 7     ``core_clk`` 461 or 462 a partition and the top's stage,
                        1,845 or 1,849 in all
8 to 10    ``core_clk`` 337, 338 and 338
11         ``reg_clk``  158, the ``core_down`` pair first
========== ============ ============================================

6. Floorplan
============

6.1 Partition
-------------

Utilization is the standard-cell and macro area of the netlist over the core
area, as OpenROAD's ``initialize_floorplan`` computes it from the cells' LEF
outlines. The outline was fixed at RTL freeze at 54% of the frozen netlist and
an aspect of 1.2:1 (width to height), in whole sites and row pairs, so that the
top's floorplan does not move with each new partition netlist. It is derived
in the table below.

============================================== ==============================
Item                                           Value
============================================== ==============================
Four banks, 33.25 x 46.80 um each              6,224 um2
Metadata store, 8.36 x 42.00 um                351 um2
Standard cells, frozen netlist                 2,859 um2
Netlist area                                   9,434 um2
Core at 54% and 1.2:1                          17,471 um2, 144.79 x 120.66 um
Core in sites (0.054 um) and row pairs         144.828 x 120.960 um, 53.9%
Die, with a 1.08 um margin                     146.988 x 123.120 um, 18,097 um2
============================================== ==============================

The banks stand in two stacks of two against the west and east edges, two rows
apart within a stack, with their pins, which are all on one side edge on M4,
facing a central spine. The west stack is mirrored for that. The spine carries
the data path from the fabric input register at the north edge, through the
write broadcast and the metadata store, to the bank mux and transmit register
at the south edge. The window tracker, timer wheel and walker interface sit at
the south, near the sideband port. Signals use M1 to M6, and the power pins are
on M6.

The fabric ports are on the north edge. The adapter, sideband, walker,
configuration and status ports and the clock are on the south edge. The scan
inputs are on the west edge and the scan outputs on the east edge, at one
height below the bank stacks, so that a chain passes straight from one
partition to the next. Every port that switches gets a buffer of its own at its
pin at detailed placement, ``scan_out`` included.

The fakeram views ask for 50 ps of hold on every input, so about one hold buffer
on each SRAM input (up to 1,100 in a partition) comes on top of the synthesized
count. The input hold budgets of the fabric data, sideband and scan inputs
(Lewes-RPL Constraints, section 3.3) add more. The floorplan leaves room for
them in front of the macro pins.

6.2 Top
-------

The top is a 4:1 rectangle. For a partition of width W and height H, a table
column of width C and a margin m, the top is ``W_top = 4W + 24 + C + 2m`` wide and
``W_top / 4`` high, rounded to whole rows. The column holds a table SRAM
(16.72 um wide), its 2.16 um halo on both sides and 8 um of logic, rounded up to
whole sites. The core is split into a strip along the north edge of height S_n,
the partitions' row of height H, and a strip along the south edge of height
``W_top/4 - 2m - H - S_n``.

The partitions stand in a row under the north strip, so that the fabric pins on
the north edge fall straight onto them. ``u_link0`` and ``u_link1``, and
``u_link2`` and ``u_link3``, are separated by plain channels no wider than 12 um.
Between ``u_link1`` and ``u_link2`` stands a column of the top's own logic. It
holds the rule and context SRAMs unrotated, with their pins (all on one side
edge, on M4) facing the walker's table-side logic, which fills the rest of the
column, so no part of it is a plain channel. The column puts both tables at the
centre, equally far from every link. The south strip holds the rest of the top's
logic, with the walker's link side at its centre and the register port and
register block at its west end, where a placement region under ``u_link0``
holds their registers beside the register pins. Top signals use M1 to M7. M8
and M9 carry power only, and the partitions are joined from M7.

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

The partition grid has M1 and M2 rails and M5 and M6 straps, and its M6 straps
are its supply pins. The top adds M7, M8 and M9 straps over the whole die, fed
from bumps on M9. The static IR-drop limit of 3% per rail is shared between the
levels, because their drops add.

========= ========= ================================================================
Level     IR share  SRAM power assumed for IR analysis (estimates)
========= ========= ================================================================
partition 1.0%      3.0 mW per ``fakeram7_64x256``, 1.2 mW per ``fakeram7_256x32``
top       2.0%      2.5 mW for ``fakeram_256x64``, 2.0 mW for ``fakeram7_128x64``
========= ========= ================================================================

The partition grid is listed below. Its M5 straps stand at half the M6 pitch,
which doubles the vias down to the rails and keeps the drop within the 1%
share once the inputs carry their hold buffers.

===== ========== ========= ======== ===============================================
Layer Direction  Width um  Pitch um Joins
===== ========== ========= ======== ===============================================
M1    horizontal 0.018     0.54     the cells' supply pins
M2    horizontal 0.018     0.54     M1, and M5 through stacked vias
M5    vertical   0.120     2.7      M6, and the SRAMs' M4 supply pins
M6    horizontal 0.288     5.4      M5, and M7 of the top
===== ========== ========= ======== ===============================================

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

Every wire estimate before extraction uses per-layer R and C fitted to OpenRCX
(Lewes-RPL Project Checks, section 7), and the top's clock wires use the
trunk's own fitted values. Placement, the clock tree and global routing repair
setup to margins of 70, 55 and 30 ps at the partition and 70, 55 and 105 ps at
the top, which the next stage consumes, and slew and capacitance with a 20%
margin. The margins are derived in the Lewes-RPL
Constraints, section 5.

The partition's flow also shifts two groups of clock pins. At placement every
clock gate's clock pin is timed 100 ps early, as the tree will clock it, so that
the gates' enables are repaired before the tree is built. After the tree and
after global routing, a register that captures an input and misses setup is
moved onto a later clock leaf of its own, at most 45 ps after the mean arrival.
Global routing routes the partition's clock nets at the default rule, because
the tree builder's double-spacing rule stopped the incremental router
(GRT-0183). It routes them first (the router's resistance-aware mode), since
over the metadata SRAM M6 is the only horizontal layer and the router's
congestion passes otherwise took clock nets round the SRAM's end (R47). When
the repairs' incremental routes still leave a clock net over 1.4 times and
30 um beyond the spanning tree of its pins, the repaired netlist is routed
again in full and repaired once more (R48).