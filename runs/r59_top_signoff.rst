.. ==========================================================================
.. r59_top_signoff.rst  Top of the four-thread make signoff of 75e49ab
.. ==========================================================================

==========================================================
R59 Top of the Four-Thread Make Signoff of 75e49ab
==========================================================

1. Run
======

The call of R58 (a fresh clone of 75e49ab, ``build/`` empty,
``make signoff`` at the default four threads from 15:58 UTC on
2026-12-28) built the top on the partition's routed hand-off: synthesis
and floorplan from 17:28, the clock tree by 17:38, global routing by
17:53, detailed routing and extraction by 18:38, the first ECO by 19:26,
the second ECO by 20:18 and the GDS by 20:19. The top's sign-off run
(``signoff run signoff/lewes_rpl.toml --record``) ended at 20:32, and
``make -k checks`` ran from then to 20:48. make reported no error; the
call's exit status was not captured. Every figure below comes from this one call, except ``make check-tests``
(section 6), which ran afterwards in the same checkout on the call's
databases.

2. Boundary views
=================

The boundary view adds the derate share of the 46 inputs that the top
drives from its registers. The view calibrated on the tree's database
with estimated parasitics raises ``cfg_window[4]`` most, by 79.4 ps
setup at SS; the one calibrated on the routed database with extraction
raises ``cfg_tick[3]`` most, by 67.3 ps:

::

    calibrate_boundary: ss: 336 inputs, largest 79.4 ps setup at cfg_window[4], 12.1 ps hold at cfg_tick[0]
    calibrate_boundary: ff: 336 inputs, largest 34.7 ps setup at cfg_window[4], 6.6 ps hold at cfg_load
    calibrate_boundary: ss: 336 inputs, largest 67.3 ps setup at cfg_tick[3], 12.1 ps hold at cfg_tick[0]
    calibrate_boundary: ff: 336 inputs, largest 37.1 ps setup at cfg_timeout[4], 6.7 ps hold at cfg_load

3. Stages
=========

From global routing on the readings are in the calibrated view.

============================== ========== ========== =========== ===========
Stage (flow reading)           Setup (ps) Hold FF    Insertion   Skew (ps)
============================== ========== ========== =========== ===========
Tree, before its repair        +49.1      -30.4      480.5       49.5
Tree, after its repair         +54.9      +8.3       479.2       49.5
Global route, before repair    +21.5      -0.2       494.7       55.0
Global route, after repair     +24.3      +7.7       496.8       56.7
Detailed route, extracted      +22.1      -10.1      494.6       64.6
First ECO, hold moves          +22.2      -4.2       494.6       64.6
Final (second ECO)             +22.2      +3.4       495.5       59.5
============================== ========== ========== =========== ===========

No clock net was detoured in global routing (224 nets). Detailed routing
ended with no violation. The first ECO moved 84 cells to slower flavours
for hold in four rounds, then added seven cells and routed 14 nets again
(41 minutes of routing at four threads):

::

    [INFO FLW-0141] 84 cells moved to a slower flavour for hold
    [INFO FLW-0131] setup 22.2 ps, hold -4.2 ps on extracted parasitics; repairing
    [INFO FLW-0132] 7 cells added, 14 nets to route again, 0 for router markers and 0 for pin access
    [INFO DRT-0199]   Number of violations = 0.

The second ECO's first attempt made two of the tree builder's rules
merged with the trunk clearance rule, routed the three nets beside the
trunk again (50 minutes of routing) and ended clean:

::

    [INFO FLW-0157] 10 trunk-rule nets kept on M6 M7; 3 other nets closer than the wide spacing
    [INFO FLW-0151] 3 nets to route again, 3 of them beside the trunk, 0 for pin access
    [INFO FLW-0173] no net closer to a trunk wire than the wide spacing after routing

4. Results
==========

The verdict is **SIGNOFF PASS**:

::

    PASS  slack        39 of 39 items passed, 33 s
    PASS  equiv        6 of 6 items passed, 41 s
    PASS  crossings    11 of 11 items passed, 41 s
    PASS  rtl          6 of 6 items passed, 48 s
    PASS  lvs          7 of 7 items passed, 385 s
    PASS  mutants      2 of 2 items passed, 709 s
    PASS  drc          3 of 3 items passed, 805 s
    PASS  levels       1 of 1 items passed, 0 s
    SIGNOFF PASS lewes_rpl: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

=============================== ============ ============ ============
Figure                          R54          R56          R59
=============================== ============ ============ ============
threads                         12           4            4
setup, SS, func (ps)            +33.1        +12.2        +22.2
hold, FF (ps)                   +1.8         +3.3         +3.4
setup, SS, shift (ps)           +4,445.2     +4,425.6     +4,448.5
worst slew, SS (ps)             311.4        287.5        314.1
clock slew at TT (ps)           19.6         19.2         19.7
placed cells                    9,192        9,218        9,191
synthesized cells               4,647        4,647        4,647
power (mW)                      172.195      171.845      172.329
own cells (mW)                  2.517        2.517        2.527
IR drop (VDD, VSS)              0.87, 0.85%  0.86, 0.85%  0.87, 0.85%
mutants, all and control        96.7%, 95%   96.7%, 95%   96.7%, 95%
=============================== ============ ============ ============

The worst setup path is ``u_walker.last_grant[0]`` to the context table's
``addr_in[5]`` (+22.2 ps), as in R56; the worst hold path at FF is
``u_reg_block.g_events[2].timeout_q[2]`` to
``u_reg_block.g_events[1].timeout_q[28]``'s SI (+3.4 ps), and at SS
``u_walker.s1_seq[2]`` to ``u_walker.rsp_timeout[6]``'s SI (+19.9 ps).
The recovery check from ``core_rst_n`` to the ``core_down`` pair's set
reads +513.8 ps at SS. The worst slew is 314.1 ps at ``_4849_/A2`` (SS),
against 320 ps. reg_clk's port skew is 41.9 ps at SS against 500. The
mutant survivors are 17 and 103, as in R54 and R56. The own cells take
2.527 mW at TT (total 172.329 mW less the partitions' and SRAMs'
169.802 mW), above release 1.1's 2.469 mW. ``--record`` wrote both
levels' figures to ``runs/signoff.csv``.

5. Project checks
=================

``make -k checks``, in the call, passed every check:

=============================== ==============================================
Check                           Result
=============================== ==============================================
scan, partition                 3,695 of 3,695 storage cells on 8 chains; every chain shifts
scan, top                       15,959 of 15,959 storage cells on 12 chains (2 without a scan twin, on chain 11); every chain shifts
four-state reset                both levels: no watched output is x after reset
SLVT share                      8.51% (partition), 3.75% (top), 8.21% (chip)
IR share                        VDD 0.265% + 0.867% = 1.131%, VSS 0.366% + 0.852% = 1.219%, against 3%
flat timing, SS                 setup +14.5 ps, hold +19.9 ps, insertion 539.9 ps, skew 82.0 ps
flat timing, FF                 hold +3.4 ps, insertion 360.6 ps, skew 78.2 ps
stage margins, partition        23.2 of 70, 19.7 of 55, 9.8 of 30 ps consumed
stage margins, top              48.2 of 70, 33.4 of 55, 2.2 of 105 ps consumed
views                           both levels: LEF, GDS, Liberty at three corners and both SDCs agree
R and C fit, partition          C 1.000 (global route), 0.987 (placement); paths -4.7% to +3.6%
R and C fit, top                C 1.028 (global route), 1.019 (placement); paths -5.6% to +0.5%
trunk                           R 0.985, C 1.008 of the extracted over 6 trunk nets
=============================== ==============================================

The flat timing check, which times the top with each partition's netlist
and parasitics in place of its view:

::

    corner  setup WNS   setup TNS  hold WNS   hold TNS  insertion    skew (ps)
    ss           14.5         0.0      19.9        0.0      539.9    82.0
    ff          189.4         0.0       3.4        0.0      360.6    78.2
    flat_timing: PASS

The four-thread call of 1164a4e ended this check at -15.1 ps at SS
(``u_link3/u_resend.g_control[15].replay_q``, R55).

6. Check tests
==============

``make check-tests NUM_THREADS=12`` ran after the call in the same
checkout, on the call's databases, from 20:48 to 20:56 UTC, and ended
with exit status 0 (``check-tests: every broken input failed its
check``).

The layout, with the partitions merged:

.. image:: r59_lewes_rpl_gds.png
