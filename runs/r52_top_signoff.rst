.. ==========================================================================
.. r52_top_signoff.rst  Top of the make signoff of 5338cee, finished at b5c1fbf
.. ==========================================================================

=====================================================================
R52 Top of the Make Signoff of 5338cee, ECO Stage Finished at b5c1fbf
=====================================================================

1. Run
======

The call of ``make signoff NUM_THREADS=12`` of R51 (fresh clone of
5338cee, ``build/`` empty) built the top from 04:24 UTC on 2026-12-27 on
the partition's new hand-off: synthesis to detailed routing and extraction
by 05:13, the first ECO by 05:14. The first attempt of the second ECO was
running when the call's sub-make was ended at 05:27 (R51, section 1); its
router process went on to 05:40 and stopped with FLW-0172.

``make signoff NUM_THREADS=12`` was called again in the same checkout at
05:41. It took the top's stages up to the extracted detailed routing from
the first call and ran the ECO stage again: the first ECO, then the second
ECO, whose first two attempts each stopped with FLW-0172 on the same
clock net as the first call's attempt (section 3). That call was ended
during its third attempt.

The checkout was moved to b5c1fbf, which gives such a net the tree
builder's rule merged with the trunk clearance rule, and
``make final-lewes_rpl gds-lewes_rpl NUM_THREADS=12`` ran the top's ECO
stage and GDS again from 06:47 (every other stage of both levels kept from
the first call), followed by ``signoff run signoff/lewes_rpl.toml
--record``. This is a trial of the ECO stage of b5c1fbf on the layout of
5338cee, not one call from an empty ``build/``.

2. Stages
=========

============================== ========== ========== =========== ===========
Stage (flow reading)           Setup (ps) Hold FF    Insertion   Skew (ps)
============================== ========== ========== =========== ===========
Placement, after its repair    +97.3
Tree, before its repair        +48.1      -30.4      480.5       49.5
Tree, after its repair         +54.7      +8.3       479.2       49.5
Global route, before repair    +17.8      +1.6       496.0       54.7
Global route, after repair     +27.0      +5.3       496.3       56.9
Detailed route, extracted      +8.6       -3.9       488.7       63.6
First ECO                      +21.1      +2.6       488.7       63.6
Final (second ECO, b5c1fbf)    +22.5      +4.9       491.7       64.9
============================== ========== ========== =========== ===========

Detailed routing ended with no violation. The first ECO swapped 18 cells
to SLVT for setup and moved five to slower flavours for hold in two
rounds, and routed nothing again:

::

    [INFO FLW-0134] round 0: 1 endpoints below 10 ps, 18 cells swapped to SLVT
    [INFO FLW-0140] round 0: 3 hold paths below 2 ps, 3 cells moved to a slower flavour
    [INFO FLW-0140] round 1: 2 hold paths below 2 ps, 2 cells moved to a slower flavour
    [INFO FLW-0130] setup 24.5 ps and hold 2.6 ps met on extracted parasitics; nothing to route again

3. The second ECO and FLW-0172
==============================

The second ECO reroutes the nets that the first changed or left beside a
trunk wire, under the clearance rule, and after routing measures every net
against the trunk. In the call of 5338cee its router took up
``clknet_0_u_reg_block.g_events[1].u_nak_gate.gated_clk``, the root net of
a register-block clock gate, and left it closer to a trunk wire than the
wide spacing:

::

    [ERROR FLW-0172] 1 nets closer to a trunk wire than the wide spacing after routing (clknet_0_u_reg_block.g_events\[1\].u_nak_gate.gated_clk); listed in build/lewes_rpl/9_eco_fix.access_nets for the next attempt

The next attempts took the listed net's wires off but left its rule as it
was: ``take_off_listed_nets`` gave the clearance rule only to a net without
a rule, and this net carries the tree builder's ``CTS_NDR_11`` (double
spacing, 0.064 um on M6 and M7, against the clearance rule's 0.128 um). The
router put it beside the trunk again in the second call's first two
attempts. From b5c1fbf a
listed or rerouted net with another rule takes a merged rule, on every
layer the larger width and spacing of the two (``CTS_NDR_11+eco_trunk_clear``
for this net).

In the run of b5c1fbf the first attempt again stopped with FLW-0172 on
the same net, which had not yet been listed. The second attempt merged the
rules and routed clean:

::

    [INFO FLW-0176] rule CTS_NDR_11+eco_trunk_clear: widths M1 0.018 M2 0.018 M3 0.018 M4 0.024 M5 0.024 M6 0.032 M7 0.032 M8 0.04 M9 0.04 Pad 0.04, spacings M1 0.036 M2 0.036 M3 0.036 M4 0.048 M5 0.048 M6 0.128 M7 0.128 M8 0.08 M9 0.08 Pad 4.0
    [INFO FLW-0151] 2 nets to route again, 1 of them beside the trunk, 1 for pin access
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0173] no net closer to a trunk wire than the wide spacing after routing

A first attempt that meets a tree net beside the trunk still costs one
more attempt (about 25 minutes); giving the merged rule to every tree net
near the trunk before the first attempt was not tried.

4. Full scan
============

``checks/scan_shift.py`` and ``flow/check_floorplan.py`` of 5338cee no
longer exempt the register port's ``core_down`` pair. On the databases of
the build of f00ddd2 (R50), whose top left the pair off the chains, both
fail on it:

::

    FAIL scan: 2 storage cells are not scan flops and on no chain, such as ['u_reg_port.core_down$_DFF_PN1_', 'u_reg_port.core_down_first$_DFF_PN1_']

    FAIL: 15959 storage cells in the netlist but 15957 on the chains
    FAIL: storage cells without scan: u_reg_port.core_down$_DFF_PN1_, u_reg_port.core_down_first$_DFF_PN1_

On this build the floorplan check passes at the top's detailed placement
(``scan: 12 chains, 1177 scan flops, 2 flops on the RTL's scan paths``,
19,375 items), and the shift simulation passes on the top's routed
database before its ECO (``8_route.odb``):

::

    storage cells in the netlist 15959 (lockup latches aside), on the chains 15959
    storage cells without a scan twin 2, on no chain 0
       11    158       1      158        1  pass
    check-scan-lewes_rpl: PASS

The case that ``make check-tests`` adds (the chain file without the pair's
two rows) was run by hand on the same database and fails as it must:

::

       11    156       0      158        1  FAIL
    FAIL: 15959 storage cells in the netlist but 15957 on the chains
    FAIL: storage cells without scan: u_reg_port.core_down$_DFF_PN1_, u_reg_port.core_down_first$_DFF_PN1_
    FAIL: chain 11: pattern expected after 156 cycles, arrived after 158 inverted

Chain 11 starts with ``u_reg_port.core_down_first`` and
``u_reg_port.core_down`` (rows 0 and 1 of ``scan_chains.csv``), which
synthesis maps to ``DFFASRHQNx1`` with ``scan_en AND scan_in[11]`` on the
first one's D and ``core_rst_n OR scan_mode`` on both sets.

5. Results
==========

``signoff run signoff/lewes_rpl.toml --record`` ran on this database from
07:44 to 08:06 UTC. The verdict is **SIGNOFF PASS**:

::

    PASS  slack        39 of 39 items passed, 52 s
    PASS  equiv        6 of 6 items passed, 54 s
    PASS  crossings    11 of 11 items passed, 56 s
    PASS  structure    6 of 6 items passed, 57 s
    PASS  drc          3 of 3 items passed, 1150 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS lewes_rpl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ============ ============
Figure                          R50          R52
=============================== ============ ============
setup, SS, func (ps)            +41.1        +22.5
hold, FF (ps)                   +8.8         +5.0
setup, SS, shift (ps)           +4,462.5     +4,428.4
worst slew, SS (ps)             264.8        318.6
placed cells                    9,520        9,169
synthesized cells               4,644        4,647
power (mW)                      172.218      171.849
own cells (mW)                  2.540        2.507
IR drop (VDD, VSS)              0.87, 0.85%  0.86, 0.85%
mutants, all and control        96.7%, 95%   96.7%, 95%
=============================== ============ ============

The worst setup path is ``core_reset_n`` to ``u_link3/walk_rsp_valid``
(+22.5 ps), and the worst hold path at FF ``scan_in[9]`` to
``cfg_load[1]``'s SI (+5.0 ps). The recovery check from ``core_rst_n`` to
the ``core_down`` pair's set reads +548.6 ps at SS. The worst slew is
318.6 ps at ``_6694_/B`` (SS), 1.4 ps inside the 320 ps limit. The mutant
survivors are 17 and 103, as in R50. ``--record`` wrote the top's figures
to ``runs/signoff.csv``, which holds the partition's from R51.

``make -k checks`` (flat timing, stage margins, SLVT, IR share, views, R
and C fit, trunk, four-state reset) did not run on this build.

The layout, with the partitions merged:

.. image:: r52_lewes_rpl_gds.png
