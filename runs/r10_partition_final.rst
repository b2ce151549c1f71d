.. ==========================================================================
.. r10_partition_final.rst  Partition of the final make signoff run
.. ==========================================================================

=============================================
R10 Partition of the Final ``make signoff``
=============================================

1. Run
======

R08's placement (stages 1 to 5) was taken through the tree, routing, ECO and
hand-off with the flow of commit fd684ee, which moves every leaf buffer of the
partition's tree to the centre of its registers before cutting leaves wider
than 50 um. ``make NUM_THREADS=8 signoff`` then ran at commit 127eb92, which
changed only top scripts, checks and documents since fd684ee, and judged the
partition first. The top of the same run is R11.

.. image:: r10_rpl_link_route.png
   :width: 400

2. Results
==========

The stage summaries and the sign-off run give the figures below (setup at SS,
hold at SS and FF, insertion and skew over the ``core_clk`` flops at SS).

===================== ========= ========= ======== ======== ========= ======
Stage                 Setup WNS Setup TNS Hold SS  Hold FF  Insertion Skew
===================== ========= ========= ======== ======== ========= ======
Placement, repaired   +9.0 ps   0.0 ps    .        .        .         .
Tree built            -98.9 ps  -3,394 ps -70.7 ps -66.7 ps 249 ps    49 ps
Late leaves added     +10.1 ps  0.0 ps    -70.7 ps -66.7 ps 250 ps    56 ps
Tree, repaired        +12.2 ps  0.0 ps    +23.8 ps +8.3 ps  247 ps    56 ps
Routes, before repair -20.6 ps  -153 ps   -0.5 ps  -25.5 ps 254 ps    55 ps
Routes, repaired      +11.4 ps  0.0 ps    +21.8 ps +9.1 ps  252 ps    66 ps
Extracted             +6.5 ps   0.0 ps    +3.4 ps  -1.3 ps  254 ps    65 ps
ECO                   +10.9 ps  0.0 ps    +7.5 ps  +1.5 ps  254 ps    65 ps
Sign-off              +10.9 ps  .         .        +1.9 ps  233 ps    77 ps
===================== ========= ========= ======== ======== ========= ======

The tree moved 498 leaf buffers to their registers and cut one leaf, and the
later leaves took eight buffers. The tree repair added 4,205 hold buffers.
Global routing ended with no overflow (M2 43%, M3 49%, M4 41%, M5 33%), and
detailed routing took 28 minutes at 8 threads (markers 13,308, 3,698, 3,184,
325, 127, 6, 4, 4, 2, 0). The ECO swapped 25 cells to SLVT, moved one cell to
a slower flavour for hold and one slew driver to SLVT. Two pins stayed over the
slew limit, so it added three buffers and routed six nets again, without
``DRT-1231`` this time.

.. image:: r10_rpl_link_congestion.png
   :width: 400

3. Sign-off
===========

The verdict is SIGNOFF FAIL, with 26 checks passed and electrical failed.

============ ======= ===========================================================
Check        Result  Finding
============ ======= ===========================================================
slack        pass    setup +10.9 ps (SS), hold +1.9 ps (FF)
clocks       pass    latency 233 ps, skew 77 ps, clock slew at TT 27.5 ps
electrical   fail    ``scan_out_gate_7/B`` 0.357 ns and ``scan_out_gate_6/B``
                     0.343 ns at SS against 0.32 ns
ir           pass    VDD 0.40%, VSS 0.39% against 1.0%
drc, lvs     pass    0 router markers, 0 judged DRC markers
goals        pass    die area 18,097 um2 against 18,200 um2
mutants      pass    30 of 30, 19 of 20 in control logic
coverage     pass    100% lines and branches
============ ======= ===========================================================

The two pins are the ``B`` inputs of the chain-end gates, on the net from the
``scan_mode`` port buffer. The ECO's slew repair passed over that net, because
``scan_mode`` is held by case analysis in the functional constraints, and the
repair ignores nets held constant.

4. Fix
======

The ECO lifts the mode ports' case analysis for its slew repair and sets it
again after (commit of the R12 record). It was run on this partition's routed
database after the top had been built on this partition's views, so it is
recorded apart (R12).
