.. ==========================================================================
.. r16_partition_stopped.rst  Closure run of 3729073, stopped at the partition
.. ==========================================================================

==================================================
R16 Closure Run of 3729073, Stopped at the Partition
==================================================

1. Run
======

``make signoff NUM_THREADS=12`` started on a fresh checkout of commit 3729073
with ``build/`` empty. The partition's flow was unchanged from R13 (c2272d1).
Its stages up to the clock tree repeated R13's readings to 0.1 ps, and its
global route did not: the global router needed two more extra iterations, and
the routes before their repair read -5.9 ps of setup (R13: +15.7 ps). The run
was stopped during the partition's sign-off, before the top was built, because
the stage-margin check would fail on that reading.

2. Diagnosis
============

The stage summaries of the partition are listed below (setup WNS at SS).

========================== ======== ========
Reading                    R13 (ps) R16 (ps)
========================== ======== ========
tree built, before repair  +1.6     +1.6
after the tree's repair    +7.8     +7.8
routes, before repair      +15.7    -5.9
after the routes' repair   +16.0    +4.3
extracted, before the ECO  +23.0    +10.0
after the ECO (flow)       +23.0    +9.9
========================== ======== ========

The two worst endpoints on the routes were timed on the tree's database with
its placement estimate, and on its global routes before repair (an
OpenROAD session that repeats the start of ``flow/global_route.tcl``).

======================================= ============ ============ ==========
Endpoint                                Tree (ps)    Routes (ps)  Loss (ps)
======================================= ============ ============ ==========
``in_flit[141]`` from ``fab_flit[141]`` +44.7        -5.9         50.6
``u_ports.g_queue[1].entry_word[222]``  +49.0        -1.6         50.6
======================================= ============ ============ ==========

Both stood above the 40 ps margin at the tree, so its repair left them alone,
and each lost more than the margin to the routes. On the input path, the hold
buffer after the port buffer drives ``in_flit`` and ``skid_word`` together:

::

    tree:    14.0   41.3   44.1  884.8 v input91/Y (BUFx4_ASAP7_75t_L)
             14.5   88.2   77.8  977.5 v hold2939/Y (BUFx2_ASAP7_75t_R)
                    99.4   17.1  994.6 v _30270_/A2 (AO21x1_ASAP7_75t_L)
                                  44.7   slack (MET)
    routes:  12.6   40.6   43.1  882.2 v input91/Y (BUFx4_ASAP7_75t_L)
             24.8  153.8   77.7  969.0 v hold2939/Y (BUFx2_ASAP7_75t_R)
                   218.6   57.8 1026.8 v _30270_/A2 (AO21x1_ASAP7_75t_L)
                                  -5.9   slack (VIOLATED)

Its net grew from 14.5 to 24.8 fF on the routes, and the wire delay to the
capture gate from 17.1 to 57.8 ps. On the second path an ``AO21x1`` drives
25.8 fF with a slew of 329.5 ps on the routes, which the routes' own slew
repair fixes before their setup repair. The stage-margin check reads WNS, so
it gives this step 13.7 ps of 40 (7.8 to -5.9); the endpoints took 50.6.

3. Fix
======

The partition's clock-tree margin is derived again from this run as 55 ps, the
endpoints' loss rounded up to 5 ps (``flow/cts.tcl``, commit c46689a). A trial
of the tree and the global route from R16's placed database, at
``NUM_THREADS=3`` with ``CTS_SETUP_MARGIN=55``, gave the readings below.

========================== ========= =========
Reading                    40 ps     55 ps
========================== ========= =========
after the tree's repair    +7.8      +7.8
routes, before repair      -5.9      +19.3
after the routes' repair   +4.3      +8.0
========================== ========= =========

The tree's WNS stays at +7.8 ps, on ``sts_head[7]`` and the
``walk_rsp_valid`` inputs, which the repair cannot shorten at either margin.
The routes were not routed in detail in the trial. The closure's
``make signoff`` was started again on c46689a (R17, R18).

The partition's global-route congestion map of R16 is shown below.

.. image:: r16_rpl_link_congestion.png
