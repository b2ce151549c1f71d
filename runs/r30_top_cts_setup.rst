.. ==========================================================================
.. r30_top_cts_setup.rst  Top trial: setup repaired again after hold at the tree stage
.. ==========================================================================

=====================================================
R30 Top Trial: Setup Repaired Again After Hold at CTS
=====================================================

1. Run
======

A trial of the top's tree stage and global routing from the detailed
placement of R29 (``5_dplace.odb`` of the ``make signoff`` of bcaa32f, with
that call's partition views), run from 18:58 to about 19:50 UTC on
2026-12-24 at 3 threads beside that call's top stages. Its one change is
commit 808de50: ``flow/cts_lewes_rpl.tcl`` repairs setup once more after the
hold repair, with ``-skip_buffer_removal``, as the partition's tree stage
does. No detailed routing or sign-off ran on it. A first attempt at 2
threads stopped at the tree stage's ``check_setup`` (FLW-0064, 1,088
unconstrained endpoints) because it was started without the top's
technology file (``TECH_TCL=flow/tech_lewes_rpl.tcl``) that make passes.

2. Diagnosis
============

In R29 the tree stage's setup repair reached +63.2 ps, above its 55 ps
margin. The hold repair that followed inserted 659 buffers, among them the
padding of ``adp_tx_ready`` for the partitions (two BUFx2 ahead of the port
buffer and one after it), and the stage ended at +20.4 ps on
``adp2_tx_ready`` to ``u_link2``. The top's tree stage had no setup repair
after its hold repair. Global routing then read -4.1 ps on
``u_link2/adp_tx_ready`` before its repair, so the stage-margin check fails
at the tree stage.

3. Results
==========

================================ ============== ==============
Reading (flow, SS)               R29            R30
================================ ============== ==============
Tree stage, after its repair     +20.4 ps       +57.6 ps
Hold at FF after the tree stage  +8.7 ps        +5.3 ps
Global route, before repair      -4.1 ps        +26.7 ps
Global route, after repair       +46.6 ps       +46.7 ps
Worst before the GR repair       adp_tx_ready   core_rdata[19]
================================ ============== ==============

The last setup repair started at +17.3 ps on ``u_link2/adp_tx_ready``,
resized 21 cells and ended at +55.0 ps. Global routing consumed 30.9 ps of
the tree stage's 55 ps.

The global-route repair ended at +48.0 ps in the trial (R29: +47.9 ps),
with 813 endpoints still under its 105 ps margin. The worst of them before
the repair, ``core_rdata[19]``, is the register port's read mux under the
walker's SRAMs, on which R29's detailed routing read -9.1 ps (section 3 of
R29). The trial does not change that.
