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

![Top with the four partitions merged, below M5](runs/r59_lewes_rpl_gds.png)

The picture shows the top's GDS of R59 with the partitions' layouts merged, drawn
below M5: the four partitions in a row, each with its four replay-buffer banks
and metadata store, the table column between `u_link1` and `u_link2`, the
north strip of fabric port buffers and the south strip with the walker,
register block and adapter port buffers.

## Status

The RTL of this revision mends seven faults of release 1.1's replay engine
and register port, and the rule walker's retry count (R43): a selective
replay that resent nothing when head crossed a multiple of 256, a repeated
ACK that closed a link for about 4,100 cycles, the response's window and
timeout applied at a late replay start, a go-back-N start that walked freed
entries, two empty cycles for one ACK in a selective replay, a fresh NAK
that overtook an older one, and a register access broken by a core reset.
Each has a testbench run that fails on release 1.1's RTL. The register port
takes the raw `core_rst_n` into two asynchronously set flops, the design's
only asynchronous ones; the kit has no scan flop with an asynchronous
input, so the RTL writes their scan path and they head the top's chain 11.
Both levels are full scan (Lewes-RPL Design Specification, sections 5 and
5.2).

Both levels of this revision's layout give **SIGNOFF PASS** from one call
of `make signoff` at the default four threads in a fresh clone of 75e49ab
with `build/` empty (15:58 to 20:48 UTC on 2026-12-28; make reported no
error, and the exit status was not captured): the partition with 28
checks (R58) and the top with 29, levels among them (R59). The call's
`make -k checks` passed every project check, among them flat timing
across both levels (setup +14.5 ps at SS, hold +3.4 ps at FF) and the
scan shift at both levels, where all 15,959 storage cells of the top but
the lockup latches are on its 12 chains, the two `core_down` flops at the
head of chain 11. `make check-tests`, run afterwards on the same build,
saw every broken input fail its check (R59, section 6). The commits after
75e49ab change documents and records only.

The partition's Liberty view leaves out the partition's own derate and
the slew that the top delivers to a pin, and differs from flat timing in
the capture clock below the pin. The top's flow therefore reads, from
floorplan to the clock tree, a view with the derate share of each input
that the top drives from its registers (`walk_rsp_*`, `cfg_*`), and from
global routing on that view calibrated against flat timing of the top
with the partitions' netlists and parasitics (Lewes-RPL Project Checks,
section 11). Sign-off, the flat timing check and the views check read the
plain view.

Release 1.1 (5edec61, R37, R38) remains the last release, and `v1.1` its
tag; this build is not tagged.

Release 1.2 is to lower power at the same targets. R39 breaks release
1.1's power down; the partition's own cells take 10.78 mW at TT. The flow
sizes every clock buffer to its loads, keeps the largest buffers out of
the repeaters, and can recover power at the partition's global routing
(`GROUTE_RECOVER_POWER`, off by default). The trials and their stage
margins:

| Run | RTL | Own power, partition | Stage margins |
|---|---|---|---|
| R40, sizing and small repeaters | 1.1 | 9.754 mW (-9.5%) | fail: tree stage -5.6 ps, before the ECO -3.8 ps |
| R42, with the power recovery | 1.1 | 9.236 mW (-14.3%) | fail: +6.7 ps after the global-route repair, -5.5 ps before the ECO |
| R46, recovery under a raised uncertainty | 1.1 | 9.440 mW (-12.4%) | held: tree +0.7 and +1.0 ps, global route +16.1 ps, routed +5.4 ps |
| R41, top | 1.1 | top 2.321 mW (-6.0%) | held: tree +57.2 ps, global route +27.6 ps, routed +35.8 ps |
| R44, make signoff of 4abf24c, recovery off | mended | 10.777 mW (0.0%) | fail: tree stage -9.9 and -3.5 ps |
| R49, make signoff of f00ddd2, recovery off | mended | 10.833 mW (+0.5%) | held: 23.2 of 70, 19.8 of 55 and 10.4 of 30 ps consumed |
| R51, make signoff of 5338cee, recovery off | mended | 10.752 mW (-0.2%) | not checked (`make checks` did not run on this build) |
| R53, make signoff of 8bd6173, recovery off | mended | 10.833 mW (+0.5%) | held: 23.2 of 70, 19.8 of 55 and 6.6 of 30 ps consumed |
| R58, make signoff of 75e49ab at four threads, recovery off | mended | 10.865 mW (+0.8%) | held: 23.2 of 70, 19.7 of 55 and 9.8 of 30 ps consumed |

On the mended RTL, whose partition has about 1,700 more synthesized cells,
the partition's own power is within 0.8% of release 1.1's (R49 +0.5%, R51
-0.2%, R53 +0.5%, R58 +0.8%), and the 10% asked is not met. The top's own
cells take 2.527 mW (R59), above release 1.1's 2.469 mW. The guarded
recovery (R46) has not run on the mended RTL.

`signoff/pending` is empty.

## Targets

Each target is given against the latest measured figure and the run that
measured it. Figures that involve the fakeram macros rest on their
typical-only abstract views and are estimates. Every row comes from the
one call of `make signoff` at the default four threads of 75e49ab
(section Status): its sign-off runs (R58, R59) and its `make -k checks`
(R59, section 5).

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS (28 checks, lock included) | [R58](runs/r58_partition_signoff.rst) | 75e49ab |
| Top sign-off | SIGNOFF PASS | PASS (29 checks, lock and levels included) | [R59](runs/r59_top_signoff.rst) | 75e49ab |
| Partition setup and hold, sign-off | 0 ps or better | +20.6 ps (SS), +2.9 ps (FF) | [R58](runs/r58_partition_signoff.rst) | 75e49ab |
| Top setup and hold, sign-off, func | 0 ps or better | +22.2 ps (SS), +3.4 ps (FF) | [R59](runs/r59_top_signoff.rst) | 75e49ab |
| Top setup, sign-off, shift | 0 ps or better | +4,448.5 ps at SS | [R59](runs/r59_top_signoff.rst) | 75e49ab |
| Clock insertion, skew, flat across both levels | 595 ps, 100 ps | 539.9 ps, 82.0 ps at SS; 360.6 ps, 78.2 ps at FF (flat setup +14.5 ps SS, hold +19.9 ps SS and +3.4 ps FF) | `make check-flat-timing`, [R59](runs/r59_top_signoff.rst) | 75e49ab |
| Port skew, partition | 45.5 ps | 35.2 ps at SS (`walk_evt_seq[7]`) | [R58](runs/r58_partition_signoff.rst) | 75e49ab |
| Clock slew at TT, register pins | 60 ps | 25.8 ps (partition), 19.7 ps (top) | [R58](runs/r58_partition_signoff.rst), [R59](runs/r59_top_signoff.rst) | 75e49ab |
| Slew, every pin | 320 ps | 261.4 ps at `scan_out_gate_7/B` (partition), 314.1 ps at `_4849_/A2` (top) | [R58](runs/r58_partition_signoff.rst), [R59](runs/r59_top_signoff.rst) | 75e49ab |
| Static IR drop, partition | 1% | VDD 0.26%, VSS 0.37% | [R58](runs/r58_partition_signoff.rst) | 75e49ab |
| Static IR drop, top | 2% | VDD 0.87%, VSS 0.85% | [R59](runs/r59_top_signoff.rst) | 75e49ab |
| Static IR drop, both levels | 3% per rail | VDD 1.13%, VSS 1.22% | `make check-ir`, [R59](runs/r59_top_signoff.rst) | 75e49ab |
| Partition outline | at most 18,200 um2 | 18,097 um2 (146.988 x 123.12 um) | [R58](runs/r58_partition_signoff.rst) | 75e49ab |
| Top outline | at most 106,800 um2, 4:1 | 106,296 um2 (651.804 x 163.08 um) | [R59](runs/r59_top_signoff.rst) | 75e49ab |
| Synthesized cells, partition | at most 48,000 (ceiling) | 25,676 (23,731 logic cells) | [R58](runs/r58_partition_signoff.rst) | 75e49ab |
| Synthesized cells, top | at most 10,000 (ceiling) | 4,647 | [R59](runs/r59_top_signoff.rst) | 75e49ab |
| SLVT share | at most 28% | 8.51% (partition), 3.75% (top), 8.21% (chip) | `make check-slvt`, [R59](runs/r59_top_signoff.rst) | 75e49ab |
| Link throughput, workload run | at least 281.0 Gb/s | 281.63 Gb/s | testbench run `workload` (bench check of [R58](runs/r58_partition_signoff.rst)) | 75e49ab |
| Nak to first resent flit | at most 12 cycles | 11 cycles | testbench run `nak_latency` (bench check of [R58](runs/r58_partition_signoff.rst)) | 75e49ab |
| Mutants caught, partition | 85%, 70% in control logic | 100% (30 of 30), 95% (19 of 20) | [R58](runs/r58_partition_signoff.rst) | 75e49ab |
| Mutants caught, top | 85%, 70% in control logic | 96.7% (29 of 30), 95% (19 of 20) | [R59](runs/r59_top_signoff.rst) | 75e49ab |
| Coverage | 90% of lines and branches | 100% lines, 100% branches at both levels | [R58](runs/r58_partition_signoff.rst), [R59](runs/r59_top_signoff.rst) | 75e49ab |
| Scan chains, full scan | every chain shifts; no storage cell but the lockup latches without scan | 8 partition chains (3,695 of 3,695 storage cells); 12 top chains (15,959 of 15,959, the two `core_down` flops at the head of chain 11) | `make check-scan-*`, [R59](runs/r59_top_signoff.rst) | 75e49ab |
| R and C fit | 10% on the 200 worst paths, 5% on total capacitance | met: partition C 1.000 (global route) and 0.987 (placement), paths -4.7% to +3.6%; top C 1.028 and 1.019, paths -5.6% to +0.5% | `make check-rc-fit`, [R59](runs/r59_top_signoff.rst) | 75e49ab |
| Trunk R and C | 10% on R, 5% on C | met: R 0.985, C 1.008 of the extracted over 6 trunk nets | `make check-trunk`, [R59](runs/r59_top_signoff.rst) | 75e49ab |
| Stage setup margins | each consumed by the next stage, WNS never negative | met: partition 23.2 of 70, 19.7 of 55, 9.8 of 30 ps consumed; top 48.2 of 70, 33.4 of 55, 2.2 of 105 ps | `make check-stage-margins`, [R59](runs/r59_top_signoff.rst) | 75e49ab |
| Partition power at TT, total and own cells | (release 1.2: own cells 10% below release 1.1's 10.778 mW) | 39.781 mW total, 10.865 mW own; the 10% is not met | [R58](runs/r58_partition_signoff.rst) | 75e49ab |
| Top power at TT, total and own cells | (release 1.2: own cells not above release 1.1's 2.469 mW) | 172.329 mW total, 2.527 mW own; not met | [R59](runs/r59_top_signoff.rst) | 75e49ab |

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
levels, and its equiv and rtl checks pass at the top as at the partition (R59).
The scan shift simulation (`make check-scan-lewes_rpl`) checks the chains that
the sign-off command does not shift.

## Use

The test command is `bash .ci/run`. It runs `signoff run --only
lock,design,bench,coverage,mutants` at both levels, the reference model's tests,
the tests of the boundary views (`tests/test_boundary_views.py`), the partition's flow through global placement with `signoff run --early` on it,
the top's synthesis with `signoff run --early`, the top placed on an early
abstract of the partition, and the floorplan check of both levels.

| Command | Result |
|---|---|
| `make synth` | synthesized netlists of both levels in `build/<level>/synth.v` |
| `make dplace-rpl_link` | the partition through detailed placement |
| `make handoff-rpl_link` | the partition routed, its ECO, GDS and hand-off views (about 70 minutes at 8 threads) |
| `make final-lewes_rpl gds-lewes_rpl` | the top routed to GDS on the partition's hand-off (about 40 minutes) |
| `make views` | the hand-off views of both levels: GDS (the top's with the partitions merged), LEF, Liberty for SS, TT and FF, netlist, SPEF and SDC |
| `make signoff` | everything above from an empty `build/`: `signoff run --record` of the partition on 3 cores beside the top's build, then of the top, then `make checks` (4 h 50 min at the default four threads, R58 and R59) |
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
* met: every target of the table of that build (README of `v1.1`), and
  every project check of `make -k checks` of the call;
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
