.. ==========================================================================
.. r36_top_eco_fix.rst  Top trial of the second ECO of 05c5b13 on R35
.. ==========================================================================

==========================================================================
R36 Top Trial: the Second ECO with Clock-Port Repeaters and a Trunk Check
==========================================================================

1. Run
======

A copy of R35's build folder in a fresh checkout of 05c5b13 (the commit's
change before its last line, the rule created only once, which the trial
needed and which came in at the same commit). The trial ran the top's
second ECO (``flow/eco_lewes_rpl.tcl``) at 8 threads on R35's final
database, that is on the database that R35's own second ECO had written,
then the final extraction, the GDS and ``signoff run
signoff/lewes_rpl.toml -j 8`` without ``--record``, from 09:12 UTC on
2026-12-25. The make rule runs the second ECO on the first ECO's database;
this trial instead repeats it on its own output, since the first ECO's
database is not kept. The partition (R34) and its sign-off run are R35's.

2. Second ECO
=============

The stage's own lines:

::

    [INFO FLW-0150] 0 partition-pin nets over the slew limit buffered
    [INFO FLW-0171] 1 clock-port loads over the slew limit given a repeater
    [INFO FLW-0157] 10 trunk-rule nets kept with 38 boxes on M6 M7; 1 other nets closer than the wide spacing
    [INFO FLW-0151] 3 nets to route again, 1 of them beside the trunk, 0 for pin access
    [INFO DRT-0199]   Number of violations = 0.
    [INFO FLW-0173] no net closer to a trunk wire than the wide spacing after routing

The check before routing found ``_3452_``, the net of R35's marker; the same
procedure, run after routing, found none. The repeater
(``clock_port_repeater_04557``, ``BUFx16f_ASAP7_75t_L``) stands at (163.134,
16.200) um, 0.1 um from the midpoint between the ``reg_clk`` port and
``clkbuf_0_reg_clk/A``. ``insert_buffer`` gave the new net the tree's
rule. Both halves now run on M6 and M7: ``reg_clk`` 163.0 um on M6 and
9.9 um on M7, ``net4557`` 162.0 um on M6 and 36.8 um on M7.

The router again began from many markers (124) with three nets listed, and
took 40 minutes at 8 threads to reach 0 over its passes (R35's second ECO:
86 markers, 20 minutes at 12 threads).

3. Results
==========

Every design check passes; the run fails only ``record``, against the
figures of R29 that ``runs/signoff.csv`` held in that checkout:

::

    PASS  electrical   13 of 13 items passed, 99 s
    PASS  routing      6 of 6 items passed, 444 s
    PASS  drc          3 of 3 items passed, 2706 s
    PASS  levels       1 of 1 items passed, 0 s
    FAIL  record       18 of 19 items passed, 0 s
            fail wire_length_um: 2.3907e+05, recorded as 2.3111e+05 (within 4.62e+03)
    SIGNOFF FAIL lewes_rpl (not signed off): 29 passed; failed: record; not applicable: frozen, antenna, rebuilt, faults

``runs/signoff.csv`` now holds R35's figures (wire length 239,033 um); the
trial was not run against them. Its findings are listed below.

============ ===========================================================
Check        Finding
============ ===========================================================
slack        setup +16.6 ps (SS, ``table_index[5]`` to
             ``core_rdata[21]``), hold +3.75 ps (FF, as in R35); shift
             setup +4,438.0 ps
electrical   no slew or capacitance miss; worst slew 270 ps at SS
             (``_6241_/A1``), against 389 ps at ``clkbuf_0_reg_clk/A``
             in R35
routing      no marker
clocks       latency 450 ps, skew 49.6 ps, ``reg_clk`` port skew 41.4 ps
             (mean arrival 256 ps, 298 ps in R35), TT clock slew 14.5 ps
ir           VDD 0.87%, VSS 0.85% against 2.0%
power        172.4 mW at TT
drc          0 judged markers
levels       ``rpl_link`` PASS (R34)
============ ===========================================================

4. Not checked
==============

* The second ECO ran on its own output, not on the first ECO's database as
  make runs it; a ``make signoff`` of 05c5b13 or later has not run.
* The retry on FLW-0172 was not exercised: the check after routing found
  no net. The procedure that it calls found ``_3452_`` before routing, on
  R35's database.
* The project checks (flat timing, views, scan) were not run on the trial's
  database. The repeater moves ``reg_clk``'s gated branch 42 ps earlier;
  the reg_clk port budgets count from the mean arrival that the sign-off
  run reads.
* The tree stage still leaves the wire from the ``reg_clk`` port to its
  gated branch's root without a buffer.
