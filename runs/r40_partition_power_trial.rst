.. ==========================================================================
.. r40_partition_power_trial.rst  Partition trial with sized clock buffers
.. ==========================================================================

========================================================================
R40 Partition Trial: Clock Buffers Sized to Their Loads, Small Repeaters
========================================================================

1. Run
======

The partition was built from R37's global placement with two of the power
measures of R39, section 6, in an uncommitted working tree of 542be64:

* detailed placement's electrical repair without BUFx10 to BUFx24
  (``PLACE_REPEATER_DONT_USE`` in ``flow/detail_place.tcl``), run at 3
  threads;
* every clock buffer sized down to its loads after the tree is built, with
  every clock pin's late and early arrival kept within 6 ps of the built
  tree's and sink slew within 40 ps (``size_clock_buffers`` in
  ``flow/clock_leaves.tcl``).

The tree stage, global and detailed routing, the ECO and the hand-off views
ran by ``make handoff-rpl_link NUM_THREADS=8`` (21:31 to 23:24 UTC on
2026-12-25), and ``signoff run signoff/rpl_link.toml -j 4`` followed (23:25
to 23:58). The stage scripts of global routing and the ECO also wrote the
endpoint tables of ``flow/endpoints.tcl``; the placement and tree stages of
this run predate them.

2. Stages
=========

The sizing took 470 of 689 buffers to smaller cells (``FLW-0106``), and the
tree stage read its built tree before and after the sizing as below:

============================== ========== ========== =========== ===========
Stage (flow reading)           Setup (ps) Hold FF    Insertion   Skew (ps)
============================== ========== ========== =========== ===========
Tree as built                  -28.4      -67.4      255.6       43.9
Tree, before its repair        -11.6      -67.1      255.6       62.9
Tree, after its repair         -5.6       +4.4       252.8       63.1
Global route, before repair    +19.7      -26.3      249.3       63.8
Global route, after repair     +7.5       +10.0      263.1       61.1
Detailed route, extracted      -3.8       -1.2       259.7       58.2
Final (after the ECO)          +1.4       +1.0       259.7       58.2
============================== ========== ========== =========== ===========

R37 read +1.6, +7.8, +28.0, +16.3 and +15.3 ps of setup at the same
points. The tree stage now ends at -5.6 ps, on ``walk_rsp_valid`` to the
resend engine's ``passed_q`` flops, an input path that the port budget
binds:

::

    600.0  850.9 v input external delay
     21.7  876.9 v input326/Y (BUFx12f_ASAP7_75t_SL)
     ...
     32.4 1052.0 ^ load_slew701/Y (BUFx3_ASAP7_75t_SL)
     23.4 1075.4 ^ wire698/Y (BUFx6f_ASAP7_75t_SL)
     19.5 1094.9 ^ wire697/Y (BUFx12f_ASAP7_75t_SL)
    ...
     -5.6   slack (VIOLATED)

The capture flop is clocked 15.6 ps before the reference register. The stage-margin
check requires every stage's WNS to stay at or above zero, so this build
would fail it at the tree stage, and again before the ECO (-3.8 ps). The
cause and its fix are in section 5.

The insertion delay rose by 13.8 ps during the global-route repair, against
3.9 ps in R37, and stays 12 ps above R37's at sign-off (239 against
227 ps). The smaller leaves give more delay for the same wire, so the
repair's legalization moves cost more.

Detailed routing took 11.3 ps from the global-route reading. By endpoint
(``make stage-losses`` on this run, endpoints within 150 ps at the end of
global routing):

============== ======== ===== ====== ===== =====================================
Margin         Kind     Count Median p99   Worst (ps), endpoint
============== ======== ===== ====== ===== =====================================
global route   register 1450  -0.6   10.8  18.3, ``u_timer.g_slot[48].slot_seq[3]``
global route   port     720   -2.2   15.5  30.4, ``u_ports.skid_word[180]``
============== ======== ===== ====== ===== =====================================

The ECO's first attempt stopped with ``DRT-1231`` on
``adp_tx_flit[17]$_DFF_P_/SE``, a scan-enable pin of an SDFHx1 flop on a net
(``net2453``) that the ECO had not listed. The second attempt listed it and
routed clean. R34's and R37's stopping pin, ``u_timer.live[11]/SE``, is a
scan-enable pin of the same cell, and the partition's 1.1 layout has a
BUFx16f clock leaf abutting that flop's row above it.

The layout (the partition's GDS, drawn below M5) and the global-route
congestion map:

.. image:: r40_rpl_link_gds.png

.. image:: r40_rpl_link_congestion.png

Global routing ended with no overflow, at 35.8% usage.

3. Sign-off
===========

Every check but ``record`` passed:

::

    SIGNOFF FAIL rpl_link (not signed off): 28 passed; failed: record; not applicable: frozen, antenna, rebuilt, levels, faults
    fail power_mw: 38.802, recorded as 39.823 (within 0.796)

``record`` compares against ``runs/signoff.csv``, which holds release
1.1's figures, so a change of power beyond its tolerance fails it, as
intended for a trial. Against R37:

============================== ========= =========
Figure                         R37       R40
============================== ========= =========
power (mW)                     39.823    38.802
own cells (mW)                 10.778    9.754
own cells, measured window     14.729    13.273
clock power (mW)               2.776     2.201
combinational power (mW)       5.925     5.476
setup, SS (ps)                 +15.9     +2.1
hold, FF (ps)                  +0.9      +1.5
``cfg_window[5]`` hold, FF     +0.9      +9.0
clock latency (ps)             227.2     239.2
clock skew (ps)                63.1      56.5
clock slew, TT (ps)            47.2      35.7
port skew, SS (ps)             40.6      32.2
IR drop, VDD                   0.45%     0.36%
placed cells                   31,470    31,430
cell area (um2)                4,206.3   3,993.5
============================== ========= =========

The measured window comes from ``make power-window`` on this build. The
worst setup path is the tree stage's ``walk_rsp_valid`` path, and the worst
hold path at FF is now ``fab_flit[12]`` to ``u_ports.skid_word[12]``
(+1.5 ps). The ``cfg_window[5]`` path to ``link_window[5]`` was timed on
its own from the sign-off run's netlist and parasitics at FF.

4. Power
========

By cell class, own cells in mW at TT (``checks/power_breakdown.py``):

================================ ======= ======= =======
Class                            R37     R40     Change
================================ ======= ======= =======
clock-tree buffers               2.646   2.071   -0.575
length and slew repeaters        1.846   1.492   -0.354
slew and capacitance load splits 0.678   0.569   -0.109
logic                            1.364   1.357   -0.007
hold buffers                     1.334   1.341   +0.007
port buffers                     0.667   0.681   +0.014
registers                        2.070   2.071   +0.001
================================ ======= ======= =======

The saving is 1.024 mW, 9.5% of R37's 10.778 mW, against the 10% that is
asked (at most 9.700 mW). Over the measured window it is 1.456 mW, 9.9%.
R39 had expected about 1.17 mW: the clock tree gave 0.58 mW of the 0.67
estimated, because the 21 buffers of the tree to the clock gates and most
roots of the gated trees stay BUFx16f under the 6 ps bound, and the
repeaters gave 0.46 mW with their load splits against 0.50 mW.

5. Outcome
==========

Two more trials of the tree stage alone (4 threads, from this run's
placement) found the cause of the tree stage's -5.6 ps. The electrical
repair is not it: with the repeaters that reach no SRAM pin repaired again
with every buffer, the tree stage still ended at -6.0 ps. The sizing is: it
ran before the later leaves for early input registers, and the response
flops ``u_resend.g_control[11..13].passed_q`` lost the later leaf that
R37 gave them (``clkbuf_late_cts_tree_0_*``), so the tree clocked them
21 ps earlier (273 against 294 ps, both read on the tree stage's
database). With the later leaves first and the sizing after them:

============================== ========== ======== =========== =========
Tree stage                     Setup (ps) Resized  Insertion   Skew (ps)
============================== ========== ======== =========== =========
Sizing first (this run)        -5.6       470      252.8       63.1
Later leaves first             +0.9       470      252.8       80.3
Later leaves first, skew held  +1.0       392      253.0       63.6
R37 (no sizing)                +7.8       .        253.1       63.6
============================== ========== ======== =========== =========

The second row shows skew growing by 18 ps, because resizing a buffer
changes its parent's load and so the arrival at its siblings' pins, which
the check did not cover. The third row checks the parent's whole subtree
and holds every arrival inside the built tree's range (``clock_parent``
and ``arrivals_kept`` in ``flow/clock_leaves.tcl``). It sizes 392 buffers
down instead of 470; with every clock at full rate and placement
parasitics its clock power reads 3.18 mW against R37's 3.83 mW and this
run's 2.90 mW, so about 0.47 mW is expected at sign-off instead of 0.58 mW.
The power recovery of R42 is the third measure toward the 10%.
