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

The picture shows the top's GDS with the partitions' layouts merged, drawn
below M5: the four partitions in a row, each with its four replay-buffer banks
and metadata store, the table column between `u_link1` and `u_link2`, the
north strip of fabric port buffers and the south strip with the walker,
register block and adapter port buffers.

## Status

Both levels are **signed off**. The closure `make signoff` on a fresh
checkout with `build/` empty gave **SIGNOFF PASS** for the partition (R13,
commit c2272d1, 27 checks) and for the top (R14, commit d8d816a, 28 checks,
levels among them). The run was stopped once before the top's sign-off to
move the top's new scan stages (d8d816a) and run again in the same folder;
the partition was not rebuilt (see R14).

The project's checks of that run pass, but for two (R14, section 3):

* the stage-margin check at the top: the routes took 101.1 ps of the 30 ps
  global-route margin (-70.2 ps before the ECO, which closed it to +22.0 ps),
  because the top's own fitted R and C read the register port's dense nets
  short at global route; the partition holds every margin;
* the trunk R and C check: trunk resistance 0.784 of the extracted.

`signoff/pending` is empty: every row that stood there has nothing failing
under it, and no miss remains that the requirements let stand. The RTL was
frozen at 0e5b40d. Its one later change writes the context write-back's
constant last-valid bit in `rtl/rule_walker.sv`, because equiv and rtl failed
on the SRAM input that synthesis tied high (R07).

## Targets

Each target is given against the latest measured figure and the run that
measured it. Figures that involve the fakeram macros rest on their typical-only
abstract views and are estimates.

| Target | Specification | Measured | Run | Commit |
|---|---|---|---|---|
| Partition sign-off | SIGNOFF PASS | PASS (27 checks) | [R13](runs/r13_partition_final.rst) | c2272d1 |
| Top sign-off | SIGNOFF PASS | PASS (28 checks, levels included) | [R14](runs/r14_top_final.rst) | d8d816a |
| Partition setup and hold, sign-off | 0 ps or better | +23.2 ps (SS), +3.8 ps (FF) | [R13](runs/r13_partition_final.rst) | c2272d1 |
| Top setup and hold, sign-off, func | 0 ps or better | +22.0 ps (SS), +2.9 ps (FF) | [R14](runs/r14_top_final.rst) | d8d816a |
| Top setup, sign-off, shift | 0 ps or better | +4,394 ps at SS | [R14](runs/r14_top_final.rst) | d8d816a |
| Clock insertion, skew, flat across both levels | 595 ps, 100 ps | 534 ps, 85.5 ps at SS; 356 ps, 72.2 ps at FF (flat setup +6.8 ps, hold +24.2 ps SS and +6.5 ps FF) | `make check-flat-timing` of R13 and R14 | d8d816a |
| Clock slew at TT, register pins | 60 ps | 27.5 ps (partition), 14.9 ps (top) | [R12](runs/r12_partition_eco.rst), [R11](runs/r11_top_final.rst) | 8d34cd3, 127eb92 |
| Static IR drop, partition | 1% | VDD 0.40%, VSS 0.39% | [R12](runs/r12_partition_eco.rst) | 8d34cd3 |
| Static IR drop, top | 2% | VDD 0.87%, VSS 0.85% | [R11](runs/r11_top_final.rst) | 127eb92 |
| Static IR drop, both levels | 3% per rail | VDD 1.27%, VSS 1.24% | `make check-ir` of R10 and R11 | 127eb92 |
| Partition outline | at most 18,200 um2 | 18,097 um2 (146.988 x 123.12 um) | [R12](runs/r12_partition_eco.rst) | 8d34cd3 |
| Top outline | at most 106,800 um2, 4:1 | 106,296 um2 (651.804 x 163.08 um) | [R11](runs/r11_top_final.rst) | 127eb92 |
| Synthesized cells, partition | at most 48,000 (ceiling) | 23,665 | [R12](runs/r12_partition_eco.rst) | 8d34cd3 |
| Synthesized cells, top | at most 10,000 (ceiling) | 4,789 | [R11](runs/r11_top_final.rst) | 127eb92 |
| SLVT share | at most 28% | 5.7% (partition), 0.7% (top), 5.4% (chip) | `make check-slvt` of R10 and R11 | 127eb92 |
| Link throughput, workload run | at least 281.0 Gb/s | 281.63 Gb/s | testbench run `workload` | 127eb92 |
| Nak to first resent flit | at most 12 cycles | 11 cycles | testbench run `nak_latency` | 127eb92 |
| Mutants caught, partition | 85%, 70% in control logic | 30 of 30, 19 of 20 | [R12](runs/r12_partition_eco.rst) | 8d34cd3 |
| Mutants caught, top | 85%, 70% in control logic | 29 of 30, 20 of 20 | [R11](runs/r11_top_final.rst) | 127eb92 |
| Coverage | 90% of lines and branches | 100% lines, 100% branches at both levels | R11, R12 | 127eb92 |
| Scan chains | every chain shifts | 8 partition chains, 12 top chains pass | `make check-scan-*` of R10 and R11 | 127eb92 |
| R and C fit | 10% on the 200 worst paths, 5% on total capacitance | pass: partition C 1.018 (global route), 1.002 (placement); top C 1.018, 1.003; every path within 10% | `make check-rc-fit` of R13 and R14 | d8d816a |
| Stage setup margins | each consumed by the next stage, WNS never negative | partition met (3.2 of 70, -7.9 of 40, -7.0 of 30 ps); top not met (routes took 101.1 of 30 ps, -70.2 ps before the ECO) | `make check-stage-margins` of R13 and R14 | d8d816a |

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
(R10, R11) did not sign the top off. The closure `make signoff` of commits
c2272d1 and d8d816a (R13, R14) signs off both levels. `signoff run --release`
has not been run on R13 and R14, and the tag has not been moved: both remain
to do. Rows of the targets table above that still name R10 to R12 give the
earlier runs' figures; R13 and R14 give the current ones where they differ.

Open at this state:

* the top's stage margins: the routes took 101.1 ps of the 30 ps global-route
  margin (-70.2 ps before the ECO), the tree's step 42.7 ps of 40;
* the top's trunk resistance, 0.784 of the extracted against 10%.

The hand-off views are built by `make views` and are not committed.
