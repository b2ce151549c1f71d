.. ==========================================================================
.. integration.rst  What chip integration needs to place and time Lewes-RPL
.. ==========================================================================

===========================
Lewes-RPL Integration Notes
===========================

1. Block
========

Lewes-RPL is delivered as one hard block, ``lewes_rpl``, which holds four
replay partitions (``rpl_link``, instances ``u_link0`` to ``u_link3``) in a row
under the top's rule walker and register port. The partition is also handed
over as a block of its own, so that its views can be read inside the top's.
Every figure below is at SS (0.63 V, 100 C) unless a corner is named. Figures
that involve the fakeram SRAM macros rest on their typical-only views and are
estimates (section 9).

2. Outline and pins
===================

The outlines are given below. The top is a 4:1 rectangle.

========= ====================== =========================== ======================
Level     Die (um)               Run                          Closure build
========= ====================== =========================== ======================
top       651.804 x 163.080      R07                          651.804 x 163.080 (R38)
partition 146.988 x 123.120      R06                          146.988 x 123.120 (R37)
========= ====================== =========================== ======================

Pins on the north and south edges are on M5, and pins on the west and east
edges on M4. Signal routing of the top uses M2 to M7, and M8 and M9 carry
power only. Each edge holds one interface, as listed below.

======== ======================================= =======================================
Edge     Top                                     Partition
======== ======================================= =======================================
north    fabric ports ``fabN_*``                 fabric port ``fab_*``
south    adapter ports ``adpN_*``, ``core_clk``  adapter port ``adp_*``, walker, register
         at the southwest corner                 block and test pins, ``core_clk``
west     register port ``reg_*``, ``reg_clk``,
         resets, test ports
======== ======================================= =======================================

3. Power
========

The top's supply pins are its M9 straps (``VDD``, ``VSS``), and the
partition's are its M6 straps, which the top's M7 straps cross. The
specification's 3% static IR-drop limit per rail is shared between the levels,
because their drops add. The shares and the sign-off figures are listed below.

========= ====== ============================ ============================
Level     Share  Sign-off drop (R06, R07)     Closure build
========= ====== ============================ ============================
partition 1.0%   VDD 0.98%, VSS 0.71%         VDD 0.45%, VSS 0.39% (R37)
top       2.0%   VDD 0.92%, VSS 0.82%         VDD 0.87%, VSS 0.85% (R38)
========= ====== ============================ ============================

The drops assume 3.0 mW per 64x256 SRAM, 1.2 mW per 256x32, 2.5 mW for the
256x64 and 2.0 mW for the 128x64, and are estimates. Bump positions are not
modelled, so the top is fed at every M9 strap.

4. Clocks
=========

``core_clk`` (909 ps in ``func``, 10 ns in ``shift``) enters at the southwest
corner from the adapter's clock source. ``reg_clk`` (10 ns) is asynchronous to
it. Insertion delay must stay within 595 ps and skew within 100 ps across the
hierarchy. Each Liberty model carries its clock pin's insertion as clock-tree
path arcs.

The partition's ``core_clk`` insertion, the earliest and latest arrival at its
register clock pins without derates, is given below for each corner. It was
read from the hand-off views of the make signoff of 5edec61 (R37) by the
hand-off view check (``make check-views``).

====== ============= ============= ==========
Corner Earliest (ps) Latest (ps)   Skew (ps)
====== ============= ============= ==========
SS     169.9         243.3         73.4
TT     131.9         186.5         54.6
FF     110.4         155.1         44.7
====== ============= ============= ==========

Across both levels, flat, with the 5% late derate, the make signoff of
5edec61 (R38) gives 531.4 ps insertion and 80.4 ps skew at SS, and 354.0 ps
and 67.9 ps at FF (Lewes-RPL Project Checks, section 8). In R38 sign-off
reads the top's ``core_clk`` latency as 450 ps at SS, 343 ps at TT and
282 ps at FF, with 49.6 ps of skew, and ``reg_clk`` as 256 ps at SS, 199 ps
at TT and 168 ps at FF, with 41.4 ps of port skew at SS against the
specification's 500 ps. The second ECO's repeater on ``reg_clk``'s port net
moved that clock's mean arrival at SS from 298 ps (R35) to 256 ps.

5. Port budgets
===============

Each port's budget counts from the mean clock arrival at the registers of its
clock, with a minimum delay of 0 ps, and every top port gets a port buffer
placed at the port. The top's budgets by mode are listed below.

============ ============================================ ========= ========== ==========
Interface    Ports                                        Clock     ``func``   ``shift``
============ ============================================ ========= ========== ==========
fabric       ``fabN_*``                                   core_clk  455        5,000
adapter      ``adpN_*``                                   core_clk  364        4,000
register     ``reg_*``                                    reg_clk   4,500      4,500
test         ``scan_in[10:0]``, ``scan_out[10:0]``        core_clk  409        4,500
test         ``scan_in[11]``, ``scan_out[11]``            reg_clk   4,500      4,500
============ ============================================ ========= ========== ==========

For integration of the partition itself, its own budgets in ``func`` are 500 ps
on ``fab_*``, 434 ps on ``adp_*``, 600 ps on the walker, register-block and
status pins and 409 ps on the scan pins. Its input hold budgets are listed
below. The top pads ``fab_valid`` and ``adp_tx_ready`` itself, because their
paths inside the partition have no setup to spare.

============================================== ================
Partition inputs                               Hold budget (ps)
============================================== ================
``fab_flit``, ``fab_protocol``, ``fab_vc``     -60
``adp_sb_valid``, ``adp_sb_data``              -60
``scan_in``                                    -60
``fab_valid``, ``adp_tx_ready``                0
all other inputs                               0
============================================== ================

6. Resets
=========

``core_rst_n`` and ``reg_rst_n`` are asserted asynchronously and released
through a ``reset_sync`` in their own domain, so no port accepts a transfer
while the logic behind it is in reset. Their timing is bounded as below, in
place of a clocked check, and they have no hold relation.

============== ============================================================ ==========
Reset          Path                                                         Bound (ps)
============== ============================================================ ==========
``core_rst_n`` top port to the partition pins                               609
``core_rst_n`` partition pin to the first synchronizer stage                300
``reg_rst_n``  top port to the first synchronizer stage                     10,000
============== ============================================================ ==========

7. Scan
=======

Scan shifts at 10 ns with ``scan_mode`` and ``scan_en`` at 1. The top has
twelve chains. Chains 0 to 10 shift on ``core_clk``, and chain 11 holds the
``reg_clk`` registers and shifts on ``reg_clk``. Each partition has eight
chains of 458 or 459 flops on its own ``scan_in`` and ``scan_out`` pins. Every
partition chain ends on a lockup latch (``DLLx1``, transparent while
``core_clk`` is low, clocked by the partition's ``core_clk``) ahead of the
``scan_out`` port buffer, so the next chain segment may be clocked late by up
to half a period. The top joins the partition segments on the RTL's wiring
and ends chains 0 to 7 on a rising-edge scan flop of its own register tree
(``scan_stage_k``, at the east end of its registers), so that the path to the ``scan_out`` port
starts at a rising edge; a chain of the top is one flop longer than its four
segments.

8. Hand-off views
=================

``make views`` builds the views of both levels from a clean checkout into
``build/LEVEL/handoff``. None of them is committed. They are listed below.

===================================== =====================================================
View                                  Files
===================================== =====================================================
layout                                ``LEVEL.gds``, the top's with the partition merged
abstract                              ``LEVEL.lef``
netlist                               ``final.v``
timing model                          ``LEVEL_ss.lib``, ``LEVEL_tt.lib``, ``LEVEL_ff.lib``
parasitics                            ``LEVEL_ss.spef``, ``LEVEL_tt.spef``, ``LEVEL_ff.spef``
constraints                           ``LEVEL_func.sdc``, ``LEVEL_shift.sdc``
===================================== =====================================================

Each Liberty is written in a session with only its own corner loaded, from
the functional SDC without the input driving cell and without case analysis,
so the model also carries the scan arcs. The kit has one set of extraction
rules, so the three SPEF files hold the same parasitics. ``make check-views``
reads the views back (Lewes-RPL Project Checks, section 11). The top's
model agrees with its own timing within 1 ps at every corner. The
partition's clock-to-output arcs lie up to 18.6 ps above its own timing at SS
until its model is written without ``set_load``. The models carry no
derates, so a setup or hold check at a partition input against its model
lacks the partition's own OCV on the path inside it, and the netlist with
its SPEF should be used for sign-off timing. The top's flow stages read the
partition's model with that share, and from global routing on its
difference to flat timing, added to the setup and hold arcs of the inputs
that the top drives from its registers (Lewes-RPL Project Checks,
section 11).

9. Estimates
============

The fakeram macros have typical timing views only, which serve every
corner with a 10% derate on their arcs. Every figure that involves an SRAM
arc is therefore an estimate: setup and hold at the SRAM pins, the paths
through the replay buffer, metadata store and rule tables, the SRAM clock
insertion, the clock-to-output and setup arcs of the Liberty models on those
paths, and the SRAM power used for IR drop.
