#!/usr/bin/env python3
# ==========================================================================
# power_breakdown.py  Power of a level by cell class, stage, unit and flavour
# ==========================================================================
#
# Reads the sign-off command's power/instances.tsv of one level and a dump of
# each stage's checkpoint (checks/cell_dump.tcl), and writes RST tables:
#
#   - power by cell class (clock tree, clock gates, registers, each repair's
#     buffers, port buffers, logic), with count, area, internal, switching,
#     leakage and total power;
#   - the cells that each stage added, by the repair that added them, and the
#     synthesized cells that each stage resized;
#   - power by unit: a named instance belongs to the unit of its name, and a
#     cell that synthesis flattened to the first named unit that its outputs
#     reach;
#   - leakage by threshold flavour.
#
# The repair that added a buffer is read from its name, as OpenROAD gives
# it: holdN (hold repair), wireN and load_slewN (repair_design's length,
# slew and capacitance repair), rebufferN and splitN (setup repair),
# inputN, outputN and port_* (port buffers), clkbuf_*, delaybuf_* and clock_* (clock
# tree). A missing file, an unknown stage or an instance of the power table
# that no dump holds stops the script with an error.

import argparse
import collections
import re
import sys
from pathlib import Path

STAGES = ["3_scan", "4_gplace", "5_dplace", "6_cts", "7_groute", "8_route", "final"]
STAGE_NAMES = {"3_scan": "synthesis", "4_gplace": "global placement", "5_dplace": "detailed placement",
               "6_cts": "clock tree", "7_groute": "global route", "8_route": "detailed route",
               "final": "ECO"}

REPAIRS = [
    (r"hold\d+$", "hold buffers"),
    (r"wire\d+$", "length and slew repeaters"),
    (r"load_slew\d+$", "slew and capacitance load splits"),
    (r"rebuffer\d+$", "setup buffers"),
    (r"split\d+$", "setup load splits"),
    (r"(input|output)\d+$", "port buffers"),
    (r"port_", "port buffers"),
    (r"(clkbuf_|clock_|clkload|delaybuf_)", "clock-tree buffers"),
    (r"scan_", "scan chain cells"),
]


class BreakdownError(Exception):
    pass


def read_power(path):
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
            raise BreakdownError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 6:
                raise BreakdownError(f"{path}:{number}: cannot parse {line!r}")
            try:
                rows[fields[0]] = (fields[1], *[float(value) for value in fields[2:]])
            except ValueError:
                raise BreakdownError(f"{path}:{number}: cannot parse {line!r}")
    if not rows:
        raise BreakdownError(f"{path} holds no instance")
    return rows


def read_dump(path):
    if not path.is_file():
        raise BreakdownError(f"{path} is missing")
    cells = {}
    for number, line in enumerate(open(path), 1):
        fields = line.rstrip("\n").split("\t")
        if len(fields) != 4:
            raise BreakdownError(f"{path}:{number}: cannot parse {line!r}")
        # odb escapes brackets in flattened names, and the power table does not
        cells[fields[0].replace("\\", "")] = (fields[1], float(fields[2]),
                                               [load.replace("\\", "") for load in fields[3].split()])
    return cells


def flavour(cell):
    match = re.search(r"_ASAP7_75t_(SL|L|R)$", cell)
    return {"SL": "SLVT", "L": "LVT", "R": "RVT"}[match.group(1)] if match else "macro or block"


def cell_class(name, cell, macros):
    base = name.split("/")[-1]
    if cell in macros:
        return "macros and partitions"
    if cell.startswith(("TAPCELL", "FILLER", "DECAP", "FILLERxp")):
        return "fill and taps"
    for pattern, kind in REPAIRS:
        if re.match(pattern, base):
            return kind
    if cell.startswith("ICG"):
        return "clock gates"
    if re.match(r"(SDF|DFF|DHL|DLL|ASYNC)", cell):
        return "registers"
    return "logic"


def unit_of_name(name):
    match = re.match(r"(u_[A-Za-z0-9_]+)[.\[]", name.replace("\\", ""))
    return match.group(1) if match else None


def clock_unit(name):
    match = re.search(r"(u_[A-Za-z0-9]+(?:_[A-Za-z0-9]+)*?)\.", name.replace("\\", ""))
    if match:
        return match.group(1)
    match = re.search(r"sram_(u_[a-z]+)", name)
    return match.group(1) if match else "clock root"


def load_instance(load):
    return load if load.startswith("PORT:") else load.rsplit("/", 1)[0]


def hold_chains(final):
    """Hold buffers by what their chains end at: (kind -> [buffers, chains])"""
    drivers = {}
    for name, (_, _, loads) in final.items():
        for load in loads:
            drivers[load] = name
    kinds = collections.defaultdict(lambda: [[], 0])
    for name, (cell, _, loads) in final.items():
        if not re.match(r"hold\d+$", name):
            continue
        if re.match(r"hold\d+$", drivers.get(f"{name}/A", "")):
            continue
        buffers, ends, todo = [], [], [name]
        while todo:
            buffer = todo.pop()
            buffers.append(buffer)
            for load in final[buffer][2]:
                instance = load_instance(load)
                if re.match(r"hold\d+$", instance):
                    todo.append(instance)
                else:
                    ends.append(load)
        found = set()
        for load in ends:
            instance = load_instance(load)
            pin = load.rsplit("/", 1)[-1]
            cell_name = final.get(instance, ("",))[0]
            if load.startswith("PORT:"):
                found.add("output ports")
            elif cell_name.startswith("fakeram"):
                found.add("SRAM " + re.sub(r"\[\d+\]", "", pin))
            elif re.match(r"(SDF|DFF|DHL|DLL)", cell_name):
                found.add("register " + ("scan input" if pin == "SI" else pin))
            elif re.match(r"(wire|load_slew)\d+$", instance):
                found.add("repeaters")
            elif re.match(r"input\d+$", instance):
                found.add("input port buffers")
            else:
                found.add("logic")
        key = ", ".join(sorted(found))
        kinds[key][0].extend(buffers)
        kinds[key][1] += 1
    return kinds


def clock_domains(final):
    """Clock domain of each clock-tree buffer and register, from the tree's names"""
    domains = {}
    for name, (cell, _, loads) in final.items():
        if not re.match(r"(clkbuf_|clock_|delaybuf_)", name):
            continue
        match = re.match(r"clkbuf_(?:\d+_)*(?:_f_)?(.*)", name)
        domain = match.group(1) if match else name
        domain = re.sub(r"_clone\d+$", "", domain)
        domain = re.sub(r"\[\d+\]", "[*]", domain)
        if re.match(r"(late_|regs_|sram_|clock_leaf|delaybuf_)", domain):
            domain = "tree copies and delays"
        domains[name] = domain
        for load in loads:
            instance = load_instance(load)
            if re.match(r"(SDF|DFF|DHL|DLL)", final.get(instance, ("",))[0]):
                domains[instance] = domain
    return domains


def attribute_units(final):
    """Unit of each instance: its name's, else the first named unit its loads reach."""
    units = {}
    for name in final:
        unit = unit_of_name(name)
        if unit:
            units[name] = unit
    pending = [name for name in final if name not in units]
    for _ in range(64):
        changed = False
        still = []
        for name in pending:
            found = collections.Counter()
            for load in final[name][2]:
                load = load_instance(load)
                if load.startswith("PORT:"):
                    found["ports"] += 1
                elif load in units:
                    found[units[load]] += 1
            if found:
                units[name] = found.most_common(1)[0][0]
                changed = True
            else:
                still.append(name)
        pending = still
        if not changed:
            break
    for name in pending:
        units[name] = "unattributed"
    return units


def mw(value):
    return f"{value * 1e3:.3f}"


def table(title, header, rows):
    """A simple RST table, introduced by its title"""
    cells = [header] + [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in cells) for column in range(len(header))]
    rule = " ".join("=" * width for width in widths)
    lines = [title + ":", "", rule, " ".join(h.ljust(w) for h, w in zip(header, widths)).rstrip(), rule]
    for row in cells[1:]:
        lines.append(" ".join(c.ljust(w) for c, w in zip(row, widths)).rstrip())
    lines.append(rule)
    return "\n".join(lines) + "\n"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--level", required=True)
    parser.add_argument("--instances", required=True, type=Path, help="power/instances.tsv of a sign-off run")
    parser.add_argument("--dumps", required=True, type=Path, help="folder of LEVEL.STAGE.tsv cell dumps")
    parser.add_argument("--macros", nargs="*", default=[], help="cells counted as macros")
    parser.add_argument("--out", type=Path, help="RST file to write, default standard output")
    parser.add_argument("--csv", type=Path, help="per-instance table with class, stage and unit")
    args = parser.parse_args()

    def key(name):
        return name.replace("\\", "")

    power = read_power(args.instances)
    dumps = {stage: read_dump(args.dumps / f"{args.level}.{stage}.tsv") for stage in STAGES}
    final = dumps["final"]
    macros = set(args.macros) | {cell for cell, *_ in power.values() if cell.startswith(("fakeram", "rpl_link"))}

    missing = [name for name in power if key(name) not in final]
    if missing:
        raise BreakdownError(f"{len(missing)} instances of the power table are in no dump, e.g. {missing[:3]}")

    origin = {}
    for stage in STAGES:
        for name in dumps[stage]:
            origin.setdefault(name, stage)
    resized_at = {}
    for before, after in zip(STAGES, STAGES[1:]):
        for name, (cell, _, _) in dumps[after].items():
            if name in dumps[before] and dumps[before][name][0] != cell:
                resized_at.setdefault(name, []).append(after)
    units = attribute_units(final)
    chains = hold_chains(final)
    domains = clock_domains(final)

    sums = collections.defaultdict(lambda: [0, 0.0, 0.0, 0.0, 0.0, 0.0])
    added = collections.defaultdict(lambda: [0, 0.0, 0.0])
    resized = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_unit = collections.defaultdict(lambda: [0, 0.0, 0.0])
    by_flavour = collections.defaultdict(lambda: [0, 0.0, 0.0])
    records = []
    for name, (cell, internal, switching, leakage, total) in power.items():
        name_key = key(name)
        kind = cell_class(name_key, cell, macros)
        area = final[name_key][1]
        entry = sums[kind]
        entry[0] += 1
        entry[1] += area
        entry[2] += internal
        entry[3] += switching
        entry[4] += leakage
        entry[5] += total
        stage = origin[name_key]
        if stage != "3_scan" and kind not in ("fill and taps",):
            line = added[(stage, kind)]
            line[0] += 1
            line[1] += area
            line[2] += total
        if stage == "3_scan" and name_key in resized_at and kind not in ("macros and partitions",):
            for at in resized_at[name_key][-1:]:
                line = resized[(at, kind)]
                line[0] += 1
                line[1] += area
                line[2] += total
        if kind not in ("macros and partitions", "fill and taps"):
            unit = clock_unit(name_key) if kind == "clock-tree buffers" else units[name_key]
            line = by_unit[unit]
            line[0] += 1
            line[1] += area
            line[2] += total
            line = by_flavour[flavour(cell)]
            line[0] += 1
            line[1] += leakage
            line[2] += total
        records.append((name_key, cell, kind, STAGE_NAMES[stage], units.get(name_key, ""), total))

    out = []
    own = sum(value[5] for kind, value in sums.items() if kind != "macros and partitions")
    out.append(table(f"{args.level}: power by cell class, mW at TT (instances.tsv; own cells {mw(own)} mW)",
                     ["Class", "Cells", "Area (um2)", "Internal", "Switching", "Leakage", "Total"],
                     [[kind, value[0], f"{value[1]:.1f}", mw(value[2]), mw(value[3]), mw(value[4]), mw(value[5])]
                      for kind, value in sorted(sums.items(), key=lambda item: -item[1][5])]))
    out.append(table(f"{args.level}: cells added after synthesis, by stage and repair",
                     ["Stage", "Repair", "Cells", "Area (um2)", "Power (mW)"],
                     [[STAGE_NAMES[stage], kind, value[0], f"{value[1]:.1f}", mw(value[2])]
                      for (stage, kind), value in sorted(added.items(), key=lambda item: (STAGES.index(item[0][0]), -item[1][2]))]))
    out.append(table(f"{args.level}: synthesized cells resized or swapped in flavour, by the last stage that did so",
                     ["Stage", "Class", "Cells", "Area now (um2)", "Power (mW)"],
                     [[STAGE_NAMES[stage], kind, value[0], f"{value[1]:.1f}", mw(value[2])]
                      for (stage, kind), value in sorted(resized.items(), key=lambda item: (STAGES.index(item[0][0]), -item[1][2]))]))
    out.append(table(f"{args.level}: power of own cells by unit",
                     ["Unit", "Cells", "Area (um2)", "Power (mW)"],
                     [[unit, value[0], f"{value[1]:.1f}", mw(value[2])]
                      for unit, value in sorted(by_unit.items(), key=lambda item: -item[1][2])]))
    out.append(table(f"{args.level}: own cells by threshold flavour",
                     ["Flavour", "Cells", "Leakage (mW)", "Total (mW)"],
                     [[name, value[0], mw(value[1]), mw(value[2])]
                      for name, value in sorted(by_flavour.items())]))
    out.append(table(f"{args.level}: hold buffers by the pins that their chains end at",
                     ["Chain ends", "Chains", "Buffers", "Power (mW)"],
                     [[kind, value[1], len(value[0]), mw(sum(power[name][4] for name in value[0] if name in power))]
                      for kind, value in sorted(chains.items(), key=lambda item: -len(item[1][0]))]))
    by_domain = collections.defaultdict(lambda: [0, 0.0, 0, 0.0])
    for name, (cell, internal, switching, leakage, total) in power.items():
        name_key = key(name)
        if name_key not in domains:
            continue
        line = by_domain[domains[name_key]]
        if cell_class(name_key, cell, macros) == "registers":
            line[2] += 1
            line[3] += total
        else:
            line[0] += 1
            line[1] += total
    out.append(table(f"{args.level}: clock-tree buffers and registers by clock domain",
                     ["Domain", "Tree cells", "Tree (mW)", "Registers", "Registers (mW)"],
                     [[domain, value[0], mw(value[1]), value[2], mw(value[3])]
                      for domain, value in sorted(by_domain.items(), key=lambda item: -(item[1][1] + item[1][3]))]))
    text = "\n".join(out)
    if args.out:
        args.out.parent.mkdir(parents=True, exist_ok=True)
        args.out.write_text(text)
    else:
        sys.stdout.write(text)
    if args.csv:
        with open(args.csv, "w") as stream:
            stream.write("instance,cell,class,stage,unit,total_w\n")
            for record in records:
                stream.write(",".join(str(value) for value in record) + "\n")


if __name__ == "__main__":
    try:
        main()
    except BreakdownError as error:
        sys.exit(f"power_breakdown: {error}")
