.. ==========================================================================
.. r13_partition_final.rst  Partition of the closure make signoff, PASS
.. ==========================================================================

=================================================
R13 Partition of the Closure make signoff
=================================================

1. Run
======

``make signoff NUM_THREADS=12`` ran at commit c2272d1 on a fresh checkout
whose ``build/`` was empty. It built ``rpl_link`` from synthesis to GDS and its
hand-off views in 41 minutes (11:26 to 12:07 UTC), and ``signoff run signoff/rpl_link.toml
--record`` judged it. No stage was run again and no file changed during the
run.

The build differs from R10 in four flow changes, each taken from R10's
reports and tried on R10's placed database before the run:

* The clock gates are cloned to groups of at most 32 registers at placement,
  ahead of the setup repair (``flow/gate_clones.tcl``). In R10 the tree made
  the clones, and nine copies of a flit gate took 108 ps from their enable
  before any repair (``u_ports.g_queue[1].u_entry_gate.u_icg_clone8/ENA``,
  -98.9 ps on the built tree).
* Placement repairs setup in two passes, and its margin is 70 ps. One pass
  left 498 endpoints under the margin, because it gives up on the input paths
  that the port budgets bind; the second took the register paths to it and
  left 54 endpoints, all on ports. The tree then took 66 ps from a register
  path whose capture flop it clocks 52 ps before the mean (``event_seq[3]`` to
  ``nak_map[163]``), more than the 55 ps margin, so the margin was derived
  again as 70 ps.
* The later clock leaves for early input registers are added with the tree,
  before it is judged, and the tree's repair ends with a setup pass after the
  hold repair that removes no buffer.
* Wire R and C are fitted per level: the partition's on R10, the top's on R11
  (``flow/layer_rc.tcl``, ``flow/layer_rc_lewes_rpl.tcl``), with the placement
  capacitance taken as the ratio of totals.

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
Clock tree   +7.8             40           +15.7 (global route)       -7.9
Global route +16.0            30           +23.0 (extracted)          -7.0
ECO          +23.0            0            sign-off                   --
============ ================ ============ ========================== ==========

No stage's repair reached its own margin: the worst endpoints after each
repair are input paths bound by their port budgets (``walk_rsp_valid`` to
``u_resend.g_control[*].passed_q`` at placement and the tree, ``fab_flit`` to
``in_flit`` after routing), which no data-path move shortens. The register
paths, which the margins protect, reached them.

3. Results
==========

The route finished with 0 markers. The ECO found setup +23.0 ps and hold
+3.5 ps at FF on the extraction, swapped one slew driver to SLVT, added four
buffers in its slew repair and routed 8 nets again, with 0 markers and no
``DRT-1231``.

The verdict is **SIGNOFF PASS**, with 27 checks passed and lock, frozen,
antenna, rebuilt, levels, faults and record not applicable. lock reads
``N/A`` in a checkout without the locked copies beside it; the project's own
copies under ``signoff/`` are unchanged. The figures are listed below.

============ ===========================================================
Check        Finding
============ ===========================================================
slack        setup +23.2 ps (SS), hold +3.8 ps (FF); shift setup
             +278.5 ps
clocks       latency 233 ps, skew 56 ps, port skew 34 ps, TT clock slew
             29.5 ps (60 ps)
electrical   no slew, capacitance or fanout miss, every port buffered
ir           0.44% (3.05 mV) against 1.0%
power        39.9 mW at TT on the bench workload, 29.0 mW of it in SRAMs
drc, lvs     0 router markers, 0 judged DRC markers, pins traced
goals        die area 18,097 um2 against 18,200 um2
size         23,665 synthesized cells; 31,499 placed, utilization 61.9%
mutants      30 of 30, 19 of 20 in control logic
coverage     100% lines and branches
============ ===========================================================

The worst setup path at SS runs from ``fab_flit[154]`` to ``in_flit[154]``
(+23.2 ps), and the worst hold path at FF from ``fab_flit[213]`` to
``in_flit[213]`` (+3.8 ps): both ends of the fabric input window, which the
port budgets set.

.. image:: r13_rpl_link_route.png

The routed partition: the four replay-buffer banks at the west and east
edges, the metadata store in the middle, the fabric ports on the north edge
and the adapter ports on the south edge.

.. image:: r13_rpl_link_congestion.png

Global-route congestion: 0 overflow on every layer (M3 at 49.7% of its
resources, the most used). The densest tiles lie in the logic between the
banks, south of the middle and on both sides of the metadata store.

4. Not checked
==============

* lock was not compared in this checkout (see above).
