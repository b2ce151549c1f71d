.. ==========================================================================
.. r37_partition_signoff.rst  Partition of the make signoff of 5edec61
.. ==========================================================================

=================================================
R37 Partition of the Make Signoff of 5edec61
=================================================

1. Run
======

A fresh checkout of commit 5edec61, with ``build/`` empty, ran one call of
``make signoff NUM_THREADS=12`` from 11:36 UTC on 2026-12-25. It built
``rpl_link`` to GDS and its hand-off views (11:36 to 13:22 UTC), then ran
``signoff run signoff/rpl_link.toml -j 3 --record`` beside the top's build
(to 13:58). The top of the same call is R38. Nothing else ran on the
machine during the call.

The partition's flow files are those of R34 (8004dc4): the commits since
change only the top's second ECO and the ECOs' shared route code
(``flow/eco_route.tcl``), where a check after routing is now an optional
argument that the partition does not pass.

2. Stages
=========

Every stage summary equals R34's to the tenth of a picosecond, and the
stage-margin check reads the same table (R34, section 2):

============================== ========== ========== ===========
Stage (flow reading)           Setup (ps) Hold FF    Skew (ps)
============================== ========== ========== ===========
Tree, before its repair        +1.6       -67.2      62.1
Tree, after its repair         +7.8       +2.9       63.6
Global route, before repair    +28.0      -33.7      61.8
Global route, after repair     +16.3      +9.7       61.5
Detailed route                 +15.3      +0.7       64.5
Final (after the ECO)          +15.3      +0.6       64.5
============================== ========== ========== ===========

The ECO's first detailed route stopped again with ``DRT-1231`` on
``u_timer.live[11]$_SDFF_PN0_/SE``, and its second attempt, with that net
listed, routed clean, as in R34.

3. Results
==========

The verdict is **SIGNOFF PASS**:

::

    SIGNOFF PASS rpl_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The figures of ``build/signoff/rpl_link/report.json`` equal R34's: setup
+15.9 ps (SS, ``fab_flit[131]`` to ``in_flit[131]``), hold +0.9 ps (FF,
``cfg_window[5]``), latency 227 ps, skew 63.1 ps, TT clock slew 47.2 ps,
IR drop 0.45% (VDD) and 0.39% (VSS), 39.8 mW, 23,665 synthesized cells,
18,097 um2, mutants 100% and 95%. ``--record`` wrote 17 figures to
``runs/signoff.csv``. The layout is R34's (``r34_rpl_link_route.png``).

4. Not checked
==============

* Hold at FF is +0.9 ps on ``cfg_window[5]``, as in R34. The flat timing of
  the call (R38, section 4) reads the partition's paths inside the top.
* Why the tree's legalization differs from R28's by 0.1 um (R34, section 2)
  was not established.
