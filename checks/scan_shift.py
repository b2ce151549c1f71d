#!/usr/bin/env python3
# ==========================================================================
# scan_shift.py  Scan shift simulation of every chain of a level
# ==========================================================================

import argparse
import csv
import gzip
import random
import re
from pathlib import Path

from common import ROOT, CheckError, main, need_file, read_tech, run

PARTITIONS = ["u_link0", "u_link1", "u_link2", "u_link3"]
STORAGE = re.compile(r"(SDF|DFF|DHL|DLL)")
MARGIN_BITS = 128
PERIOD_NS = 10

# Clock-gate model. Yosys skips the kit's statetable, so the latch_posedge_precontrol
# function of the Liberty file is written out here.
ICG_MODEL = """
module {name} (input CLK, input ENA, input SE, output GCLK);
  reg state;
  always @* if (!CLK) state = ENA | SE;
  assign GCLK = CLK & state;
endmodule
"""


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def read_chains(path):
    """Each chain's rows in position order."""
    chains = {}
    with open(need_file(path, "chain file")) as stream:
        for row in csv.DictReader(stream):
            try:
                chains.setdefault(int(row["chain"]), []).append(row)
                int(row["length"]), int(row["inverting"]), int(row["position"])
            except (KeyError, TypeError, ValueError):
                raise CheckError(f"{path}: unreadable row {row}")
    if not chains:
        raise CheckError(f"{path} holds no chain")
    for rows in chains.values():
        rows.sort(key=lambda row: int(row["position"]))
    return chains


def write_netlist(odb, netlist, out, timeout):
    run(["openroad", "-no_init", "-exit", str(ROOT / "checks/netlist.tcl")], out / f"{netlist.stem}.log",
        timeout, env={"ODB": str(need_file(odb, "database")), "NETLIST": str(netlist)})
    return need_file(netlist, "written netlist").read_text()


def module_ports(netlist_text, module):
    """(direction, width, name) of each port of module in a written netlist."""
    match = re.search(rf"^module {module}\b.*?;(.*?)^endmodule", netlist_text, re.M | re.S)
    if not match:
        raise CheckError(f"module {module} is not in the netlist")
    ports = []
    for direction, msb, name in re.findall(r"^\s*(input|output|inout)\s+(?:\[(\d+):0\]\s+)?(\w+)\s*;",
                                          match.group(1), re.M):
        ports.append((direction, int(msb) + 1 if msb else 1, name))
    if not ports:
        raise CheckError(f"module {module} has no port that could be read")
    return ports


def instances(netlist_text):
    """(master, instance name) of every instance in a written netlist."""
    found = re.findall(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\(", netlist_text, re.M)
    return [(master, name.lstrip("\\")) for master, name in found if master != "module"]


# --------------------------------------------------------------------------
# Cell models
# --------------------------------------------------------------------------

def cell_models(tech, masters, out, timeout):
    """Verilog of every standard cell the netlists use, from the kit's Liberty functions."""
    libs = [need_file(lib, "Liberty file") for lib in tech["libs_tt"]]
    models = out / "cells.v"
    run(["yosys", "-q", "-p", "; ".join([f"read_liberty -ignore_miss_func {lib}" for lib in libs]
                                        + [f"write_verilog -noattr {models}"])],
        out / "cells.log", timeout)
    text = need_file(models, "cell models").read_text()
    modelled = set(re.findall(r"^module (\w+)", text, re.M))

    gates = set()
    for lib in libs:
        opener = gzip.open if lib.suffix == ".gz" else open
        with opener(lib, "rt") as stream:
            gates |= set(re.findall(r"cell \((\w+)\)\s*\{[^{}]*?clock_gating_integrated_cell\s*:\s*latch_posedge_precontrol",
                                    stream.read()))
    physical = set(tech["fill_cells"]) | set(tech["tap_cell"])
    extra = [ICG_MODEL.format(name=name) for name in sorted(gates - modelled)]
    extra += [f"module {name} ();\nendmodule\n" for name in sorted(physical - modelled)]
    models.write_text(text + "".join(extra))
    return modelled | gates | physical


# --------------------------------------------------------------------------
# Testbench
# --------------------------------------------------------------------------

def testbench(module, ports, patterns, cycles, result):
    width = len(patterns)
    lines = ["module scan_tb;", "  logic core_clk = 0;", "  logic reg_clk = 0;",
             f"  logic [{width - 1}:0] scan_in = '0;", f"  wire [{width - 1}:0] scan_out;",
             f"  logic [{cycles - 1}:0] seen [{width}];", f"  logic [{cycles - 1}:0] pattern [{width}];", ""]
    connections = []
    for direction, port_width, name in ports:
        if name in ("core_clk", "reg_clk", "scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name in ("scan_mode", "scan_en"):
            connections.append(f".{name}(1'b1)")
        elif direction == "input":
            connections.append(f".{name}({port_width}'d0)")
        else:
            connections.append(f".{name}()")
    lines.append(f"  {module} dut (\n    " + ",\n    ".join(connections) + "\n  );\n")
    lines.append("  initial begin")
    for k, bits in enumerate(patterns):
        lines.append(f"    pattern[{k}] = {cycles}'b{''.join(str(bit) for bit in reversed(bits))};")
    # Each cycle: scan_in set, rising edge at 2 ns, falling at 7 ns, scan_out sampled at 9 ns
    lines += [f"    for (int i = 0; i < {cycles}; i++) begin",
              f"      for (int k = 0; k < {width}; k++) scan_in[k] = pattern[k][i];",
              "      #2 core_clk = 1; reg_clk = 1;",
              f"      #{PERIOD_NS // 2} core_clk = 0; reg_clk = 0;",
              f"      #2 for (int k = 0; k < {width}; k++) seen[k][i] = scan_out[k];",
              f"      #{PERIOD_NS - 2 - PERIOD_NS // 2 - 2};",
              "    end",
              f"    begin : dump",
              f"      int stream = $fopen(\"{result}\", \"w\");",
              f"      for (int k = 0; k < {width}; k++) $fdisplay(stream, \"chain %0d %b\", k, seen[k]);",
              "      $fclose(stream);",
              "    end",
              "    $finish;",
              "  end", "endmodule", ""]
    return "\n".join(lines)


def arrival(pattern, seen, longest):
    """(length, inverted) under which seen follows pattern to its end, or None."""
    cycles = len(seen)
    for length in range(1, min(longest, cycles - 32) + 1):
        for inverted in (0, 1):
            if all(seen[i] == pattern[i + 1 - length] ^ inverted for i in range(length - 1, cycles)):
                return length, inverted
    return None


# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

def check(args):
    out = Path(args.out)
    out.mkdir(parents=True, exist_ok=True)
    tech = read_tech(args.tech)
    chains = read_chains(args.chains)
    lines, failures = [], []

    # Netlists
    netlist = out / f"{args.level}.v"
    texts = {args.level: write_netlist(args.odb, netlist, out, args.timeout)}
    files = [netlist]
    if args.level == "lewes_rpl":
        if not args.partition_odb:
            raise CheckError("the top needs --partition-odb for the partitions' netlist")
        partition = out / "rpl_link.v"
        texts["rpl_link"] = write_netlist(args.partition_odb, partition, out, args.timeout)
        files.append(partition)
    ports = module_ports(texts[args.level], args.level)

    # Every storage cell but the lockup latches on a chain: the scan flops by
    # count, and a storage cell without a scan twin by its name in the chain file
    found = {name: instances(text) for name, text in texts.items()}
    masters = {name: [master for master, _ in items] for name, items in found.items()}
    storage = {name: [(master, inst) for master, inst in items
                      if STORAGE.match(master) and master not in tech["lockup_cell"]]
               for name, items in found.items()}
    listed = {row["instance"] for rows in chains.values() for row in rows if row["kind"] == "flop"}
    if args.level == "lewes_rpl":
        partition_uses = sum(master == "rpl_link" for master in masters["lewes_rpl"])
        if partition_uses != len(PARTITIONS):
            failures.append(f"the top netlist instantiates rpl_link {partition_uses} times, not {len(PARTITIONS)}")
        netlist_flops = len(storage["lewes_rpl"]) + partition_uses * len(storage["rpl_link"])
    else:
        netlist_flops = len(storage["rpl_link"])
    chained_flops = sum(int(row["length"]) for rows in chains.values() for row in rows)
    lines.append(f"storage cells in the netlist {netlist_flops} (lockup latches aside), on the chains {chained_flops}")
    if netlist_flops != chained_flops:
        failures.append(f"{netlist_flops} storage cells in the netlist but {chained_flops} on the chains")
    without_twin = [(level, inst) for level, items in storage.items() for master, inst in items
                    if not master.startswith("SDF")]
    unscanned = sorted(inst for level, inst in without_twin if level != args.level or inst not in listed)
    lines.append(f"storage cells without a scan twin {len(without_twin)}, on no chain {len(unscanned)}")
    if unscanned:
        failures.append(f"storage cells without scan: {', '.join(unscanned[:5])}")

    # Models
    used = {master for items in masters.values() for master in items}
    modelled = cell_models(tech, used, out, args.timeout)
    sram_models = {path.stem: path for path in (ROOT / "tb/models").glob("*.sv")}
    own = set(texts)
    missing = sorted(used - modelled - set(sram_models) - own)
    if missing:
        raise CheckError(f"no simulation model for {', '.join(missing)}")
    files += [out / "cells.v"] + [sram_models[name] for name in sorted(used & set(sram_models))]

    # Patterns
    widths = {name: width for _, width, name in ports}
    if widths.get("scan_in") != len(chains) or widths.get("scan_out") != len(chains):
        failures.append(f"{len(chains)} chains in {args.chains}, but scan_in is {widths.get('scan_in')} "
                        f"and scan_out {widths.get('scan_out')} bits wide")
        return failures, lines
    expected = {k: (sum(int(row["length"]) for row in rows), sum(int(row["inverting"]) for row in rows) % 2)
                for k, rows in chains.items()}
    longest = max(length for length, _ in expected.values())
    cycles = longest + MARGIN_BITS
    generator = random.Random(args.seed)
    patterns = [[generator.randint(0, 1) for _ in range(cycles)] for _ in range(len(chains))]
    result = out / "scan_out.txt"
    result.unlink(missing_ok=True)
    bench = out / "scan_tb.sv"
    bench.write_text(testbench(args.level, ports, patterns, cycles, result.resolve()))

    # Simulation
    objects = out / "obj"
    run(["verilator", "--binary", "--timing", "--top-module", "scan_tb", "-Wno-fatal", "-Wno-lint", "-Wno-style",
         "-Wno-MULTIDRIVEN", "-Wno-UNOPTFLAT", "--x-initial", "unique", "--x-assign", "unique",
         "-j", str(args.threads), "-Mdir", str(objects), "-CFLAGS", "-O1", "-o", "scan_sim"]
        + [str(path) for path in files + [bench]], out / "verilator.log", args.timeout)
    run([str(objects / "scan_sim"), "+verilator+rand+reset+2", f"+verilator+seed+{args.seed}"],
        out / "simulation.log", args.timeout)

    # Arrival of each pattern
    seen = {}
    for line in need_file(result, "simulation result").read_text().splitlines():
        match = re.fullmatch(r"chain (\d+) ([01]+)", line.strip())
        if not match:
            raise CheckError(f"unparsed line in {result}: {line!r}")
        seen[int(match.group(1))] = [int(bit) for bit in reversed(match.group(2))]
    lines.append(f"{'chain':>5} {'flops':>6} {'inverts':>7} {'arrives':>8} {'inverted':>8}  result")
    for k in sorted(chains):
        if k not in seen or len(seen[k]) != cycles:
            raise CheckError(f"the simulation gave no full record of chain {k}")
        length, inverted = expected[k]
        found = arrival(patterns[k], seen[k], cycles)
        ok = found == (length, inverted)
        shown = f"{found[0]:>8} {found[1]:>8}" if found else f"{'never':>8} {'.':>8}"
        lines.append(f"{k:>5} {length:>6} {inverted:>7} {shown}  {'pass' if ok else 'FAIL'}")
        if not ok:
            failures.append(f"chain {k}: pattern expected after {length} cycles"
                            f"{' inverted' if inverted else ''}, "
                            + (f"arrived after {found[0]}{' inverted' if found[1] else ''}" if found
                               else "never arrived"))
    return failures, lines


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Scan shift simulation of every chain of a level")
    parser.add_argument("--level", required=True, choices=["rpl_link", "lewes_rpl"])
    parser.add_argument("--odb", required=True, help="the level's database")
    parser.add_argument("--chains", required=True, help="the level's scan_chains.csv")
    parser.add_argument("--partition-odb", help="the partition's database, for the top")
    parser.add_argument("--tech", default="build/tech/tech.tcl")
    parser.add_argument("--out", required=True)
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    arguments = parser.parse_args()
    main(f"check-scan-{arguments.level}", lambda: check(arguments))
