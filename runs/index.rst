.. ==========================================================================
.. index.rst  Table of implementation runs
.. ==========================================================================

===============
Lewes-RPL Runs
===============

1. Runs
=======

Each row is one run, with the stage it reached and its figures at that stage.
Setup figures are at SS with the functional constraints, hold figures at FF.
Overflow and DRC count are given once a run reaches global and detailed
routing.

=== ========= ======= ================== ======== ========= ========= ======== ===== ============
Run Level     Commit  Stage reached      WNS (ps) TNS (ps)  Hold (ps) Overflow DRC   Area (um2)
=== ========= ======= ================== ======== ========= ========= ======== ===== ============
R01 rpl_link  2a90b28 synthesis          .        .         .         .        .     9,299
R01 lewes_rpl 2a90b28 synthesis          .        .         .         .        .     1,683
R02 rpl_link  2a90b28 detailed placement -17.2    -77.4     .         .        .     10,086
R03 lewes_rpl 2a90b28 detailed placement +4.8     0.0       .         .        .     74,533
R04 rpl_link  2a90b28 detailed route     -23.2    -201.4    -0.3      0        2     10,641
R05 lewes_rpl 03bbaf2 GDS                -205.0   -205.0    -54.6     0        0     74,729
R06 rpl_link  d9b94d9 GDS, sign-off      +7.8     0.0       +2.7      0        0     10,594
R07 lewes_rpl 4937c7a GDS, sign-off      +44.1    0.0       -51.4     0        0     74,625
R08 rpl_link  843964e GDS, sign-off      +6.0     0.0       +2.3      0        0     10,836
R09 rpl_link  382f91f GDS, sign-off      +8.5     0.0       +1.0      0        0     10,804
R10 rpl_link  127eb92 GDS, sign-off      +10.9    0.0       +1.9      0        0     10,842
R11 lewes_rpl 127eb92 GDS, sign-off      +33.8    0.0       +4.9      0        0     74,944
R12 rpl_link  8d34cd3 ECO, sign-off PASS +10.9    0.0       +1.9      0        0     10,842
R13 rpl_link  c2272d1 GDS, sign-off PASS +23.2    0.0       +3.8      0        0     10,838
R14 lewes_rpl d8d816a GDS, sign-off PASS +22.0    0.0       +2.9      0        0     74,872
R15 lewes_rpl 3729073 GDS (trial)        +33.6    0.0       +5.3      0        0     74,914
R16 rpl_link  3729073 ECO (stopped)      +9.9     0.0       +0.7      0        0     10,842
R17 rpl_link  c46689a GDS, sign-off PASS +16.8    0.0       +1.4      0        0     10,844
R18 lewes_rpl 14b12c5 ECO 2, sign-off    +39.0    0.0       -22.4     0        0     74,913
R19 rpl_link  31a0962 GDS, sign-off PASS +16.8    0.0       +1.4      0        0     10,844
R20 lewes_rpl 31a0962 GDS, sign-off PASS +47.6    0.0       +3.9      0        0     74,913
R21 rpl_link  76ff871 GDS, sign-off PASS +16.8    0.0       +1.4      0        0     10,844
R22 lewes_rpl 76ff871 GDS, sign-off PASS +47.7    0.0       +4.4      0        0     74,883
R23 lewes_rpl 83e4cc3 GDS (trial)        +53.5    0.0       +0.5      0        0     74,911
R24 rpl_link  f9d18d1 GDS, sign-off PASS +9.6     0.0       +1.8      0        0     10,963
R25 lewes_rpl f9d18d1 GDS, sign-off PASS +20.7    0.0       +6.1      0        0     74,920
R26 lewes_rpl 83e4cc3 GDS (trial)        +49.1    0.0       -1.0      0        0     74,911
R27 rpl_link  bcaa32f global route (tr.) +26.4    0.0       -30.8     0        .     .
R28 rpl_link  bcaa32f GDS, sign-off PASS +21.6    0.0       +1.1      0        0     10,836
R29 lewes_rpl bcaa32f GDS, sign-off PASS +27.6    0.0       +1.4      0        0     74,885
R30 lewes_rpl 808de50 global route (tr.) +26.7    0.0       -0.1      0        .     .
R31 lewes_rpl 5f2c9e2 routed (trial)     +61.5    0.0       +5.7      0        0     74,914
R32 lewes_rpl 428606d GDS (trial)        +47.2    0.0       +1.4      0        0     74,902
R33 lewes_rpl 7856bd7 ECO 1 (trial)      +49.9    0.0       +0.2      0        0     .
R34 rpl_link  8004dc4 GDS, sign-off PASS +15.9    0.0       +0.9      0        0     10,835
R35 lewes_rpl 8004dc4 GDS, sign-off FAIL +16.6    0.0       +3.8      0        1     74,909
R36 lewes_rpl 05c5b13 ECO 2 (trial)      +16.6    0.0       +3.8      0        0     .
R37 rpl_link  5edec61 GDS, sign-off PASS +15.9    0.0       +0.9      0        0     10,835
R38 lewes_rpl 5edec61 GDS, sign-off PASS +16.6    0.0       +3.8      0        0     74,909
R40 rpl_link  542be64 GDS, sign-off tr.  +2.1     0.0       +1.5      0        0     10,622
R41 lewes_rpl 542be64 routed (trial)     +35.8    0.0       -1.2      0        0     74,882
R42 rpl_link  542be64 routed (trial)     -5.5     -26.6     -1.7      0        0     .
R44 rpl_link  4abf24c GDS, sign-off PASS +10.1    0.0       +4.7      0        0     10,831
R45 lewes_rpl 4abf24c GDS, sign-off FAIL +46.2    0.0       +5.8      0        0     74,884
R46 rpl_link  c7e4d61 GDS (trial)        +9.4     0.0       +2.7      0        0     10,548
R47 rpl_link  0964df7 GDS, sign-off FAIL +12.4    0.0       +3.7      0        0     10,895
R47 lewes_rpl 0964df7 GDS, no verdict    +50.4    0.0       +5.1      0        .     74,884
R48 rpl_link  2dd38e0 global route (tr.) +15.7    0.0       +7.5      0        .     10,901
R49 rpl_link  f00ddd2 GDS, sign-off PASS +10.0    0.0       +2.1      0        0     10,901
R50 lewes_rpl f00ddd2 GDS, sign-off PASS +41.1    0.0       +8.8      0        0     74,904
R51 rpl_link  5338cee GDS, sign-off PASS +19.5    0.0       +4.7      0        0     10,867
R52 lewes_rpl b5c1fbf GDS, sign-off PASS +22.5    0.0       +5.0      0        0     74,862
R53 rpl_link  8bd6173 GDS, sign-off PASS +10.5    0.0       +2.1      0        0     10,901
R54 lewes_rpl 8bd6173 GDS, sign-off PASS +33.1    0.0       +1.8      0        0     74,865
R55 rpl_link  1164a4e GDS, sign-off PASS +10.8    0.0       +3.5      0        0     10,901
R55 lewes_rpl 1164a4e ECO (stopped)      +13.0    0.0       +0.6      0        .     .
R56 rpl_link  a01e3c8 GDS, sign-off PASS +17.8    0.0       +2.3      0        0     .
R56 lewes_rpl 3002bcc GDS, sign-off PASS +12.2    0.0       +3.3      0        0     .
R57 lewes_rpl 3002bcc GDS, flat PASS     +12.2    0.0       +3.3      0        .     .
R58 rpl_link  75e49ab GDS, sign-off PASS +20.6    0.0       +2.9      0        0     10,911
R59 lewes_rpl 75e49ab GDS, sign-off PASS +22.2    0.0       +3.4      0        0     74,863
=== ========= ======= ================== ======== ========= ========= ======== ===== ============

Areas include the SRAMs. The top's area includes the four partitions as macros.
R11's WNS is that of ``func``; its ``shift`` output paths miss by 454 ps (R11,
section 3).
R15's and R16's figures are the flow's own report of their final databases;
neither finished a sign-off run. R18's, R20's, R22's and R23's areas are those of their
routed stage, before the ECOs. R19 and R20 ran at commit 4d25530 up to the
top's routed stage and at 31a0962 from its ECOs on, in one checkout; the two
commits differ only in the top's second ECO. R21 and R22 come from one call
of ``make signoff`` in a fresh checkout. R23 is a trial of the top from R22's
placement with the tree margin of 55 ps; its figures are the flow's own, and
no sign-off run was made on it. R24 and R25 come from one call of
``make signoff`` in a fresh checkout of f9d18d1. R26 is a trial of the top
from R23's tree database with an uncommitted change (the tree builder's
rules cleared before global routing); its figures are the flow's own. R27
is a trial of the partition's global routing alone from R24's tree
database, with M6 held back by a tenth; its figures are the flow's clock
summary before any repair.
R28 and R29 come from one call of ``make signoff`` in a fresh checkout of
bcaa32f. R30 is a trial of the top's tree stage and global routing from
R29's placement with the change of 808de50; its figures are the flow's
reading before the global-route repair.
R31 is a trial of the top from R29's placement with the leaf buffers in the
M6 band and 0.65 of M2 held back, at the trunk values of R20; its figures
are the flow's reading of its routed database on extraction, before any
ECO, and no sign-off run was made on it.
R32 is a build of the top alone, by make in a fresh checkout of 428606d,
from global placement on, with R28's partition and R29's synthesis,
floorplan, grid and scan; its figures are the flow's final summary (its
sign-off run is in its record, section 5), and its area that of its routed
stage. R33 is a trial of the top's
global and detailed routing from R32's tree with the change of 7856bd7; its
figures are the flow's final reading after its first ECO, which routed
nothing again; its second ECO and sign-off did not run.
R34 and R35 come from one call of ``make signoff`` in a fresh checkout of
8004dc4; their areas are those of the routed stage. R35's DRC figure is the
one spacing marker of the sign-off run's routing check (the router ended
with none). R36 is a trial of the top's second ECO of 05c5b13 on R35's
final database, with a sign-off run whose only failure is ``record``
against R29's figures.
R37 and R38 come from one call of ``make signoff`` in a fresh checkout of
5edec61; their areas are those of the routed stage. Every stage up to the
top's first ECO repeated R34's and R35's figures.
R39 is no run of the flow: it reads R37's and R38's build for the power
of each cell class, stage and unit, and runs the sign-off command's power
check alone over the bench's measured window.
R40 to R42 ran in uncommitted working trees of 542be64 with the flow
changes that the commit after it holds, each described in its record. R40
is the partition from R37's global placement; its sign-off run failed
only ``record``, against release 1.1's figures. R41 is the top from R38's
placement on R37's partition; its figures are the flow's reading of the
routed database on extraction, before the ECOs. R42 routes R40's tree
database again with the power recovery; its figures are the same reading.
R43 is no run of the flow: it records the RTL mends of fe74afd, their
testbench runs on the old RTL and the placements that shaped them.
R44 and R45 come from one call of ``make signoff`` in a fresh checkout of
4abf24c, which failed the top's electrical check and the partition's stage
margins; their areas are those of the routed stage. R46 ran release 1.1's
RTL in a working tree of c7e4d61 with the flow of 2465b01 and the guarded
power recovery of 88f561c; its figures are those of its power, slack and
clocks checks.
R47 comes from one call of ``make signoff`` in a fresh checkout of
0964df7; the partition's figures are its sign-off run's, the top's the
flow's final reading, since the call was stopped during the top's
sign-off run. R48 ran the partition's global-route stage of 2dd38e0 from R47's
tree database; its figures are the flow's reading after the stage's last
repair.
R49 and R50 come from a fresh checkout of 575be90, whose call of ``make
signoff`` built the partition to GDS and failed its hold at sign-off, and a
second call at f00ddd2 in the same checkout, which ran the partition's ECO
on and the whole top; their areas are those of the routed stage.
R53 and R54 come from one call of ``make signoff`` in a fresh checkout of
8bd6173 with ``build/`` empty; their areas are those of the routed stage.
R55's top row is the flow's reading at the last stage reached. R56's top
row is its sign-off run's, after the build was finished in a later call
(R56, section 4); R57's WNS and hold are the flow's final reading, and
flat timing reads +12.2 ps at SS and +3.3 ps at FF. R58 and R59 come from
one call of ``make signoff`` at the default four threads in a fresh
checkout of 75e49ab with ``build/`` empty; their areas are those of the
routed stage.

2. Records
==========

* R01 Trial Synthesis and Wheel Size (``r01_trial_synthesis.rst``)
* R02 Partition Placement at 909 ps (``r02_partition_placement.rst``)
* R03 Top Placement at 909 ps (``r03_top_placement.rst``)
* R04 Partition Clock Tree and Routing at 909 ps (``r04_partition_route.rst``)
* R05 Top Clock Tree, Routing and GDS at 909 ps (``r05_top_route.rst``)
* R06 Partition Routed to GDS and First Sign-off Run (``r06_partition_signoff.rst``)
* R07 Top Routed on the Partition Hand-off and Sign-off Run (``r07_top_signoff.rst``)
* R08 Partition Closure Build and Sign-off Run (``r08_partition_closure.rst``)
* R09 Partition Rebuilt from its Tree, Wide Leaves (``r09_partition_leaves.rst``)
* R10 Partition of the Final make signoff (``r10_partition_final.rst``)
* R11 Top of the Final make signoff (``r11_top_final.rst``)
* R12 Partition ECO with the Mode Ports' Slew Repair (``r12_partition_eco.rst``)
* R13 Partition of the Closure make signoff (``r13_partition_final.rst``)
* R14 Top of the Closure make signoff (``r14_top_final.rst``)
* R15 Top Trial with Its Own Stage Margins (``r15_top_margins.rst``)
* R16 Closure Run of 3729073, Stopped at the Partition (``r16_partition_stopped.rst``)
* R17 Partition of the Closure make signoff (``r17_partition_final.rst``)
* R18 Top of the Closure make signoff (``r18_top_final.rst``)
* R19 Partition of the Closure Build of 31a0962 (``r19_partition_final.rst``)
* R20 Top of the Closure Build of 31a0962 (``r20_top_final.rst``)
* R21 Partition of the Make Signoff of 76ff871 (``r21_partition_final.rst``)
* R22 Top of the Make Signoff of 76ff871 (``r22_top_final.rst``)
* R23 Top Trial with a Tree Margin of 55 ps (``r23_top_margin.rst``)
* R24 Partition of the Make Signoff of f9d18d1 (``r24_partition_signoff.rst``)
* R25 Top of the Make Signoff of f9d18d1 (``r25_top_signoff.rst``)
* R26 Top Trial with the Tree Builder's Rules Cleared at GR (``r26_top_groute_ndr.rst``)
* R27 Partition Trial: the Tree's Detour Round the Meta SRAM (``r27_partition_groute_m6.rst``)
* R28 Partition of the Make Signoff of bcaa32f (``r28_partition_signoff.rst``)
* R29 Top of the Make Signoff of bcaa32f (``r29_top_signoff.rst``)
* R30 Top Trial: Setup Repaired Again After Hold at CTS (``r30_top_cts_setup.rst``)
* R31 Top Trials: the Read Mux on M2 and the Trunk Band (``r31_top_read_mux_trunk.rst``)
* R32 Top Trial Build of 428606d from Placement, and Trial R33 (``r32_top_refit_build.rst``)
* R34 Partition of the Make Signoff of 8004dc4 (``r34_partition_signoff.rst``)
* R35 Top of the Make Signoff of 8004dc4 (``r35_top_signoff.rst``)
* R36 Top Trial: the Second ECO with Clock-Port Repeaters and a Trunk Check After Routing (``r36_top_eco_fix.rst``)
* R37 Partition of the Make Signoff of 5edec61 (``r37_partition_signoff.rst``)
* R38 Top of the Make Signoff of 5edec61 (``r38_top_signoff.rst``)
* R39 Power of Release 1.1 by Cell Class, Stage and Unit (``r39_power_breakdown.rst``)
* R40 Partition Trial: Clock Buffers Sized to Their Loads, Small Repeaters (``r40_partition_power_trial.rst``)
* R41 Top Trial: Sized Register Trees, reg_clk Port Buffer, ECO Rules (``r41_top_power_trial.rst``)
* R42 Partition Trial: Power Recovery at Global Routing (``r42_partition_recovery_trial.rst``)
* R43 RTL Mends of the Replay Engine, Register Port and Rule Walker (``r43_replay_register_mends.rst``)
* R44 Partition of the Make Signoff of 4abf24c (``r44_partition_signoff.rst``)
* R45 Top of the Make Signoff of 4abf24c (``r45_top_signoff.rst``)
* R46 Partition Trial: Power Recovery Under a Raised Setup Uncertainty (``r46_partition_guarded_recovery.rst``)
* R47 Make Signoff of 0964df7: Partition and Top (``r47_signoff_0964df7.rst``)
* R48 Partition Trials: Clock Nets First in Global Routing (``r48_partition_groute_clocks.rst``)
* R49 Partition of the Make Signoff of f00ddd2 (``r49_partition_signoff.rst``)
* R50 Top of the Make Signoff of f00ddd2 (``r50_top_signoff.rst``)
* R51 Partition of the Make Signoff of 5338cee (``r51_partition_signoff.rst``)
* R52 Top of the Make Signoff of 5338cee, ECO Stage Finished at b5c1fbf (``r52_top_signoff.rst``)
* R53 Partition of the Make Signoff of 8bd6173 (``r53_partition_signoff.rst``)
* R54 Top of the Make Signoff of 8bd6173 (``r54_top_signoff.rst``)
* R55 Make Signoff of 1164a4e at Four Threads, Stopped in the Top's ECO (``r55_four_thread_build.rst``)
* R56 Four-Thread Build of the Calibrated Flow, Partition of a01e3c8 and Top (``r56_four_thread_fix_build.rst``)
* R57 Top Trial of 3002bcc at 12 Threads on R56's Partition (``r57_top_trial_twelve_threads.rst``)
* R58 Partition of the Four-Thread Make Signoff of 75e49ab (``r58_partition_signoff.rst``)
* R59 Top of the Four-Thread Make Signoff of 75e49ab (``r59_top_signoff.rst``)
* N01 Top Hold on Straight Inputs and Skew Figure (``n01_top_hold_skew.rst``)
