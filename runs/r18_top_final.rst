.. ==========================================================================
.. r18_top_final.rst  Top of the closure make signoff
.. ==========================================================================

===========================================
R18 Top of the Closure make signoff
===========================================

1. Run
======

The closure ``make signoff NUM_THREADS=12`` of commit c46689a built the
partition (R17) and then the top on the partition's hand-off, from synthesis
to GDS, on a fresh checkout with ``build/`` empty. The top's flow differs from
R14 in its own clock-tree and global-route margins (45 and 105 ps) and the
trunk R and C fitted on R14, as tried in R15. The top's first sign-off run
failed, the run was stopped in its project checks, a second ECO was added for
the top (commits 219a749 and 14b12c5), and the top was taken again from its
first ECO to GDS in the same folder. The partition was not built again.

2. Stage setup WNS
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
ECO          +39.0 (flow)     0            sign-off                   --
============ ================ ============ ========================== ==========

The global-route repair stopped 64 ps below its margin on the fabric input
paths that the partitions' budgets bind; the register port's read paths,
which lost 101 ps to the routes in R14, gained 11.8 ps here.

3. First sign-off run
=====================

The first ECO added 8 buffers in its slew repair and routed 15 nets again.
Sign-off then failed four checks on two causes (excerpt of its report):

::

    FAIL  electrical   7 of 13 items passed
            fail slew/func/SS: 6 pins over; worst scan_stage_4/SI 0.4748 ns (at most 0.32)
    FAIL  routing      4 of 7 items passed
            fail shorts: 1 shorts: clknet_clock_west_branch to net4398 on M6 at 191.868 26.784 um
    FAIL  lvs          6 of 7 items passed
    FAIL  drc          3 of 4 items passed
            fail rule/M6.AUX.3: 2 of 'M6 may not bend' at (188.65, 26.78) in lewes_rpl, (195.08, 26.78)

Its slack passed (func setup +47.9 ps at SS, hold +4.6 ps at FF).

* Slew. u_link3's scan outputs leave its east edge at x = 646 um, and the
  scan stages stand at the east end of the top's own registers, at
  x = 490 um. Three of those nets carry 156 um of wire (38.5 fF) from the
  partition's port buffer. ``repair_design`` leaves nets that a partition pin
  drives, and the first ECO's slew repair counted the six pins and buffered
  other nets.
* Short. The first ECO rerouted ``net4398`` (``cfg_tick[1]`` to ``u_link1``)
  after its slew repair split it, and ran it on M6 at y = 26.768 um along the
  trunk's 0.096 um wire at y = 26.832 um. The two touch. The router reported 0
  violations: its incremental run took the trunk's fixed wire at the default
  width. The M6 bend markers are the merged shape of the two wires.

4. Fix
======

``flow/eco_lewes_rpl.tcl`` runs after the first ECO as part of the same make
stage. It times the first ECO's database with the mode ports' case lifted,
puts a port driver at the partition pin of each net whose loads miss the slew
limit (3 nets), legalizes only the new cells, and routes the changed nets and
the 10 trunk-rule nets again, so that the trunk is routed with its rule around
the first ECO's wires. On R18's database its first trial attempt stopped on
``DRT-1231`` at ``u_walker.dec_word_high[25]/SI`` once the router was down to
5 violations, so it retries on such nets as the first ECO does (14b12c5).

The make stage was interrupted during its second ECO, which removed the
first ECO's database. The second ECO was then run by hand on a copy of the
first ECO's database (the same file, by checksum), with ``net4057`` of the
trial's ``DRT-1231`` already listed for pin access, and ``make gds-lewes_rpl
final-lewes_rpl`` took the top to GDS from there. The second ECO buffered
3 nets and routed 17 nets again, 10 of them on the trunk rule, and its router
ended with 0 violations.

5. Results
==========

The second sign-off run of the top (``signoff run signoff/lewes_rpl.toml
--record`` on the same build) gives **SIGNOFF FAIL**: 27 checks pass, and
slack fails on hold. Electrical, routing, lvs and drc, which failed in the
first run, pass.

============ ===========================================================
Check        Finding
============ ===========================================================
slack        func setup +39.0 ps (SS); hold -22.4 ps (FF), 5 of 3,721
             endpoints, worst ``adp1_tx_ready`` to ``u_link1``; hold
             -7.7 ps (TT) on ``u_reg_port.rdata_q[27]`` to the interrupt
             synchronizer, 3 endpoints; shift setup +4,422 ps
clocks       latency 447 ps, skew 61 ps, port skew 41 ps, TT clock slew
             14.6 ps (60 ps)
electrical   no slew, capacitance or fanout miss
ir           VDD 0.87%, VSS 0.85% against 2.0%
routing      0 shorts, 0 rule markers
goals        die area 106,296 um2 against 106,800 um2
size         4,789 synthesized cells
mutants      29 of 30, 20 of 20 in control logic
levels       passed, against R17
============ ===========================================================

The hold misses come from the second ECO's trunk reroute. The flow's own
reading of the final database (``reports/final.summary``) gives hold -22.5 ps
at FF, against +4.6 ps after the first ECO. The partitions' clock pins moved
as listed below (SS, from the flow's clock summary).

============== =================== ===================
Clock pin      After first ECO     After second ECO
               (ps)                (ps)
============== =================== ===================
u_link0        276.3               299.4
u_link1        274.0               306.4
u_link2        263.9               274.0
u_link3        271.0               272.3
============== =================== ===================

The west branch, which feeds ``u_link0`` and ``u_link1``, was routed again
23 to 32 ps later, and the straight inputs into those two partitions
(``adp_tx_ready``, ``fab_valid``), whose hold the top's padding had set for
the first tree, miss at FF. The second ECO repairs no timing after its
reroute, and no sign-off pass followed. The next step is to route only the
nets that short the trunk again, rather than the trunk, or to repair hold on
the new extraction within the second ECO.

``signoff run --release`` was not run on this build, since the ordinary run
fails.

.. image:: r18_lewes_rpl_route.png

The top after detailed routing, before its ECOs.

6. Not checked
==============

* The second ECO's database was not made by one uninterrupted make stage;
  the stage was run again by hand as described in section 4.
* The project checks of ``make -k checks`` ran on this build after the sign-off
  run; their results are in Lewes-RPL Project Checks, section 8.

