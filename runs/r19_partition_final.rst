.. ==========================================================================
.. r19_partition_final.rst  Partition of the closure build of 31a0962, PASS
.. ==========================================================================

=================================================
R19 Partition of the Closure Build of 31a0962
=================================================

1. Run
======

A fresh checkout of commit 4d25530, with ``build/`` empty, built ``rpl_link``
from synthesis to GDS and its hand-off views (``make handoff-rpl_link
NUM_THREADS=12``, 21:18 to 22:43 UTC on 2026-12-23), and then the top to its
routed and extracted stage (R20). Commit 31a0962, which changes only the top's
second ECO (``flow/eco_lewes_rpl.tcl``) and a comment in ``flow/stages.mk``,
was pulled into the checkout during that make, before any stage that reads
those files had run. Every input of the partition is the same at both
commits, and so are its flow and constraints as in R17 (commit c46689a).

``signoff run signoff/rpl_link.toml --record -j 3`` then judged the
partition in the same checkout, while the top's ECOs ran.

2. Stage setup WNS
==================

The stage summaries repeat R17's to the tenth of a picosecond at a fixed
thread count of 12, listed below (SS, functional constraints).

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

The route finished with 0 markers. The ECO found setup +16.4 ps and hold
+1.3 ps at FF on the extraction and had nothing to repair or route again.

The verdict is **SIGNOFF PASS**, 29 checks passed, lock and record among
them, and frozen, antenna, rebuilt, levels and faults not applicable. The
figures, equal to R17's, are listed below.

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
mutants      30 of 30, 19 of 20 in control logic
bench        281.63 Gb/s, nak to first resent flit in 11 cycles
============ ===========================================================

``signoff run signoff/rpl_link.toml --release -j 4`` on the same build, in
a folder of its own, gives **SIGNOFF PASS** with the same 29 checks and the
same figures.

The worst paths are those of R17: setup from ``walk_rsp_valid`` to
``u_resend.g_control[*].passed_q``, hold from the fabric inputs to
``u_ports.skid_word``. The layout and congestion pictures of R17 stand for
this run, whose placement, routes and figures are the same.

4. Not checked
==============

* The partition's database was not compared with R17's bit for bit; the
  equality rests on the stage summaries and sign-off figures.
