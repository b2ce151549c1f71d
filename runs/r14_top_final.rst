.. ==========================================================================
.. r14_top_final.rst  Top of the closure make signoff, PASS
.. ==========================================================================

===========================================
R14 Top of the Closure make signoff
===========================================

1. Run
======

The closure ``make signoff NUM_THREADS=12`` (fresh checkout, ``build/``
empty) built the partition at c2272d1 (R13). Its first top build placed the
new scan stages beside ``u_link3``; a trial top of the same flow on R10's
views showed their leaf 90 ps after the register tree's mean and a flat skew
of 125 ps, so the run was stopped before the top's sign-off, the stages were
moved to the east end of the top's registers (d8d816a), and ``make signoff``
was run again in the same folder. It judged the unchanged partition again
(SIGNOFF PASS), rebuilt the top from its global placement, judged it and ran
``make -k checks``.

2. Results
==========

The verdict is **SIGNOFF PASS**, with 28 checks passed, levels among them
(judged against R13), and lock, frozen, antenna, rebuilt, faults and record not
applicable (lock: no locked copies beside this checkout).

============ ===========================================================
Check        Finding
============ ===========================================================
slack        func setup +22.0 ps (SS), hold +2.9 ps (FF); shift setup
             +4,394 ps (the -454 ps of R11 closed by the scan stages)
clocks       latency 443 ps, skew 39 ps, TT clock slew 15.3 ps (60 ps)
ir           0.87% against 2.0%
goals        die area 106,296 um2 against 106,800 um2
size         4,789 synthesized cells
mutants      96.7%, 100% in control logic
============ ===========================================================

The extracted routes before the ECO read -70.2 ps on ``table_index[5]`` to
``core_rdata[19]`` (nets of 21 to 37 fF in the register port). The ECO swapped
70 cells to SLVT (-23.3 ps), added 19 cells and routed 34 nets again; its
first attempt stopped on ``DRT-1231`` at ``u_reg_port.rdata_q[30]/SI``, and
the second, with that net's wires taken up, finished at +22.0 ps.

3. Project checks (make -k checks)
==================================

Scan shift (3,668 and 15,845 scan flops), xprop, SLVT, IR sums, flat timing
(SS setup +6.8 ps, hold +24.2 ps, insertion 534 ps, skew 85.5 ps; FF hold
+6.5 ps, skew 72.2 ps), views and R and C at both levels (partition C 1.018
and 1.002, top C 1.018 and 1.003, every path within 10%) pass. Two fail:

* stage margins, top: the routes took 101.1 ps of the 30 ps global-route
  margin (-70.2 ps before the ECO) and the tree's step 42.7 ps of 40. The
  top's own R and C, fitted on R11's sparse long wires, read the register
  port's dense nets short at global route. The partition holds every margin.
* trunk R and C: trunk resistance 0.784 of the extracted (limit 10%); the
  trunk values were fitted on R07's trunk.

.. image:: r14_lewes_rpl_route.png
