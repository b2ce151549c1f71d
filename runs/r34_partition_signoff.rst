.. ==========================================================================
.. r34_partition_signoff.rst  Partition of the make signoff of 8004dc4
.. ==========================================================================

=================================================
R34 Partition of the Make Signoff of 8004dc4
=================================================

1. Run
======

A fresh checkout of commit 8004dc4, with ``build/`` empty, ran one call of
``make signoff NUM_THREADS=12`` from 04:43 UTC on 2026-12-25. It built
``rpl_link`` to GDS and its hand-off views (04:43 to about 06:20 UTC), then
ran ``signoff run signoff/rpl_link.toml -j 3 --record`` beside the top's
build (to about 07:20). The top of the same call is R35. Nothing else ran
on the machine during the call.

The partition's flow files are those of R28 (bcaa32f): the commits since
change only the top's global-route settings, the top's tree, the top's R and
C values and the ECOs' shared route code (``flow/eco_route.tcl``), which the
partition's first ECO now sources.

2. Stages
=========

The tree stage ended as in R28 but for a tenth of a micrometre of
wire length (``DPL-0022 HPWL after 299825.1 u`` against 299825.0 u), and
its timing summary is R28's to the tenth of a picosecond. Global routing
then read 1.6 ps more setup than in R28 (+28.0 against +26.4 ps); why
the tree's legalization differs by 0.1 um was not established.

============================== ========== ========== ===========
Stage (flow reading)           Setup (ps) Hold FF    Skew (ps)
============================== ========== ========== ===========
Tree, before its repair        +1.6       -67.2      62.1
Tree, after its repair         +7.8       +2.9       63.6
Global route, before repair    +28.0      -33.7      61.8
Global route, after repair     +16.3      +9.7       61.5
Detailed route                 +15.3      +0.7       64.5
Final (after the ECO)          +15.3      +0.6       64.5
============================== ========== ========== ===========

The stage-margin check passes (``checks/stage_margins.py --reports
rpl_link=build/rpl_link/reports`` on this build):

::

  stage         WNS after  margin next, before repair          WNS consumed  result
  placement           4.8      70 6_cts_tree.summary           1.6      3.2  repair stopped 65.2 ps below its margin
  clock tree          7.8      55 7_groute_route.summary      28.0    -20.2  repair stopped 47.2 ps below its margin
  global route       16.3      30 9_eco_routed.summary        15.3      1.0  repair stopped 13.7 ps below its margin
  ECO                15.3       0 (sign-off)                                 met
  check-stage-margins: PASS

The ECO swapped one slew driver to SLVT and inserted one buffer. Its first
detailed route stopped with the access error that R28 met on another pin:

::

  [ERROR DRT-1231] Pin u_timer.live\[11\]$_SDFF_PN0_/SE does not have access point
  [ERROR FLW-0139] no access point on u_timer.live\[11\]$_SDFF_PN0_/SE; its net is listed in build/rpl_link/9_eco.access_nets for the next attempt

The second attempt routed that net again with the two changed nets
(``FLW-0132 1 cells added, 3 nets to route again, 0 for router markers and
1 for pin access``) and ended clean.

3. Results
==========

The verdict is **SIGNOFF PASS**:

::

    SIGNOFF PASS rpl_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The sign-off command's items, from ``build/signoff/rpl_link/report.json``:

============ ===========================================================
Check        Finding
============ ===========================================================
slack        setup +15.9 ps (SS, ``fab_flit[131]`` to ``in_flit[131]``),
             output setup +43.0 ps (``sts_head[7]``); hold +0.9 ps (FF,
             ``cfg_window[5]`` to ``link_window[5]``); shift output setup
             +266.2 ps (``scan_lockup_7`` to ``scan_out[7]``)
clocks       latency 227 ps, skew 63.1 ps, port skew 40.6 ps (45.45),
             TT clock slew 47.2 ps at ``scan_lockup_0/CLK`` (60 ps)
electrical   no slew or capacitance miss; worst slew 261 ps at SS (320)
ir           VDD 0.45% (3.12 mV) against 1.0%, VSS 0.39%
power        39.8 mW at TT on the bench workload
drc          0 judged DRC markers (39 of 195 windows)
goals        die area 18,097 um2 against 18,200 um2
size         23,665 synthesized cells
mutants      100% of all, 95% (19 of 20) of control logic
============ ===========================================================

``--record`` wrote 17 figures to ``runs/signoff.csv``.

.. image:: r34_rpl_link_route.png

The partition after detailed routing.

.. image:: r34_rpl_link_congestion.png

Global-route congestion of the partition.

4. Not checked
==============

* The placement and tree repairs stop 65.2 and 47.2 ps below their
  margins, as in R21, R24 and R28; the check passes because no later stage
  goes negative, not because the margins were reached.
* Hold at FF is +0.9 ps on ``cfg_window[5]``. The flat timing of the call
  (R35, section 5) reads the partition's paths inside the top.
