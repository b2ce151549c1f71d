.. ==========================================================================
.. r55_four_thread_build.rst  Make signoff of 1164a4e at four threads
.. ==========================================================================

=====================================================================
R55 Make Signoff of 1164a4e at Four Threads, Stopped in the Top's ECO
=====================================================================

1. Run
======

A fresh clone of commit 1164a4e, with ``build/`` empty, ran
``make signoff NUM_THREADS=4`` (the Makefile's default count) from 03:44
UTC on 2026-12-28. The partition was built to GDS and views by 05:19, and
its sign-off run gave SIGNOFF PASS at 05:47. The top was routed and
extracted by 06:16. Its first ECO stopped twice on a pin without access
(FLW-0139: the SI pin of ``u_reg_block.g_events[0].nak_q[12]``, then the D
pin of ``table_index[4]``), the second attempt taking 40 minutes, and the
call was stopped at 07:08 during the third attempt, after the routed top
had been timed flat (section 4). The top's second ECO, GDS, sign-off and
``make -k checks`` did not run in this call.

The build was made to see the failure of flat timing at SS that a
``make signoff`` of 1164a4e at the default four threads ends with:
setup -15.1 ps (TNS -185.8 ps), worst at
``u_link3/u_resend.g_control[15].replay_q``.

2. Partition
============

The partition's stages give the readings of R53 (12 threads) through the
global-route stage, and part at detailed routing:

=============================== ========== ========== ===========
Stage (flow reading)            Setup (ps) Hold FF    Skew (ps)
=============================== ========== ========== ===========
Placement, after its repair     +40.9
Tree, before its repair         +17.7      -69.8      54.8
Tree, after its repair          +39.1      -2.0       56.0
Global route, before repair     +19.3      -19.9      44.9
Global route, routed again      -7.5       -1.4       45.9
Global route, after last repair +15.7      +7.5       45.9
Detailed route, extracted       +7.8       +0.6       54.4
Final (after the ECO)           +10.8      +2.8       54.4
=============================== ========== ========== ===========

Its sign-off run (``-j 3``) gives SIGNOFF PASS with 28 checks: setup
+10.8 ps at SS, hold +3.5 ps at FF, port skew 30.8 ps, clock slew 27.0 ps
at TT, 34,234 placed cells and 39.750 mW, against +10.5 ps, +2.1 ps,
30.8 ps, 27.4 ps, 34,234 cells and 39.750 mW in R53.

3. Top to the routed database
=============================

=============================== ========== ========== =========== ===========
Stage (flow reading)            Setup (ps) Hold FF    Insertion   Skew (ps)
=============================== ========== ========== =========== ===========
Placement, after its repair     +97.3
Tree, before its repair         +43.9      -30.4      480.5       49.5
Tree, after its repair          +54.6      +8.3       479.2       49.5
Global route, before repair     +21.5      +3.5       494.4       56.7
Global route, after repair      +20.8      +9.3       496.1       55.9
Detailed route, extracted       +6.4       -0.5       490.4       51.4
First ECO, swapped and slowed   +13.0      +0.6       490.4       51.4
=============================== ========== ========== =========== ===========

In the flow's reading the top's worst path at global routing is the
fabric input ``fab2_flit[207]`` into ``u_link2``, and the walker's
response into ``u_link3`` (``core_reset_n`` to ``u_link3/walk_rsp_valid``)
has +69.6 ps. The routes take about 57 ps of that path.

4. Flat timing against the partition's view
===========================================

``flow/calibrate_boundary.py`` (as of b05bdb0, run by hand) timed the
routed top (``8_route.odb`` with ``8_route.spef``) at SS twice, flat with
the partition's netlist and SPEF in each copy and with the partition's
Liberty view. The slack of the worst path through each partition pin,
before the ECO:

=============================== ============ ============
Pin                             View (ps)    Flat (ps)
=============================== ============ ============
``u_link3/walk_rsp_valid``      +13.0        -24.6
``u_link0/walk_rsp_valid``      +153.6       +116.0
``u_link2/walk_rsp_valid``      +206.7       +153.2
``u_link2/fab_flit[207]``       +40.6        +10.7
``u_link2/cfg_tick[5]``         +659.9       +633.2
=============================== ============ ============

The flat path starts at the reset synchronizer ``core_reset_n`` of the
top, runs through the walker's response gate and the top's wire buffers to
``u_link3/walk_rsp_valid``, and inside the partition through
``response_take`` to the 16 ``g_control[*].replay_q`` flops: the path
that the reported failure ends on. Of the 37.6 ps between the two readings,
the partition's own 5% derate is about 20 ps (20.3 ps measured at that
input by ``flow/boundary_shares.tcl`` on the partition's hand-off). On a
trial top built on this partition with the derate share alone (a01e3c8,
global-route database with placement estimates), the first buffer inside
the partition takes 13.2 ps more with the 63 ps slew that the top's wire
delivers to the pin than with the ideal slew of the view, and the capture
clock reaches the register earlier in the flat reading than the view's
arcs give; that part was not traced further. The trial was stopped during
its ECO when the calibration replaced it.

Every view's difference to flat timing is taken per input, the largest of
the four copies, as the calibration that the flow now reads from global
routing on (Lewes-RPL Project Checks, section 11). At SS on this database
it is 53.5 ps at ``walk_rsp_valid``, up to 68.0 ps on ``cfg_timeout[5]``
and about 30 ps on the fabric inputs, where most of it is the launch
reference of the port budgets (the flat check counts them from the mean
register arrival of the whole chip).

5. Also seen
============

* At four threads the top's first ECO stopped on pins without access in
  two attempts running, 40 minutes for the second; in R54 at 12 threads
  the stage took one minute. Why the access fails at four threads was not
  looked into.
* The flat reading was not made after the ECO in this build; the reported
  -15.1 ps is the figure after it.
