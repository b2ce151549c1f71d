.. ==========================================================================
.. r15_top_margins.rst  Top trial with its own tree and global-route margins
.. ==========================================================================

==================================================
R15 Top Trial with Its Own Stage Margins
==================================================

1. Run
======

R14 gave SIGNOFF PASS at the top, but its stage-margin check failed: the
routes took 101.1 ps of the 30 ps global-route margin, and the tree's step
42.7 ps of 40 (``runs/r14_top_final.rst``). The top's margins were derived
again from R14 as its losses rounded up to 5 ps, 45 ps for the tree and
105 ps for global routing, and the trunk's R and C were fitted again on R14
(commit 3729073, Lewes-RPL Constraints, section 5).

The trial rebuilt the top from its clock tree to GDS, with
``NUM_THREADS=12``, on R14's placed database and R13's partition views, in
R14's build folder (``make -o build/rpl_link/7_groute.odb gds-lewes_rpl``, so
that the partition, whose global-route script holds the top's new variable,
was not built again). It ran no sign-off; the closure's ``make signoff`` of
the same commit judges the design.

2. Cause in R14
===============

R14's worst path before the ECO, read on its extracted routes, is listed
below (excerpt of ``logs/extract_8_route.log``, SS).

::

    Startpoint: table_index[5]$_DFF_P_
    Endpoint: core_rdata[19]$_SDFF_PN0_
    Fanout    Cap   Slew  Delay   Time   Description
         7   13.4   67.2   53.2  609.7 v _4783_/Y (BUFx2_ASAP7_75t_L)
        10   29.4  128.0   49.5  659.1 v _5616_/Y (AND2x2_ASAP7_75t_SL)
        10   35.2  106.1  149.1  808.2 v _5850_/Y (BUFx3_ASAP7_75t_SL)
        10   14.7   71.0  149.0  957.2 v _5851_/Y (BUFx2_ASAP7_75t_SL)
        10   36.8  157.1   63.1 1020.3 v _6376_/Y (BUFx2_ASAP7_75t_SL)
                                 1384.1   data arrival time
                                  -70.2   slack (VIOLATED)

The same path read +30.9 ps after the global-route repair; its data path
grew by 98.5 ps. The global-route estimate of the same routed database
(``make check-rc-fit``) against the extraction of its five fan-out nets is
listed below.

============ ============== ============== ============= =============
Net          Estimated C    Extracted C    Estimated R   Extracted R
             (fF)           (fF)           (kohm)        (kohm)
============ ============== ============== ============= =============
``_2021_``   5.1            7.0            1.42          1.89
``_2526_``   22.7           25.0           4.66          4.72
``_2657_``   26.6           31.0           5.13          5.65
``_2658_``   8.0            11.0           2.09          2.65
``_3154_``   24.0           33.0           4.41          4.42
============ ============== ============== ============= =============

These nets are the read mux's decode under the walker's SRAMs, the one
congested region of the top's global-route map, where coupling and detours add
capacitance that the top's fitted per-layer values, set by its long port
wires, do not give them. The top's total capacitance was within 1.8%.

3. Results
==========

The stage table of ``make check-stage-margins`` on the trial is listed below
(setup WNS at SS in ps). The check passed.

============ ========= ======== ===================== ======== ==============================
Stage        WNS after Margin   Next, before repair   Consumed Result
============ ========= ======== ===================== ======== ==============================
placement    +78.8     70       +46.2 (tree)          32.6     within margin
clock tree   +44.8     45       +9.6 (routes)         35.2     within margin
global route +46.2     105      +33.9 (extraction)    12.3     within margin; repair stopped
                                                               58.8 ps below it on port paths
ECO          +33.6     0        sign-off              .        met
============ ========= ======== ===================== ======== ==============================

After the global-route repair the worst paths were the fabric inputs
(``fab0_flit[154]`` to ``u_link0``, +46.2 ps), which the partitions' budgets
bind. The repair had split the read mux's decode with wire buffers, and the
register port's worst path read +33.9 ps once extracted:

::

    Startpoint: table_index[5]$_DFF_P_
    Endpoint: core_rdata[21]$_SDFF_PN0_
         7   14.1   69.3   55.7  614.5 v _4783_/Y (BUFx2_ASAP7_75t_L)
         9   14.6   74.7   53.6  668.1 ^ _4957_/Y (INVx3_ASAP7_75t_L)
         1   10.0   33.8   44.7  757.5 v wire2463/Y (BUFx4f_ASAP7_75t_L)
        10   31.6  106.4   60.8  864.4 v _6400_/Y (BUFx3_ASAP7_75t_L)
                                 1281.0   data arrival time
                                   33.9   slack (MET)

The ECO added 2 cells and routed 4 nets again at its first attempt, with no
``DRT-1231``. The top's own report of the final database gives setup +33.6 ps
(SS), hold +23.3 ps (SS) and +5.3 ps (FF), and a flat insertion of 526.5 ps
with 83.0 ps of skew. ``make check-trunk`` on the trial passed with the
values fitted on R14: trunk R 0.926 and C 0.960 of the extracted.

The global-route congestion map of the trial is shown below. The hot region
is the register port and the walker's logic under the SRAMs, as in R11 and
R14.

.. image:: r15_lewes_rpl_congestion.png
