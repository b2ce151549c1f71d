.. ==========================================================================
.. r29_top_signoff.rst  Top of the make signoff of bcaa32f
.. ==========================================================================

=================================================
R29 Top of the Make Signoff of bcaa32f
=================================================

1. Run
======

The top was built by the same call of ``make signoff NUM_THREADS=12`` as R28,
in a fresh checkout of commit bcaa32f with ``build/`` empty: synthesis to
GDS on R28's hand-off (17:54 to about 20:40 UTC on 2026-12-24), then
``signoff run signoff/lewes_rpl.toml --record``, then ``make -k checks``.
The top's flow equals that of f9d18d1 (R25); only its partition views
differ. Trial R30 ran beside it from 18:58 to about 19:50 UTC at 3 threads.

2. Stage setup WNS
==================

::

  stage         WNS after  margin next, before repair          WNS consumed  result
  placement          78.8      70 6_cts_tree.summary          46.7     32.1  consumed within the margin
  clock tree         20.4      55 7_groute_route.summary      -4.1     24.5  negative, repair stopped 34.6 ps below its margin
  global route       46.6     105 9_eco_routed.summary        -9.1     55.7  negative, repair stopped 58.4 ps below its margin
  ECO                27.6       0 (sign-off)                                 met
  FAIL: lewes_rpl: WNS is -4.1 ps before the repair that follows the clock tree (7_groute_route.summary)
  FAIL: lewes_rpl: WNS is -9.1 ps before the repair that follows the global route (9_eco_routed.summary)
  check-stage-margins: FAIL

(``checks/stage_margins.py --reports lewes_rpl=build/lewes_rpl/reports`` on
this build, before the call's own ``make -k checks``.)

Tree stage. Its setup repair reached +63.2 ps; the hold repair that followed
inserted 659 buffers, the padding of ``adp_tx_ready`` for the partitions
among them, and the stage ended at +20.4 ps on ``adp2_tx_ready`` to
``u_link2``:

::

     1    1.5   13.4    2.7  843.8 ^ adp2_tx_ready (in)
     1    0.5   10.5   25.5  869.2 ^ hold4290/Y (BUFx2_ASAP7_75t_R)
     1    0.6   10.9   24.6  893.8 ^ hold3896/Y (BUFx2_ASAP7_75t_R)
     1    2.6   16.6   28.8  922.6 ^ port_adp2_tx_ready901/Y (BUFx4_ASAP7_75t_L)
     1    3.4   30.4   37.7  960.3 ^ hold3897/Y (BUFx2_ASAP7_75t_R)
                30.5    0.9  961.2 ^ u_link2/adp_tx_ready (rpl_link)
                              20.4   slack (MET)

The top's tree stage, unlike the partition's, had no setup repair after its
hold repair. Global routing read -4.1 ps there before its repair. Commit
808de50 adds that repair; trial R30 ended the stage at +57.6 ps and read
+26.7 ps at global routing.

Global-route stage. Its repair ended at +46.6 ps with most endpoints under
the 105 ps margin, and detailed routing read -9.1 ps on the register port's
read mux, as in R14 and R25:

::

    Startpoint: table_index[5]$_DFF_P_
    Endpoint: core_rdata[19]$_SDFF_PN0_
    10   33.1   71.1   41.0  651.6 v _5616_/Y (AND2x4_ASAP7_75t_SL)
    10   35.7   40.4  110.4  762.0 v _5850_/Y (BUFx6f_ASAP7_75t_SL)
    10   14.9   36.2  125.6  887.6 v _5851_/Y (BUFx6f_ASAP7_75t_SL)
    10   31.5  101.8   50.1  937.7 v _6376_/Y (BUFx3_ASAP7_75t_L)
     1   28.3  132.1  130.1 1067.9 v _6593_/Y (AO22x2_ASAP7_75t_SL)
                              -9.1   slack (VIOLATED)

In trial R30 this endpoint was the worst before the global-route repair
(+26.7 ps), and the repair ended with 813 endpoints under its margin. The
repair does not bring the read mux to the 105 ps that detailed routing
takes from it; no fix has been built.

Global routing took 11 min 14 s, most of it in the overflow iterations
before the router drops the tree builder's rule on two short nets
(``GRT-0273``, R26). No clock net was detoured (``7_groute.clock_detours.rpt``:
0 of 217).

3. ECOs
=======

The first ECO swapped 12 cells to SLVT (-9.1 to +21.9 ps) and moved one cell
to a slower flavour for hold (FF -2.5 to -1.7 ps), then added one cell. Its
first routing attempt stopped with ``DRT-1231 Pin
u_reg_port.rdata_q\[30\]$_SDFF_PN0_/SI does not have access point``, the
same scan input as in R14, R23 and R25; the second attempt was clean. The
second ECO buffered no partition-pin net. The flow's final reading is setup
+27.6 ps at SS and hold +1.6 ps at FF, skew 47.4 ps.

4. Results
==========

The verdict is **SIGNOFF PASS**:

::

    SIGNOFF PASS lewes_rpl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

============ ===========================================================
Check        Finding
============ ===========================================================
slack        setup +27.6 ps (SS, ``table_index[4]`` to ``core_rdata[40]``),
             hold +1.4 ps (FF, ``adp3_tx_ready`` to
             ``u_link3/adp_tx_ready``); shift setup +4,447.9 ps
clocks       latency 447 ps, skew 41.2 ps, ``reg_clk`` port skew 27.9 ps,
             TT clock slew 15.2 ps (60 ps)
ir           VDD 0.87% (6.07 mV at ``u_link1``) against 2.0%, VSS 0.85%
power        172.3 mW at TT on the bench workload
drc          0 judged DRC markers
levels       ``rpl_link`` PASS on the same GDS and RTL (R28)
goals        die area 106,296 um2 against 106,800 um2; 281.63 Gb/s
size         4,789 synthesized cells
mutants      29 of 30, 20 of 20 in control logic
============ ===========================================================

.. image:: r29_lewes_rpl_route.png

The top after detailed routing.

.. image:: r29_lewes_rpl_congestion.png

Global-route congestion of the top.

5. Project checks of the call
=============================

``make -k checks`` on the same folder, after both sign-off runs:

::

    check-scan-rpl_link: PASS       check-scan-lewes_rpl: PASS
    check-xprop-rpl_link: PASS      check-xprop-lewes_rpl: PASS
    check-slvt: PASS                (7.05% partition, 3.73% top, 6.82% chip)
    check-ir: PASS                  (VDD 0.429 + 0.868 = 1.296%, VSS 1.241%)
    ss   setup 9.4  hold 20.3  insertion 545.0  skew 96.2 (ps)
    ff   setup 176.7  hold 5.7  insertion 366.4  skew 82.4 (ps)
    flat_timing: PASS
    check-stage-margins: FAIL       (top, section 2)
    check-views: PASS
    rc-fit: PASS                    (partition)
    FAIL: checked placement: 2 of 200 path delays differ by more than 10% (worst -11.2%)
    rc-fit: FAIL                    (top; global route C 1.014, within 10%)
    estimated against extracted over 6 trunk nets: R 0.918, C 0.927
    FAIL: checked: trunk capacitance is 0.927 of the extracted, beyond 5%

The call ended at 21:33 UTC with make's error for the three failed checks.
The R and C fit of the top's placement estimate and the trunk check were
not diagnosed in this session. The trunk values were fitted on R20; R22,
R25 and R29 read C 0.999, 0.963 and 0.927, each on a top routed over other
partition views.
