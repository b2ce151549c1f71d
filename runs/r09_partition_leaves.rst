.. ==========================================================================
.. r09_partition_leaves.rst  Partition rebuilt from its tree, leaves cut
.. ==========================================================================

================================================
R09 Partition Rebuilt from its Tree, Wide Leaves
================================================

1. Run
======

R08's placement (stages 1 to 5, copied unchanged) was taken through the tree,
routing, ECO and hand-off again with the flow of commit 6d93e24, which cuts
clock leaves wider than 50 um onto copies of their buffer. The ECO stage then
met one pin over the slew limit (``_21566_/A2``, 320.7 ps of 320 ps), added a
buffer and stopped in its incremental routing on ``DRT-1231`` at
``u_timer.enter_seq[11]``, a net that the ECO had not touched. The ECO now
gives such a pin's driver its SLVT flavour, which has the same footprint, so no
net is routed again (382f91f), and the ECO was run once more on the same routed
database. Commit c807015 in between changed comments only. ``make signoff``
then judged the partition at 382f91f.

.. image:: r09_rpl_link_route.png
   :width: 400

2. Results
==========

The stage summaries and the sign-off run give the figures below.

===================== ========= ========= ======== ======== ========= ======
Stage                 Setup WNS Setup TNS Hold SS  Hold FF  Insertion Skew
===================== ========= ========= ======== ======== ========= ======
Tree, repaired        +1.9 ps   0.0 ps    +18.2 ps +7.0 ps  247 ps    62 ps
Routes, before repair -29.2 ps  -184 ps   -0.9 ps  -22.6 ps 248 ps    67 ps
Routes, repaired      +7.3 ps   0.0 ps    +19.8 ps +9.7 ps  252 ps    61 ps
Extracted             +0.6 ps   0.0 ps    +8.4 ps  +2.1 ps  249 ps    59 ps
ECO, SLVT swaps       +10.3 ps  0.0 ps    +8.4 ps  +2.1 ps  249 ps    59 ps
Sign-off              +8.5 ps   .         .        +1.0 ps  229 ps    58 ps
===================== ========= ========= ======== ======== ========= ======

Detailed routing took 22 minutes at 8 threads (markers 11,664, 3,151, 2,622,
220, 19, 2, 2, 0). The sign-off run gave SIGNOFF FAIL, with 26 checks passed
and clocks failed. IR drop is 0.45% (VDD) and 0.37% (VSS) against 1.0%, and
the port registers stand at most 38.7 ps from the mean (45.5 ps allowed).

The cut took one leaf, but not the lockup latches' leaf, whose five latches
and eleven ``u_timer.live`` flops span 47 um, just inside the span. Its buffer
stood 35 um west of them::

  slew/func/TT fail 82.763 ps (at most 60), scan_lockup_3/CLK; 5 of 3676 pins over

3. Fix
======

Every leaf buffer of the partition now moves to the centre of its registers,
as the top's do, before the cut (fd684ee). The partition was built again from
its tree stage (R10).
