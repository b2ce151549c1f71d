.. ==========================================================================
.. r12_partition_eco.rst  Partition ECO with scan_mode slew repair, PASS
.. ==========================================================================

===================================================
R12 Partition ECO with the Mode Ports' Slew Repair
===================================================

1. Run
======

R10's routed database (``8_route.odb`` with its extraction, stages 1 to 8
copied unchanged) was taken through the ECO, extraction, hand-off and GDS
again with the ECO of commit 8d34cd3, which lifts the case analysis of
``scan_mode`` and ``scan_en`` for the ECO's slew repair. ``signoff run
signoff/rpl_link.toml --record`` then judged it.

2. Results
==========

The ECO swapped 25 cells to SLVT, moved one cell to a slower flavour for hold
and one slew driver to SLVT, and its slew repair added four buffers, one of them
on the ``scan_mode`` net to the chain-end gates. Eight nets were routed again to
0 markers, without ``DRT-1231``. The ECO's extracted figures are setup
+10.9 ps and hold +1.5 ps (FF).

The verdict is **SIGNOFF PASS**, with 27 checks passed and lock, frozen,
antenna, rebuilt, levels, faults and record not applicable. The figures are
listed below.

============ ===========================================================
Check        Finding
============ ===========================================================
slack        setup +10.9 ps (SS), hold +1.9 ps (FF), 17,910 endpoints
clocks       latency 233 ps, skew 77 ps, TT clock slew 27.5 ps (60 ps)
electrical   no slew, capacitance or fanout miss, every port buffered
ir           VDD 0.40%, VSS 0.39% against 1.0%
drc, lvs     0 router markers, 0 judged DRC markers, pins traced
goals        die area 18,097 um2 against 18,200 um2
mutants      30 of 30, 19 of 20 in control logic
coverage     100% lines and branches
============ ===========================================================

A run of the same check set without ``--record`` had failed only on
``record``, whose figures were those of R06 (cell area, wire length, power
and the longest bound had moved).

3. Not checked
==============

* The top was built and judged on R10's views (R11), not on these. The two
  differ in the ``scan_mode`` net's buffers and their timing arcs.
* The project's checks (``make checks``) ran on R10's databases, not on these.
