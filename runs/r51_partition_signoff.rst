.. ==========================================================================
.. r51_partition_signoff.rst  Partition of the make signoff of 5338cee
.. ==========================================================================

=================================================
R51 Partition of the Make Signoff of 5338cee
=================================================

1. Run
======

A fresh clone of commit 5338cee, with ``build/`` empty, ran
``make signoff NUM_THREADS=12`` from 02:49 UTC on 2026-12-27. The
partition was built to GDS and hand-off views by 04:24 UTC, and its
sign-off run (``-j 3``, beside the top's build) gave SIGNOFF PASS at
05:26. The call did not end on its own: at 05:27, during the top's second
ECO, a signal sent to a trial build's ``make gds-lewes_rpl
final-lewes_rpl`` also matched the call's sub-make of the same targets and
ended both. ``make signoff NUM_THREADS=12`` was then called again in the
same checkout at 05:41 (R52). It took every partition stage from the first
call, since nothing had changed, and ran the partition's sign-off again
(SIGNOFF PASS at 06:35, the same figures). A third run of
``signoff run signoff/rpl_link.toml -j 3 --record`` on the same database,
beside the top's trial of R52, gave SIGNOFF PASS with the same figures at
07:27 and wrote the partition's rows of ``runs/signoff.csv``.

The partition's RTL, constraints and flow are those of R49. 5338cee
changes the scan scripts that the partition also runs
(``flow/scan_replace.tcl``, ``flow/scan_stitch.tcl``); they act only on a
scan segment written in the RTL, which the partition has none of, and its
chain file is byte for byte that of R49.

2. Stages
=========

=============================== ========== ========== ===========
Stage (flow reading)            Setup (ps) Hold FF    Skew (ps)
=============================== ========== ========== ===========
Placement, after its repair     +40.9
Tree, before its repair         +17.7      -69.8      54.8
Tree, after its repair          +39.1      -2.0       56.0
Global route, before repair     +19.3      -19.9      44.9
Global route, routed again      +10.4      -3.8       45.6
Global route, after last repair +26.2      +10.0      45.6
Detailed route, extracted       +19.5      -3.3       57.2
Final (after the ECO)           +19.5      +2.4       57.2
=============================== ========== ========== ===========

The stages repeat R49 through the tree stage and the first global
routing to the tenth of a picosecond, at the same 12 threads. From there
they part: the global router's first pass already differs by four vias
(203,311 against 203,307 pin vias) and by 0.2 um of wire in the repair's
starting length, and the repairs then take different paths (one clock net
detoured after the repairs, against four in R49). Runs of this flow at a
fixed thread count repeat their figures through the tree stage, not
beyond. Detailed routing ended with no violation. The ECO moved one cell
to a slower flavour in each of two rounds and routed nothing again:

::

    [INFO FLW-0140] round 0: 1 hold paths below 2 ps, 1 cells moved to a slower flavour
    [INFO FLW-0140] round 1: 1 hold paths below 2 ps, 1 cells moved to a slower flavour
    [INFO FLW-0140] round 2: 0 hold paths below 2 ps, 0 cells moved to a slower flavour
    [INFO FLW-0130] setup 19.5 ps and hold 2.4 ps met on extracted parasitics; nothing to route again

3. Results
==========

The verdict of the first call's sign-off run is **SIGNOFF PASS**:

::

    PASS  slack        36 of 36 items passed, 511 s
    PASS  clocks       10 of 10 items passed, 1198 s
    PASS  drc          3 of 3 items passed, 2295 s
    PASS  mutants      2 of 2 items passed, 2478 s
    SIGNOFF PASS rpl_link: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

=============================== ============ ============
Figure                          R49          R51
=============================== ============ ============
setup, SS (ps)                  +10.0        +19.5
hold, FF (ps)                   +2.1         +4.7
clock latency, skew (ps)        224, 51.7    222, 54.2
port skew at SS (ps, at most    30.6         33.4
45.5)
clock slew at TT (ps)           27.0         26.0
placed cells                    34,234       33,800
cell area (um2)                 4,271.8      4,237.9
power (mW)                      39.750       39.666
own cells (mW)                  10.833       10.752
clock power (mW)                2.591        2.584
IR drop (VDD, VSS)              0.26, 0.37%  0.26, 0.38%
mutants, all and control        100%, 95%    100%, 95%
=============================== ============ ============

The worst setup path is ``event_seq[3]`` to ``search_seq[8]`` (+19.5 ps);
the worst hold path at FF is ``fab_flit[11]`` to
``u_ports.skid_word[11]`` (+4.7 ps, which the flow read as +2.4 ps), and
at SS ``cfg_enable`` to ``u_ports.link_enable`` (+19.1 ps). The worst
slew is 301.2 ps at ``wire1716/A`` (SS), against 320 ps. The control
mutant that survives is 107, as in R49.

The own cells take 10.752 mW at TT, 0.08 mW less than in R49 and 0.03 mW
less than release 1.1's 10.778 mW; the 10% reduction asked for release 1.2
is not met. The layout is below.

.. image:: r51_rpl_link_gds.png
