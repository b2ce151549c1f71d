.. ==========================================================================
.. r56_four_thread_fix_build.rst  Four-thread build of the calibrated flow
.. ==========================================================================

==========================================================================
R56 Four-Thread Build of the Calibrated Flow, Partition of a01e3c8 and Top
==========================================================================

1. Run
======

A fresh clone of a01e3c8 with ``build/`` empty ran ``make signoff`` at the
default four threads from 04:14 UTC on 2026-12-28 and built the partition
to GDS and views by about 05:40. That call was stopped in the top's global
routing when the calibration was added, and a second call at b05bdb0 in
the same checkout was stopped in turn when the calibration was confined to
the inputs driven from the top's registers. A third call of
``make signoff`` at 3002bcc, in the same checkout from 06:27, kept the
partition's stages of the first call (their inputs are unchanged) and
rebuilt the boundary views and the whole top. The partition's sign-off ran
in the third call. At the time of this record (09:10) the third call had
finished the top's second ECO; its extraction, GDS, the top's sign-off and
``make -k checks`` had not yet run, so no top sign-off figure of this build
is recorded here.

2. Partition
============

=============================== ========== ========== ===========
Stage (flow reading)            Setup (ps) Hold FF    Skew (ps)
=============================== ========== ========== ===========
Placement, after its repair     +40.9
Tree, before its repair         +17.7      -69.8      54.8
Tree, after its repair          +39.1      -2.0       56.0
Global route, before repair     +19.3      -19.9      44.9
Global route, routed again      +10.4      -3.8       45.6
Global route, after last repair +26.2      +10.0      45.6
Detailed route, extracted       +17.8      -3.4       56.3
Final (after the ECO)           +17.8      +2.9       56.3
=============================== ========== ========== ===========

At the same four threads the partition parts from R55 at the global
route's second routing (+10.4 ps against -7.5 ps). Its sign-off run gives
**SIGNOFF PASS**, 28 checks: setup +17.8 ps at SS
(``u_window.tail[7]`` to ``nak_map[160]``), hold +2.3 ps at FF, port skew
32.5 ps of 45.5 ps, clock slew 26.3 ps at TT, 33,800 placed cells,
39.663 mW at TT, mutants 30 of 30 and 19 of 20, IR drop VDD 0.26% and
VSS 0.38%.

3. Top
======

The boundary view holds the derate share of the 46 inputs driven from the
top's registers (largest at SS 20.3 ps setup, 16.1 ps hold); the view
calibrated on the tree's database gives ``walk_rsp_valid`` 53.6 ps and
``cfg_tick[5]`` 67.9 ps at SS, and the one calibrated on the routed
database ``cfg_timeout[5]`` 69.1 ps.

=============================== ========== ========== =========== ===========
Stage (flow reading)            Setup (ps) Hold FF    Insertion   Skew (ps)
=============================== ========== ========== =========== ===========
Tree, before its repair         +50.2      -30.4      480.5       49.5
Tree, after its repair          +54.7      +8.3       479.2       49.5
Global route, before repair     +10.5      +1.7       493.9       56.7
Global route, after repair      +26.8      +8.1       496.1       56.4
Detailed route, extracted       +10.5      +2.3       485.3       51.9
=============================== ========== ========== =========== ===========

From global routing on the readings are in the calibrated view. At
global routing ``u_link3/walk_rsp_valid`` reads +73.5 ps in that view
(R55: +69.6 ps in the plain view, 53 ps less after calibration). On the
routed database the calibration's own two timings give that pin +95.4 ps
in the view and +58.2 ps flat at SS, against -24.6 ps flat in R55; the
worst flat slack through any partition pin is +20.8 ps
(``u_link3/fab_flit[139]``). The first ECO added 10 cells and routed
18 nets again, which took four router iterations at four threads.

4. Open
=======

* The top's sign-off, the flat timing check and the other project checks
  of this build had not run when it was recorded.
* The partition and the top come from two calls in one checkout, not one
  call from an empty ``build/``.
