.. ==========================================================================
.. checks.rst  Project checks beyond the sign-off command
.. ==========================================================================

=========================
Lewes-RPL Project Checks
=========================

1. Design
=========

Lewes-RPL is signed off level by level with the ``signoff`` command. Five
scripts under ``checks/`` judge what that command does not measure: scan shift
through every chain, control outputs after reset in a four-state simulation,
the SLVT share of cells, the split of the static IR-drop limit between the
levels, and timing and clock tree across both levels, flat.
``checks/checks.mk`` is included by the Makefile. ``make checks`` runs them
all, and every build output goes to ``build/checks/``. Each script ends with
``PASS`` or ``FAIL`` and exits 1 on a failure. A missing file or tool, a
line it cannot parse, a crash or a time-out is a failure with the words
``cannot run``, never a pass. ``flow/fit_rc.py`` judges the flow's wire R
and C estimates against extraction in the same way.

The make targets are listed below.

========================= ==================== ================================================
Target                    Script               Judges
========================= ==================== ================================================
``check-scan-rpl_link``   ``scan_shift.py``    every partition chain shifts a pattern
``check-scan-lewes_rpl``  ``scan_shift.py``    every top chain, through the four partitions
``check-xprop-rpl_link``  ``xprop.py``         no partition control output is X or Z
``check-xprop-lewes_rpl`` ``xprop.py``         no top control output is X or Z
``check-slvt``            ``cell_share.py``    SLVT share of each level, utilization reported
``check-ir``              ``ir_share.py``      each level's drop against its share, and the sum
``check-flat-timing``     ``flat_timing.py``   flat setup at SS, hold at FF, insertion and skew
``rc-fit``                ``fit_rc.py``        fits wire R and C into ``flow/layer_rc.tcl``
``check-rc-fit``          ``fit_rc.py``        estimates against extraction, paths and C
``check-stage-margins``   ``stage_margins.py`` setup WNS of each stage against its margin
``check-views``           ``check_views.py``   hand-off views read back: LEF, Liberty, SDC
``check-tests``           all                  each check fails on a broken input
========================= ==================== ================================================

The databases default to ``build/LEVEL/final.odb``. ``DB_rpl_link`` and
``DB_lewes_rpl`` point the checks at an earlier checkpoint. The flat timing
check also reads the top's SPEF (``SPEF_lewes_rpl``, by default
``build/lewes_rpl/final.spef``) and the partition's hand-off views
(``HANDOFF_LINK``, by default ``build/rpl_link/handoff``).

2. Scan shift simulation
========================

The netlist of a level is written from its database by OpenROAD's
``write_verilog``. At the top, the partition's netlist is written from the
partition's database and stands for all four instances. Cell models are built
by Yosys ``read_liberty`` from the typical Liberty files of the technology
set-up. Yosys does not read the statetable of the ``ICGx*`` cells, so the script
adds their ``latch_posedge_precontrol`` function. Fill, decap and tap cells get
empty modules, and the SRAMs use the models in ``tb/models``. The kit's own
cell Verilog is not used, because its timing-check wires are driven only from
``specify`` blocks.

Verilator simulates the netlist with ``scan_mode`` and ``scan_en`` at 1, both
clocks at 10 ns and every other input at 0. Registers start from random values.
A pseudo-random pattern enters each ``scan_in[k]`` and ``scan_out[k]`` is sampled
after every falling edge. A chain of L flops must show the pattern bit of edge
n at edge n + L, inverted when the chain holds an odd number of inversions
(``SDFH`` drives only ``QN``), from edge L to the end of the run. Lockup latches
add no cycle. L and the inversions are summed from ``scan_chains.csv``. When a
chain fails, the script names the delay and polarity at which the pattern did
arrive. The number of storage cells in the netlist, lockup latches aside, must
also equal the number on the chains, and no storage cell other than the lockup
latches may be left without scan: a flop without a scan twin counts as scanned
only when ``scan_chains.csv`` lists it on a chain, where the shift then has to
pass through it.

3. Control outputs after reset
==============================

Icarus Verilog 13 reads the RTL of both levels, so this check runs on RTL, with
the SRAM models of ``tb/models``. Every register starts at X. Both resets are
held low for 80 ns and then released, and the run ends at 240 ns. The clocks run
at 909 ps and 10 ns. Valid inputs and ``reg_req`` are 0, ``adpN_tx_ready`` is 1,
scan is off, and the partition's configuration inputs carry the register
block's reset values. Every data input stays at X. The outputs below are
sampled at each falling edge of ``core_clk`` from 20 ns, after the second
``reg_clk`` edge, and none may be X or Z.

========= ==========================================================================
Level     Watched outputs
========= ==========================================================================
partition ``fab_ready``, ``adp_tx_valid``, ``adp_tx_replay``, ``adp_sb_ready``,
          ``walk_evt_valid``, ``sts_replay``, ``sts_event``, ``sts_head``, ``sts_tail``,
          ``scan_out``
top       ``fabN_ready``, ``adpN_tx_valid``, ``adpN_tx_replay``, ``adpN_sb_ready``,
          ``reg_ack``, ``reg_rdata``, ``reg_irq``, ``scan_out``
========= ==========================================================================

4. SLVT share and utilization
=============================

SLVT cells may be at most 28% of the cells of each level. The count is taken
from the level's database and holds every standard cell, clock-tree and hold
buffers included. Fill, decap and tap cells are left out by name and by LEF
class, and macros (the SRAMs, and the partitions at the top) are not cells.
Utilization is the area of standard cells and macros over the core area, with
fill, decap and taps left out. It is reported and not judged. The script also
gives the share over the whole chip (the top and four partitions).

5. IR-drop shares
=================

The specification's 3% static drop per rail is shared between the levels,
because a partition's drop adds to the top's. The shares are the
``ir_drop_pct`` limits of the two levels.

========= ========= ============================================================
Level     Share     SRAM power assumed (estimates)
========= ========= ============================================================
partition 1.0%      3.0 mW per ``fakeram7_64x256``, 1.2 mW per ``fakeram7_256x32``
top       2.0%      2.5 mW for ``fakeram_256x64``, 2.0 mW for ``fakeram7_128x64``
sum       3.0%
========= ========= ============================================================

For each rail (``VDD`` and ``VSS``), each level's worst drop must be within its
share and the two drops together within 3%. A level's drop is read from the
``ir`` items of ``build/signoff/LEVEL/report.json``. A report made from another
database than the present one fails. Where no report exists, ``check-ir`` runs
the own estimate ``checks/ir_grid.tcl`` on the level's database instead. It
takes OpenSTA's power at its default activity with the functional constraints
and typical Liberty, sets the SRAMs to the powers above and each partition at
the top to the partition's own estimated power, and runs
``analyze_power_grid`` at 0.70 V. The platform's RC set stops at M7, so M8 and
M9 take the wire resistance of the kit's extraction rules. These figures are
estimates and do not stand for the sign-off workload.

The analysis is fed at the level's supply pins (the top's M9 straps, the
partition's M6 straps). It draws a macro's current from the centre of each of
its supply pin shapes, so at the top each partition takes its whole current
from the midpoints of its 23 M6 straps. The top's drop at the partitions is
therefore set by the M7 straps that cross them nearest those midpoints.

6. Flat timing across the hierarchy
===================================

The ``signoff`` command times each level on its own, with the partitions at
the top as Liberty models. ``checks/flat_timing.py`` times the chip flat, with
the partition's netlist and parasitics in place of each of the four copies, in
one OpenSTA session for each corner (``checks/flat_timing.tcl``). Its inputs are
listed below.

==================== ==========================================================================
Input                Source
==================== ==========================================================================
top netlist          written from ``build/lewes_rpl/final.odb`` by ``write_verilog``
                     (``checks/netlist.tcl``)
top parasitics       ``build/lewes_rpl/final.spef``
partition netlist    ``build/rpl_link/handoff/final.v``
partition parasitics ``build/rpl_link/handoff/rpl_link_ss.spef`` or ``rpl_link_ff.spef``, read
                     for each copy with ``read_spef -path u_linkN``
cell Liberty         the corner's ``libs_ss`` or ``libs_ff`` of the technology set-up
SRAM Liberty         the kit's fakeram views of both levels (typical only)
constraints          ``constraints/lewes_rpl_func.sdc``, and the SRAM derate lines of
                     ``constraints/rpl_link_func.sdc``
==================== ==========================================================================

OpenSTA joins each copy's port nets to the top's nets at the partition pins, so
a net that crosses the boundary is timed on both parts of its parasitics. The
constraints are read with ``clock_tree_built`` set, so both clocks are
propagated and the port budgets refer to the mean arrival over the whole chip.
The top's constraints cannot name the partition's SRAM cells, so the
partition's 10% derate on them is taken over from the partition's constraints.
Setup is judged at SS and hold at FF. Each session loads one corner, and each
figure below is that corner's.

Insertion delay is the latest arrival of ``core_clk`` at a register clock pin of
the top or of any partition copy. Flops, lockup latches and SRAM clock pins
count, and clock gates are not sinks. Skew is the latest minus the earliest of
those arrivals. Both are taken from the late arrival with the 5% derate, as the
flow's own clock reports take them. ``reg_clk`` is not judged. The limits below
are the specification's and hold at both corners.

========================= ========== ==========
Figure                    Corner     Limit
========================= ========== ==========
setup WNS                 SS         >= 0 ps
hold WNS                  FF         >= 0 ps
``core_clk`` insertion    SS and FF  <= 595 ps
``core_clk`` skew         SS and FF  <= 100 ps
========================= ========== ==========

The check also fails on any of the following:

* a netlist cell without Liberty (only fill, decap and tap cells get empty
  modules), or fewer than four partition copies,
* a warning or error from OpenSTA's readers or from the constraints, except
  the SPEF reader's note on a partition pin left open at the top,
* a driver with a load but no parasitics,
* any finding of ``check_setup`` (unconstrained endpoint, port without delay,
  unclocked register, loop, several clocks on one register),
* a ``core_clk`` register clock pin without an arrival.

The ten worst paths of each path group for setup and for hold go to
``build/checks/flat/flat_CORNER.paths.rpt``. Without ``--top`` the script times
the partition alone on its own constraints.

7. Wire R and C estimates
=========================

Placement, the clock tree and global routing time each level on estimated
parasitics, and the routed level is timed on OpenRCX extraction with the
kit's rules. ``flow/fit_rc.py`` fits the estimates to extraction and judges
them. The estimates are made on the global-routed ``7_groute.odb`` and the
reference is the extraction of the routed ``8_route.odb`` of the same build,
which holds the same netlist. Each level has its own values: the top's long,
sparse wires see much less coupling than the partition's dense ones, and
values fitted on the partition put the top's capacitance 15.6% (global route)
and 20.3% (placement) over its extraction in R11.

The fit takes each net's wire length on each layer as the estimator sees it.
With 1 fF/um on one layer and nothing elsewhere, ``estimate_parasitics`` gives
that length as the net's capacitance. This is repeated for every layer of the
global route, and for the Steiner trees of the placement estimate, signal and
clock wires apart. Each layer's capacitance is fitted by least squares, with
no value below zero, to the extracted capacitance of every net (to ground and
coupling). Each layer's resistance is fitted to the net's extracted resistance
less its vias, which keep the platform's values. The placement estimate's
signal and clock capacitance is the ratio of the extracted total to the
Steiner total, since a least-squares slope follows the long nets, whose routes
detour most (on the top it put the total 8.7% over the extraction); their
resistance keeps the least-squares slope. A layer with less than 1,000 um of
global route keeps the platform's values. ``make rc-fit`` writes
``flow/layer_rc.tcl`` (partition) and ``flow/layer_rc_lewes_rpl.tcl`` (top),
each meant to be sourced after the platform's ``setRC.tcl``.

``make check-rc-fit`` sources the platform's file and the level's own, makes
both estimates and times them at SS against extraction. The 200 worst setup
endpoints of the extracted timing are taken with their worst paths, and the
same start and end are timed on each estimate. The path delay is the data
arrival time at the endpoint, launch clock included. Each estimate must meet
both limits below.

============================================== ======
Figure                                         Limit
============================================== ======
Delay error of each of the 200 paths           10%
Total wire capacitance of all nets             5%
============================================== ======

The script also prints the error of the data part alone, from the start
register's output, and how many of the 200 worst endpoints of the estimate are
among those of extraction.

The values in use were fitted on R10 (partition, commit 127eb92) and on
trial R31 (top, commit 5f2c9e2, with 0.65 of M2 held back at global
routing), and are listed below.

======= =========== =========== =========== =========== ============ ============
Wire    Partition   Partition   Top         Top         Platform R   Platform C
        R (ohm/um)  C (fF/um)   R (ohm/um)  C (fF/um)   (ohm/um)     (fF/um)
======= =========== =========== =========== =========== ============ ============
M2      34.63       0.1673      29.62       0.1508      46.23        0.1845
M3      37.19       0.1772      30.63       0.1166      36.33        0.1540
M4      24.37       0.2221      18.53       0.1820      20.31        0.1894
M5      18.72       0.1779      18.07       0.1122      19.30        0.1716
M6      11.38       0.1862      11.89       0.1817      11.86        0.1761
M7      platform    platform    11.83       0.1260      12.53        0.1470
signal  35.58       0.2146      25.61       0.1649      32.32        0.1733
clock   29.08       0.1988      14.31       0.1390      51.40        0.1445
======= =========== =========== =========== =========== ============ ============

The signal and clock rows are the placement estimate's wires on Steiner
length; M7 carries under 1,000 um in the partition, where it keeps the
platform's values. The estimator treats only
part of the clock-tree nets as clock nets, which is why the clock length is
short, and the top's trunk has its own values (``flow/trunk_rc.tcl``). The
agreement on the builds that the values were fitted on is listed below.

========= ========== =============== ========= ================= ======
Level     Values     Estimate        C ratio   Delay error       Result
                                               (mean, range)
========= ========== =============== ========= ================= ======
partition platform   global route    0.964     -2.1%, -6.0/+0.2  pass
partition platform   placement       0.809     -4.5%, -13.9/+1.2 fail
partition fitted     global route    1.019     -0.6%, -2.6/+1.4  pass
partition fitted     placement       1.000     +0.8%, -6.0/+5.8  pass
top       platform   global route    1.195     +1.3%, -1.5/+2.3  fail
top       platform   placement       1.054     +9.4%, +1.0/+10.4 fail
top       fitted     global route    1.020     +1.0%, -4.4/+1.3  pass
top       fitted     placement       1.000     +0.9%, -7.1/+1.4  pass
========= ========== =============== ========= ================= ======

Per net, the global route gives nets under 0.5 fF about 60% too much
capacitance and nets of 10 to 20 fF about 4% too little, because it gives
every net at least one gcell of wire and misses the detours of detailed
routing. A value per layer cannot remove that, and the stage margins of the
Lewes-RPL Constraints (section 5) cover it. The check on the closure build,
which used these values, is in section 8.

8. Results
==========

The checks ran in the one call of ``make signoff`` at commit 5edec61, after
both sign-off runs, on the partition of R37 and the top of R38 (``make -k
checks``). The table lists their figures.

================ ============================================== ======
Check            Figures                                        Result
================ ============================================== ======
scan, partition  8 chains of 458 or 459 flops, 3,668 flops      pass
scan, top        chains 0 to 7 through the four partitions, 8   pass
                 to 11 of 337, 337, 338 and 153, 15,845 scan
                 flops
xprop            both levels                                    pass
SLVT             7.06% partition, 4.80% top, 6.90% chip         pass
utilization      61.6% partition, 76.7% top                     pass
IR share         partition VDD 0.445% VSS 0.393%, top VDD       pass
                 0.868% VSS 0.853%, sums 1.313% and 1.246%
flat timing, SS  setup +12.3 ps, hold +19.7 ps, insertion       pass
                 531.4 ps, skew 80.4 ps
flat timing, FF  setup +180.3 ps, hold +3.8 ps, insertion       pass
                 354.0 ps, skew 67.9 ps
stage margins    both levels hold (tables below)                pass
views            LEF, Liberty and SDC agree with GDS and own    pass
                 timing
R and C, part.   global route C 1.012, delay -1.1% to +3.9%;    pass
                 placement C 1.012, delay -1.2% to +9.3%
R and C, top     global route C 1.023, delay -3.1% to +1.9%;    pass
                 placement C 1.005, delay -5.2% to +1.1%
trunk R and C    R 0.984, C 1.012 of the extracted              pass
================ ============================================== ======

Every project check passed in this call, and both sign-off runs gave
SIGNOFF PASS (R37, R38). The call of 8004dc4 (R34, R35) gave the same
figures but for flat timing (setup +12.9 ps, insertion 531.5 ps and skew
80.6 ps at SS), whose top had no repeater on ``reg_clk``; its top's
sign-off run failed on two items (R35, sections 3 and 4). The earlier
calls' tables are in their records (R22, R25, R29) and in the history of
this file.

The partition's stage table (R37, equal to R34's) is listed below (setup
WNS at SS in ps).

============ ========= ======== =============== ======== ============================
Stage        WNS after Margin   Next, before    Consumed Result
============ ========= ======== =============== ======== ============================
placement    +4.8      70       +1.6 (tree)     3.2      within margin
clock tree   +7.8      55       +28.0 (routes)  -20.2    within margin
global route +16.3     30       +15.3 (extract) 1.0      within margin
ECO          +15.3     0        sign-off        .        met
============ ========= ======== =============== ======== ============================

The top's stage table (R38, equal to R35's) is listed below.

============ ========= ======== =============== ======== ============================
Stage        WNS after Margin   Next, before    Consumed Result
============ ========= ======== =============== ======== ============================
placement    +71.8     70       +35.8 (tree)    36.0     within margin
clock tree   +56.9     55       +30.9 (routes)  26.0     within margin
global route +19.2     105      +19.1 (extract) 0.1      within margin
ECO          +16.6     0        sign-off        .        met
============ ========= ======== =============== ======== ============================

No repair at the partition reached its own margin, since the worst endpoints
after each repair are input paths that the port budgets bind. The margins
protect the register paths, which reached them. The stage check reads WNS,
so it sees a step's loss on the worst endpoint only: in R16 two endpoints
above the tree's margin lost 50.6 ps each while WNS fell by 13.7 ps, and the
check failed on the negative reading, not on the consumed margin.

9. Failure tests
================

``make check-tests`` breaks an input for each check and requires the check to
fail with the finding named. The broken inputs are made from the current build,
or kept in ``tests/cases/ir_share``. On the databases of section 8 (R19,
R20), at commit 1f77448, every line passed: each broken input failed its
check with the finding named. The flat-timing case loads the net that
reaches ``u_link2/core_clk`` to 300 fF. It scaled that net by 50 until
then, which on R20 moved ``u_link2`` by 11 ps only, since the net holds
0.36 fF behind the tap buffer under the partition's pin, and the check
passed the copy; on R17 and R18 the build's own skew miss had hidden that.
The findings below are those of the run on R10 and R11, where not stated
otherwise.

==================== ========================================================= ===================================================
Check                Broken input                                              Failure seen
==================== ========================================================= ===================================================
scan                 ``checks/break_chain.tcl``: the flop at position 200 of   ``chain 2: pattern expected after 451 cycles
                     chain 2 takes its predecessor's scan input                inverted, arrived after 450``
scan                 a database that does not exist                            ``cannot run: database ... is missing``
xprop, both levels   ``rtl/rpl_ports.sv`` copied with ``adp_tx_replay`` not    ``adp_tx_replay is x at 20.907 ns`` (and each
                     reset                                                     ``adpN_tx_replay`` at the top)
SLVT                 ``checks/swap_flavour.tcl``: every LVT cell of the        ``rpl_link: SLVT is 86.33% of cells, above 28%``
                     partition swapped to its SLVT twin
IR                   partition report at 1.4% on ``VDD``, top at 1.9%          ``VDD at rpl_link: 1.400%, above its share of
                                                                               1%`` and ``the levels' drops add up to 3.300%``
IR                   a top report whose ``VDD`` item holds no drop             ``cannot run: ... drop/VDD gives no drop``
flat timing          ``checks/scale_net.py``: the top SPEF with the            ``ss: core_clk skew 226.6 ps from
                     capacitance of the net reaching ``u_link2/core_clk``      u_walker.s1_seq[10]$_DFF_P_/CLK to
                     raised to 300 fF                                          u_link2/...passed_q$_DFF_P_/CLK, above 100 ps``
                                                                               (R20)
flat timing          a partition SPEF that does not exist                      ``cannot run: partition SPEF of ss ... is
                                                                               missing`` (run by hand)
wire R and C         ``flow/layer_rc.tcl`` with every R and C scaled by        ``checked global_routing: total net capacitance
                     0.7 (``--scale 0.7``)                                     is 0.712 of the extracted, beyond 5%`` and
                                                                               ``69 of 200 path delays differ by more than
                                                                               10%``, and the same for placement
stage margins        ``tests/cases/stage_margins/short``: routes before the    ``global route margin proved short: the next
                     ECO at -4.6 ps after a repair to +30.5 ps                 stage consumed 35.1 ps of the 30 ps margin``
stage margins        a reports folder that does not exist                      ``cannot run: stage report ... is missing``
views, LEF           the top's LEF with pin ``reg_req`` renamed                ``GDS label reg_req is no LEF pin``
views, SDC           the partition's SDC naming a port ``fab_retry``           ``port 'fab_retry' not found``
==================== ========================================================= ===================================================

The IR check with the partition's case at 0.8% and the same top passes, so the
failure above comes from the figures alone, and the same holds for the stage
margin case ``within``. The lines of the two new checks were run alone, the
view lines on the R06 and R07 views in a folder of their own.

Before the top's final database existed, ``scale_net.py`` scaled the net
reaching ``clkbuf_4_0_0_core_clk/A`` of the partition alone by 20 (8.3 fF to
165 fF), and the check failed with ``ss: core_clk skew 150.7 ps from
nak_map[15]$_DFF_P_/CLK to u_ports.skid_word[170]$_DFF_P_/CLK, above
100 ps``. The same views unscaled pass.

10. Stage setup margins
=======================

Placement, the clock tree and global routing each repair setup to a margin,
and the next stage must consume it without WNS going negative (Lewes-RPL
Constraints, section 5). ``checks/stage_margins.py`` reads the stage reports
of each level and prints one row a stage. The readings are listed below, all
at SS.

============ ================================ ========================== ===========================
Stage        WNS after its repair             Next stage, before repair  Margin
============ ================================ ========================== ===========================
placement    ``5_dplace.timing.rpt``          ``6_cts_tree.summary``     ``PLACE_SETUP_MARGIN``
clock tree   ``6_cts.summary``                ``7_groute_route.summary`` ``CTS_SETUP_MARGIN``
global route ``7_groute.summary``             ``9_eco_routed.summary``   ``GROUTE_SETUP_MARGIN``
ECO          ``final.summary``                (sign-off)                 ``ECO_SETUP_MARGIN``
============ ================================ ========================== ===========================

The consumed margin is the WNS after a repair less the WNS of the next
stage before its own. A level fails where either WNS is negative and where
a stage consumes more than the margin before it. Such a margin is reported
as proved short, with the margin that the run needs, rounded up to 5 ps. A
missing report or line fails with ``cannot run``, and the table ends at the
first stage not yet run. Each margin is the default of its stage script, or
the environment's value of the same variable. A run made with other values
is judged with ``MARGINS="--margin VARIABLE=PS"``.

The builds of R06 and R07 used the earlier margins (0, 20 and 10 ps). With
those values the check gives the table below. Every stage before the ECO fails,
and the ECO rows meet 0 ps.

========= ============ ========= ====== ========== ========= ====================
Level     Stage        WNS after Margin WNS before Consumed  Margin from this run
========= ============ ========= ====== ========== ========= ====================
partition placement    -7.2      0      -211.1     203.9     205
partition clock tree   10.7      20     -20.1      30.8      35
partition global route 9.9       10     -15.4      25.3      30
partition ECO          7.8       0      (sign-off)
top       placement    1.3       0      -39.5      40.8      45
top       clock tree   27.1      20     -21.6      48.7      50
top       global route 6.3       10     -23.4      29.7      30
top       ECO          44.1      0      (sign-off)
========= ============ ========= ====== ========== ========= ====================

The closure build of the partition, with 55, 40 and 30 ps, had reached global
routing when the check was run on it. The placement repair stopped at
+8.3 ps, 46.7 ps short of its margin, and the built tree took 150.7 ps, down to
-142.4 ps. The clock-tree repair stopped at -15.7 ps, and the routes took
13.1 ps of that stage's margin, down to -28.8 ps. The placement loss is the
clock-gate enable loss of section 5 of the constraints, which no placement
margin covers. The rest of that build had not run.

A margin is the default of its stage script. A level may have its own under
``VARIABLE_LEVEL`` (the top's global-route margin is
``GROUTE_SETUP_MARGIN_LEWES_RPL``), which the check reads first. The margins
of the closure builds, and how each was derived, are in section 5 of the
constraints. Their results are listed below.

===== ========= ======================= =================================================
Run   Level     Margins (ps)            Result
===== ========= ======================= =================================================
R13   partition 70, 40, 30              held
R14   top       70, 40, 30              failed: routes took 101.1 ps, -70.2 ps before ECO
R15   top       70, 45, 105             held (trial, no sign-off)
R16   partition 70, 40, 30              failed: routes read -5.9 ps before their repair
R17   partition 70, 55, 30              held
R18   top       70, 45, 105             held
R19   partition 70, 55, 30              held (R17's figures)
R20   top       70, 45, 105             held (R18's figures, ECO +47.6)
R21   partition 70, 55, 30              held (R17's figures)
R22   top       70, 45, 105             failed: the clock tree's +49.1 ps read -3.6 ps
                                        at global route (52.7 ps consumed)
R23   top       70, 55, 105             held (trial, no sign-off)
R24   partition 70, 55, 30              failed: a tree net's global-route detour, -57.8 ps
                                        after the global-route repair
R25   top       70, 55, 105             failed: repairs stopped short, -2.8 ps before ECO
R26   top       70, 55, 105             (trial, no sign-off; +14.1 ps before ECO)
R27   partition 70, 55, 30              (trial of global routing only: +26.4 ps before
                                        its repair, skew 63.6 ps, M6 held back by a tenth)
R28   partition 70, 55, 30              held (+26.4 ps before the GR repair, +21.5 ps
                                        before the ECO)
R29   top       70, 55, 105             failed: hold padding of adp_tx_ready left the tree
                                        at +20.4 ps, -4.1 ps at global route; the read mux
                                        lost 55.7 ps to detailed routing, -9.1 ps before ECO
R30   top       70, 55, 105             (trial of the tree stage and global routing: setup
                                        repaired after hold, +57.6 ps, +26.7 ps at GR)
R31   top       70, 55, 105             (trial to the routes, M2 held back and leaf buffers
                                        in the M6 band: +46.6 ps after the GR repair,
                                        +61.5 ps before ECO)
R32   top       70, 55, 105             failed: the read mux lost 117.8 ps on M4 and M6,
                                        -3.7 ps before ECO (trial from placement)
R33   top       70, 55, 105             held (trial from R32's tree to its first ECO, wire
                                        delays late by 1.55 in the GR repair: +42.4 ps
                                        after it, +49.9 ps before ECO)
R34   partition 70, 55, 30              held (+28.0 ps before the GR repair, +15.3 ps
                                        before the ECO)
R35   top       70, 55, 105             held (+30.9 ps before the GR repair, +19.2 ps
                                        after it, +19.1 ps before the ECO)
R37   partition 70, 55, 30              held (as R34)
R38   top       70, 55, 105             held (as R35)
===== ========= ======================= =================================================

11. Hand-off views
==================

``make views`` writes the views of both levels into ``build/LEVEL/handoff``:
GDS, LEF abstract, netlist, a Liberty model and a SPEF for each corner, and
the SDC of each mode. The top's GDS holds the partition's routed layout.
``checks/check_views.py`` reads them back as a user would, in three parts.

* LEF against GDS. The die area in the GDS must equal the LEF size, every LEF
  pin rectangle must be a GDS pin shape on the same metal, with a label of
  the pin's name on it, and every GDS label must be a LEF pin.
* Liberty against the level's own timing. ``checks/view_timing.tcl`` times
  the same database with the same SPEF and the same corner, under the
  hand-off SDC without port delays, loads, driving cells, derates and case
  analysis, as the model is written. The clock pins must be marked as clocks,
  and their clock-tree paths must equal the earliest and latest register
  clock arrival. At the top, a partition's clock pin counts with the
  clock-tree paths of the partition Liberty added, so that the registers
  inside the partitions are included. Each input's setup and hold to
  ``core_clk`` must equal the largest data arrival less capture latency plus
  the check. Each output's clock-to-output, interpolated at the port net's
  own capacitance, must equal the arrival of the latest register-launched
  path with nothing attached to the port. A set_load is not used for this,
  because it makes OpenSTA drop the port net's SPEF wire. The tolerance is
  1 ps. ``reg_clk`` arcs are not compared.
* SDC read back. OpenSTA reads the netlist with the SS Liberty and each
  mode's SDC. A warning of a name that matches nothing fails.

The Liberty carries no derates. ``write_timing_model`` sets the SDC's
derates, port delays and loads aside, and its arcs are the level's
underated timing. The next level's own derate applies to the clock-to-output
arcs, which are cell delays there, but not to the setup and hold arcs, which
are timing checks. A setup or hold check at a partition input against the
Liberty therefore lacks the partition's own 5% OCV on the part inside the
partition: the data path from the pin and the capturing register's clock
path below the partition's clock pin. The top's sign-off against the model
is optimistic by that share, and the flat timing check (section 6) holds
the boundary.

The top's flow closes the paths into the partitions against the flat reading
where the top can repair them, on the inputs that it drives from its own
registers (``walk_rsp_*`` and ``cfg_*``, ``BOUNDARY_PINS`` in
``flow/stages.mk``).

* Floorplan to the clock tree read the abstract with each such input's
  derate share added (``build/rpl_link/boundary``).
  ``flow/boundary_shares.tcl`` measures, at each corner on the database and
  parasitics that the abstract was written from, each input's worst slack
  to an endpoint inside the partition with the partition's derates and
  without them, the input launched at ``core_clk``'s edge with no clock
  path, and ``flow/boundary_lib.py`` adds the setup difference to the
  input's setup and recovery arcs and the hold difference to its hold and
  removal arcs.
* Global routing to the ECO read the abstract calibrated to flat timing on
  the top's own layout (``build/lewes_rpl/calibrated_cts`` and
  ``calibrated_route``). ``flow/calibrate_boundary.py`` times the top at SS
  and FF twice on one netlist and parasitics, flat as this check loads it
  (``flow/calibrate_boundary.tcl``) and with the partition's view, and adds
  each input's difference of slack, view less flat, the largest over the
  four copies and never below 0. Global and detailed routing take it from
  the tree's database with placement estimates (``flow/estimate_spef.tcl``),
  the ECO stage and its extraction from the routed database and its
  extraction.

The fabric, adapter, test and reset inputs keep the abstract's arcs. Their
path at the top is the port buffer beside the partition pin, which no
repair shortens, under the specification's port budgets, and the flat
check counts those budgets from the mean register arrival of the whole
chip, which lies earlier than the top's own, so that a calibration there
measures the two references more than the layout. ``core_rst_n``'s bound at
the pin is the top's share of a split bound (Lewes-RPL Constraints,
section 4.1). ``boundary_lib.py`` fails on an arc of an input without a
measured share, on a share below -0.5 ps and on an input selection that
matches nothing (``tests/test_boundary_views.py``, run in CI). Sign-off,
this check, the R and C fit and the top's own model read the abstract
unchanged.

On the routed top of the four-thread build of 1164a4e (R55), before its
ECO, the view gives ``u_link3/walk_rsp_valid`` +13.0 ps at SS and flat
timing -24.6 ps. Of the 37.6 ps, about 20 ps is the partition's own
derate, 13 ps the slew of 63 ps that the top's wire delivers to the pin
(on the first buffer inside), and the rest lies in the capture clock below
the partition pin, which reaches the register earlier in the flat reading
than in the partition's own timing; that part was not traced further.
With the calibrated view, the four-thread call of ``make signoff`` of
75e49ab reads flat setup +14.5 ps at SS and hold +3.4 ps at FF
(R59, section 5).

Two faults of ``write_timing_model`` in the installed OpenROAD are worked
around in the view scripts.

* The SDC's ``set_load`` stays in the clock-to-output arcs, and the table's
  load is added on top. The top writes its model without it. The partition's
  view script still keeps it, so the partition's clock-to-output arcs stay up
  to 18.6 ps high at SS until its model SDC drops ``set_load`` the same way.
* At the top, the earliest and latest register are picked by their whole
  latency, the partition's own tree included, but only the part up to the
  partition pin is written (247 ps as the latest at SS). The top's script
  rewrites the clock-tree paths with the whole latency of
  ``report_clock_latency -include_internal_latency``, without derates.

The table below gives the largest difference between Liberty and own timing
on copies of the R06 and R07 databases, before and after these changes. The
figures before were measured on the views that ``make views`` wrote, with the
check as it now stands. The partition's views after were written by a copy of
its view script with ``set_load`` left out of the model SDC, and the top's
views after were written on those.

=============================== ================= =================
Arc                             Before (ps)       After (ps)
=============================== ================= =================
Partition clock-tree paths      0.00              0.00
Partition input checks (671)    0.00              0.00
Partition clock-to-output, SS   18.62             0.00
Top ``core_clk`` tree, SS       222.49            0.00
Top input checks (2,251), SS    17.52             0.00
Top clock-to-output, SS         24.70             0.00
=============================== ================= =================

After the changes both levels pass at SS, TT and FF. The top's ``core_clk``
tree runs from 369.6 to 469.7 ps at SS, 284.0 to 375.1 ps at TT and 235.0 to
321.1 ps at FF. Before, the check itself compared unlike figures in three
places. It took the top's partition pins as registers (232 to 450 ps), it
timed ``scan_out`` from the ``scan_mode`` input, which is an arc of its own in
the model, and it set the output load with ``set_load``, which dropped the
9 to 14 fF of wire on the partition's ``scan_out`` nets. The top's 17.52 ps
on input checks comes from its old model, written on the old partition
model, against the corrected partition model that the check now reads.
``check-tests`` runs the partition's SS Liberty with its latest clock-tree
path raised by 1,000 ps, which fails. That case was run by hand on the
copies, not through make, and the LEF and SDC parts were not run again.

12. Open items
==============

* The top's flow reads the partition's view with boundary shares and a
  calibration to flat timing (section 11). The calibration measures each
  input's difference and does not explain it: the part that comes from
  the capture clock below the partition's pin was not traced.
* The latest build is one call of ``make signoff`` at the default four
  threads in a fresh clone of 75e49ab with ``build/`` empty (R58, R59):
  SIGNOFF PASS at both levels and every check of ``make -k checks``,
  flat timing among them. It is not tagged, and release 1.1 (5edec61)
  remains the last release.
* The partition's figures repeat at a fixed thread count only through the
  tree stage. With the same tree readings and stage scripts at four
  threads, its global routing's second routing read -7.5 ps (R55),
  +10.4 ps (R56) and -13.7 ps (R58), and R58's first routing read 0.1 ps
  above the other two; at 12 threads R51 parted from R49 by four vias
  there, while R53 repeated R49. On one partition the top repeats byte
  for byte through detailed routing at four and 12 threads (R56,
  section 4).
* Clock nets in the partition's global routing: the flow routes clock
  nets first and routes the repaired netlist again when a repair detours
  one (2dd38e0, R48). In R58 one clock net was detoured after the
  repairs (four in R49 and R53) and none at the stage's end; port skew
  reads 35.2 ps at sign-off. The router's choice of nets to rip up was
  not read.
* At the partition's inputs sign-off read hold 0.93 ps below the flow in
  R49 (``fab_flit[21]``), and 2.3 ps above it in R51 (``fab_flit[11]``:
  +2.4 ps in the flow, +4.7 ps at sign-off). In R58 the worst hold path at
  FF is ``scan_in[3]`` to ``in_flit[159]`` (+2.9 ps at sign-off, +2.0 ps
  worst in the flow). The ECO mends hold to 2 ps (f00ddd2). Where the
  difference comes from was not found.
* Power: the mended RTL's partition takes 10.865 mW in its own cells
  (R58), 0.8% above release 1.1's 10.778 mW, against the 10% saving asked,
  and the top's own cells 2.527 mW (R59) against 2.469 mW. Placed cells
  (34,374 against 31,470) are above release 1.1's. The power recovery
  under a raised setup uncertainty held every stage margin on release
  1.1's RTL and saved 12.4% there (R46); it is off by default and has not
  run on the mended RTL.
* Mutants: in R58 the partition catches 30 of 30 and 19 of 20 in control
  logic, and in R59 the top 29 of 30 and 19 of 20. The survivors are 107
  (partition, control), 17 and 103 (top); none changes an output that
  the design can reach (Lewes-RPL Test Plan, section 7). The proof for
  103 was made in a harness outside the project.
* The register port acknowledges nothing once the raw ``core_rst_n`` has
  fallen. A reset that falls within a flop's setup window of the ``reg_clk``
  edge that takes the acknowledge can still meet that edge; the bench
  samples the two clocks at one phase each per reset and does not reach
  that window.
* The stage margins are not yet derived again from endpoint losses. The
  stages write each endpoint's slack (``flow/endpoints.tcl``) and
  ``make stage-losses`` compares them.
* The top's global-route repair still times every net late by 1.55. The
  allowance on long M4 and M6 nets is in ``flow/global_route.tcl``
  (``GROUTE_LONG_NET_DERATE_LEWES_RPL``), off by default until its margin
  is derived.
* The second ECO's router works over the whole design and began from 128
  markers in R38 with two nets changed; in R35 and in R38's first attempt
  its repair passes moved ``_3452_`` beside the trunk. The check after
  routing stopped that attempt (FLW-0172), and the second attempt, with
  the net under the clearance rule, was clean (R38, section 2). Which pass
  moves the net was not established; each extra attempt costs about 29
  minutes. Every net that an ECO routes anew now gets the clearance rule
  from the start; the rule on all nets near the trunk cost too much
  rerouting (R41, section 3). The top still needs two ECO stages. In the
  build of 5338cee the router put a clock-gate root net, which kept the tree
  builder's rule, beside the trunk in three attempts running; from
  b5c1fbf such a net takes the two rules merged (R52, section 3). In R54
  the first attempt again stopped on such a net, not yet listed, and the
  second routed clean with the merged rule (R54, section 3). The ECO's
  router works over the whole die at every call: at four threads the
  first ECO's 18 nets took 65 minutes in R56, and in R59 the first ECO's
  14 nets took 41 minutes and the second ECO's 3 nets 50 minutes. A
  router confined to the changed nets' region was not tried.
* The partition's global routing: M6 held back by a tenth cured the tree's
  detour round the metadata SRAM (R27, R28). The tree buffer still stands
  west of that SRAM with most of its sinks east; moving such buffers to
  their sinks' side was not tried.
* The top's global routing spends its overflow iterations (about 9 minutes)
  before it drops the tree builder's rule on two short nets (R26, R29, R32).
  In R35 its second repair round dropped ``reg_clk``'s rule as well.
  Clearing every such rule raised final skew by 9.4 ps and read hold -1.0 ps
  at FF in the flow, so it is not adopted.
* DRT-1231 stopped an ECO's routing at each level in R28 and R29, at pins
  with no cell added or moved within 3 um (R31, section 6): the stop does
  not come from the ECO's placement, and the flow's retry (one file since
  1d5e463, ``flow/eco_route.tcl``) routes the pin's net again. R32's two
  ECOs routed without it; R34's and R37's partition ECOs met it on
  ``u_timer.live[11]/SE``, and their second attempts were clean. R40's
  stopped on ``adp_tx_flit[17]/SE``, again a scan-enable pin of an SDFHx1
  flop on a net that the ECO had not listed. Preventing it in placement
  does not apply to that cause; it is not prevented.
* ``signoff/lewes_rpl.toml`` names no power sources, so sign-off feeds the top
  at every M9 strap, as the own estimate does. Bump positions are not modelled.
* Verilator has two states, so the scan simulation cannot show an X. A floating
  scan input reads as 0 and fails the pattern compare.
* The reset check runs on RTL, not on the netlists.
* The stage-margin check judges WNS, not each endpoint's loss (section 8).
