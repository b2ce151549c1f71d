.. ==========================================================================
.. r41_top_power_trial.rst  Top trial with sized trees and a port buffer
.. ==========================================================================

===================================================================
R41 Top Trial: Sized Register Trees, reg_clk Port Buffer, ECO Rules
===================================================================

1. Run
======

The top was built from R38's placement (``5_dplace.odb``) on R37's
partition hand-off, in an uncommitted working tree of 542be64, with:

* the tree stage's clock-port buffer: each load of a clock port farther
  than 150 um from the port gets a BUFx16f halfway, on the port net's rule
  (``FLW-0148``);
* the top's register trees sized to their loads as in R40, the trunk,
  branches, leaves to the partitions and the tap chain kept (``FLW-0149``);
* the ECOs' clearance rule (``clear_trunk_neighbours`` in
  ``flow/eco_route.tcl``) on every net that an ECO routes anew, and in the
  first attempt also on every net with a wire on M6 or M7 within 2 um of a
  trunk wire;
* the endpoint tables of ``flow/endpoints.tcl``.

``make final-lewes_rpl gds-lewes_rpl NUM_THREADS=6`` ran the tree stage,
global and detailed routing from 21:44 UTC on 2026-12-25; the first ECO
was stopped and run again at 7 threads (section 3).

2. Tree and routing
===================

The tree stage buffered ``reg_clk``'s one distant load:

::

    [INFO FLW-0148] reg_clk: clkbuf_0_reg_clk/A 345.7 um from the port, repeated at 163.1 16.3 um
    [INFO FLW-0149] core_clk: 113 clock buffers sized down to their loads, 41 kept
    [INFO FLW-0149] reg_clk: 20 clock buffers sized down to their loads, 8 kept

The buffer stands where R38's second ECO had put its repeater
(163.134, 16.2 um), and the second ECO of this trial found no clock-port
load over the slew limit (``FLW-0171``: 0), so no clock cell was added
after routing.

============================== ========== ========== =========== ===========
Stage (flow reading)           Setup (ps) Hold FF    Insertion   Skew (ps)
============================== ========== ========== =========== ===========
Tree, before its repair        +45.4      -31.1      475.8       42.0
Tree, after its repair         +57.2      +4.1       474.6       41.7
Global route, before repair    +27.0      -0.8       489.3       46.0
Global route, after repair     +27.6      +10.0      491.8       46.0
Detailed route, extracted      +35.8      -1.2       483.6       47.1
============================== ========== ========== =========== ===========

R38 read +35.8, +56.9, +30.9, +19.2 and +19.1 ps of setup at the same
points. The top's own register trees have 7.2 ps more skew than R38's
(41.7 against 34.5 ps at the tree stage), within the 6 ps bound on each
pin; the flat reading of the tree stage is unchanged (517.6 ps insertion,
74.3 ps skew). The sizing now also holds each arrival inside the built
tree's range, after R40's partition showed skew growing (section 5).

Global routing still spends its overflow iterations on the two GCells at
(326.0, 17.7) to (326.6, 18.8) um, under the register port's read mux,
with capacity 22 and usage 202 in the vertical direction, and drops the
tree builder's rule on ``clknet_0_u_reg_block.rdata_clk``,
``clknet_1_1_0_clknet_top_regs`` and ``clknet_top`` (``GRT-0273``).
``reg_clk``'s port net keeps its rule in this trial. The overflow's cause
in that region was not traced.

Endpoint losses (``make stage-losses``, endpoints within 150 ps):

============== ======== ===== ====== ===== ==========================================
Margin         Kind     Count Median p99   Worst (ps), endpoint
============== ======== ===== ====== ===== ==========================================
clock tree     register 53    22.4   58.1  58.1, ``u_link3/walk_rsp_valid``
clock tree     port     1058  24.7   26.3  26.3, ``u_link2/fab_flit[95]``
global route   register 44    24.1   66.4  66.4, ``core_rdata[8]``
global route   port     1081  -21.4  -18.2 47.2, ``u_reg_block.g_events[1].nak_q[18]`` (SI)
============== ======== ===== ====== ===== ==========================================

The register port's read path to ``core_rdata[8]`` lost 66.4 ps from the
global-route repair to extraction, the loss that the 105 ps margin and the
1.55 late derate carry.

3. ECOs
=======

The first attempt of the first ECO put the clearance rule on the 21 nets
it routed anew and on 168 nets within 2 um of the trunk:

::

    [INFO FLW-0174] clearance rule on 21 nets to route and 168 nets within 2.0 um of 10 trunk nets
        Completing 60% with 836 violations.
        elapsed time = 00:25:56, memory = 10525.17 (MB).

R38's first ECO stood at 193 markers at 60% of its first pass. The rule
turned the neighbours' existing wires, placed at the default spacing to
other nets, into markers that the router had to take up. That attempt was
stopped; the reach is 0 by default since, and only the nets routed anew
get the rule. The second run of the first ECO routed on its first attempt,
with no ``DRT-1231``, and the second ECO found no net closer to a trunk
wire than the wide spacing before it routed.

Both ECOs routed on their first attempt. The first ECO repaired from
+35.8 ps setup and -1.2 ps hold at FF, added 11 cells and routed 21 nets
again under the rule; the second buffered two partition-pin nets, found
no clock-port load over the slew limit and no net closer to a trunk wire
than the wide spacing, routed four nets and left none beside the trunk:

::

    [INFO FLW-0171] 0 clock-port loads over the slew limit given a repeater
    [INFO FLW-0157] 10 trunk-rule nets kept on M6 M7; 0 other nets closer than the wide spacing
    [INFO FLW-0151] 4 nets to route again, 0 of them beside the trunk, 0 for pin access
    [INFO FLW-0173] no net closer to a trunk wire than the wide spacing after routing

The flow's final reading is setup +48.2 ps at SS, hold +1.0 ps at FF,
insertion 484.3 ps and skew 47.0 ps for the top's registers.

4. Sign-off and power
=====================

``signoff run signoff/lewes_rpl.toml -j 4`` ran on the trial's database
with R37's partition run in place for ``levels``. Its power check gives
the top's own cells 2.321 mW at TT against R38's 2.469 mW (-0.148 mW),
from the register trees' sizing; the partitions count at R37's
39.82 mW each, so the trial shows nothing of R40's partition saving.
