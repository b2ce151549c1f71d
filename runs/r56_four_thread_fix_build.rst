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

4. Completion
=============

The third call was stopped, with the session's other runs, during the
second ECO's first attempt. A fresh clone of 75e49ab (flow code of
3002bcc) took this build over (its files dated before the build's, so that
make kept the stages), ran the second ECO's loop of attempts with the
recipe's own command from 16:08 UTC on 2026-12-28 on the first ECO's
database (first attempt routed clean at 16:51), and then ran
``make signoff`` from 16:52 to 18:17. That call kept every stage, streamed
the GDS, ran both sign-off runs with ``--record`` and ``make -k checks``;
its log holds no error.

::

    [INFO FLW-0151] 1 nets to route again, 1 of them beside the trunk, 0 for pin access
    [INFO FLW-0173] no net closer to a trunk wire than the wide spacing after routing
    SIGNOFF PASS rpl_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS lewes_rpl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The top's final database is the one of R57, byte for byte through
detailed routing (``8_route.def`` has the same MD5 sum at four and at 12
threads) and with the same final readings: setup +12.2 ps at SS
(``u_walker.last_grant[0]`` to the context table's ``addr_in[5]``), hold
+3.3 ps at FF (``u_walker.pend_seq[13]`` to a register-block scan input),
shift setup +4,425.6 ps, worst slew 287.5 ps at ``scan_stage_0/SE``,
clock slew 19.2 ps at TT, reg_clk port skew 43.4 ps of 500 ps, 9,218
placed cells, 171.845 mW at TT of which 2.517 mW are the top's own cells,
IR drop VDD 0.86% and VSS 0.85%, mutants 29 of 30 and 19 of 20 (survivors
17 and 103).

``make -k checks`` passed every check:

::

    corner  setup WNS   setup TNS  hold WNS   hold TNS  insertion    skew (ps)
    ss           12.2         0.0      13.1        0.0      529.5    73.9
    ff          186.4         0.0       3.3        0.0      352.2    67.7
    flat_timing: PASS

and also the scan shift at both levels, the four-state reset, the SLVT
share (8.66%, 2.99%, 8.30% chip), the IR share (VDD 1.122%, VSS 1.227%),
the stage margins, the views, the R and C fit at both levels and the
trunk (R 0.984, C 0.992). ``make check-tests NUM_THREADS=8`` then ran on
the same build from 19:31 to 19:39 and ended with exit status 0
(``check-tests: every broken input failed its check``).

5. Open
=======

* The partition and the top come from several calls in one checkout and
  a second ECO run with the recipe's command outside make, not one call
  from an empty ``build/``.
* The first ECO's router works on the whole die: for 18 nets it ran four
  search-and-repair iterations of about 17, 18, 8 and 5 minutes at four
  threads, 65 minutes in all.
