# Lewes-RPL

Lewes-RPL is the replay and ack/nak engine of a chiplet link controller, built on
ASAP7 for 1.1 GHz at the SS corner (0.63 V, 100 C). Four replay partitions
(`rpl_link`), one for each die-to-die link, stamp every 256-bit flit with a
12-bit sequence number, keep it in a four-bank replay buffer until the far side
acknowledges it, and resend it on a nak or a timeout, by go-back-N or
selectively. The top level (`lewes_rpl`) holds the rule walker that serves retry
events from all four links, and the register port that loads its rule and
context tables. The design has 22 SRAMs and about 101,700 synthesized cells
(four partitions of 24,224 and a top of 4,798 in the first synthesis, against
the early estimate of 111,000). The top's planned size is its first synthesis,
because its own logic is only the walker, the register port and block, the
reset synchronizers and the scan threading, and nothing was added to reach the
early estimate of 15,000.

![Top with the four partitions merged, below M5](runs/r38_lewes_rpl_gds.png)

The picture shows the top's GDS of R38 with the partitions' layouts merged, drawn
below M5: the four partitions in a row, each with its four replay-buffer banks
and metadata store, the table column between `u_link1` and `u_link2`, the
north strip of fabric port buffers and the south strip with the walker,
register block and adapter port buffers.

## Status

Both levels are **signed off**: the latest call of `make signoff`, of
commit 5edec61 in a fresh checkout with `build/` empty (R37, R38, from
11:36 to 16:37 UTC on 2026-12-25), gives **SIGNOFF PASS** for the
partition (28 checks) and for the top (29 checks), with the locked limits
compared (`lock`) and the partition judged inside the top (`levels`).
Every project check of `make -k checks` in that call passed: scan shift,
four-state reset, SLVT, IR share, flat timing (skew 80.4 ps at SS, hold
+3.8 ps at FF), stage margins at both levels, hand-off views, the R and C
fit of both levels and the trunk check (R 0.984, C 1.012).

The call of 8004dc4 (R34, R35) had failed the top on two items, the slew
into `reg_clk`'s gated branch (0.389 ns at SS) and one M6 spacing marker
beside the trunk. The top's second ECO of 05c5b13 repairs both: a load of
a clock port over the slew limit gets a repeater halfway from the port, and
every net is measured against the trunk again after routing. In R38 the
router moved `_3452_` beside the trunk again in the first attempt; the
check after routing stopped it (FLW-0172), and make's second attempt
routed that net under the clearance rule and ended clean.

`signoff run --release` on the same build also gives SIGNOFF PASS at both
levels (29 and 30 checks, `record` compared with the call's
`runs/signoff.csv`; R38, section 5). Release 1.1 is tagged `v1.1`.

Release 1.2 lowers power at the same targets. R39 breaks release 1.1's
power down by cell class, stage and unit; the partition's own cells take
10.78 mW at TT, 2.65 mW of it in a clock tree built wholly of BUFx16f and
1.85 mW in BUFx12f repeaters on the SRAM write data. The flow now sizes
every clock buffer to its loads with each clock pin's arrival held, keeps
the largest buffers out of the repeaters, and recovers power at the
partition's global routing. The tree stage buffers `reg_clk`'s long port
wire, and every net that an ECO routes anew gets the trunk's clearance
rule. These changes have run as trials only: R40 saved 1.02 mW of the
partition's 10.78 mW (9.5%) and passed every sign-off check but `record`,
R42 with the power recovery saved 1.54 mW (14.3%) with setup +1.5 ps and
hold +2.8 ps, and R41 routed the top's ECOs on their first attempts with
0.15 mW off the top's own 2.47 mW. No call of `make signoff` has been made with them, and the
figures below are release 1.1's.

`signoff/pending` is empty. The RTL was frozen at 0e5b40d. Its one later
change writes the context write-back's constant last-valid bit in
`rtl/rule_walker.sv`, because equiv and rtl failed on the SRAM input that
synthesis tied high (R07).

## Targets

Each target is given against the latest measured figure and the run that
measured it. Figures that involve the fakeram macros rest on their
typical-only abstract views and are estimates. Every figure comes from the
one call of `make signoff` at commit 5edec61: the partition from R37, the
top from R38, and the project checks from the `make -k checks` of that
call, on the same folder.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS (28 checks, lock included) | [R37](runs/r37_partition_signoff.rst) | 5edec61 |
| Top sign-off | SIGNOFF PASS | PASS (29 checks, lock and levels included) | [R38](runs/r38_top_signoff.rst) | 5edec61 |
| Partition setup and hold, sign-off | 0 ps or better | +15.9 ps (SS), +0.9 ps (FF) | [R37](runs/r37_partition_signoff.rst) | 5edec61 |
| Top setup and hold, sign-off, func | 0 ps or better | +16.6 ps (SS), +3.8 ps (FF) | [R38](runs/r38_top_signoff.rst) | 5edec61 |
| Top setup, sign-off, shift | 0 ps or better | +4,438.0 ps at SS | [R38](runs/r38_top_signoff.rst) | 5edec61 |
| Clock insertion, skew, flat across both levels | 595 ps, 100 ps | 531.4 ps, 80.4 ps at SS; 354.0 ps, 67.9 ps at FF (flat setup +12.3 ps SS, hold +19.7 ps SS and +3.8 ps FF) | `make check-flat-timing` of R37 and R38 | 5edec61 |
| Clock slew at TT, register pins | 60 ps | 47.2 ps (partition, at a lockup latch), 14.6 ps (top) | [R37](runs/r37_partition_signoff.rst), [R38](runs/r38_top_signoff.rst) | 5edec61 |
| Slew, every pin | 320 ps | 261 ps (partition); 269.6 ps at `_6241_/A1` (top) | [R37](runs/r37_partition_signoff.rst), [R38](runs/r38_top_signoff.rst) | 5edec61 |
| Static IR drop, partition | 1% | VDD 0.45%, VSS 0.39% | [R37](runs/r37_partition_signoff.rst) | 5edec61 |
| Static IR drop, top | 2% | VDD 0.87%, VSS 0.85% | [R38](runs/r38_top_signoff.rst) | 5edec61 |
| Static IR drop, both levels | 3% per rail | VDD 1.31%, VSS 1.25% | `make check-ir` of R37 and R38 | 5edec61 |
| Partition outline | at most 18,200 um2 | 18,097 um2 (146.988 x 123.12 um) | [R37](runs/r37_partition_signoff.rst) | 5edec61 |
| Top outline | at most 106,800 um2, 4:1 | 106,296 um2 (651.804 x 163.08 um) | [R38](runs/r38_top_signoff.rst) | 5edec61 |
| Synthesized cells, partition | at most 48,000 (ceiling) | 23,665 | [R37](runs/r37_partition_signoff.rst) | 5edec61 |
| Synthesized cells, top | at most 10,000 (ceiling) | 4,789 | [R38](runs/r38_top_signoff.rst) | 5edec61 |
| SLVT share | at most 28% | 7.06% (partition), 4.80% (top), 6.90% (chip) | `make check-slvt` of R37 and R38 | 5edec61 |
| Link throughput, workload run | at least 281.0 Gb/s | 281.63 Gb/s | testbench run `workload` (bench check of R37) | 5edec61 |
| Nak to first resent flit | at most 12 cycles | 11 cycles | testbench run `nak_latency` (bench check of R37) | 5edec61 |
| Mutants caught, partition | 85%, 70% in control logic | 100% (30 of 30), 95% (19 of 20) | [R37](runs/r37_partition_signoff.rst) | 5edec61 |
| Mutants caught, top | 85%, 70% in control logic | 96.7% (29 of 30), 100% | [R38](runs/r38_top_signoff.rst) | 5edec61 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches at both levels | R37, R38 | 5edec61 |
| Scan chains | every chain shifts | 8 partition chains (3,668 flops), 12 top chains (15,845 flops) pass | `make check-scan-*` of R37 and R38 | 5edec61 |
| R and C fit | 10% on the 200 worst paths, 5% on total capacitance | met: partition C 1.012 (global route) and 1.012 (placement), paths -1.2% to +9.3%; top C 1.023 and 1.005, paths -5.2% to +1.9% | `make check-rc-fit` of R37 and R38 | 5edec61 |
| Trunk R and C | 10% on R, 5% on C | met: R 0.984, C 1.012 of the extracted over 6 trunk nets | `make check-trunk` of R38 | 5edec61 |
| Stage setup margins | each consumed by the next stage, WNS never negative | met at both levels: partition 3.2 of 70, -20.2 of 55, 1.0 of 30 ps consumed; top 36.0 of 70, 26.0 of 55, 0.1 of 105 ps; no stage negative | `make check-stage-margins` of R37 and R38 | 5edec61 |

## Layout of the repository

| Folder | Contents |
|---|---|
| `rtl/` | SystemVerilog, one module a file, with the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | the self-checking top-level testbench and the behavioural models of the four fakeram macros |
| `model/` | the Murphi models of the link protocol and the walker pipeline, and the Python reference model |
| `tests/` | tests of the reference model and the broken inputs of the project's checks |
| `constraints/` | SDC of each level by mode (`func`, `shift`) |
| `flow/` | technology set-up generator, Yosys and OpenROAD scripts, one a stage, and the floorplan check |
| `checks/` | the project's own checks beyond the sign-off command |
| `designs/`, `signoff/` | the design files and the sign-off configurations of both levels, with the locked limits and the pending list |
| `doc/` | specification (`plan.rst`), interface and registers, constraints, checks, integration notes, models, plan review, test plan |
| `runs/` | the run table, a record of each run that decided something, and `signoff.csv` |

## Tools

The project needs Yosys (with `read_slang`), OpenROAD and OpenSTA, Verilator,
Icarus Verilog, KLayout with its Python module, ImageMagick only for the run
records' pictures, Python 3 with pytest, the Debian package `rumur` for
`make model`, the ASAP7 platform of OpenROAD-flow-scripts in
`$FLOW_HOME/platforms/asap7`, and the installed `signoff` command, which is the
project's sign-off. Scan insertion is described to it by `[[inserted]]` at both
levels, and its equiv and rtl checks pass at the top as at the partition (R38).
The scan shift simulation (`make check-scan-lewes_rpl`) checks the chains that
the sign-off command does not shift.

## Use

The test command is `bash .ci/run`. It runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the reference model's tests,
the partition's flow through global placement with `signoff run --early` on it,
the top's synthesis with `signoff run --early`, the top placed on an early
abstract of the partition, and the floorplan check of both levels.

| Command | Result |
|---|---|
| `make synth` | synthesized netlists of both levels in `build/<level>/synth.v` |
| `make dplace-rpl_link` | the partition through detailed placement |
| `make handoff-rpl_link` | the partition routed, its ECO, GDS and hand-off views (about 70 minutes at 8 threads) |
| `make final-lewes_rpl gds-lewes_rpl` | the top routed to GDS on the partition's hand-off (about 40 minutes) |
| `make views` | the hand-off views of both levels: GDS (the top's with the partitions merged), LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC |
| `make signoff` | everything above from an empty `build/`: `signoff run --record` of the partition on 3 cores beside the top's build, then of the top, then `make checks` |
| `make checks` | scan shift, four-state reset, SLVT, IR share, flat timing, stage margins, views, wire R and C, trunk R and C |
| `make check-tests` | each own check run on a broken input, where it must fail |
| `make rc-fit`, `make trunk-fit` | fit the wire and trunk R and C again from a routed build |
| `make power-breakdown` | power by cell class, stage, repair, unit, flavour and clock domain, from the sign-off power tables |
| `make power-window` | the sign-off command's power check alone, over the workload's measured window |
| `make stage-losses` | each endpoint's setup loss between stages, register and port paths apart |
| `make model` | both Murphi models (outside CI, about four minutes) |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the
committed files.

## Release 1.1

Release 1.1 rests on the build of commit 5edec61 (R37, R38), made by one
call of `make signoff` in a fresh checkout with `build/` empty. The tag
`v1.1` stands on the last commit that records that build; it differs from
5edec61 only in `runs/`, `doc/` and this file.

State at this release:

* signed off: SIGNOFF PASS at both levels, in the ordinary run of the call
  and in the release run on the same build, with the locked limits
  compared;
* met: every target of the table above, and every project check of
  `make -k checks` of the call;
* open: the items of the Lewes-RPL Project Checks, section 12 (among them
  the partition's hold of +0.9 ps at FF, the `reg_clk` port wire that the
  tree stage leaves unbuffered and the second ECO repairs, and the
  router's move of `_3452_` that costs one more ECO attempt).

## Release 1.0

Release 1.0 rests on commit 31a0962 and its closure build (R19, R20), and the
tag `v1.0` stands on that commit. It was first tagged on 127eb92, whose
`make signoff` (R10, R11) did not sign the top off, and was moved once both
levels passed `signoff run` and `signoff run --release` on one build.

State at this release:

* signed off: SIGNOFF PASS at both levels, in the ordinary and the release
  run, with the locked limits compared;
* met: every target of the table above but one, the project checks of
  `make -k checks` but one, flat timing at SS and FF, and every stage
  margin;
* open: the trunk R and C check, capacitance 1.064 of the extracted, beyond
  5% (values fitted on R14; a refit changes the tree it is judged on, and
  no build with refitted values has been made);
* the build's steps ran as separate calls of the targets that `make signoff`
  chains, on one fresh checkout (R20, section 1), not as one call.

The hand-off views are built by `make views` and are not committed.
