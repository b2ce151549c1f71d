.. ==========================================================================
.. r22_top_final.rst  Top of the make signoff of 76ff871
.. ==========================================================================

=================================================
R22 Top of the Make Signoff of 76ff871
=================================================

1. Run
======

The top was built by the same call of ``make signoff NUM_THREADS=12`` as R21,
in a fresh checkout of commit 76ff871 with ``build/`` empty: synthesis to
GDS on R21's hand-off (04:11 to 07:08 UTC on 2026-12-24, beside the
partition's sign-off run and, from 04:43, a trial from its placement, R23),
then ``signoff run signoff/lewes_rpl.toml --record`` (from 07:08 UTC), then
``make -k checks``. No stage was run twice and no file changed in the
checkout during the call.

Commit 76ff871 builds the top's tree on the trunk R and C fitted again on
R20's routed top (15.418 ohm/um and 0.1172 fF/um, against R14's 15.656 and
0.1244).

2. Stage setup WNS
==================

The stage summaries of the top are listed below (``make
check-stage-margins``, SS).

============ ================ ============ ========================== ==========
Stage        WNS after repair Margin (ps)  WNS before the next repair Consumed
             (ps)                          (ps)                       (ps)
============ ================ ============ ========================== ==========
Placement    +78.8            70           +46.7 (built tree)         32.1
Clock tree   +49.1            45           **-3.6** (global route)    **52.7**
Global route +42.1            105          +7.9 (extracted)           34.2
ECO          +47.7 (flow)     0            sign-off                   --
============ ================ ============ ========================== ==========

The tree's margin proved short. The check reads:

::

    clock tree         49.1      45 7_groute_route.summary      -3.6     52.7  negative, margin proved short, 55 ps from this run
    FAIL: lewes_rpl: WNS is -3.6 ps before the repair that follows the clock tree (7_groute_route.summary)

The endpoint is the register port's read path to ``core_rdata[19]``, the
first row of the global-route repair:

::

       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -3.625 |       -3.6 |       -3.6 |   1007 | core_rdata\[19\]$_SDFF_PN0_/D

Diagnosis. ``flow/trunk_rc.tcl`` sets the estimate of every clock wire at
the tree stage, not only the trunk's. With the refitted values, the tree
stage read ``core_clk`` insertion at 476.6 ps and ``reg_clk`` at 305.3 ps,
against 483.9 and 315.7 ps in R20; global routing then read the same tree as
R20 did (488.4 against 488.6 ps, and 348.5 against 348.0 ps). The step
from the tree's estimate to global routing's grew by about 12 ps, and the
tree's repair, which leaves every endpoint above its margin alone, left the
read path at +49.1 ps.

Fix. The tree's margin is derived again from this loss, rounded up to 5 ps,
as 55 ps (commit 83e4cc3, Lewes-RPL Constraints, section 5). The trial R23
from this run's placement, with 55 ps, read +23.9 ps before the global-route
repair (32.8 ps consumed), and its global-route repair ended at +42.1 ps, as
here.

Global routing ended with 0 overflow on every layer in its final table (M2
at 14.7% of its resources, the most used). Its congestion report file holds
3 markers on the two-dimensional grid at x = 331 to 332 um, y = 20 to 23 um,
beside the register block's read clock net, as R20's held 2; they were not
examined further.

3. ECOs
=======

The first ECO found setup +7.9 ps and hold +4.2 ps at FF on the extraction,
swapped 8 cells to SLVT (+47.4 ps), and repaired 4 slew misses:

::

    [INFO FLW-0131] setup 47.4 ps, hold 4.2 ps on extracted parasitics; repairing
    [INFO FLW-0132] 11 cells added, 22 nets to route again, 0 for router markers and 0 for pin access
    [ERROR DRT-1231] Pin core_addr\[14\]$_DFF_P_/SI does not have access point
    [INFO FLW-0132] 11 cells added, 23 nets to route again, 0 for router markers and 1 for pin access

Its first attempt stopped on DRT-1231 at a scan input that the ECO had not
touched; the second routed that net again and finished clean. The second
ECO:

::

    [INFO FLW-0150] 2 partition-pin nets over the slew limit buffered
    [INFO FLW-0157] 10 trunk-rule nets kept with 114 boxes on M6 M7; 0 other nets closer than the wide spacing
    [INFO FLW-0151] 4 nets to route again, 0 of them beside the trunk, 0 for pin access

Its router ended with 0 violations. The flow's reading of the final
database:

::

    final      setup_wns    47.7 ps  setup_tns       0.0 ps  hold_wns_ss    21.7 ps  hold_wns_ff     4.7 ps  insertion 476.9 ps  skew 44.8 ps

4. Results
==========

The verdict is **SIGNOFF PASS**:

::

    SIGNOFF PASS lewes_rpl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Lock and levels (against R21) are among the 29; ``record`` wrote 17 figures
to ``runs/signoff.csv``. The figures are listed below.

============ ===========================================================
Check        Finding
============ ===========================================================
slack        func setup +47.7 ps (SS), hold +4.4 ps (FF), +12.6 ps (TT),
             +21.7 ps (SS); shift setup +4,447.4 ps
clocks       latency 444 ps (core_clk), 263 ps (reg_clk), skew 39 ps,
             port skew 29 ps, TT clock slew 14.3 ps (60 ps)
electrical   no slew, capacitance or fanout miss
ir           VDD 0.87% (6.08 mV) against 2.0%
routing      0 router violations; drc 0 judged markers
power        172.5 mW at TT on the bench workload, 170.2 mW of it in the
             SRAMs and partitions
goals        die area 106,296 um2 against 106,800 um2
size         4,789 synthesized cells; 9,398 placed, utilization 76.7%
mutants      29 of 30 (survivor 17, bit 10 of ``seq - tail`` in
             ``u_link0.u_resend.staged_ok``), 20 of 20 in control logic
============ ===========================================================

The worst setup path at SS runs from ``table_index[4]`` to
``core_rdata[55]`` (+47.7 ps), the register port's read path. The worst
hold path at FF runs from ``adp1_tx_ready`` to ``u_link1`` (+4.4 ps), one
of the straight inputs that the top pads; at TT the worst is
``u_walker.s1_link[0]`` to ``u_walker.s2_link[0]`` (+12.6 ps).

The project checks of the same call (``make -k checks``): scan shift at
both levels, four-state reset, SLVT (7.04% partition, 3.42% top, 6.79%
chip), IR share (sums 1.313% VDD and 1.244% VSS against 3%) and flat timing
pass. Flat timing reads at SS setup +10.6 ps, hold +21.7 ps, insertion
526.6 ps and skew 78.6 ps; at FF setup +170.8 ps, hold +8.2 ps, insertion
351.0 ps and skew 67.5 ps. The stage-margin check fails (section 2).
The hand-off views, the R and C fit (top: C 1.028 at global route and 1.010
at placement, every one of the 200 worst paths within 10%) and the trunk
check pass. The trunk check reads:

::

    trunk values 15.418 ohm/um and 0.1172 fF/um from flow/trunk_rc.tcl
    estimated against extracted over 6 trunk nets: R 0.971, C 0.999

The call ended at 08:13 UTC, 5 h 23 min after it started, with make's error
for the failed stage-margin check.

.. image:: r22_lewes_rpl_gds.png

The top's GDS with the partitions' layouts merged, drawn below M5.

.. image:: r22_lewes_rpl_route.png

The top after detailed routing, before its ECOs.

.. image:: r22_lewes_rpl_congestion.png

Global-route congestion: the densest tiles lie in the south strip under the
table column, where the walker's and the register port's nets meet the
table SRAMs' pins, as in R20.

5. Not checked
==============

* The first ECO still stops once on DRT-1231 and routes again; the cause
  in placement was not found for the top.
* ``signoff run --release`` was not run on this build.
