.. ==========================================================================
.. r39_power_breakdown.rst  Power of release 1.1 by class, stage and unit
.. ==========================================================================

======================================================
R39 Power of Release 1.1 by Cell Class, Stage and Unit
======================================================

1. Run
======

The build is the one of R37 and R38, the call of ``make signoff
NUM_THREADS=12`` of commit 5edec61 from which release 1.1 was tagged. It
was kept whole after the call, so its checkpoints and sign-off runs are
read here as they were signed off; no stage was run again.

On that build ``make power-breakdown`` dumped every stage's checkpoint of
both levels with ``checks/cell_dump.tcl`` and read each level's
``power/instances.tsv`` with ``checks/power_breakdown.py``. The tables in
sections 3 to 5 are that script's output. ``make power-window`` then ran
the sign-off command's power check alone on each level
(``checks/power/LEVEL_window.toml``, which narrows the window to the
bench's ``measure_start_ns`` and ``measure_end_ns``) with the same netlist,
parasitics and workload run.

2. Sign-off figures
===================

The sign-off command's power figures at TT over the whole workload run
(``report.json`` of R37 and R38), in mW. "Own" is ``power_mw`` less
``macro_power_mw``. At the partition the macro power holds the fakeram
Liberty power and the locked ``macro_mw`` adders (3.0 mW for each of the
four 64x256 banks, 1.2 mW for the 256x32 store); at the top it holds the
two table SRAMs and each ``rpl_link`` at its own run's 39.82 mW.

=============== ========= =========
Figure (mW)     rpl_link  lewes_rpl
=============== ========= =========
power           39.823    172.438
internal        20.529    7.449
switching       5.380     0.915
leakage         0.714     0.283
clock           2.776     0.814
sequential      2.077     0.201
combinational   5.925     1.454
macro           29.045    169.968
own             10.778    2.469
=============== ========= =========

3. Partition
============

The partition's own cells by class, in mW at TT:

================================ ===== ========== ======== ========= ======= ======
Class                            Cells Area (um2) Internal Switching Leakage Total
================================ ===== ========== ======== ========= ======= ======
macros and partitions            5     6575.5     14.835   0.365     0.644   15.845
clock-tree buffers               701   222.2      1.504    1.137     0.006   2.646
registers                        3668  1339.1     1.955    0.103     0.012   2.070
length and slew repeaters        1033  254.2      0.746    1.097     0.004   1.846
logic                            19894 1808.3     0.428    0.897     0.039   1.364
hold buffers                     4533  331.1      0.471    0.861     0.002   1.334
slew and capacitance load splits 462   105.4      0.274    0.403     0.001   0.678
port buffers                     691   73.8       0.202    0.463     0.002   0.667
clock gates                      163   42.8       0.099    0.031     0.000   0.130
setup buffers                    309   26.9       0.010    0.024     0.002   0.035
scan chain cells                 16    2.4        0.007    0.000     0.000   0.007
fill and taps                    43221 5740.7     0.000    0.000     0.000   0.000
================================ ===== ========== ======== ========= ======= ======

The partition places 31,470 cells for 23,665 synthesized (R37). The
7,805 cells between the two are the hold buffers (4,533), the length and
slew repeaters and load splits of detailed placement (1,422, most of them
on the SRAM write data), the clock tree (701 with its delay buffers), the
port buffers (691), the setup repair's buffers (309), the clock-gate
clones (58) and the scan cells (16). Fill and taps are counted apart.
The cells that each stage added:

================== ================================ ===== ========== ==========
Stage              Repair                           Cells Area (um2) Power (mW)
================== ================================ ===== ========== ==========
global placement   scan chain cells                 16    2.4        0.007
detailed placement length and slew repeaters        997   240.4      1.835
detailed placement slew and capacitance load splits 425   91.2       0.675
detailed placement port buffers                     691   73.8       0.667
detailed placement clock gates                      58    15.2       0.070
detailed placement setup buffers                    278   24.1       0.033
detailed placement logic                            3     0.5        0.000
clock tree         clock-tree buffers               701   222.2      2.646
clock tree         hold buffers                     3861  282.1      1.181
clock tree         setup buffers                    31    2.8        0.002
clock tree         length and slew repeaters        29    11.8       0.000
clock tree         slew and capacitance load splits 34    13.5       0.000
global route       hold buffers                     672   49.1       0.153
global route       length and slew repeaters        6     1.7        0.011
global route       slew and capacitance load splits 3     0.7        0.003
ECO                length and slew repeaters        1     0.3        0.000
================== ================================ ===== ========== ==========

Synthesized cells that a repair resized or moved to another flavour:

================== ========= ===== ============== ==========
Stage              Class     Cells Area now (um2) Power (mW)
================== ========= ===== ============== ==========
detailed placement logic     1920  195.7          0.330
detailed placement registers 45    18.5           0.095
clock tree         logic     245   25.7           0.015
clock tree         registers 2     0.8            0.003
global route       logic     3     0.3            0.001
================== ========= ===== ============== ==========

By unit, a flattened cell belongs to the first named unit that its
outputs reach, and ``ports`` to the port buffers and what only they load:

============ ===== ========== ==========
Unit         Cells Area (um2) Power (mW)
============ ===== ========== ==========
u_ports      8811  1252.5     3.475
u_buffer     2518  411.5      3.162
clock root   81    23.4       1.283
u_resend     9703  1124.4     1.236
ports        1414  170.8      0.753
u_timer      6456  923.5      0.559
u_meta       1551  166.7      0.166
u_window     664   100.1      0.127
u_event      245   29.9       0.011
u_reset_sync 27    3.6        0.007
============ ===== ========== ==========

By threshold flavour. Leakage is 0.07 mW of the own 10.78 mW, so a
flavour move saves little at TT:

======= ===== ============ ==========
Flavour Cells Leakage (mW) Total (mW)
======= ===== ============ ==========
LVT     23776 0.035        6.900
RVT     5471  0.001        3.179
SLVT    2223  0.034        0.699
======= ===== ============ ==========

The hold buffers by the pins that their chains end at. The scan inputs
hold 2,440 of the 4,533 buffers but take 0.21 mW, since they switch only
with the flop that feeds them. The costly ones drive the write-data
repeaters of the buffer SRAMs (0.30 mW) and the data inputs of registers
(0.40 mW). The input ports' chains pay for the -60 ps minimum input delay
of the fabric data.

========================== ====== ======= ==========
Chain ends                 Chains Buffers Power (mW)
========================== ====== ======= ==========
register scan input        1848   2109    0.136
input port buffers         300    969     0.209
logic                      325    378     0.107
logic, register scan input 188    331     0.076
repeaters                  262    262     0.304
register D                 168    193     0.228
SRAM wd_in                 159    159     0.099
logic, register D          97     126     0.172
SRAM addr_in               6      6       0.003
========================== ====== ======= ==========

The clock tree and registers by clock domain. Four domains clock every
cycle under the workload and take 3.52 mW together: the ungated registers
(``core_clk_regs``), the resend entries, and the main and adapter flit
registers, the last three loading a new flit in nearly every cycle. The
tree to the 163 clock gates (``core_clk``) takes 0.47 mW more:

============================ ========== ========= ========= ==============
Domain                       Tree cells Tree (mW) Registers Registers (mW)
============================ ========== ========= ========= ==============
core_clk_regs                45         0.618     316       0.474
u_resend.entry_clk           50         0.416     300       0.426
u_ports.tx_clk               45         0.385     269       0.408
u_ports.main_clk             45         0.374     288       0.417
core_clk                     21         0.471     0         0.000
tree copies and delays       28         0.313     46        0.064
u_ports.g_queue[*].entry_clk 90         0.001     538       0.097
u_timer.g_slot[*].slot_clk   192        0.025     768       0.067
u_ports.skid_clk             45         0.001     288       0.053
u_window.g_group[*].sack_clk 48         0.025     256       0.016
u_window.g_group[*].nak_clk  48         0.025     256       0.016
u_resend.staging_clk         40         0.001     256       0.028
u_meta.buffer_clk            6          0.000     40        0.003
u_event.event_clk            6          0.000     47        0.002
============================ ========== ========= ========= ==============

Every one of the 680 buffers that the tree builder placed is a BUFx16f,
its sink buffer (``CTS-0051``), whatever it drives. A leaf drives about
eight flops at 12 ps of slew (SS, placement estimate, from
``clkbuf_2_3__f_u_ports.tx_clk_clone8``). The repeaters of detailed
placement are BUFx12f and BUFx16f for 1,006 of 1,422: 504 of them drive
SRAM write-data pins only, 340 more drive both SRAM pins and further
repeaters, and the fakeram's ``max_transition`` of 227 ps is what they
repair.

4. Top
======

The top's own cells by class, in mW at TT:

================================ ===== ========== ======== ========= ======= =====
Class                            Cells Area (um2) Internal Switching Leakage Total
================================ ===== ========== ======== ========= ======= =====
macros and partitions            6     73452.0    5.919    0.001     0.258   6.178
port buffers                     2448  279.2      0.857    0.476     0.014   1.348
clock-tree buffers               193   60.8       0.430    0.373     0.002   0.805
registers                        1165  424.6      0.186    0.000     0.003   0.190
length and slew repeaters        1106  230.7      0.032    0.054     0.002   0.089
logic                            3601  307.7      0.002    0.009     0.004   0.015
scan chain cells                 20    4.0        0.011    0.000     0.000   0.011
clock gates                      23    6.0        0.009    0.000     0.000   0.009
hold buffers                     908   67.2       0.001    0.001     0.001   0.003
slew and capacitance load splits 90    10.4       0.000    0.000     0.000   0.000
setup buffers                    4     0.3        0.000    0.000     0.000   0.000
fill and taps                    62420 16315.3    0.000    0.000     0.000   0.000
================================ ===== ========== ======== ========= ======= =====

The top places 9,558 cells for 4,789 synthesized (R38). The difference is
the port buffers of the flit and sideband strips (2,448), the repeaters
(1,106, of which 370 at the tree stage on nets over 150 um), the hold
buffers (908), the clock tree (192), the load splits (90), the scan cells
(20) and four setup buffers:

================== ================================ ===== ========== ==========
Stage              Repair                           Cells Area (um2) Power (mW)
================== ================================ ===== ========== ==========
global placement   scan chain cells                 20    4.0        0.011
detailed placement port buffers                     2448  279.2      1.348
detailed placement length and slew repeaters        703   128.2      0.058
detailed placement slew and capacitance load splits 68    5.1        0.000
clock tree         clock-tree buffers               192   60.5       0.803
clock tree         length and slew repeaters        370   97.6       0.031
clock tree         hold buffers                     636   47.4       0.002
clock tree         slew and capacitance load splits 20    4.9        0.000
global route       hold buffers                     272   19.8       0.001
global route       length and slew repeaters        25    3.5        0.000
global route       setup buffers                    4     0.3        0.000
global route       slew and capacitance load splits 2     0.3        0.000
ECO                clock-tree buffers               1     0.3        0.002
ECO                length and slew repeaters        8     1.5        0.000
================== ================================ ===== ========== ==========

============ ===== ========== ==========
Unit         Cells Area (um2) Power (mW)
============ ===== ========== ==========
ports        2597  317.7      1.051
clock root   62    18.8       0.756
u_reg_block  3217  525.1      0.391
u_walker     2258  326.9      0.205
u_reg_port   1416  200.8      0.065
u_core_reset 8     1.6        0.001
============ ===== ========== ==========

======= ===== ============ ==========
Flavour Cells Leakage (mW) Total (mW)
======= ===== ============ ==========
LVT     7583  0.013        2.032
RVT     1516  0.001        0.079
SLVT    459   0.013        0.358
======= ===== ============ ==========

Under the workload the top's own logic, walker and register port hardly
switch (0.02 mW of logic), and its power is the port buffers that carry
the flits (1.35 mW) and the clock tree (0.80 mW, 0.40 mW of it in the
35 BUFx16f buffers of the ungated register tree).

5. Measured window
==================

Over the bench's measured window (4,951.8 to 19,495.8 ns of the
23,616.3 ns run), from the same activity and parasitics. At the top the
partitions stay at their whole-run power, as the command counts them:

===================== ========= ========== ========== ==========
Figure (mW)           rpl_link  rpl_link   lewes_rpl  lewes_rpl
                      whole run window     whole run  window
===================== ========= ========== ========== ==========
power                 39.823    43.960     172.438    173.081
clock                 2.776     3.368      0.814      0.812
sequential            2.077     2.749      0.201      0.200
combinational         5.925     8.612      1.454      2.100
macro                 29.045    29.231     169.968    169.968
own                   10.778    14.729     2.469      3.112
===================== ========= ========== ========== ==========

The window is the busy part of the run: the partition's own power is
37% higher there, as the flit datapath switches in nearly every cycle,
while power-up, table loading, warm-up and drain make up the rest of the
whole run. A measure that only cuts idle or loading power would lower the
whole run's figure and not the window's.

6. Measures and their expected savings
======================================

Each figure was estimated before the measure was built, on this build's
databases:

* Clock buffers sized to their loads. Each clock buffer, leaves first,
  takes the smallest cell of the tree's list under which every clock pin
  below it keeps its late and early arrivals within 6 ps of the built
  tree's and its sinks' slew within 40 ps. On R37's placement this sized
  471 of 689 buffers down and kept the tree stage's skew (62.6 against
  62.1 ps) and insertion (252.9 against 253.1 ps). With every clock at
  full rate and placement parasitics, the partition's clock power fell
  from 3.83 to 2.90 mW; scaled by the ratio of the sign-off clock power to
  that estimate (2.78 to 3.83), about 0.67 mW at sign-off.
* Repeaters without the largest buffers. Detailed placement's electrical
  repair without BUFx10 to BUFx24 chose BUFx6f for 1,138 of 1,380
  repeaters. At placement, with R37's activity on the synthesized pins,
  the combinational power fell from 4.98 to 4.48 mW (0.50 mW), with setup
  at +4.2 ps against +4.8 ps (the port paths bind).
* Together about 1.17 mW of the partition's 10.78 mW (10.9%), and at the
  top four times that plus the top's own tree. The top's register trees
  get the same sizing, and its 0.40 mW ungated tree is the part that
  switches.

Not taken: clock gating in the RTL. The four busy domains load a new flit
or new state in nearly every cycle of the measured window, so a finer
enable would save little there. The scan-input hold buffers cost 0.21 mW
for their count, and reordering the chains by clock leaf is left open.
