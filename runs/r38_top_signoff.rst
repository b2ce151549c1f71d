.. ==========================================================================
.. r38_top_signoff.rst  Top of the make signoff of 5edec61
.. ==========================================================================

=================================================
R38 Top of the Make Signoff of 5edec61
=================================================

1. Run
======

The top was built by the same call of ``make signoff NUM_THREADS=12`` as R37,
in a fresh checkout of commit 5edec61 with ``build/`` empty: synthesis to GDS
on R37's hand-off (13:22 to 15:51 UTC on 2026-12-25), then ``signoff run
signoff/lewes_rpl.toml --record`` (to 16:16), then ``make -k checks``. Its
flow is R35's but for the top's second ECO of 05c5b13: a clock port's load
over the slew limit gets a clock buffer halfway from the port (FLW-0171),
and after routing every net is measured against the trunk again; a net
still too close stops the attempt (FLW-0172) and is routed under the
clearance rule in the next one, which make starts.

2. Stages
=========

Every stage summary up to the first ECO equals R35's to the tenth of a
picosecond (R35, section 2), and so does the stage-margin check:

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

::

  stage         WNS after  margin next, before repair          WNS consumed  result
  placement          71.8      70 6_cts_tree.summary          35.8     36.0  consumed within the margin
  clock tree         56.9      55 7_groute_route.summary      30.9     26.0  consumed within the margin
  global route       19.2     105 9_eco_routed.summary        19.1      0.1  repair stopped 85.8 ps below its margin
  ECO                16.6       0 (sign-off)                                 met
  check-stage-margins: PASS

The stage times at 12 threads: tree 13:26 to 13:29, global route to 14:04,
detailed route to 14:27, first ECO to 14:51, second ECO to 15:49 (two
attempts of about 29 minutes each).

First ECO. As in R35: no setup or hold miss, 8 buffers on slew misses, 17
nets routed again, no DRT-1231.

Second ECO, first attempt. The global-route repair dropped ``reg_clk``'s
rule again (``GRT-0273``), so its port net reached the gated root over M4
and missed the slew limit. The stage's own lines:

::

    [INFO FLW-0150] 0 partition-pin nets over the slew limit buffered
    [INFO FLW-0171] 1 clock-port loads over the slew limit given a repeater
    [INFO FLW-0157] 10 trunk-rule nets kept with 38 boxes on M6 M7; 0 other nets closer than the wide spacing
    [INFO FLW-0151] 2 nets to route again, 0 of them beside the trunk, 0 for pin access
    [INFO DRT-0199]   Number of violations = 128.      (first pass; 0 after the sixth)
    [ERROR FLW-0172] 1 nets closer to a trunk wire than the wide spacing after routing (_3452_); listed in build/lewes_rpl/9_eco_fix.access_nets for the next attempt

The router's repair passes moved ``_3452_`` beside the trunk again, as in
R35, and the new check after routing caught it before the database was
written.

Second ECO, second attempt, from the first ECO's database again:

::

    [INFO FLW-0171] 1 clock-port loads over the slew limit given a repeater
    [INFO FLW-0151] 3 nets to route again, 0 of them beside the trunk, 1 for pin access
    [INFO DRT-0199]   Number of violations = 137.      (first pass; 0 after the sixth)
    [INFO FLW-0173] no net closer to a trunk wire than the wide spacing after routing

The repeater ``clock_port_repeater_04557`` (``BUFx16f_ASAP7_75t_L``) stands
at (163.134, 16.200) um, as in R36, and both halves of ``reg_clk``'s port
net keep the tree's rule.

3. Results
==========

The verdict is **SIGNOFF PASS**:

::

    SIGNOFF PASS lewes_rpl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

The sign-off command's items, from ``build/signoff/lewes_rpl/report.json``:

============ ===========================================================
Check        Finding
============ ===========================================================
slack        setup +16.6 ps (SS, ``table_index[5]`` to
             ``core_rdata[21]``), output setup +108.3 ps; hold +3.8 ps
             (FF, ``u_reg_block.g_events[2].timeout_q[3]`` to the scan
             input of ``g_events[0].timeout_q[15]``); shift setup
             +4,438.0 ps (``u_link1/scan_out[4]`` to ``u_link2/scan_in[4]``)
clocks       latency 450 ps, skew 49.6 ps; port skew 4.2 ps
             (``core_clk``, limit 45.45) and 41.4 ps (``reg_clk``, limit
             500); TT clock slew 14.6 ps (60 ps)
electrical   no slew or capacitance miss; worst slew 269.6 ps at SS
             (``_6241_/A1``, limit 320 ps)
routing      6 of 6 items, no spacing marker
ir           VDD 0.87% (6.07 mV) against 2.0%, VSS 0.85%
power        172.4 mW at TT on the bench workload
drc          0 judged DRC markers (225 of 1,122 windows)
levels       ``rpl_link`` PASS on the same GDS and RTL (R37)
goals        die area 106,296 um2 against 106,800 um2; 281.63 Gb/s
size         4,789 synthesized cells
mutants      96.7% of all, 100% of control logic
============ ===========================================================

``--record`` wrote the top's figures to ``runs/signoff.csv`` beside R37's.
Against R35, the repeater moved ``reg_clk``'s mean arrival at SS from 298
to 256 ps, and its port skew from 36.6 to 41.4 ps.

.. image:: r38_lewes_rpl_gds.png

The top's GDS with the partitions merged, drawn below M5. The routed
stage, and with it the route and congestion pictures, are R35's
(``r35_lewes_rpl_route.png``, ``r35_lewes_rpl_congestion.png``).

4. Project checks of the call
=============================

``make -k checks`` on the same folder, after both sign-off runs:

::

    check-scan-rpl_link: PASS       check-scan-lewes_rpl: PASS
    check-xprop-rpl_link: PASS      check-xprop-lewes_rpl: PASS
    check-slvt: PASS                (7.06% partition, 4.80% top, 6.90% chip)
    check-ir: PASS                  (VDD 0.445 + 0.868 = 1.313%, VSS 1.246%)
    ss   setup 12.3  hold 19.7  insertion 531.4  skew 80.4 (ps)
    ff   setup 180.3  hold 3.8  insertion 354.0  skew 67.9 (ps)
    flat_timing: PASS
    check-stage-margins: PASS
    check-views: PASS               (reg_clk 178.1 to 237.2 ps at SS in the top's view)
    checked    global_routing     1.012   +0.4%   0.7%   -1.1%   +3.9%     0   (partition)
    checked    placement          1.012   +1.9%   1.4%   -1.2%   +9.3%     0
    rc-fit: PASS
    checked    global_routing     1.023   +1.5%   0.7%   -3.1%   +1.9%     0   (top)
    checked    placement          1.005   +0.7%   1.0%   -5.2%   +1.1%     0
    rc-fit: PASS
    estimated against extracted over 6 trunk nets: R 0.984, C 1.012
    rc-fit: PASS                    (trunk)

Every project check of the call passed. The call ended at 16:37 UTC (5 h
1 min) with make's success.

5. Release runs
===============

``signoff run signoff/NAME.toml --release`` ran on the same build at both
levels (16:37 to 17:13 UTC), each with its own
``--out``, after the call had written its figures to ``runs/signoff.csv``:

::

    SIGNOFF PASS rpl_link: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS lewes_rpl: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The ``record`` check, not applicable in the call's ``--record`` runs,
compared the figures with ``runs/signoff.csv`` and passed at both levels.

6. Not checked
==============

* The tree stage still leaves ``reg_clk``'s port net to the gated root
  without a buffer; the second ECO repairs it when its slew misses.
* Why the router's repair passes move ``_3452_`` beside the trunk was not
  established; the check after routing catches it, and one more attempt
  (about 29 minutes) routes it clear.
