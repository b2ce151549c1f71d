.. ==========================================================================
.. r57_top_trial_twelve_threads.rst  Top of 3002bcc at 12 threads on R56's partition
.. ==========================================================================

==========================================================================
R57 Top Trial of 3002bcc at 12 Threads on R56's Partition
==========================================================================

1. Run
======

A fresh clone of 3002bcc took R56's partition (its ``build/rpl_link``
and technology set-up, copied with their dates, and the clone's files
dated before them so that make kept them) and ran
``make final-lewes_rpl gds-lewes_rpl NUM_THREADS=12`` from 07:10 to
08:56 UTC on 2026-12-28, exit status 0. ``make check-flat-timing`` then
ran on it (09:02 to 09:07). The top's sign-off run and the other project
checks did not run on this trial.

2. Stages
=========

=============================== ========== ========== =========== ===========
Stage (flow reading)            Setup (ps) Hold FF    Insertion   Skew (ps)
=============================== ========== ========== =========== ===========
Tree, before its repair         +50.2      -30.4      480.5       49.5
Tree, after its repair          +54.7      +8.3       479.2       49.5
Global route, before repair     +10.5      +1.7       493.9       56.7
Global route, after repair      +26.8      +8.1       496.1       56.4
Detailed route, extracted       +10.5      +2.3       485.3       51.9
Final (second ECO)              +12.2      +3.3       487.4       58.7
=============================== ========== ========== =========== ===========

Through detailed routing the stages give R56's readings at 12 threads as
at four. The first ECO added 10 cells and routed 18 nets again; the second
ECO's first attempt routed clean (FLW-0173).

3. Flat timing
==============

``make check-flat-timing`` passes:

::

    corner  setup WNS   setup TNS  hold WNS   hold TNS  insertion    skew (ps)
    ss           12.2         0.0      13.1        0.0      529.5    73.9
    ff          186.4         0.0       3.3        0.0      352.2    67.7
    flat_timing: PASS

The four-thread build of 1164a4e ended this check at -15.1 ps at SS
(``u_link3/u_resend.g_control[15].replay_q``); R55 read -24.6 ps there
before its ECO.
