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

![Top with the four partitions merged, below M5](runs/r11_lewes_rpl_gds.png)

The picture shows the top's GDS of R11 with the partitions' layouts merged, drawn
below M5: the four partitions in a row, each with its four replay-buffer banks
and metadata store, the table column between `u_link1` and `u_link2`, the
north strip of fabric port buffers and the south strip with the walker,
register block and adapter port buffers.

## Status

The partition is **signed off** and the top is **not signed off**.

The closure `make signoff` of commit c46689a on a fresh checkout with
`build/` empty gave **SIGNOFF PASS** for the partition (R17, 27 checks; its
`signoff run --release` passes 29, lock included). The top's first sign-off
run in that make failed on the slew at three scan-stage nets and on a short
between the clock trunk and a net that the ECO routed along it. A second ECO
for the top (`flow/eco_lewes_rpl.tcl`, commit 14b12c5) fixed both, and the
top's second sign-off run on the same folder passes every check but slack:
its trunk reroute made the west branch 23 to 32 ps later, and hold misses by
22.4 ps at FF on the straight `adp_tx_ready` and `fab_valid` inputs of
`u_link0` and `u_link1` and by 7.7 ps at TT in the register port (R18).

The project checks of that build pass but for three (R18 and Lewes-RPL
Project Checks, section 8). The same trunk change fails flat timing: flat skew
at SS is 111.7 ps against 100 ps, and flat hold at FF misses by 13.5 ps. The
trunk R and C check reads the trunk's capacitance 1.064 of the extracted on
the routed top, beyond 5%, with the values fitted on R14. The stage
margins now hold at both levels: the partition's tree margin was derived
again as 55 ps (R16), and the top has its own tree and global-route margins,
45 and 105 ps (R15).

`signoff/pending` is empty: the open items are misses of this build with a
known cause, not items that the requirements let stand. The RTL was frozen at
0e5b40d. Its one later change writes the context write-back's constant
last-valid bit in `rtl/rule_walker.sv`, because equiv and rtl failed on the
SRAM input that synthesis tied high (R07).

## Targets

Each target is given against the latest measured figure and the run that
measured it. Figures that involve the fakeram macros rest on their typical-only
abstract views and are estimates. The partition's figures come from R17
(commit c46689a) and the top's from R18 (commit 14b12c5), both of the closure
`make signoff` described in those records.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS (27 checks; 29 with `--release`, lock included) | [R17](runs/r17_partition_final.rst) | c46689a |
| Top sign-off | SIGNOFF PASS | FAIL (27 checks pass, slack fails on hold) | [R18](runs/r18_top_final.rst) | 14b12c5 |
| Partition setup and hold, sign-off | 0 ps or better | +16.8 ps (SS), +1.4 ps (FF) | [R17](runs/r17_partition_final.rst) | c46689a |
| Top setup and hold, sign-off, func | 0 ps or better | +39.0 ps (SS); hold -22.4 ps (FF), -7.7 ps (TT), not met | [R18](runs/r18_top_final.rst) | 14b12c5 |
| Top setup, sign-off, shift | 0 ps or better | +4,422 ps at SS | [R18](runs/r18_top_final.rst) | 14b12c5 |
| Clock insertion, skew, flat across both levels | 595 ps, 100 ps | not met at SS: 561.9 ps, 111.7 ps; 380.4 ps, 95.2 ps at FF (flat setup +2.3 ps SS, hold +7.5 ps SS and -13.5 ps FF) | `make check-flat-timing` of R17 and R18 | 14b12c5 |
| Clock slew at TT, register pins | 60 ps | 26.9 ps (partition), 14.6 ps (top) | [R17](runs/r17_partition_final.rst), [R18](runs/r18_top_final.rst) | c46689a, 14b12c5 |
| Static IR drop, partition | 1% | VDD 0.44%, VSS 0.39% | [R17](runs/r17_partition_final.rst) | c46689a |
| Static IR drop, top | 2% | VDD 0.87%, VSS 0.85% | [R18](runs/r18_top_final.rst) | 14b12c5 |
| Static IR drop, both levels | 3% per rail | VDD 1.31%, VSS 1.24% | `make check-ir` of R17 and R18 | 14b12c5 |
| Partition outline | at most 18,200 um2 | 18,097 um2 (146.988 x 123.12 um) | [R17](runs/r17_partition_final.rst) | c46689a |
| Top outline | at most 106,800 um2, 4:1 | 106,296 um2 (651.804 x 163.08 um) | [R18](runs/r18_top_final.rst) | 14b12c5 |
| Synthesized cells, partition | at most 48,000 (ceiling) | 23,665 | [R17](runs/r17_partition_final.rst) | c46689a |
| Synthesized cells, top | at most 10,000 (ceiling) | 4,789 | [R18](runs/r18_top_final.rst) | 14b12c5 |
| SLVT share | at most 28% | 7.0% (partition), 10.9% (top), 7.3% (chip) | `make check-slvt` of R17 and R18 | 14b12c5 |
| Link throughput, workload run | at least 281.0 Gb/s | 281.63 Gb/s | testbench run `workload` (bench check of R17) | c46689a |
| Nak to first resent flit | at most 12 cycles | 11 cycles | testbench run `nak_latency` (bench check of R17) | c46689a |
| Mutants caught, partition | 85%, 70% in control logic | 30 of 30, 19 of 20 | [R17](runs/r17_partition_final.rst) | c46689a |
| Mutants caught, top | 85%, 70% in control logic | 29 of 30, 20 of 20 | [R18](runs/r18_top_final.rst) | 14b12c5 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches at both levels | R17, R18 | 14b12c5 |
| Scan chains | every chain shifts | 8 partition chains (3,668 flops), 12 top chains (15,845 flops) pass | `make check-scan-*` of R17 and R18 | 14b12c5 |
| R and C fit | 10% on the 200 worst paths, 5% on total capacitance | pass: partition C 1.018 (global route), 1.000 (placement); top C 1.023, 1.004; every path within 10% | `make check-rc-fit` of R17 and R18 | 14b12c5 |
| Trunk R and C | 10% | not met: R 0.974, C 1.064 of the extracted on the routed top (values fitted on R14) | `make check-trunk` of R18 | 14b12c5 |
| Stage setup margins | each consumed by the next stage, WNS never negative | met at both levels: partition 3.2 of 70, -11.5 of 55, -8.4 of 30 ps; top 32.6 of 70, 40.0 of 45, -11.8 of 105 ps | `make check-stage-margins` of R17 and R18 | 14b12c5 |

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
project's sign-off. Where the sign-off command cannot describe what scan
insertion changed at the top (`[[inserted]]` takes only ports), the item stays in
`signoff/pending` with a reason that starts with `tool:`, and the scan shift
simulation (`make check-scan-lewes_rpl`) stands in.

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
| `make signoff` | everything above from an empty `build/`, `signoff run --record` of the partition and then the top, and `make checks` |
| `make checks` | scan shift, four-state reset, SLVT, IR share, flat timing, stage margins, views, wire R and C, trunk R and C |
| `make check-tests` | each own check run on a broken input, where it must fail |
| `make rc-fit`, `make trunk-fit` | fit the wire and trunk R and C again from a routed build |
| `make model` | both Murphi models (outside CI, about four minutes) |

`build/` may be a link to a folder elsewhere. Every result is rebuilt from the
committed files.

## Release 1.0

Release 1.0 was first tagged (`v1.0`) on commit 127eb92, whose `make signoff`
(R10, R11) did not sign the top off. The tag has not been moved. The closure
build of c2272d1 and d8d816a (R13, R14) gave SIGNOFF PASS at both levels but
failed the top's stage-margin and trunk checks. The closure `make signoff` of
c46689a, with the top's second ECO of 14b12c5 (R17, R18), holds every stage
margin and the trunk check, signs off the partition and fails the top on hold.
No commit yet meets every target, so the release rests on none of them.

The state of each target is given in the targets table above. Open at this
state:

* the top's hold: -22.4 ps at FF and -7.7 ps at TT in sign-off, and flat hold
  -13.5 ps at FF, after the second ECO's trunk reroute (R18);
* flat skew at SS: 111.7 ps against 100 ps, from the same reroute;
* the trunk R and C check: trunk capacitance 1.064 of the extracted, beyond
  5%, on R18's routed top;
* `signoff run --release` of the top, not run on R18 since its ordinary run
  fails; the partition's passes (R17).

The hand-off views are built by `make views` and are not committed.
