.. ==========================================================================
.. constraints.rst  Timing constraints and port budgets of both levels
.. ==========================================================================

=====================
Lewes-RPL Constraints
=====================

1. Modes and clocks
===================

Each level is constrained in two modes, with one SDC file for each level and
mode. All values are in picoseconds and femtofarads, the units of the kit's
Liberty. In ``func`` both ``scan_mode`` and ``scan_en`` are held at 0 by case
analysis, and in ``shift`` both are held at 1.

The clocks of the two modes are listed below.

============ ========= ============ ============ ================================
Clock        Port      ``func``     ``shift``    Levels
============ ========= ============ ============ ================================
``core_clk`` core_clk  909          10,000       partition and top
``reg_clk``  reg_clk   10,000       10,000       top
============ ========= ============ ============ ================================

Every clock has a setup uncertainty of 27 ps and a hold uncertainty of 8 ps.
Cell and net delays are derated by 5%, early and late. The fakeram macros have
only a typical timing view, so their arcs are derated by 10%. Every input is
driven by ``BUFx4_ASAP7_75t_L`` and every output drives 4 fF.

2. Top-level port budgets
=========================

The budgets of the top's ports are the specification's. Each counts from the
mean clock arrival at the registers of its clock (``at_mean_arrival``), with a
minimum of 0 ps. In ``shift`` each interface keeps its share of the period.

The budgets at the top level are listed below.

============ ================================================ ============ ============ ==========
Interface    Ports                                            Clock        ``func``     ``shift``
============ ================================================ ============ ============ ==========
fabric       ``fabN_*``                                       core_clk     455          5,000
adapter      ``adpN_*``                                       core_clk     364          4,000
register     ``reg_req``, ``reg_write``, ``reg_addr``,        reg_clk      4,500        4,500
             ``reg_wdata``, ``reg_ack``, ``reg_rdata``,
             ``reg_irq``
test         ``scan_in[10:0]``, ``scan_out[10:0]``            core_clk     409          4,500
test         ``scan_in[11]``, ``scan_out[11]``                reg_clk      4,500        4,500
============ ================================================ ============ ============ ==========

The test ports have no functional budget in the specification. Their paths
exist in ``func`` too, because the scan flops' SI arcs do not depend on
``scan_en``, and they keep the 45% share of ``shift``. Chain 11 holds the
``reg_clk`` registers and shifts on ``reg_clk``, so its two ports count from
that clock, with 45% of its period in both modes.

3. Partition port budgets
=========================

3.1 Top-level wiring
--------------------

A partition port budget is the top's budget plus what the top spends between
its own port and the partition pin, or, for ports that stay inside the top, the
share of the period that the top's wiring needs. The wire delay of the top is
estimated from the kit's SS Liberty and the platform's M5 wire R and C
(19.3 ohm/um, 0.172 fF/um). A repeated line of ``BUFx8_ASAP7_75t_L`` every 100 to
150 um takes 0.61 ps/um, which is 0.64 ps/um with the 5% late derate. These
figures are planning estimates. The extracted top of R07 met setup at sign-off
with the budgets below.

The other figures used below are listed in the following table.

====================================================== ========
Item                                                   Value
====================================================== ========
Register clock-to-output with its output inverter, SS  60 ps
Register setup, SS                                     20 ps
Port buffer driving 4 fF, SS                           30 ps
Skew between the levels, the specification's limit     100 ps
Uncertainty                                            27 ps
====================================================== ========

The partitions stand under a 4.32 um north strip, 9.72 um from the north edge,
and the south strip is 24.84 um high (Lewes-RPL Design Specification, section
6.2). The walker's link side is at the centre of the strip, and the register
block at its west end, under ``u_link0``. On the 651.8 um wide top the longest
wire from a partition's walker pins to the centre of the strip is about 285 um
(``u_link3``). The longest from a partition's configuration and status pins to
the far end of the register block is about 540 um (``u_link3``).

3.2 Budgets
-----------

The partition's budgets, in ``func``, are derived in the table below.

================================== ============== ============================================ ===========
Ports                              Top budget     Top's own path                               Partition
================================== ============== ============================================ ===========
``fab_*``                          455            port buffer and 10 um of wire, 36 ps         500
                                                  (45 ps allowed)
``adp_*``                          364            port buffer and 30 um of wire, 49 ps         434
                                                  (70 ps allowed)
``walk_evt_*``, ``walk_rsp_*``     (inside)       285 um of wire 182 ps, clock-to-output or    500
                                                  setup up to 60 ps, skew 100 ps, 342 ps in
                                                  all
``cfg_*``, ``sts_*``, ``link_id``  (inside)       540 um of wire 346 ps, clock-to-output       600
                                                  60 ps, skew 100 ps, 506 ps in all
``scan_in``, ``scan_out``          409            as the top's test ports                      409
================================== ============== ============================================ ===========

For the fabric and adapter ports the partition budget is the top budget plus the
top's own path, rounded up. For the walker, register-block and status ports the
budget is the time that the top needs outside the partition, with margin for
the estimate. The uncertainty is taken once, on the partition's side. A budget
of 600 ps leaves the partition 282 ps after uncertainty, for a clock-to-output
and output buffer on the registered outputs, and for an input buffer and setup
on the registered inputs. The walker ports keep 158 ps over the top's 342 ps,
more than the 94 ps of the register-block ports, and give the partition
382 ps. The walker's response reaches the resend engine's search controls
through one gate and a fanout to sixteen copies, whose capture clock the tree
cannot delay because they launch the search. With 600 ps these paths read
-9.9 ps before the tree stage's repair in the make signoff of 4abf24c.
``adp_tx_ready`` is the one input that is not registered first. With 434 ps
outside, 448 ps remain for its fanout to the load enables of the transmit
register and its queue.

The ``cfg_*`` and ``sts_*`` wires to ``u_link3`` keep the least margin, 94 ps
on the estimate above. The top can route them on M6 or M7, whose resistance is
lower, or add a register stage if extraction shows the margin gone.

In ``shift`` each partition port keeps its ``func`` share of the period.

======================================== =========== ===========
Ports                                    Share       ``shift``
======================================== =========== ===========
``fab_*``                                55.0%       5,500
``adp_*``                                47.75%      4,775
``walk_*``                               55.0%       5,500
``cfg_*``, ``sts_*``, ``link_id``        66.0%       6,600
``scan_in``, ``scan_out``                45.0%       4,500
======================================== =========== ===========

3.3 Hold budgets
----------------

The top launches every input that it wires through to a partition from its own
reference register, the register nearest the mean arrival of its ``core_clk``
tree. On the top of R07 that reference is clocked 58 ps earlier, against the
partition pins, than the partition's ``-min 0`` assumes, at both SS and FF.
The partition therefore carries a hold budget on the inputs that it can pay
for. The top's own port buffer adds its early delay at FF (BUFx4, about 8 ps),
so the budget is the shortfall and a 10 ps margin less that delay, rounded to
-60 ps. One SDC value serves both corners, so the FF delay is the one taken.

The budgets by input group are listed in the table below with the setup that
each group kept in the partition after padding for -70 ps in N01 (SS, before
the stage margins).

======================================= =========== =========================== ======================
Inputs                                  ``-min``    Setup left after -70 ps     Padded
======================================= =========== =========================== ======================
``fab_flit``, ``fab_protocol``,          -60        5.0, 41.2, 38.2 ps          in the partition
``fab_vc``
``adp_sb_valid``, ``adp_sb_data``        -60        149.4, 124.9 ps             in the partition
``scan_in``                              -60        136.5 ps                    in the partition
``fab_valid``                            0          2.4 ps                      on the top (93 ps SS)
``adp_tx_ready``                         0          0.9 ps                      on the top (139 ps SS)
``walk_*``, ``cfg_*``, ``link_id``       0          not padded                  launched by top flops
======================================= =========== =========================== ======================

``fab_valid`` and ``adp_tx_ready`` keep too little setup inside the partition
to share with a 40 ps clock-tree margin, so their hold is padded on the top,
where their nets keep about 93 and 139 ps of SS setup. ``fab_flit`` keeps
5 ps at -70 ps on one input (``u_ports.skid_word[103]``), which the 10 ps
that -60 ps returns at FF raises to about 30 ps at SS. The shortfall depends on
the top's tree and must be measured again on each new one, which the flat
timing check does at SS and FF.

4. Exceptions
=============

Every exception in the SDC files is listed below with its reason. None covers a
path inside one clock domain.

=========================================== ============================================================
Exception                                   Reason
=========================================== ============================================================
case analysis on ``scan_mode``, ``scan_en`` Selects the mode.
case analysis 0 on ``u_link*/scan_out`` in  Each partition holds its ``scan_out`` at 0 in ``func``
``func``, where the partition is a macro    through its own ``scan_mode`` gate, which its timing model
                                            leaves out. Without the case the model's lockup latch would
                                            launch every chain crossing on the falling edge. In the flat
                                            netlist the gate itself holds the pins.
``set_max_delay`` from ``core_rst_n`` and   The resets are asynchronous and reach only the first stage
``reg_rst_n`` (section 4.1),                of a ``reset_sync`` in their own domain, and ``core_rst_n``
``set_false_path -hold`` from them          also, in ``func``, the asynchronous set of the register
                                            port's ``core_down`` pair. Their ports also carry an input
                                            delay, which only clocks them.
``set_max_delay`` of one core period        The clocks have no phase relation. Every path between them
between ``reg_clk`` and ``core_clk``, both  ends on a ``sync_bit`` first stage or carries register data
ways, ``set_false_path -hold`` both ways    that is held stable until its synchronized request or
                                            acknowledge arrives two or more cycles later. The bound keeps
                                            the data ahead of its qualifier.
=========================================== ============================================================

In ``shift`` the bounds between the clocks are one period of the 10 ns shift
clock.

4.1 Reset bound
---------------

``reg_rst_n`` is bounded to one ``reg_clk`` period. ``core_rst_n`` is bounded
to one core period from the top's port to the first stage of every
``reset_sync`` that samples it (the top's own ``u_core_reset`` and one in each
partition) and to the set of the register port's ``core_down`` pair. The path
into a partition crosses the partition pin, and each level times only its own
part, so the period is split at that pin. The bounds are listed below.

=========== ============================ =================================== ========== ===========
Level       From                         To                                  ``func``   ``shift``
=========== ============================ =================================== ========== ===========
Top         port ``core_rst_n``          ``u_link*/core_rst_n``              609        6,700
Partition   pin ``core_rst_n``           first stage of ``u_reset_sync``     300        3,300
Top         port ``core_rst_n``          first stage of ``u_core_reset``     909        10,000
Top         port ``core_rst_n``          set of ``u_reg_port.core_down*``    909        none [1]_
=========== ============================ =================================== ========== ===========

.. [1] In ``shift``, ``scan_mode`` holds the pair's set off (an OR of
   ``core_rst_n`` and ``scan_mode`` drives it), so no path from the port
   reaches the set.

At both levels the input delay of ``core_rst_n`` counts from the edge of
``core_clk`` and not from the mean register arrival, so that a bound with
``-ignore_clock_latency`` holds the data path from the port alone. Counted from
the mean arrival, the bound also carried the reference register's clock
latency (235 ps in the partition and about 400 ps at the top, at SS), and the
flat path to ``u_link3`` missed the period by 78 ps although each level met
its own part.

At the top the partition pin is a pin of the partition's Liberty view. Its
setup arc is the partition's path to the first stage less the partition's
clock latency to that stage, so the top's check ends inside the partition and
not at the pin. With the hand-off view of R06 the arc is -96.9 ps at SS, and
the top requires the pin by 609 + 96.9 = 705.9 ps. On the databases of R06 and
R07 the path reaches ``u_link3/core_rst_n`` at 385.1 ps, takes 175.2 ps more
to the first stage, whose setup is 26.4 ps, and the clock reaches that stage
203.0 ps after the partition pin. The two parts together therefore do not
bound the whole path to 909 ps. The flat timing check does (Lewes-RPL Project
Checks, section 6). It reads the top's constraints on the flat netlist, where
the partition pin is a hierarchical pin and no endpoint, so the split bound is
applied only where ``u_link0`` is a leaf cell and the whole path keeps the
period. On the same databases at SS the path to the first stage in ``u_link3``
arrives at 491.5 ps against 882.6 ps required, and to ``u_core_reset`` at
348.3 ps.

In ``shift`` each part keeps its ``func`` share of the 10 ns period.

5. Stage setup margins
======================

Placement, the clock tree and global routing each repair setup to a margin
above zero, and the next stage spends that margin before its own repair. The
clock tree replaces ideal clocks with the built tree, its skew and its 5%
derates. Global routing replaces the Steiner estimate with routes, and
detailed routing with extraction replaces the routes with real wires. A
stage's margin is therefore the slack that the next stage takes from an
endpoint. Detailed routing has no repair before the ECO, so the global-route
margin must cover the whole step to extraction. The margins below apply to
estimates made with the fitted wire R and C (Lewes-RPL Project Checks,
section 7).

The steps of the partition build of commit 4b2d35c are listed below. Each
database was timed again at SS with the platform's wire R and C, as the flow
uses it today, and with the fitted values. The clock-tree step is timed on
the built tree before its repair, and the global-route step on the routes
before their repair.

=============================== ================== ================== ============== ==============
Step                            WNS before (ps)    WNS after (ps)     Loss, platform Loss, fitted
                                platform / fitted  platform / fitted  (ps)           (ps)
=============================== ================== ================== ============== ==============
Placement repair to clock tree  -7.2 / -46.5       -211.1 / -259.0    203.9          212.5
Clock-tree repair to routes     +8.3 / -12.5       -22.0 / -31.7      30.3           19.2
Route repair to extraction      +10.1 / -2.8       -15.4 (extracted)  25.5           12.6
=============================== ================== ================== ============== ==============

The stage summaries of the same build give +10.7 ps after the clock-tree
repair and -20.1 ps on the routes, because the flow takes the port budgets
from the mean clock arrival as it stood when the constraints were read. The worst endpoint differs
from step to step, so the margins are taken per endpoint. The table below
gives the loss of every endpoint within 60 ps of failing before the step,
with the fitted values, as median and largest loss.

================== ====================== ====================== ======================
Endpoint           Placement to tree      Tree to routes         Routes to extraction
================== ====================== ====================== ======================
Registers          42 / 158 (90%: 53)     6 / 32                 -1 / 29
Input ports        35 / 41                -19 / -15              8 / 12
Output ports       1 / 9                  -12 / 36               -2 / 24
SRAM inputs        12 / 19                6 / 14                 -8 / 5
Clock-gate enables 123 / 290              2 / 24                 3 / 14
================== ====================== ====================== ======================

The margins follow from the largest loss after the clock tree and from the
90th percentile of the register loss before it. The stage scripts use them as
their defaults, listed below.

============ ======================= ======== ==================================
Stage        Variable                Margin   Covers
============ ======================= ======== ==================================
Placement    ``PLACE_SETUP_MARGIN``  70       register and port paths (55 until
                                              R13, see below)
Clock tree   ``CTS_SETUP_MARGIN``    55       ``in_flit[141]``, 50.6 ps in R16
                                              (40 until then); 45 at the top
                                              from R14, 55 from R22, see
                                              below
Global route ``GROUTE_SETUP_MARGIN`` 30       ``search_seq[2]``, 29 ps
Global route ``GROUTE_SETUP_MARGIN`` 105      the top's own
(top)        ``_LEWES_RPL``                   (``flow/global_route.tcl``):
                                              ``table_index`` to
                                              ``core_rdata``, 101 ps in R14;
                                              wire delays late by 1.55 in
                                              the first repair (R33)
ECO          ``ECO_SETUP_MARGIN``    0        judged on extraction
============ ======================= ======== ==================================

The ECO repairs on extraction, so it needs no setup margin of its own. Its
SLVT swaps aim at ``ECO_SWAP_MARGIN`` (10 ps), because sign-off extracts again.
At the partition it mends hold to ``ECO_HOLD_MARGIN`` (2 ps), because sign-off
read hold 0.94 ps below the flow on one input path of the same database
(R49: ``fab_flit[21]`` to ``in_flit[21]``, +0.02 ps in the flow, -0.92 ps at
sign-off).

With the platform's values the routes lost 25.5 ps to extraction, and R04
lost 29.9 ps. The fitted values halve the loss of WNS. The largest loss of one
endpoint, on the path from ``sts_tail[2]`` to ``search_seq[2]``, stays at 29 ps,
because its nets of 10 to 16 fF carry 12 to 19% more capacitance after
detailed routing than on the global route.

Each clock gate is clocked ahead of the flops it drives, so its enable loses
120 to 290 ps at the built tree. The gate clones made before the tree also load
the enable nets. The enable of ``u_ports.g_queue[1].u_entry_gate`` drives nine
``ICGx1`` from one ``NOR2x1`` (24 fF, 303 ps slew), and the path through it to
``u_ports.write_pointer`` lost 124 ps. Placement therefore times each gate's
clock pin 100 ps early, the median lead of the gates in the partition's closure
build (82 ps late arrival, about 100 ps with the early derate), so that the
enables are repaired before the tree.

The closure builds R08 to R10 ran with 55, 40 and 30 ps. The next stage's
loss stayed within the clock-tree margin (31 ps of 40) and the global-route
margin (14 ps of 30), and exceeded the placement margin (104 ps of 55, since
the gate latency covers only the median gate). No stage's repair reached its
own margin, so WNS went below zero before each next repair.

Four changes, each tried on R10's placed database, removed those two causes
for the closure build (R13):

* The gates are cloned at placement, ahead of the repair, so that the enables
  are repaired with the clones' loads (``flow/gate_clones.tcl``). The tree's
  loss on the enables fell from 108 ps to under the register loss.
* Placement repairs setup twice. One pass left 498 endpoints under the
  margin, since it gives up where the port budgets bind; the second took every
  register path to the margin and left 54 endpoints, all on ports.
* With the gates cloned, the built tree took 66 ps from the register path
  ``event_seq[3]`` to ``nak_map[163]``, whose capture flop it clocks 52 ps
  before the mean. The placement margin was therefore derived again as 70 ps,
  the loss rounded up with 4 ps to spare. One variable serves both levels.
* The later leaves for early input registers are built with the tree, before
  it is judged, and the tree's repair ends with a setup pass after its hold
  repair, since the input hold buffers cost setup that the routes find short.

In R13 the partition's steps took 3.2, -7.9 and -7.0 ps of 70, 40 and 30 ps,
and WNS stayed above zero before every repair (Lewes-RPL Project Checks,
sections 8 and 10). The repairs still stop short of their margins on the
input paths that the port budgets bind (``walk_rsp_valid`` to the resend
engine's ``passed_q``, ``fab_flit`` to ``in_flit``), which no data-path move
shortens; the register paths that the margins protect reach them.

The top's first build with these margins (R14) held the placement margin (31.0
of 70 ps) and missed the other two. Its tree step took 42.7 ps of 40, and
detailed routing took 101.1 ps of 30: WNS went from +30.9 ps after the
global-route repair to -70.2 ps on extraction, on the register port's read
path from ``table_index[5]`` to ``core_rdata[19]`` and eight paths like it.
The data path grew by 98.5 ps over five fan-out nets of 8 to 36 fF. Against
the global-route estimate of the same routed database, extraction gave those
nets 10 to 38% more capacitance and up to 33% more resistance; the top's
total capacitance was within 1.8%. The register port and the walker's logic
are placed densely under the walker's SRAMs, the one congested region of the
top's global-route map (``runs/r11_lewes_rpl_congestion.png`` shows the same
region), so the read mux's wires run there with more coupling and detours than
the fitted per-layer values, which the top's long port wires dominate, give
them. The estimate's worst path delay error on that build was -13.8% of the
data path (``make check-rc-fit``), against -6.2% in the partition.

The top's clock-tree and global-route margins are therefore derived again from
R14, as the loss rounded up to 5 ps: 45 ps for the tree
(``flow/cts_lewes_rpl.tcl``) and 105 ps for global routing, held in the
top's own variable ``GROUTE_SETUP_MARGIN_LEWES_RPL`` so that the partition
keeps its 30 ps. The stage-margin check reads a level's own variable first.
The top's repairs at the margin reach the register port's paths; the port
paths, which the partitions' budgets bind, stay where the repair leaves them.

The make signoff of commit 76ff871 (R22), whose tree was built with the
trunk's R and C fitted again on R20, took the top's tree margin short.
The trunk values set every clock wire's estimate at the tree stage, and
the refitted ones made that stage read ``core_clk`` insertion at 476.6 ps
and ``reg_clk`` at 305.3 ps, against 483.9 and 315.7 ps in R20, while
global routing read the same tree as R20 did (488.4 against 488.6 ps, and
348.5 against 348.0 ps). The register port's read path to
``core_rdata[19]`` lost 52.7 ps from the tree's +49.1 ps and read -3.6 ps
before the global-route repair. The top's tree margin is derived again from
this loss as 55 ps. A trial from R22's placement with 55 ps read +23.9 ps
before the global-route repair, 32.8 ps consumed (R23).

The make signoff of bcaa32f (R29) showed where the read mux's loss comes
from. Between global routing and extraction the median endpoint lost 0.9
ps and the 99th percentile 55.9 ps, but ``core_rdata[19]`` lost 120.0 ps
(+110.9 to -9.1 ps) and four more read-mux endpoints 101 to 122 ps. Global
routing had left the mux's select and data nets on M2, the most resistive
horizontal layer, in straight runs of 86 to 124 um, while the top used 8%
of its routing resources. OpenRCX gives such a run one resistor and puts 70
to 88% of its capacitance, the coupling above all, on one end of it (on
``_3357_``, 2.6 fF at the driver's end and 18.1 fF at the far end of a
3.3 kohm run); the estimate puts half at each end. Each such net's wire
delay grew by 16 to 28 ps (by 31 to 66%) while its load grew by 7 to 18%
(``_3357_``: R 4.59 against 4.67 kohm estimated). Holding back 0.65 of M2 at the top's global routing moves those
runs to M4 and M6. In trial R31 (commit 5f2c9e2, from R29's placement) the
largest loss of one endpoint fell to 55.8 ps and ``core_rdata[19]`` lost
19.6 ps; WNS read +61.5 ps on the routes, after +46.6 ps at the end of the
global-route repair. The 105 ps margin is kept.

The top's trial build of 428606d from placement (R32), with M2 held back and
the layer values fitted on R31, lost 117.8 ps on ``core_rdata[33]`` all the
same (-3.7 ps before the ECO), with the mux's long nets on M4 and M6 and
weaker drivers than in R31 (a ``BUFx2`` on a fan-out of ten, an ``AO22x2``
on 132 um). Their wire delays came out 1.18 to 2.12 times the estimate; in
R29 1.36 to 1.66 times. The estimate understates the wire delay of long
nets on every layer, and a margin on WNS reaches those paths only after the
port paths, which the repair cannot move. The top's first setup repair at
global routing therefore times wire delays late by 1.55 in place of 1.05
(``GROUTE_NET_DERATE_LEWES_RPL``, the median of those eight ratios, 1.45,
with the 5% derate, rounded up), so that each path is weighed by its wire;
the constraints are read again before the other repairs. From R32's tree
(trial R33) the long-wire paths left global routing 45 to 53 ps higher, the
largest endpoint loss was 82.8 ps and WNS read +49.9 ps on the routes.

Release 1.2's stages write each endpoint's setup slack
(``flow/endpoints.tcl``), and ``make stage-losses`` gives each margin's loss
by endpoint, register and port paths apart. The first tables come from
trials, not from a sign-off build. From the end of global routing to
extraction the partition's register endpoints lost at most 18.3 ps in R40
(99th percentile 10.8 ps) and 56.3 ps with the power recovery in R42 (99th
percentile 25.2 ps), against the 30 ps margin. At the top (R41) the tree
took at most 58.1 ps from a register endpoint against its 55 ps margin,
and the read path to ``core_rdata[8]`` lost 66.4 ps from global routing to
extraction, within the 105 ps margin. The margins above stay until a
build of the release flow gives every stage's table. The top's global-route
repair can carry the long nets' loss by an allowance on the nets with at
least 80 um of guides on M4 or M6 (``GROUTE_LONG_NET_DERATE_LEWES_RPL``);
it is off, and the 1.55 derate on every net applies, until its margin is
derived from those tables.

The closure run of commit 3729073 (R16) repeated R13's partition up to the
tree, and its global route did not repeat R13's. Two endpoints that stood at
+44.7 and +49.0 ps after the tree's repair, above its 40 ps margin, read -5.9
and -1.6 ps on the routes. The first is ``fab_flit[141]`` to ``in_flit[141]``,
where the hold buffer after the port buffer drives both input registers and
its net grew from 14.5 to 24.8 fF on the routes. Since the tree's repair
leaves every endpoint above the margin alone, the margin is derived again from
this loss as 55 ps. A trial from R16's placement with 55 ps read +19.3 ps on
the routes (``runs/r16_partition_stopped.rst``).

6. Top clock tree
=================

The limits that the top's clock tree is built and checked against are listed
below. Insertion and skew count ``core_clk`` at SS over every register clock
pin of both levels. ``reg_clk`` is reported apart and has no skew limit
across the levels.

================================================= ==============================
Item                                              Value
================================================= ==============================
``core_clk`` insertion, both levels, SS            at most 595 ps
``core_clk`` skew, both levels, SS                 at most 100 ps
Clock slew at a register clock pin, TT             at most 60 ps
Trunk and partition tree wire, M6 and M7           0.096 um wide
Leaf net of the register tree                      at most 30 um half perimeter
================================================= ==============================

The trunk and the tree to the partitions are drawn three times the minimum
width. An even multiple of the minimum width breaks rules M6.W.3 and M7.W.3
of the kit's DRC deck, which the earlier double-width rule did at ten places.
The rule sets no spacing of its own, because the layer's spacing table already
asks 0.072 um beside a wire this wide, and a wider spacing left the global
router an overflowed cell at the root.

Clock wires are estimated at the clock tree with the trunk's R and C fitted to
OpenRCX on a routed top (``flow/trunk_rc.tcl``, written by ``flow/fit_rc.py
trunk`` and judged by ``flow/fit_rc.py check-trunk``). On R07's routed top the
double-width trunk extracts at 13.0 ohm/um and 0.123 fF/um of Steiner length.
The tree had assumed 5.93 ohm/um and 0.176 fF/um, which gave the trunk 0.45 of
its extracted resistance and 1.42 of its capacitance. Extraction with the
kit's rules thus gives the double-width wire about the resistance of a plain
M6 wire (11.86 ohm/um), so the fitted values are kept for the wider rule until
a routed top with that rule is fitted. The check fails with the values scaled
by 0.7.

The values were fitted again on R20 (15.418 ohm/um, 0.1172 fF/um). Builds
after it read C 0.999 (R22), 0.963 (R25) and 0.927 (R29) of their
extraction, because the branch wires beside the leaf buffers ran under a
pair of M6 power straps and hopped between M6 and M4 at the straps' vias
(R29: 83 to 98 um of each 168 um branch on M4, 25 ohm/um). The leaf
buffers now stand in the band of M6 between the two strap pairs nearest
below the partitions (``flow/cts_lewes_rpl.tcl``). In trial R31 both
branches ran 158.5 um on M6 with 15 and 19 vias, and the values fitted on
that build are 13.024 ohm/um and 0.1259 fF/um (R and C 0.992 of the
extraction; the values of R20 read 1.174 and 0.923).

The register tree's H-tree ends at 15 sinks a region and leaves each leaf
buffer at its region's branch point. In the south strip that point lay up to
90 um from the registers, and 15 walker clock pins reached 79.9 ps at TT on
extraction. The flow moves every leaf buffer to the centre of its registers
and gives a leaf wider than 30 um a copy of its buffer, so the long wire is
driven into a buffer input and not into clock pins.

The figures at global routing are compared below, for R07 and for the top
floorplan with the north port strip, built with the earlier tree script and
with this one. All are estimates at SS on global-route parasitics, with the
partition's insertion taken from its Liberty view (161.6 to 222.5 ps), except
the slew, which is at TT.

=================================== ================ ================ ================
Figure                              R07              Earlier tree,    This tree,
                                                     new floorplan    new floorplan
=================================== ================ ================ ================
Flat insertion (ps)                 509.1            502.1            489.8
Flat skew (ps)                      67.9             62.0             64.0
Partition clock pins (ps)           279.5 to 280.9   278.5 to 279.5   264.1 to 264.7
Top ``core_clk`` flops, mean (ps)   464.5            488.3            476.1
Top ``core_clk`` flops, skew (ps)   45.3             45.3             44.6
``reg_clk`` flops, mean (ps)        364.5            377.5            375.0
Worst clock slew, TT (ps)           92.1             111.4            15.1
Clock pins over 60 ps at TT         15               1                0
=================================== ================ ================ ================

The routed trunk with the wider rule has not yet been checked against the DRC
deck or extracted.
