.. ==========================================================================
.. r23_top_margin.rst  Top trial with a tree margin of 55 ps
.. ==========================================================================

=================================================
R23 Top Trial with a Tree Margin of 55 ps
=================================================

1. Run
======

R22's global route read -3.6 ps before its repair, after the tree's repair
had stopped at +49.1 ps against a margin of 45 ps. This trial starts from
R22's placed top (``5_dplace.odb``) and R21's partition hand-off, copied into
a second checkout, and runs the top's tree and global route with
``CTS_SETUP_MARGIN=55`` at 12 threads (04:43 to 05:12 UTC on 2026-12-24,
beside R22). Commit 83e4cc3 then made 55 ps the default of
``flow/cts_lewes_rpl.tcl``, changing nothing else, and the checkout, pulled
to 83e4cc3, went on with ``make final-lewes_rpl gds-lewes_rpl
NUM_THREADS=12``, at the lowest priority from 06:26, so that R22 kept the
cores.

It is a trial, not a ``make signoff``: the partition and the top's placement
are R21's and R22's, and no sign-off run was made on it.

2. Stage setup WNS
==================

``checks/stage_margins.py`` on the trial's reports, SS:

::

      stage         WNS after  margin next, before repair          WNS consumed  result
      placement          78.8      70 6_cts_tree.summary          46.7     32.1  consumed within the margin
      clock tree         56.7      55 7_groute_route.summary      23.9     32.8  consumed within the margin
      global route       42.1     105 9_eco_routed.summary         3.9     38.2  repair stopped 62.9 ps below its margin

The built tree is R22's (+46.7 ps, insertion 477.9 ps, skew 35.5 ps), since
the margin acts only in the repair after it. The repair at 55 ps took the
register port's read paths above the loss that R22 measured, and global
routing read +23.9 ps before its repair, which ended at +42.1 ps as R22's
did.

3. ECOs and trunk
=================

The first ECO found setup +3.9 ps and hold +0.8 ps at FF on the extraction,
and swapped cells to SLVT up to +53.3 ps. As in R22 its first attempt
stopped on DRT-1231 and the second routed the listed net again:

::

    [INFO FLW-0132] 11 cells added, 20 nets to route again, 0 for router markers and 0 for pin access
    [INFO FLW-0132] 11 cells added, 21 nets to route again, 0 for router markers and 1 for pin access

The second ECO:

::

    [INFO FLW-0150] 1 partition-pin nets over the slew limit buffered
    [INFO FLW-0157] 10 trunk-rule nets kept with 113 boxes on M6 M7; 2 other nets closer than the wide spacing
    [INFO FLW-0151] 4 nets to route again, 2 of them beside the trunk, 0 for pin access

The trunk check on the trial's routed stage (``flow/fit_rc.py
check-trunk``, the same inputs as ``make check-trunk``) passes:

::

    estimated against extracted over 6 trunk nets: R 0.974, C 0.985

The second ECO's router ended with 0 violations, and the flow's reading of
the final database is:

::

    final      setup_wns    53.5 ps  setup_tns       0.0 ps  hold_wns_ss    25.0 ps  hold_wns_ff     0.5 ps  insertion 475.6 ps  skew 41.1 ps

With the ECO row, ``checks/stage_margins.py`` passes on the trial:

::

      ECO                53.5       0 (sign-off)                                 met
    check-stage-margins: PASS

``signoff run signoff/lewes_rpl.toml --only slack,clocks -j 4`` on the trial,
in a folder of its own, is no sign-off run. Its slack check passed 36 of 36
items: worst setup +53.5 ps at SS (``fab2_flit[153]`` to ``u_link2``), worst
hold +1.6 ps at FF (``adp1_tx_ready`` to ``u_link1``), +15.3 ps at TT and
+25.0 ps at SS. Its clocks check had not ended when this was written.

4. Not checked
==============

* No full sign-off run was made on the trial, and of the project checks
  only the stage margins and the trunk check were run on it.
* The trial's placement and partition are R22's and R21's; the margin of
  55 ps has not been judged in one ``make signoff`` from an empty folder.
