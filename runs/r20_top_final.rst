.. ==========================================================================
.. r20_top_final.rst  Top of the closure build of 31a0962, PASS
.. ==========================================================================

===========================================
R20 Top of the Closure Build of 31a0962
===========================================

1. Run
======

The top was built in the checkout of R19, on R19's partition hand-off, from
synthesis to its routed and extracted stage (``make
build/lewes_rpl/8_route.spef NUM_THREADS=12``, 22:43 to 23:43 UTC), and then
through both ECOs to GDS (``make final-lewes_rpl gds-lewes_rpl
NUM_THREADS=12``, 23:43 to 00:37 UTC on 2026-12-24), with the second ECO of
commit 31a0962. ``signoff run signoff/lewes_rpl.toml --record`` judged it, and
the project checks ran on the same folder. The steps that ``make signoff``
runs in one call were therefore run as separate calls of the same targets;
no stage was run twice and no file changed between them.

Up to its routed stage the top repeats R18 exactly at 12 threads: the stage
summaries below and the first ECO's edits (8 cells added, 15 nets routed
again, 2 cells moved to a slower flavour for hold) are R18's.

2. The second ECO
=================

R18's second ECO routed the 10 trunk-rule nets again to clear a short
between the trunk and ``net4398``, which the first ECO's incremental router
had run on the next M6 track beside a 0.096 um trunk wire, reading that wire
at the default width. The rerouted west branch came 23 to 32 ps later, and
hold at ``u_link0`` and ``u_link1`` failed by 22.4 ps at FF.

The second ECO of 31a0962 keeps the trunk's wires. It collects the trunk's
shapes on M6 and M7 from odb, which carries the rule's width, and finds every
other net with a shape closer to them than the wide wire's spacing of
0.072 um (the layers' spacing table). Those nets, and the nets whose pins the
ECO changed, lose their wires and get a rule of 0.128 um spacing on M6 and
M7, which keeps them three tracks from a trunk wire's centre even where the
router reads that wire 0.032 um too narrow on each side. Its log:

::

    [INFO FLW-0150] 3 partition-pin nets over the slew limit buffered
    [INFO FLW-0157] 10 trunk-rule nets kept with 138 boxes on M6 M7; 4 other nets closer than the wide spacing
    [INFO FLW-0151] 10 nets to route again, 4 of them beside the trunk, 0 for pin access

The router started from 228 violations over the whole design, as the first
ECO's did from 316, and ended with 0 after its fifth optimization
iteration. The flow's reading of the final database is setup +47.6 ps at
SS and hold +4.2 ps at FF, against +4.6 ps after the first ECO in R18.

3. Stage setup WNS
==================

The stage summaries of the top are listed below (``make
check-stage-margins``, SS). No step takes WNS below zero before the next
repair.

============ ================ ============ ========================== ==========
Stage        WNS after repair Margin (ps)  WNS before the next repair Consumed
             (ps)                          (ps)                       (ps)
============ ================ ============ ========================== ==========
Placement    +78.8            70           +46.2 (built tree)         32.6
Clock tree   +48.6            45           +8.6 (global route)        40.0
Global route +41.0            105          +52.8 (extracted)          -11.8
ECO          +47.6 (flow)     0            sign-off                   --
============ ================ ============ ========================== ==========

Global routing ended with 0 overflow on every layer (M2 at 14.6% of its
resources, the most used).

4. Results
==========

The verdict is **SIGNOFF PASS**, 29 checks passed, lock and levels among
them, and frozen, antenna, rebuilt, faults and record not applicable
(record: the figures were written to ``runs/signoff.csv``). The figures are
listed below.

============ ===========================================================
Check        Finding
============ ===========================================================
slack        func setup +47.6 ps (SS), hold +3.9 ps (FF), +15.0 ps (TT),
             +25.0 ps (SS); shift setup +4,448.6 ps
clocks       latency 448 ps (core_clk), 264 ps (reg_clk), skew 61 ps,
             port skew 40 ps, TT clock slew 14.6 ps (60 ps)
electrical   no slew, capacitance or fanout miss
ir           VDD 0.87% (6.08 mV) against 2.0%
routing      0 shorts, 0 rule markers; drc 0 judged markers
power        172.7 mW at TT on the bench workload, 170.2 mW of it in the
             SRAMs and partitions
goals        die area 106,296 um2 against 106,800 um2
size         4,789 synthesized cells; 9,406 placed, utilization 76.7%
mutants      29 of 30, 20 of 20 in control logic
levels       passed, against R19
============ ===========================================================

``signoff run signoff/lewes_rpl.toml --release -j 6`` on the same build, in
a folder of its own, gives **SIGNOFF PASS** with 30 checks passed (record
among them, comparing the figures with ``runs/signoff.csv``) and frozen,
antenna, rebuilt and faults not applicable.

The worst setup path at SS runs from ``table_index[5]`` to
``core_rdata[11]`` (+47.6 ps), the register port's read path. The worst
hold path at FF runs from ``adp0_tx_ready`` to ``u_link0`` (+3.9 ps), one
of the straight inputs that the top's padding sets; at TT the worst is
``u_walker.dec_context[3]`` to ``cfg_tick[15]`` (+15.0 ps).

Flat timing across both levels (``make check-flat-timing``) passes: at SS
setup +9.7 ps, hold +25.0 ps, insertion 531.1 ps, skew 81.0 ps; at FF setup
+177.1 ps, hold +6.4 ps, insertion 355.4 ps, skew 69.6 ps. The partitions'
clock pins span 465.3 to 531.1 ps at SS, against 111.7 ps of skew in R18.

.. image:: r20_lewes_rpl_gds.png

The top's GDS with the partitions' layouts merged, drawn below M5.

.. image:: r20_lewes_rpl_route.png

The top after detailed routing, before its ECOs.

.. image:: r20_lewes_rpl_congestion.png

Global-route congestion: the densest tiles lie in the south strip under the
table column, where the walker's and the register port's nets meet the
table SRAMs' pins; no tile overflows.

5. Not checked
==============

* The steps of ``make signoff`` ran as separate make and sign-off calls on
  one checkout, not as one call (section 1).
* The 4 nets that the second ECO found beside the trunk are counted in its
  log, not named.
