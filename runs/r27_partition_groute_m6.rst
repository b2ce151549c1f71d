.. ==========================================================================
.. r27_partition_groute_m6.rst  Partition trial: the tree's detour at global route
.. ==========================================================================

===========================================================
R27 Partition Trial: the Tree's Detour Round the Meta SRAM
===========================================================

1. Run
======

Trials of the partition's global routing alone, from the clock-tree
database of R24 (``6_cts.odb`` of the ``make signoff`` of f9d18d1), run on
2026-12-24 between 15:15 and 15:58 UTC at 12 threads, one OpenROAD session
each: global routing with the flow's settings, then the flow's clock
summary (``report_corner_summary``) on global-route parasitics and the
global-route length of every clock net. No repair, detailed routing or
sign-off ran on them. The change they led to is in commit bcaa32f.

2. Diagnosis
============

The first trial repeated R24 exactly (total wire length 409,584 um in both
logs, nine overflow iterations, skew 96.9 ps), so global routing is
repeatable from one database at one thread count, and R24's detour follows
from its tree database alone.

The net ``clknet_2_1_0_core_clk_regs`` has its driver at (70.3, 57.4) um and
nine sinks: seven east of the metadata store's SRAM
(``u_meta.u_store.u_macro``, x = 73.5 to 81.9 um, y = 40.5 to 82.5 um) and
two west of it. The SRAM stands at the partition's centre, and the driver
stands on its west side, as does the tree's root buffer (70.3, 80.1 um). The SRAM views block M1 to M4 (their ``OBS``), so M5 is the only
vertical and M6 the only horizontal layer across it. The global route of
the net went north on M3 and M5 to y = 82 um and crossed on M6 along the
SRAM's north edge (guides ``M6 71.25 81.51 84.93 82.08``). Its length came
to 184.1 um, against a rectilinear spanning tree of its pins of 104.0 um.

::

    trial_gr   setup_wns 26.1 ps ... hold_wns_ff -38.9 ps  insertion 251.8 ps  skew 96.9 ps
    clock insertion  u_buffer.g_bank[3].u_bank.u_macro/clk  317.1 ps (+65.3 against the mean)

3. What was tried
=================

=================================== ============== ========== ============ ==========
Global routing of R24's tree         Net (um)       Skew (ps)  Setup, SS    GR time
=================================== ============== ========== ============ ==========
Flow settings (quarter held back)    184.1          96.9       +26.1        3 min 7 s
Incremental reroute of the net       184.1          96.5       +26.1        --
M6 at a tenth                        116.8          63.6       +26.4        1 min 51 s
M5 and M6 at a tenth                 136.8          63.0       +20.3        1 min 12 s
=================================== ============== ========== ============ ==========

* Incremental reroute. A ``global_route -start_incremental`` after the
  full route, with the net made dirty, then ``-end_incremental``. Pin
  disconnection and reconnection, or a move of the driver and back, gave
  ``GRT-0009 rerouting 0 nets``; moving the driver one site east gave
  ``rerouting 1 nets`` and the same 184.1 um route. The router takes the
  detour again once the other nets stand, so rerouting is no remedy.
* M6 at a tenth. The partition holds back a quarter of every layer so that
  global routing spreads the nets at the SRAMs' pin walls and their hold
  buffers (M2 to M5 near the pins). M6 carries no signal pins. Holding back
  a tenth of M6 only, the router needed six overflow iterations instead of
  nine, total wire length fell to 402,421 um, and the net crossed the SRAM
  at its driver's height: 116.8 um (12.9 um over its spanning tree, as the
  leaf nets are). SRAM bank 3 came +13.3 ps from the mean, and hold before
  repair read -8.4 ps at SS and -30.8 ps at FF (R24: -11.6 and -38.9).
* M5 and M6 at a tenth. Fewer iterations (four), but the net still ran
  136.8 um, and setup read 5.8 ps less. Not adopted.

R21, the run that R24 did not repeat, read 62.9 ps of skew at the same
point.

4. Change
=========

Commit bcaa32f:

* ``flow/global_route.tcl`` holds back a tenth of M6 at the partition
  (``GROUTE_M6_ADJUSTMENT``, default 0.10); the top keeps a quarter.
* ``flow/clock_detours.tcl`` writes ``7_groute.clock_detours.rpt`` after
  global routing and ``7_groute.clock_detours_repair.rpt`` after its
  repair, at both levels: every clock net whose global route exceeds the
  spanning tree of its pins by more than 1.4 times and 30 um. The report
  warns (FLW-0166) and does not stop the flow; the clock summary and the
  stage-margin check judge the effect. On R24's settings it names the one
  net:

  ::

      [WARNING FLW-0166] r24_settings: 1 clock nets detoured in global routing
      r24_settings: 1 of 865 clock nets routed over 1.4 times and 30.0 um beyond the spanning tree of their pins
      clknet_2_1_0_core_clk_regs                       routed   184.1 um  tree   104.0 um  ratio 1.77

  Its first version passed the names to ``report_wire_length -net``, which
  matches them as patterns and found 373 of the 865 clock nets (those
  without escaped brackets); the report stopped with FLW-0165, and the
  nets are now passed to the router one by one.

Not done: the tree buffer stays west of the SRAM. Moving tree buffers to
the side of a macro where most of their sinks lie would remove the
crossing from the tree's upper levels, but it changes the tree stage and
was not tried.
