.. ==========================================================================
.. r58_partition_signoff.rst  Partition of the four-thread make signoff of 75e49ab
.. ==========================================================================

==============================================================
R58 Partition of the Four-Thread Make Signoff of 75e49ab
==============================================================

1. Run
======

A fresh clone of commit 75e49ab, with ``build/`` empty, ran
``make signoff`` at the default four threads from 15:58 UTC on
2026-12-28 (R59, section 1, gives its end). The one call built both
levels to GDS and hand-off views, ran both sign-off runs with
``--record`` and then ``make -k checks``. The partition was built to GDS
and views by 17:28; its sign-off run (``-j 3``, beside the top's build)
gave SIGNOFF PASS at 18:00.

75e49ab holds the flow code of 3002bcc; the commits after it change
documents, records and ``.gitignore`` only. The partition's RTL,
constraints and stage scripts are those of R53 and R56; the boundary view
and its calibration serve the top.

2. Stages
=========

=============================== ========== ========== ===========
Stage (flow reading)            Setup (ps) Hold FF    Skew (ps)
=============================== ========== ========== ===========
Placement, after its repair     +40.9
Tree, before its repair         +17.7      -69.8      54.8
Tree, after its repair          +39.1      -2.0       56.0
Global route, before repair     +19.4      -19.9      44.9
Global route, routed again      -13.7      -0.4       47.5
Global route, after last repair +28.3      +10.0      47.5
Detailed route, extracted       +18.5      -0.5       61.5
Final (after the ECO)           +18.5      +2.0       61.5
=============================== ========== ========== ===========

Through the tree stage the readings are those of R53, R55 and R56. Global
routing parts at its second routing: -13.7 ps here, +10.4 ps in R56 and
-7.5 ps in R55, all at four threads on the same stage scripts. Its
reports:

::

    [INFO FLW-0167] 7_groute_route: no clock net detoured in global routing (872 nets)
    [WARNING FLW-0166] 7_groute_repaired: 1 clock nets detoured in global routing (build/rpl_link/reports/7_groute.clock_detours_repaired.rpt)
    [INFO FLW-0167] 7_groute_rerouted: no clock net detoured in global routing (872 nets)
    [INFO FLW-0167] 7_groute: no clock net detoured in global routing (872 nets)

Detailed routing ended with no violation. The ECO moved four cells to a
slower flavour for hold and routed nothing again:

::

    [INFO FLW-0141] 4 cells moved to a slower flavour for hold
    [INFO FLW-0130] setup 18.5 ps and hold 2.0 ps met on extracted parasitics; nothing to route again

3. Results
==========

The verdict is **SIGNOFF PASS**:

::

    PASS  slack        36 of 36 items passed, 901 s
    PASS  clocks       10 of 10 items passed, 1473 s
    PASS  drc          3 of 3 items passed, 1724 s
    PASS  mutants      2 of 2 items passed, 1883 s
    SIGNOFF PASS rpl_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ============ ============ ============
Figure                          R53          R56          R58
=============================== ============ ============ ============
threads                         12           4            4
setup, SS (ps)                  +10.5        +17.8        +20.6
hold, FF (ps)                   +2.1         +2.3         +2.9
clock latency, skew (ps)        223, 51.6    222, 53.4    229, 58.1
port skew at SS (ps, at most    30.8         32.5         35.2
45.5)
clock slew at TT (ps)           27.4         26.3         25.8
placed cells                    34,234       33,800       34,374
cell area (um2)                 4,271.8      4,237.9      4,282.0
power (mW)                      39.750       39.663       39.781
own cells (mW)                  10.833       10.749       10.865
clock power (mW)                2.591        2.583        2.591
IR drop (VDD, VSS)              0.26, 0.38%  0.26, 0.38%  0.26, 0.37%
mutants, all and control        100%, 95%    100%, 95%    100%, 95%
=============================== ============ ============ ============

The worst setup path is ``fab_flit[147]`` to
``u_ports.skid_word[147]`` (+20.6 ps); the worst hold path at FF is
``scan_in[3]`` to ``in_flit[159]``'s SI (+2.9 ps), and at SS
``cfg_window[8]`` to ``link_window[8]`` (+21.1 ps). The worst slew is
261.4 ps at ``scan_out_gate_7/B`` (SS), against 320 ps. Port skew is
35.2 ps at SS (``walk_evt_seq[7]``). The control mutant that survives is
107, as in R53 and R56.

The own cells take 10.865 mW at TT (total 39.781 mW less the SRAMs'
28.916 mW); release 1.2's 10% reduction on release 1.1's 10.778 mW is not
met. The layout is below.

.. image:: r58_rpl_link_gds.png
