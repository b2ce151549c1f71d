.. ==========================================================================
.. r53_partition_signoff.rst  Partition of the make signoff of 8bd6173
.. ==========================================================================

=================================================
R53 Partition of the Make Signoff of 8bd6173
=================================================

1. Run
======

A fresh clone of commit 8bd6173, with ``build/`` empty, ran
``make signoff NUM_THREADS=12`` from 08:44 to 12:07 UTC on 2026-12-27 and
ended with exit status 0. The one call built both levels to GDS and
hand-off views, ran both sign-off runs with ``--record`` and then
``make -k checks`` (R54, section 6). The partition was built to GDS and
views by 10:03; its sign-off run (``-j 3``, beside the top's build) gave
SIGNOFF PASS at 10:38.

8bd6173 holds the RTL, constraints and flow of 5338cee (full scan at the
top) and the top's ECO rule of b5c1fbf; the commits after b5c1fbf change
documents and records only. The partition's RTL, constraints and flow are
those of R49 and R51.

2. Stages
=========

=============================== ========== ========== ===========
Stage (flow reading)            Setup (ps) Hold FF    Skew (ps)
=============================== ========== ========== ===========
Placement, after its repair     +40.9
Tree, before its repair         +17.7      -69.8      54.8
Tree, after its repair          +39.1      -2.0       56.0
Global route, before repair     +19.3      -19.9      44.9
Global route, routed again      -7.5       -1.4       45.9
Global route, after last repair +15.7      +7.5       45.9
Detailed route, extracted       +9.1       -0.3       54.3
Final (after the ECO)           +10.5      +2.0       54.3
=============================== ========== ========== ===========

The stages repeat R49 (f00ddd2) through the global-route stage to the
tenth of a picosecond, at the same 12 threads, and part from R51, whose
global routing had taken another path (its first pass 428,746 um of wire,
against 428,748 um here and in R49). The global-route stage's reports are
those of R49:

::

    [INFO FLW-0167] 7_groute_route: no clock net detoured in global routing (872 nets)
    [WARNING FLW-0166] 7_groute_repaired: 4 clock nets detoured in global routing
    [INFO FLW-0167] 7_groute_rerouted: no clock net detoured in global routing (872 nets)
    [INFO FLW-0167] 7_groute: no clock net detoured in global routing (872 nets)

Detailed routing ended with no violation, 2.9 ps above R49's extracted
setup. The ECO swapped 25 cells to SLVT for setup and moved one to a
slower flavour for hold, and routed nothing again:

::

    [INFO FLW-0134] round 0: 5 endpoints below 10 ps, 25 cells swapped to SLVT
    [INFO FLW-0140] round 0: 1 hold paths below 2 ps, 1 cells moved to a slower flavour
    [INFO FLW-0140] round 1: 0 hold paths below 2 ps, 0 cells moved to a slower flavour
    [INFO FLW-0130] setup 10.5 ps and hold 2.0 ps met on extracted parasitics; nothing to route again

3. Results
==========

The verdict is **SIGNOFF PASS**:

::

    PASS  slack        36 of 36 items passed, 806 s
    PASS  clocks       10 of 10 items passed, 1524 s
    PASS  drc          3 of 3 items passed, 1918 s
    PASS  mutants      2 of 2 items passed, 2085 s
    SIGNOFF PASS rpl_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ============ ============ ============
Figure                          R49          R51          R53
=============================== ============ ============ ============
setup, SS (ps)                  +10.0        +19.5        +10.5
hold, FF (ps)                   +2.1         +4.7         +2.1
clock latency, skew (ps)        224, 51.7    222, 54.2    223, 51.6
port skew at SS (ps, at most    30.6         33.4         30.8
45.5)
clock slew at TT (ps)           27.0         26.0         27.4
placed cells                    34,234       33,800       34,234
cell area (um2)                 4,271.8      4,237.9      4,271.8
power (mW)                      39.750       39.666       39.750
own cells (mW)                  10.833       10.752       10.833
clock power (mW)                2.591        2.584        2.591
IR drop (VDD, VSS)              0.26, 0.37%  0.26, 0.38%  0.26, 0.38%
mutants, all and control        100%, 95%    100%, 95%    100%, 95%
=============================== ============ ============ ============

The worst setup path is ``event_seq[0]`` to the enable of
``u_ports.g_queue[1].u_entry_gate.u_icg_clone3`` (+10.5 ps); the worst
hold path at FF is ``scan_in[7]`` to ``nak_map[78]``'s SI (+2.1 ps, which
the flow read as +2.0 ps), and at SS ``cfg_enable`` to
``u_ports.link_enable`` (+19.3 ps). The worst slew is 302.3 ps at
``_24869_/A`` (SS), against 320 ps. Port skew is 30.8 ps at SS
(``walk_evt_seq[7]``). The control mutant that survives is 107, as in R49
and R51.

The own cells take 10.833 mW at TT (total 39.750 mW less the SRAMs'
28.917 mW), as in R49; release 1.2's 10% reduction on release 1.1's
10.778 mW is not met. The layout is below.

.. image:: r53_rpl_link_gds.png
