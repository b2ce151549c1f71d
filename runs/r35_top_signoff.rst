.. ==========================================================================
.. r35_top_signoff.rst  Top of the make signoff of 8004dc4
.. ==========================================================================

=================================================
R35 Top of the Make Signoff of 8004dc4
=================================================

1. Run
======

The top was built by the same call of ``make signoff NUM_THREADS=12`` as R34,
in a fresh checkout of commit 8004dc4 with ``build/`` empty: synthesis to GDS
on R34's hand-off (06:20 to 08:42 UTC on 2026-12-25), then ``signoff run
signoff/lewes_rpl.toml --record`` (to 09:05), then ``make -k checks``. The
top's flow carries every change built in trials R31 to R33: 0.65 of M2 held
back at global routing, the leaf buffers in the M6 band, the trunk and layer
values fitted on R31, and wire delays timed late by 1.55 in the first
global-route repair.

2. Stage setup WNS
==================

The flow's summaries (SS, and hold at FF) are listed below.

============================== ========== ========== ===========
Stage (flow reading)           Setup (ps) Hold FF    Skew (ps)
============================== ========== ========== ===========
Placement, after its repair    +71.8
Tree, before its repair        +35.8      -25.7      35.4
Tree, after its repair         +56.9      +6.0       34.5
Global route, before repair    +30.9      +1.1       43.2
Global route, after repair     +19.2      -13.5      49.2
Detailed route                 +19.1      +3.1       52.8
Final (after both ECOs)        +16.6      +3.8       53.0
============================== ========== ========== ===========

The stage-margin check passes at both levels (``make -k checks`` of the
call):

::

  stage         WNS after  margin next, before repair          WNS consumed  result
  placement          71.8      70 6_cts_tree.summary          35.8     36.0  consumed within the margin
  clock tree         56.9      55 7_groute_route.summary      30.9     26.0  consumed within the margin
  global route       19.2     105 9_eco_routed.summary        19.1      0.1  repair stopped 85.8 ps below its margin
  ECO                16.6       0 (sign-off)                                 met
  check-stage-margins: PASS

Global-route repair. With wire delays late by 1.55 the first setup repair
began at -64.4 ps (``core_rdata[11]``) and ended at +5.2 ps with 791 cells
resized, 298 of them to a faster flavour; the second began at -6.1 ps and
changed no endpoint's slack. Hold repair added 99 and 173 buffers. After the
last repair four clock nets took a detour in global routing
(``7_groute.clock_detours_repair.rpt``, ``clknet_0_clknet_top`` 134.5 um
routed against a 90.6 um tree, ratio 1.48), and the stage ended at -13.5 ps
of hold at FF on the estimate. Detailed routing then read +3.1 ps. The
routes lost 0.1 ps of setup against the estimate, where R29 lost 55.7 ps
and R32 52.6 ps.

ECOs. The first ECO found no setup or hold miss (``RSZ-0098``, ``RSZ-0033``),
inserted 8 buffers on slew misses and routed 17 nets without DRT-1231. The
second ECO buffered no partition-pin net and found no net beside the trunk
(``FLW-0157 ... 0 other nets closer than the wide spacing``). Its router
nonetheless began from 86 markers, with no net listed, and worked them down
to 0 over five passes (20 minutes).

3. Results
==========

The verdict is **SIGNOFF FAIL**, on two checks:

::

    SIGNOFF FAIL lewes_rpl (not signed off): 27 passed; failed: routing, electrical; not applicable: frozen, antenna, rebuilt, faults, record
    FAIL  electrical   7 of 13 items passed, 57 s
            fail slew/func/SS: 1 pins over; worst clkbuf_0_reg_clk/A 0.389 ns (at most 0.32)
    FAIL  routing      5 of 6 items passed, 492 s
            fail rules/Metal_Spacing/M6: 1 in .../routing/violations.txt: _3452_ and clknet_clock_trunk_1 at 305.796 10.976 um
            note: nets with a non-default rule were held to the LEF's spacing, not to that rule's

The electrical item fails at TT (0.371 ns) and FF (0.365 ns) too, and in
both modes. The other checks' findings are listed below.

============ ===========================================================
Check        Finding
============ ===========================================================
slack        setup +16.6 ps (SS, ``table_index[5]`` to
             ``core_rdata[21]``), hold +3.8 ps (FF, from
             ``u_reg_block.g_events[2].timeout_q[3]`` to the scan input
             of ``g_events[0].timeout_q[15]``); shift setup +4,438.0 ps
clocks       latency 450 ps, skew 49.6 ps, ``reg_clk`` port skew 36.6 ps,
             TT clock slew 14.6 ps (60 ps)
ir           VDD 0.87% (6.07 mV) against 2.0%, VSS 0.85%
power        172.4 mW at TT on the bench workload
drc          0 judged DRC markers (225 of 1,122 windows)
levels       ``rpl_link`` PASS on the same GDS and RTL (R34)
goals        die area 106,296 um2 against 106,800 um2; 281.63 Gb/s
size         4,789 synthesized cells
mutants      96.7% of all, 100% of control logic
============ ===========================================================

``--record`` wrote the top's figures to ``runs/signoff.csv`` beside R34's.

.. image:: r35_lewes_rpl_gds.png

The top's GDS with the partitions merged, drawn below M5.

.. image:: r35_lewes_rpl_route.png

The top after detailed routing.

.. image:: r35_lewes_rpl_congestion.png

Global-route congestion of the top.

4. Diagnosis
============

Slew at ``clkbuf_0_reg_clk/A``. The tree builder stands the root of
``reg_clk``'s gated branch at its sinks, 326 um east of the port on the west
edge, and the port's net reaches it with no buffer (the registers' branch
has two delay buffers on the way). In R32 that net ran 327 um on M6 under
the tree's rule; in R35 the second global-route repair dropped the rule
(``GRT-0273 Disabled NDR (to reduce congestion) for net: reg_clk``), and the
net ran 325 um on M4, whose resistance per micrometre is about half as much
again. The flow saw the miss: its own timing of the final database reads
389.02 ps at that pin, as sign-off does, but neither ECO repairs a net that
a clock port drives.

Spacing on M6. ``_3452_`` runs 2.0 um on M6 at y 11.008 to 11.040 um, 0.064
um from the edge of the trunk wire at y 10.848 to 10.944 um, where the
layer's spacing table asks 0.072 um beside a wire of 0.096 um. The second
ECO measures every net against the trunk before routing, and run again on
the final database that check finds ``_3452_``. The net was therefore moved
there by the second ECO's own router, in its passes over the 86 markers,
after the check; the first ECO's database is not kept, so which pass moved
it is not known.

5. Project checks of the call
=============================

``make -k checks`` on the same folder, after both sign-off runs:

::

    check-scan-rpl_link: PASS       check-scan-lewes_rpl: PASS
    check-xprop-rpl_link: PASS      check-xprop-lewes_rpl: PASS
    check-slvt: PASS                (7.06% partition, 4.80% top, 6.90% chip)
    check-ir: PASS                  (VDD 0.445 + 0.868 = 1.313%, VSS 1.246%)
    ss   setup 12.9  hold 19.7  insertion 531.5  skew 80.6 (ps)
    ff   setup 180.2  hold 3.8  insertion 354.1  skew 68.1 (ps)
    flat_timing: PASS
    check-stage-margins: PASS

    check-views: PASS
    checked    global_routing     1.012   +0.4%   0.7%   -1.1%   +3.9%     0   (partition)
    checked    placement          1.012   +1.9%   1.4%   -1.2%   +9.3%     0
    rc-fit: PASS
    checked    global_routing     1.023   +1.5%   0.7%   -3.1%   +1.9%     0   (top)
    checked    placement          1.005   +0.7%   1.0%   -5.2%   +1.1%     0
    rc-fit: PASS
    estimated against extracted over 6 trunk nets: R 0.984, C 1.012
    rc-fit: PASS                    (trunk)

(C ratio, then the mean, sigma, least and largest delay error of the 200
worst extracted setup paths and the count beyond 10%.) Every project check
of the call passed. The call ended at 09:29 UTC (4 h 46 min) with make's
error for the top's failed sign-off run.
