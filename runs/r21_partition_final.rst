.. ==========================================================================
.. r21_partition_final.rst  Partition of the make signoff of 76ff871, PASS
.. ==========================================================================

=================================================
R21 Partition of the Make Signoff of 76ff871
=================================================

1. Run
======

A fresh checkout of commit 76ff871, with ``build/`` empty, ran one call of
``make signoff NUM_THREADS=12`` from 02:50 UTC on 2026-12-24. That call built
``rpl_link`` from synthesis to GDS and its hand-off views (02:50 to 04:11
UTC), then ran ``signoff run signoff/rpl_link.toml -j 3 --record`` beside the
top's build (04:11 to 05:00 UTC, 2,971 s by its own clock). The top of the
same call is R22.

Commit 76ff871 changes the top's trunk R and C (``flow/trunk_rc.tcl``) and
the ``signoff`` target of the Makefile against 31a0962. Every input of the
partition is the one of R17 and R19 (commit c46689a).

2. Stage setup WNS
==================

The stage summaries repeat R17's and R19's to the tenth of a picosecond at a
fixed thread count of 12 (SS, functional constraints).

============ ================ ============ ========================== ==========
Stage        WNS after repair Margin (ps)  WNS before the next repair Consumed
             (ps)                          (ps)                       (ps)
============ ================ ============ ========================== ==========
Placement    +4.8             70           +1.6 (built tree)          3.2
Clock tree   +7.8             55           +19.3 (global route)       -11.5
Global route +8.0             30           +16.4 (extracted)          -8.4
ECO          +16.4            0            sign-off                   --
============ ================ ============ ========================== ==========

3. Results
==========

The route finished with 0 markers. The ECO's log reads:

::

    9_eco_routed setup_wns    16.4 ps  setup_tns       0.0 ps  hold_wns_ss    27.9 ps  hold_wns_ff     1.3 ps  insertion 253.8 ps  skew 55.4 ps
    [INFO FLW-0142] 1 drivers of pins over the slew limit, 1 swapped to SLVT
    [INFO FLW-0136] 0 output ports without a buffer, 0 slew limit misses
    [INFO FLW-0130] setup 16.4 ps and hold 1.3 ps met on extracted parasitics; nothing to route again

The verdict is **SIGNOFF PASS**:

::

    SIGNOFF PASS rpl_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

``record`` reads "17 figures were written to runs/signoff.csv, not
compared". The figures equal R19's and are listed below.

============ ===========================================================
Check        Finding
============ ===========================================================
slack        setup +16.8 ps (SS), hold +1.4 ps (FF); shift setup
             +274.7 ps
clocks       latency 233 ps, skew 54 ps, port skew 32 ps, TT clock slew
             26.9 ps (60 ps)
electrical   no slew, capacitance or fanout miss, every port buffered
ir           VDD 0.44% (3.11 mV) against 1.0%
power        39.9 mW at TT on the bench workload
drc, lvs     0 router markers, 0 judged DRC markers, pins traced
goals        die area 18,097 um2 against 18,200 um2
size         23,665 synthesized cells; 31,547 placed, utilization 62%
mutants      30 of 30, 19 of 20 in control logic (survivor 107,
             ``u_resend.issue`` stuck at 1)
bench        281.63 Gb/s, nak to first resent flit in 11 cycles
============ ===========================================================

The worst paths are those of R17: setup from ``walk_rsp_valid`` to
``u_resend.g_control[*].passed_q``, hold from the fabric inputs to
``u_ports.skid_word``. The layout and congestion pictures of R17 stand for
this run, whose stage summaries and figures are the same.

4. Not checked
==============

* The partition's database was not compared with R17's or R19's bit for
  bit; the equality rests on the stage summaries and sign-off figures.
* ``signoff run --release`` was not run on this build; it passed on R19,
  whose figures are the same.
