.. ==========================================================================
.. r54_top_signoff.rst  Top of the make signoff of 8bd6173
.. ==========================================================================

=============================================
R54 Top of the Make Signoff of 8bd6173
=============================================

1. Run
======

The call of R53 (a fresh clone of 8bd6173, ``build/`` empty,
``make signoff NUM_THREADS=12`` from 08:44 to 12:07 UTC on 2026-12-27,
exit status 0) built the top on the partition's routed hand-off: synthesis
and floorplan from 10:03, global routing by 10:22, detailed routing and
extraction by 10:44, the ECO stage by 11:28 and the GDS by 11:29. The
top's sign-off run (``signoff run signoff/lewes_rpl.toml --record``)
ended at 11:49, and ``make -k checks`` ran from then to 12:07. Every
figure below comes from this one call, except ``make check-tests``
(section 7), which ran afterwards in the same checkout on the call's
databases.

2. Stages
=========

============================== ========== ========== =========== ===========
Stage (flow reading)           Setup (ps) Hold FF    Insertion   Skew (ps)
============================== ========== ========== =========== ===========
Placement, after its repair    +97.3
Tree, before its repair        +42.6      -30.4      480.5       49.5
Tree, after its repair         +53.2      +8.3       479.2       49.5
Global route, before repair    +20.2      +3.5       494.4       56.7
Global route, after repair     +19.1      +9.3       496.1       55.9
Detailed route, extracted      +2.9       -2.8       494.3       58.0
First ECO                      +34.1      +2.2       494.3       58.0
Final (second ECO)             +33.3      +1.8       494.9       57.9
============================== ========== ========== =========== ===========

No clock net was detoured in global routing (224 nets). Detailed routing
ended with no violation. The first ECO swapped 26 cells to SLVT for setup
and moved eight to slower flavours for hold in two rounds, and routed
nothing again:

::

    [INFO FLW-0134] round 0: 2 endpoints below 10 ps, 26 cells swapped to SLVT
    [INFO FLW-0140] round 0: 5 hold paths below 2 ps, 5 cells moved to a slower flavour
    [INFO FLW-0140] round 1: 3 hold paths below 2 ps, 3 cells moved to a slower flavour
    [INFO FLW-0140] round 2: 0 hold paths below 2 ps, 0 cells moved to a slower flavour
    [INFO FLW-0130] setup 34.1 ps and hold 2.2 ps met on extracted parasitics; nothing to route again

3. The second ECO
=================

The second ECO's first attempt routed the two nets beside the trunk and
stopped with FLW-0172 on a register-block clock gate's root net, which
carries the tree builder's rule and was not yet listed:

::

    [INFO FLW-0151] 2 nets to route again, 2 of them beside the trunk, 0 for pin access
    [ERROR FLW-0172] 1 nets closer to a trunk wire than the wide spacing after routing (clknet_0_u_reg_block.g_events\[2\].u_nak_gate.gated_clk); listed in build/lewes_rpl/9_eco_fix.access_nets for the next attempt

make's second attempt gave the listed net its rule merged with the trunk
clearance rule (b5c1fbf) and routed clean:

::

    [INFO FLW-0176] rule CTS_NDR_14+eco_trunk_clear: widths M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032 M8 0.04 M9 0.04 Pad 0.04, spacings M1 0.036 M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.128 M7 0.128 M8 0.08 M9 0.08 Pad 4.0
    [INFO FLW-0151] 3 nets to route again, 2 of them beside the trunk, 1 for pin access
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0173] no net closer to a trunk wire than the wide spacing after routing

The first attempt (11:05) and the second (11:28) took about 20 minutes
each. As in R52, a tree net that the router first puts beside the trunk
costs one attempt; giving the merged rule to tree nets near the trunk
before the first attempt was not tried.

4. Full scan
============

Scan insertion swapped 1,169 flops and kept the register port's two
asynchronously set flops on the RTL's scan path:

::

    [INFO FLW-0032] 1169 flops swapped for scan flops, 2 flops without a scan twin on the RTL's scan paths

Chain 11 starts with ``u_reg_port.core_down_first`` and
``u_reg_port.core_down`` (rows 0 and 1 of chain 11 in
``scan_chains.csv``, ``DFFASRHQNx1``). The floorplan check
(``flow/check_floorplan.py lewes_rpl --stage 5_dplace``, run on this
build's detailed placement after the call) passes:

::

    scan: 12 chains, 1177 scan flops, 2 flops on the RTL's scan paths, lengths 1845 1849 1849 1849 1849 1849 1849 1849 337 338 338 158
    lewes_rpl: 19375 passed, 0 failed

The shift simulation of ``make -k checks`` passes on the final database
of both levels (section 6): every storage cell but the lockup latches is
on a chain.

5. Results
==========

The verdict is **SIGNOFF PASS**:

::

    PASS  slack        39 of 39 items passed, 53 s
    PASS  crossings    11 of 11 items passed, 60 s
    PASS  equiv        6 of 6 items passed, 61 s
    PASS  rtl          6 of 6 items passed, 96 s
    PASS  lvs          7 of 7 items passed, 592 s
    PASS  drc          3 of 3 items passed, 1176 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS lewes_rpl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ============ ============ ============
Figure                          R50          R52          R54
=============================== ============ ============ ============
setup, SS, func (ps)            +41.1        +22.5        +33.1
hold, FF (ps)                   +8.8         +5.0         +1.8
setup, SS, shift (ps)           +4,462.5     +4,428.4     +4,445.2
worst slew, SS (ps)             264.8        318.6        311.4
clock slew at TT (ps)                        19.5         19.6
placed cells                    9,520        9,169        9,192
synthesized cells               4,644        4,647        4,647
power (mW)                      172.218      171.849      172.195
own cells (mW)                  2.540        2.507        2.517
IR drop (VDD, VSS)              0.87, 0.85%  0.86, 0.85%  0.87, 0.85%
mutants, all and control        96.7%, 95%   96.7%, 95%   96.7%, 95%
=============================== ============ ============ ============

The worst setup path is ``fab3_flit[207]`` to ``u_link3/fab_flit[207]``
(+33.1 ps); the worst hold path at FF is ``u_walker.s1_context[3]`` to
``u_walker.s2_context[3]`` (+1.8 ps, as the flow read it), and the same
path at SS (+15.0 ps). The recovery check from ``core_rst_n`` to the
``core_down`` pair's set reads +526.5 ps at SS. The worst slew is
311.4 ps at ``_4614_/B2`` (SS), against 320 ps. reg_clk's port skew is
51.7 ps at SS against 500. The equivalence and RTL checks prove all
1,171 registers, the pair among them. The mutant survivors are 17 and
103, as in R50 and R52. The own cells take 2.517 mW at TT (total
172.195 mW less the partitions' and SRAMs' 169.678 mW), above release
1.1's 2.469 mW. ``--record`` wrote both levels' figures to
``runs/signoff.csv``.

6. Project checks
=================

``make -k checks``, in the call, passed every check:

=============================== ==============================================
Check                           Result
=============================== ==============================================
scan, partition                 3,695 of 3,695 storage cells on 8 chains; every chain shifts
scan, top                       15,959 of 15,959 storage cells on 12 chains (2 without a scan twin, on chain 11); every chain shifts
four-state reset                both levels: no watched output is x after reset
SLVT share                      8.72% (partition), 3.54% (top), 8.39% (chip)
IR share                        VDD 0.262% + 0.866% = 1.128%, VSS 0.376% + 0.852% = 1.227%, against 3%
flat timing, SS                 setup +8.9 ps, hold +15.0 ps, insertion 535.4 ps, skew 77.5 ps
flat timing, FF                 hold +1.8 ps, insertion 356.1 ps, skew 71.6 ps
stage margins, partition        23.2 of 70, 19.8 of 55, 6.6 of 30 ps consumed
stage margins, top              54.7 of 70, 33.0 of 55, 16.2 of 105 ps consumed
views                           both levels: LEF, GDS, Liberty at three corners and both SDCs agree
R and C fit, partition          C 1.000 (global route), 0.986 (placement); paths -6.0% to +4.7%
R and C fit, top                C 1.028 (global route), 1.020 (placement); paths -8.7% to +0.4%
trunk                           R 0.975, C 0.989 of the extracted over 6 trunk nets
=============================== ==============================================

7. Check tests
==============

``make check-tests NUM_THREADS=12`` ran after the call in the same
checkout, on the call's databases, from 12:10 to 12:25 UTC, and ended
with exit status 0: every broken input failed its check
(``check-tests: every broken input failed its check``). Among them, the
top's chain file without the ``core_down`` pair's two rows fails the shift
check on the final database:

::

       11    156       0      158        1  FAIL
    FAIL: 15959 storage cells in the netlist but 15957 on the chains
    FAIL: storage cells without scan: u_reg_port.core_down$_DFF_PN1_, u_reg_port.core_down_first$_DFF_PN1_
    FAIL: chain 11: pattern expected after 156 cycles, arrived after 158 inverted

The layout, with the partitions merged:

.. image:: r54_lewes_rpl_gds.png
