.. ==========================================================================
.. r11_top_final.rst  Top of the final make signoff run
.. ==========================================================================

========================================
R11 Top of the Final ``make signoff``
========================================

1. Run
======

The top was built from synthesis to GDS by the ``make NUM_THREADS=8 signoff``
of R10, at commit 127eb92, on R10's partition hand-off views, with R10's GDS
merged in. The flow of this run adds the 4.32 um north strip of fabric port
buffers, a buffer at every switching port, the trunk rule at 0.096 um on M6
and M7, leaf buffers moved to their registers and wide leaves cut, nets
repeated every 150 um, the reset bound split at the partition pin, and the
scan chains wired from partition to partition with no latch of the top's own.
``signoff run signoff/lewes_rpl.toml --record`` then judged the top.

.. image:: r11_lewes_rpl_route.png
   :width: 600

2. Stage results
================

The figures below come from the stage summaries in ``build/lewes_rpl/reports``
(insertion and skew over the top's own ``core_clk`` flops at SS).

===================== ========= ========= ======== ======== ========= ======
Stage                 Setup WNS Setup TNS Hold SS  Hold FF  Insertion Skew
===================== ========= ========= ======== ======== ========= ======
Tree built            +26.0 ps  0.0 ps    -18.2 ps -24.3 ps 473 ps    42 ps
Tree, repaired        +31.8 ps  0.0 ps    +23.6 ps +6.7 ps  471 ps    41 ps
Routes, before repair +23.2 ps  0.0 ps    +26.0 ps -1.8 ps  497 ps    46 ps
Routes, repaired      +27.3 ps  0.0 ps    +23.5 ps +8.8 ps  499 ps    46 ps
Extracted, ECO        +33.8 ps  0.0 ps    +23.5 ps +4.9 ps  480 ps    46 ps
===================== ========= ========= ======== ======== ========= ======

The tree moved 126 leaf buffers and added 6, and the repair added 424 hold
buffers, with 200 more on the routes. Global routing ended with no overflow
(M2 15%, M3 5%, M4 10%, M5 8%, M6 5%, M7 0.4%). Detailed routing took 20
minutes at 8 threads (markers 2,864, 559, 511, 6, 0). The ECO found no slew
miss after one SLVT swap, so nothing was routed again.

.. image:: r11_lewes_rpl_congestion.png
   :width: 600

3. Sign-off
===========

The verdict is SIGNOFF FAIL: 23 checks passed, levels is open, and drc,
clocks, electrical and slack failed. In drc, clocks and electrical the only
failing items are pending rows under which nothing fails any more (the trunk's
M6.W.3 and M7.W.3 markers, the TT clock slew of the walker's leaves, the
top's slew pins and its 2,280 unbuffered ports), so those rows are removed. The
same holds for the straight-input hold row under slack, and the tool rows of
equiv and rtl, which pass now that the partition holds its own lockup latches.

============ ======= ===========================================================
Check        Result  Finding
============ ======= ===========================================================
slack        fail    func: setup +33.8 ps (SS), hold +4.9 ps (FF); shift:
                     -0.454 ns at SS from ``u_link3/scan_out[6]`` to
                     ``scan_out[6]``, 8 of 1,166 endpoints
clocks       pass    latency 447 ps, skew 40 ps, TT clock slew 14.9 ps (60 ps)
electrical   pass    every port buffered, no slew or capacitance miss
drc          pass    no judged marker on the 225 windows drawn
lvs          pass    metal and vias traced to the cells' and partitions' pins
ir           pass    VDD 0.87%, VSS 0.85% against 2.0%
equiv, rtl   pass    the partitions wired to one another as the RTL does
levels       open    the partition's run (R10) failed electrical
goals        pass    die area 106,296 um2 against 106,800 um2
mutants      pass    29 of 30, 20 of 20 in control logic
============ ======= ===========================================================

The shift miss is new with the lockup latch inside the partition. The latch
launches the chain's last bit on the falling edge of the shift clock, so the
top's 45% output budget of the 10 ns period leaves about 0.5 ns for the latch,
the partition's output and the 600 um crossing to the west-edge ports::

  output_setup/shift/SS: -0.45391 ns (at least 0), u_link3/scan_out[6] to scan_out[6]; 8 of 1166 endpoints miss

4. Open
=======

* The shift output path needs a rising-edge stage on the top's side of
  ``u_link3`` (or the chain end taken ahead of the last latch), which adds a
  shift cycle to chains 0 to 7 and changes the top's threading and the chain
  file. It was not built.
* levels stays open until the top is judged against a partition run that
  passes (R12).
