.. ==========================================================================
.. r28_partition_signoff.rst  Partition of the make signoff of bcaa32f
.. ==========================================================================

=================================================
R28 Partition of the Make Signoff of bcaa32f
=================================================

1. Run
======

A fresh checkout of commit bcaa32f, with ``build/`` empty, ran one call of
``make signoff NUM_THREADS=12`` from 15:58 UTC on 2026-12-24. It built
``rpl_link`` to GDS and its hand-off views (15:58 to 17:54 UTC), then ran
``signoff run signoff/rpl_link.toml -j 3 --record`` beside the top's build
(to about 18:44). The top of the same call is R29. From 18:58 a trial of the
top's tree stage (R30) ran beside it at 3 threads.

The one change against R24 is the global-route setting of trial R27: M6 is
held back by a tenth instead of a quarter at the partition, and a report
names clock nets that global routing takes on a detour.

2. Global routing
=================

The tree stage ended as in R24, to the tenth of a micrometre (``DPL-0022
HPWL after 299825.0 u``), and global routing then read exactly what trial
R27 had read from R24's tree database:

::

    7_groute_route setup_wns 26.4 ps ... hold_wns_ff -30.8 ps  insertion 249.4 ps  skew 63.6 ps
    7_groute_route: 0 of 865 clock nets routed over 1.4 times and 30.0 um beyond the spanning tree of their pins

Every stage of the partition read positive setup (flow, SS):

============================= ========== ========== ===========
Stage (flow reading)           Setup (ps) Hold FF    Skew (ps)
============================= ========== ========== ===========
Tree, before its repair        +1.6       -67.2      62.1
Tree, after its repair         +7.8       +2.9       63.6
Global route, before repair    +26.4      -30.8      63.6
Global route, after repair     +23.8      +8.6       64.2
Detailed route                 +21.5      -0.4       61.5
Final (after the ECO)          +21.6      +1.2       61.5
============================= ========== ========== ===========

R24 read 96.9 ps of skew and -57.8 ps after the global-route repair at the
same point. The ECO moved one cell to a slower flavour for hold, swapped one
slew driver to SLVT and added two cells. Its first detailed route stopped
with ``DRT-1231 Pin in_flit\[8\]$_DFF_P_/D does not have access point`` (a
plain flop's D pin this time, not an SDFHx1 scan input); the flow's second
attempt, with the net ``u_ports.main_source\[8\]`` routed again, was clean.

3. Results
==========

The verdict is **SIGNOFF PASS**:

::

    SIGNOFF PASS rpl_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

============ ===========================================================
Check        Finding
============ ===========================================================
slack        setup +21.6 ps (SS, ``sts_head[7]`` to its output port),
             +23.6 ps to registers (from the input ``walk_rsp_valid``
             to ``u_resend.g_control[11].passed_q``); hold +1.1 ps (FF,
             ``fab_flit[7]`` to ``in_flit[7]``); shift setup +268.2 ps
clocks       latency 232 ps, skew 60.1 ps, port skew 37.9 ps (45.45),
             TT clock slew 25.5 ps (60 ps)
electrical   no slew, capacitance or fanout miss, every port buffered;
             worst slew 260 ps at SS (320)
ir           VDD 0.43% (3.0 mV) against 1.0%, VSS 0.39%
power        39.8 mW at TT on the bench workload
drc          0 judged DRC markers
goals        die area 18,097 um2 against 18,200 um2
size         23,665 synthesized cells
mutants      30 of 30, 19 of 20 in control logic
============ ===========================================================

The stage-margin check passes at the partition (``checks/stage_margins.py
--reports rpl_link=build/rpl_link/reports``, run on this build):

::

  stage         WNS after  margin next, before repair          WNS consumed  result
  placement           4.8      70 6_cts_tree.summary           1.6      3.2  repair stopped 65.2 ps below its margin
  clock tree          7.8      55 7_groute_route.summary      26.4    -18.6  repair stopped 47.2 ps below its margin
  global route       23.8      30 9_eco_routed.summary        21.5      2.3  repair stopped 6.2 ps below its margin
  ECO                21.6       0 (sign-off)                                 met
  check-stage-margins: PASS

.. image:: r28_rpl_link_route.png

The partition after detailed routing.

.. image:: r28_rpl_link_congestion.png

Global-route congestion of the partition.

4. Not checked
==============

* The placement and tree repairs stop 65.2 and 47.2 ps below their
  margins, as in R21 and R24; the check passes because no later stage
  goes negative, not because the margins were reached.
* Whether concurrent load can change the tree stage's legalization (R21
  against R24) was not established; this build repeated R24's tree stage
  with the trial R30 started only after the partition was built.
