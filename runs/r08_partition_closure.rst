.. ==========================================================================
.. r08_partition_closure.rst  Partition closure build and sign-off run
.. ==========================================================================

=============================================
R08 Partition Closure Build and Sign-off Run
=============================================

1. Run
======

The partition was built from an empty ``build/`` folder with
``make NUM_THREADS=8 handoff-rpl_link``, starting at commit 89c3c38, and judged
by ``make signoff`` at commit 843964e. The RTL is that of the freeze at
0e5b40d, since the one later change (the context write-back's constant bit,
``rtl/rule_walker.sv``) lies in the top. Three stages stopped on faults of the
flow, which were fixed and committed, and only the stages behind each fix ran
again:

* Global routing stopped in its repair on ``GRT-0183`` (heap underflow in 3D
  maze routing) on the clock net ``clknet_0_u_timer.g_slot[54].slot_clk``. The
  partition's clock nets now lose the tree builder's double-spacing rule ahead of
  global routing (9e6061e).
* The ECO stage padded 772 routed cells that were not new, because it took every
  cell outside ``PLACED`` status for a new one, and the placement check stopped
  on ``DPL-0033`` (93c62f2).
* With that fixed, the ECO's one hold buffer sent it to the incremental router,
  which stopped on ``DRT-1231`` at ``entry_flit[59]$_DFF_P_/SE``, a pin of a
  flop that the ECO had not touched. The ECO now mends a hold miss by moving one
  cell of the path to a slower flavour, so it needs no routing (b0bba63).

The flow of this run applies the stage setup margins (55, 40 and 30 ps), the
fitted wire R and C, a 20% slew and capacitance margin up to routing, the
clock gates' 100 ps lead at placement, later clock leaves for input registers
that the tree clocks early, and the input hold budgets of the Lewes-RPL
Constraints, section 3.3. The outline is fixed at 144.828 x 120.960 um and the
grid has M5 straps at 2.7 um.

.. image:: r08_rpl_link_route.png
   :width: 400

2. Stage results
================

The figures below come from the stage summaries in ``build/rpl_link/reports``
(setup at SS, hold at SS and FF, insertion and skew over the ``core_clk``
flops at SS).

===================== ========= ========= ======== ======== ========= ======
Stage                 Setup WNS Setup TNS Hold SS  Hold FF  Insertion Skew
===================== ========= ========= ======== ======== ========= ======
Placement, repaired   +9.0 ps   0.0 ps    .        .        .         .
Tree built            -94.5 ps  -3,154 ps -74.9 ps -73.1 ps 249 ps    47 ps
Late leaves added     +5.4 ps   0.0 ps    -74.9 ps -73.1 ps 249 ps    59 ps
Tree, repaired        +2.3 ps   0.0 ps    +18.0 ps +8.7 ps  246 ps    62 ps
Routes, before repair -29.0 ps  -288 ps   +2.5 ps  -19.9 ps 247 ps    69 ps
Routes, repaired      +10.3 ps  0.0 ps    +16.1 ps +0.9 ps  253 ps    65 ps
Extracted             -3.9 ps   -3.9 ps   +8.0 ps  +1.3 ps  249 ps    66 ps
ECO, SLVT swap        +6.1 ps   0.0 ps    +8.0 ps  -1.3 ps  249 ps    66 ps
ECO, hold swap        +6.1 ps   0.0 ps    +8.0 ps  +1.3 ps  249 ps    66 ps
===================== ========= ========= ======== ======== ========= ======

The clock-gate latency at placement cut the tree's first loss from 150.7 ps
(-142.4 ps in the first closure attempt) to 103.5 ps, and the tree repair
recovers the rest. The later clock leaves (eleven buffers in two rounds)
recovered the ``walk_rsp_valid`` paths into ``u_resend.g_control[*].passed_q``,
which lost about 40 ps to the tree's derate and their own early clock and
stood at -15.7 ps after the tree's repair without them. The tree repair added
4,219 hold buffers for the -60 ps input budgets. No margin was met at its own
stage, so the margins were consumed before the next stage began; the
stage-margin check of the Lewes-RPL Project Checks gives the full table.

Global routing ended with no overflow (M2 42%, M3 49%, M4 40%, M5 32%, M6 21%
of the resources) over 398,488 um. Detailed routing took 24 minutes at 8
threads (markers 12,567, 3,382, 3,024, 398, 55, 12, 12, 0), against 90 minutes
in R06.

.. image:: r08_rpl_link_congestion.png
   :width: 400

The ECO swapped 17 cells to SLVT on four endpoints below 10 ps, which left
``in_flit[194]$_DFF_P_/D`` 1.3 ps short of hold at FF. One cell on that path
moved to a slower flavour, and the routed database passed on with no routing.

3. Sign-off
===========

The sign-off run of ``make signoff`` gave SIGNOFF FAIL with 25 checks passed.

============ ======= ===========================================================
Check        Result  Finding
============ ======= ===========================================================
slack        pass    setup +6.0 ps (SS), hold +2.3 ps (FF), 17,910 endpoints
clocks       fail    latency 229 ps, skew 64 ps, port skew 43.2 ps of 45.5 ps;
                     clock slew at TT 113.3 ps at ``scan_lockup_0/CLK``, 16 of
                     3,676 pins over 60 ps
electrical   fail    nothing fails under the two pending rows (slew and port
                     buffers), which must go
ir           pass    VDD 0.44%, VSS 0.46% against 1.0%
drc, lvs     pass    0 router markers, 0 judged DRC markers
goals        pass    die area 18,097 um2 against 18,200 um2
mutants      pass    30 of 30, 19 of 20 in control logic
============ ======= ===========================================================

The 16 pins are the leaf ``clknet_5_10__leaf_core_clk_regs``: its BUFx16f
drives the lockup latches of chains 0 to 4, which stand at the chains' east
ends along the whole height of the core, and eleven ``u_timer.live`` flops.
The worst path at SS is the first line of the report below::

  Startpoint: walk_rsp_valid (input port clocked by core_clk)
  Endpoint: u_resend.g_control[3].passed_q$_DFF_P_
  ...
  0.0192  0.8739 v input326/Y (BUFx12f_ASAP7_75t_SL)
  0.0543  0.9281 ^ _34125_/Y (INVx5_ASAP7_75t_SL)

4. Fix
======

Leaves wider than 50 um (half perimeter) are cut onto copies of their buffer
after the tree is built (``flow/clock_leaves.tcl``, shared with the top's tree
stage, commit 6d93e24). The partition was built again from its tree stage on
this run's placement (R09).

5. Not checked
==============

* The stage margins were not met at their own stages, which the stage-margin
  table shows. Each stage's repair stopped short on paths that its moves cannot
  shorten (the walker inputs at placement, the register paths at the tree).
* The scan shift simulation and the flat timing were not run on this
  partition, because R09 replaces it.
