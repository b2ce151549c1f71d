.. ==========================================================================
.. r17_partition_final.rst  Partition of the closure make signoff, PASS
.. ==========================================================================

=================================================
R17 Partition of the Closure make signoff
=================================================

1. Run
======

``make signoff NUM_THREADS=12`` ran at commit c46689a on a fresh checkout
whose ``build/`` was empty. It built ``rpl_link`` from synthesis to GDS and its
hand-off views in 32 minutes (16:52 to 17:24 UTC), and ``signoff run
signoff/rpl_link.toml --record`` judged it. No stage was run again and no file
changed during the run.

The partition's flow differs from R13 only in the clock tree's setup margin,
55 ps in place of 40 ps, derived again from R16 (``r16_partition_stopped.rst``),
where two endpoints lost 50.6 ps from the tree to the routes.

2. Stage setup WNS
==================

The stage summaries of the run are listed below (``make check-stage-margins``,
SS, functional constraints). No step takes WNS below zero before the next
repair.

============ ================ ============ ========================== ==========
Stage        WNS after repair Margin (ps)  WNS before the next repair Consumed
             (ps)                          (ps)                       (ps)
============ ================ ============ ========================== ==========
Placement    +4.8             70           +1.6 (built tree)          3.2
Clock tree   +7.8             55           +19.3 (global route)       -11.5
Global route +8.0             30           +16.4 (extracted)          -8.4
ECO          +16.4            0            sign-off                   --
============ ================ ============ ========================== ==========

As in R13, no repair reached its own margin. The worst endpoints after each
repair are the input paths that the port budgets bind (``walk_rsp_valid`` to
``u_resend.g_control[*].passed_q``, ``fab_flit`` to ``in_flit``) and the
``sts_head[7]`` output, which no data-path move shortens. The endpoints that
R16 lost on the routes, ``in_flit[141]`` and ``entry_word[222]``, were
repaired at the tree with the wider margin.

3. Results
==========

The route finished with 0 markers. The ECO found setup +16.4 ps and hold
+1.3 ps at FF on the extraction and had nothing to repair or route again.

The verdict is **SIGNOFF PASS**, with 27 checks passed and lock, frozen,
antenna, rebuilt, levels, faults and record not applicable (record: the
figures were written to ``runs/signoff.csv``). The figures are listed below.

============ ===========================================================
Check        Finding
============ ===========================================================
slack        setup +16.8 ps (SS), hold +1.4 ps (FF); shift setup
             +274.7 ps (``scan_out[7]``)
clocks       latency 233 ps, skew 55 ps, port skew 32 ps, TT clock slew
             26.9 ps (60 ps)
electrical   no slew, capacitance or fanout miss, every port buffered
ir           VDD 0.44% (3.11 mV), VSS 0.39% against 1.0%
power        39.9 mW at TT on the bench workload
drc, lvs     0 router markers, 0 judged DRC markers, pins traced
goals        die area 18,097 um2 against 18,200 um2
size         23,665 synthesized cells; 31,547 placed, utilization 62%
mutants      30 of 30, 19 of 20 in control logic
coverage     100% lines and branches
============ ===========================================================

The worst setup path at SS runs from ``walk_rsp_valid`` to
``u_resend.g_control[13].passed_q`` (+16.8 ps), and the worst hold path at FF
from ``fab_flit[133]`` to ``u_ports.skid_word[133]`` (+1.4 ps), the fabric
input window that the port budgets set. ``signoff run --release`` on the same
build is recorded in R18.

.. image:: r17_rpl_link_route.png

The routed partition: the four replay-buffer banks at the west and east
edges, the metadata store in the middle, the fabric ports on the north edge
and the adapter ports on the south edge.

.. image:: r17_rpl_link_congestion.png

Global-route congestion: 0 overflow on every layer (M3 at 49.9% of its
resources, the most used), with the densest tiles in the logic between the
banks.

4. Not checked
==============

* lock reads N/A in the run's checkout, which has no locked copies beside
  it. The release run of R18 compared them.
