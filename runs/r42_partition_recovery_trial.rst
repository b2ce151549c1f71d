.. ==========================================================================
.. r42_partition_recovery_trial.rst  Partition trial with power recovery
.. ==========================================================================

=====================================================
R42 Partition Trial: Power Recovery at Global Routing
=====================================================

1. Run
======

R40's tree database was routed again with the power recovery at the end
of the partition's global routing (``flow/global_route.tcl``, section
"Power recovery"): ``repair_timing -recover_power 100`` sizes down every
cell whose paths have slack and moves cells to slower flavours, then the
slew, setup and hold repairs run again to their margins. ``make
handoff-rpl_link NUM_THREADS=5`` ran global routing from 22:49 UTC on
2026-12-25, in an uncommitted working tree of 542be64.

Before the measure was built, the recovery was tried on R40's
global-routed database with placement parasitics. Alone it took the
endpoints under 10 ps from 45 to 1,680 and TNS from -67 to -6,678 ps,
since it keeps only WNS. Repaired again to the 30 ps margin, it left 164
endpoints under 30 ps (147 before) and 1,173 under 50 ps (275 before), and
its power at TT with R37's activity on the synthesized pins fell from 25.2
to 24.8 mW (combinational 5.46 to 5.08 mW, sequential 2.08 to 1.98 mW).

2. Stages
=========

::

    [INFO RSZ-0141] Resized 7896 instances.
    [INFO RSZ-0051] Resized 478 instances: 74 up, 0 up match, 0 down, 404 VT
    [INFO RSZ-0032] Inserted 7 hold buffers.

============================== ========== ========== =========== ===========
Stage (flow reading)           Setup (ps) Hold FF    Insertion   Skew (ps)
============================== ========== ========== =========== ===========
Global route, after repair     +6.7       -7.8       263.0       61.0
Detailed route, extracted      -5.5       -1.7       259.4       58.3
============================== ========== ========== =========== ===========

R40 read +7.5 and -3.8 ps of setup at the same points. The repair after
the recovery left 1,656 endpoints under the 30 ps margin on the
global-route estimate (it stops where the port paths bind), and hold at
FF at -7.8 ps. From global routing to extraction (``make stage-losses``):

============== ======== ===== ====== ===== ==========================================
Margin         Kind     Count Median p99   Worst (ps), endpoint
============== ======== ===== ====== ===== ==========================================
global route   register 2207  -0.7   25.2  56.3, ``u_buffer.g_bank[2]...u_macro/wd_in[212]``
global route   port     717   -2.7   14.8  36.2, ``u_ports.skid_word[180]``
============== ======== ===== ====== ===== ==========================================

With the recovery, 2,207 register endpoints stand within 150 ps after
global routing (1,450 in R40), and their 99th-percentile loss to
extraction is 25.2 ps (10.8 ps in R40).

The ECO repaired from -0.6 ps setup after its flavour swaps, added two
cells, routed five nets again, and routed on its first attempt, with no
``DRT-1231``. The flow's final reading is setup +1.5 ps at SS and hold
+2.1 ps at FF.

3. Sign-off checks and power
============================

``signoff run signoff/rpl_link.toml --only power,slack,clocks`` on the
trial's database (not a sign-off run) passed all three:

=============================== ========= ========= =========
Figure                          R37       R40       R42
=============================== ========= ========= =========
power (mW)                      39.823    38.802    38.284
own cells (mW)                  10.778    9.754     9.236
own cells, measured window      14.729    13.273    12.532
clock power (mW)                2.776     2.201     2.193
sequential power (mW)           2.077     2.077     1.980
combinational power (mW)        5.925     5.476     5.063
setup, SS (ps)                  +15.9     +2.1      +1.5
hold (ps)                       +0.9      +1.5      +2.8
clock latency (ps)              227.2     239.2     238.9
clock skew (ps)                 63.1      56.5      56.5
=============================== ========= ========= =========

The partition's own power is 1.542 mW (14.3%) below release 1.1's over
the whole run and 2.197 mW (14.9%) over the measured window (``make
power-window``), above the 10% asked. R42's tree is R40's, built with the sizing before the
later leaves; the committed order and range size fewer buffers (392
against 470 on this placement), worth about 0.1 mW less by the tree
stage's estimate (R40, section 5). A fresh checkout of 2465b01 ran
``make dplace-lewes_rpl ABSTRACT_FROM=cts NUM_THREADS=3``, the chain that
CI runs, without error; its tree stage sized 392 buffers down and wrote
every endpoint table. The full sign-off, the measured window
and the stage-margin check of a build with the committed flow are the
next step, in a call of ``make signoff``.
