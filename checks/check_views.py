#!/usr/bin/env python3
# ==========================================================================
# check_views.py  Hand-off views read back as a user would
# ==========================================================================

import argparse
import bisect
import re
import sys
from pathlib import Path

sys.path.insert(0, str(Path(__file__).resolve().parent))
from common import ROOT, CheckError, main, need_file, read_tech, run  # noqa: E402

LEVELS  = ["rpl_link", "lewes_rpl"]
CORNERS = ["ss", "tt", "ff"]
MODES   = ["func", "shift"]
PARTS   = ["lef", "liberty", "sdc"]

# Liberty figures against the level's own timing. The model and the check
# time the same database with the same rules, so they may differ by rounding
# only.
TOLERANCE_PS = 1.0

MISSES = re.compile(r"not found|matches nothing|no .* matched", re.I)


def views(handoff, level):
    """Every hand-off view of a level, by name."""
    found = {"gds": handoff / f"{level}.gds", "lef": handoff / f"{level}.lef", "netlist": handoff / "final.v"}
    for corner in CORNERS:
        found[f"lib_{corner}"] = handoff / f"{level}_{corner}.lib"
        found[f"spef_{corner}"] = handoff / f"{level}_{corner}.spef"
    for mode in MODES:
        found[f"sdc_{mode}"] = handoff / f"{level}_{mode}.sdc"
    return found


# --------------------------------------------------------------------------
# LEF against GDS
# --------------------------------------------------------------------------

def read_lef(path, level):
    """Size and pins of the level's macro: {pin: [(layer, x0, y0, x1, y1), ...]} in um."""
    text = need_file(path, "LEF").read_text()
    macro = re.search(rf"^MACRO {re.escape(level)}\s*$(.*?)^END {re.escape(level)}\s*$", text, re.M | re.S)
    if not macro:
        raise CheckError(f"{path} holds no MACRO {level}")
    body = macro.group(1)
    size = re.search(r"^\s*SIZE\s+(\S+)\s+BY\s+(\S+)\s*;", body, re.M)
    if not size:
        raise CheckError(f"{path}: MACRO {level} gives no SIZE")
    origin = re.search(r"^\s*ORIGIN\s+(\S+)\s+(\S+)\s*;", body, re.M)
    if origin and (float(origin.group(1)), float(origin.group(2))) != (0.0, 0.0):
        raise CheckError(f"{path}: ORIGIN {origin.group(1)} {origin.group(2)} is not handled")
    pins = {}
    for name, pin_body in re.findall(r"^\s*PIN\s+(\S+)\s*$(.*?)^\s*END\s+\1\s*$", body, re.M | re.S):
        rects = []
        layer = None
        for words in (line.split() for line in pin_body.splitlines()):
            if words[:1] == ["LAYER"]:
                layer = words[1]
            elif words[:1] == ["RECT"]:
                rects.append((layer, *(float(value) for value in words[1:5])))
        pins[name] = rects
    if not pins:
        raise CheckError(f"{path}: MACRO {level} has no PIN")
    return (float(size.group(1)), float(size.group(2))), pins


def layer_map(lyt):
    """GDS layer and datatype of each name in the KLayout technology's layer map."""
    text = need_file(lyt, "KLayout technology").read_text()
    pairs = re.findall(r"'(\S+) : (\d+)/(\d+)'", text)
    if not pairs:
        raise CheckError(f"{lyt} holds no layer map")
    return {name: (int(layer), int(datatype)) for name, layer, datatype in pairs}


def check_lef(level, lef, gds, lyt):
    import klayout.db as db

    lines, failures = [], []
    (width, height), pins = read_lef(lef, level)
    layers = layer_map(lyt)
    layout = db.Layout()
    layout.read(str(need_file(gds, "GDS")))
    top = layout.cell(level)
    if top is None:
        raise CheckError(f"{gds} holds no cell {level}")
    unit = layout.dbu

    def to_dbu(value):
        return int(round(value / unit))

    outline = top.shapes(layout.layer(*layers["DIEAREA"]))
    boxes = [shape.bbox() for shape in outline.each()]
    if len(boxes) != 1:
        failures.append(f"{level}: {gds} has {len(boxes)} die-area shapes, not one")
    else:
        box = boxes[0]
        expected = db.Box(0, 0, to_dbu(width), to_dbu(height))
        lines.append(f"{level}: LEF size {width:g} x {height:g} um, GDS die area "
                     f"{box.width() * unit:g} x {box.height() * unit:g} um at ({box.left * unit:g}, {box.bottom * unit:g})")
        if box != expected:
            failures.append(f"{level}: GDS die area {box} differs from the LEF size {expected} (dbu {unit})")

    # Pin shapes and labels of every metal in the LEF
    metals = sorted({rect[0] for rects in pins.values() for rect in rects})
    shapes, labels = {}, {}
    for metal in metals:
        if f"{metal}.PIN" not in layers or f"{metal}.LABEL" not in layers:
            raise CheckError(f"{lyt} maps no {metal}.PIN or {metal}.LABEL layer")
        shapes[metal] = {shape.bbox() for shape in top.shapes(layout.layer(*layers[f"{metal}.PIN"])).each()}
        for shape in top.shapes(layout.layer(*layers[f"{metal}.LABEL"])).each():
            if shape.is_text():
                labels.setdefault(shape.text_string, []).append((metal, shape.text_pos))

    matched = 0
    for name, rects in sorted(pins.items()):
        found_label = False
        for metal, x0, y0, x1, y1 in rects:
            box = db.Box(to_dbu(x0), to_dbu(y0), to_dbu(x1), to_dbu(y1))
            if box not in shapes[metal]:
                failures.append(f"{level}: LEF pin {name} has {metal} ({x0:g}, {y0:g}) ({x1:g}, {y1:g}) "
                                f"with no GDS pin shape there")
                continue
            matched += 1
            if any(label_metal == metal and box.contains(position)
                   for label_metal, position in labels.get(name, [])):
                found_label = True
        if rects and not found_label:
            failures.append(f"{level}: LEF pin {name} has no GDS label on its shapes")
    for name in sorted(set(labels) - set(pins)):
        failures.append(f"{level}: GDS label {name} is no LEF pin")
    lines.append(f"{level}: {len(pins)} LEF pins, {matched} pin rectangles found in the GDS, "
                 f"{sum(len(value) for value in labels.values())} GDS labels")
    return failures, lines


# --------------------------------------------------------------------------
# Liberty against the level's own timing
# --------------------------------------------------------------------------

def read_liberty(path):
    """Per pin: direction, clock flag and timing groups as (related pin, type, {table: [index], [values]})."""
    text = need_file(path, "Liberty").read_text()
    pins = {}
    for match in re.finditer(r'^\s*pin\("([^"]+)"\)\s*\{', text, re.M):
        depth, start = 1, match.end()
        position = start
        while depth:
            opening, closing = text.find("{", position), text.find("}", position)
            if closing < 0:
                raise CheckError(f"{path}: pin {match.group(1)} is not closed")
            if 0 <= opening < closing:
                depth, position = depth + 1, opening + 1
            else:
                depth, position = depth - 1, closing + 1
        body = text[start:position]
        direction = re.search(r"direction\s*:\s*(\w+)", body)
        pin = {"direction": direction.group(1) if direction else None,
               "clock": bool(re.search(r"clock\s*:\s*true", body)), "timing": []}
        for group in re.split(r"timing\(\)\s*\{", body)[1:]:
            related = re.search(r'related_pin\s*:\s*"([^"]+)"', group)
            kind = re.search(r"timing_type\s*:\s*(\w+)", group)
            tables = {}
            for table, content in re.findall(r"(\w+)\([^)]*\)\s*\{(.*?)\}", group, re.S):
                index = re.search(r'index_1\("([^"]*)"\)', content)
                values = re.search(r'values\("([^"]*)"\)', content)
                if values:
                    tables[table] = ([float(value) for value in index.group(1).split(",")] if index else [],
                                     [float(value) for value in values.group(1).split(",")])
            pin["timing"].append((related.group(1) if related else None, kind.group(1) if kind else None, tables))
        pins[match.group(1)] = pin
    if not pins:
        raise CheckError(f"{path} holds no pin")
    return pins


def clock_ports(sdc):
    """Ports that the SDC defines a clock on."""
    ports = re.findall(r"^\s*create_clock\b.*\[get_ports\s+\{?([^\]}]+)\}?\]", need_file(sdc, "SDC").read_text(), re.M)
    if not ports:
        raise CheckError(f"{sdc} defines no clock on a port")
    return [port.strip() for port in ports]


def check_liberty(level, corner, lib, build, tech_tcl, sdc, out, timeout):
    lines, failures = [], []
    pins = read_liberty(lib)
    for port in clock_ports(sdc):
        if port not in pins or not pins[port]["clock"]:
            failures.append(f"{level} {corner}: {lib.name} has no clock pin {port}")

    # Rise and fall tables of each output's core_clk arc
    outputs = {}
    for name, pin in pins.items():
        for related, kind, tables in pin["timing"]:
            if related == "core_clk" and kind == "rising_edge" and "cell_rise" in tables:
                delays = [tables[table] for table in ("cell_rise", "cell_fall") if table in tables]
                indices = delays[0][0]
                if len(indices) < 2 or any(index != indices or len(values) != len(indices) for index, values in delays):
                    raise CheckError(f"{lib}: {name} has no common load axis of its rise and fall tables")
                outputs[name] = (indices, [values for _, values in delays])
    folder = Path(out) / f"{level}_{corner}"
    folder.mkdir(parents=True, exist_ok=True)

    # The top's registers include those inside the partitions, reached
    # through the clock-tree paths of the partition Liberty that it reads
    macro_tree = []
    if level == "lewes_rpl":
        partition_lib = need_file(Path(build) / f"rpl_link/abstract/rpl_link_{corner}.lib", "partition Liberty")
        for port, pin in read_liberty(partition_lib).items():
            if not pin["clock"]:
                continue
            tree = {kind: tables for related, kind, tables in pin["timing"]}
            if any(kind not in tree or "cell_rise" not in tree[kind]
                   for kind in ("min_clock_tree_path", "max_clock_tree_path")):
                raise CheckError(f"{partition_lib}: clock pin {port} has no clock-tree paths")
            macro_tree += [f"rpl_link/{port}", str(tree["min_clock_tree_path"]["cell_rise"][1][0]),
                           str(tree["max_clock_tree_path"]["cell_rise"][1][0])]

    results = folder / "timing.txt"
    run(["openroad", "-no_init", "-exit", str(ROOT / "checks/view_timing.tcl")], folder / "view_timing.log", timeout,
        env={"LEVEL": level, "CORNER": corner, "BUILD_ROOT": str(build), "TECH_TCL": str(tech_tcl),
             "ODB": str(need_file(Path(build) / level / "final.odb", "database")),
             "SPEF": str(need_file(Path(build) / level / "final.spef", "parasitics")),
             "SDC": str(sdc), "OUT_FILE": str(results),
             "MACRO_TREE": " ".join(macro_tree), "NUM_THREADS": "4"},
        cwd=ROOT)
    flat = {"clock": {}, "input": {}, "output": {}}
    for words in (line.split() for line in need_file(results, "timing results").read_text().splitlines()):
        try:
            if words[0] == "clock":
                flat["clock"][words[1]] = (float(words[2]), float(words[3]), int(words[4]))
            elif words[0] == "input":
                flat["input"].setdefault(words[1], {})[words[2]] = float(words[3])
            elif words[0] == "output":
                flat["output"][words[1]] = (float(words[2]), float(words[3]))
            else:
                raise ValueError
        except (ValueError, IndexError):
            raise CheckError(f"{results}: unparsed line {' '.join(words)!r}")

    worst = {"clock": 0.0, "input": 0.0, "output": 0.0}

    def compare(kind, what, model, own):
        difference = model - own
        worst[kind] = max(worst[kind], abs(difference))
        if abs(difference) > TOLERANCE_PS:
            failures.append(f"{level} {corner}: {what}: Liberty {model:.1f} ps, own timing {own:.1f} ps")

    # Clock tree paths against the earliest and latest register clock arrival
    for port in clock_ports(sdc):
        if port not in flat["clock"]:
            failures.append(f"{level} {corner}: own timing gives no register clock arrival of {port}")
            continue
        earliest, latest, count = flat["clock"][port]
        tree = {kind: tables for related, kind, tables in pins.get(port, {}).get("timing", [])}
        for kind, own in (("min_clock_tree_path", earliest), ("max_clock_tree_path", latest)):
            if kind not in tree or "cell_rise" not in tree[kind]:
                failures.append(f"{level} {corner}: clock pin {port} has no {kind}")
                continue
            compare("clock", f"{port} {kind}", tree[kind]["cell_rise"][1][0], own)
        lines.append(f"{level} {corner}: {port} reaches {count} register clock pins, {earliest:.1f} to {latest:.1f} ps")

    # Input checks to core_clk
    compared = 0
    for name, pin in sorted(pins.items()):
        if pin["direction"] != "input" or pin["clock"]:
            continue
        model = {}
        for related, kind, tables in pin["timing"]:
            if related == "core_clk" and kind and re.match(r"(setup|hold)_(rising|falling)$", kind):
                key = kind.replace("rising", "rise").replace("falling", "fall")
                model[key] = max(values[0] for _, values in tables.values())
        own = flat["input"].get(name, {})
        for key in sorted(set(model) | set(own)):
            if key not in own:
                failures.append(f"{level} {corner}: {name} {key}: Liberty {model[key]:.1f} ps, no such path in own timing")
            elif key not in model:
                failures.append(f"{level} {corner}: {name} {key}: own timing {own[key]:.1f} ps, no such arc in the Liberty")
            else:
                compare("input", f"{name} {key}", model[key], own[key])
                compared += 1

    # Clock to output at the port net's own capacitance, interpolated on the
    # table as the delay calculator does, the end segments extended
    for name, (indices, tables) in sorted(outputs.items()):
        if name not in flat["output"]:
            failures.append(f"{level} {corner}: {name}: Liberty clock to output "
                            f"{max(values[0] for values in tables):.1f} ps, no such path in own timing")
            continue
        load, own = flat["output"][name]
        segment = min(max(bisect.bisect_right(indices, load) - 1, 0), len(indices) - 2)
        low, high = indices[segment], indices[segment + 1]
        model = max(values[segment] + (values[segment + 1] - values[segment]) * (load - low) / (high - low)
                    for values in tables)
        compare("output", f"{name} clock to output at its own {load:g} fF", model, own)
    lines.append(f"{level} {corner}: {compared} input checks and {len(outputs)} outputs of core_clk compared, "
                 f"largest differences: clock {worst['clock']:.2f} ps, inputs {worst['input']:.2f} ps, "
                 f"outputs {worst['output']:.2f} ps")
    return failures, lines


# --------------------------------------------------------------------------
# SDC read back
# --------------------------------------------------------------------------

def check_sdc(level, mode, sdc, netlist, tech, build, out, timeout):
    libraries = tech["libs_ss"] + tech[f"macro_libs_{level}"]
    if level == "lewes_rpl":
        libraries.append(str(need_file(Path(build) / "rpl_link/handoff/rpl_link_ss.lib", "partition Liberty")))
    folder = Path(out) / f"{level}_sdc_{mode}"
    folder.mkdir(parents=True, exist_ok=True)
    script = folder / "read_back.tcl"
    script.write_text("".join(f"read_liberty {{{library}}}\n" for library in libraries)
                      + f"read_verilog {{{need_file(netlist, 'netlist')}}}\n"
                      + f"link_design {level}\n"
                      + "set ::clock_tree_built 1\n"
                      + "puts \"reading the SDC\"\n"
                      + f"read_sdc {{{need_file(sdc, 'SDC')}}}\n"
                      + "puts \"read back: [llength [all_clocks]] clocks\"\n")
    log = run(["sta", "-no_init", "-exit", str(script)], folder / "read_back.log", timeout, cwd=ROOT)
    # Fill, decap and tap cells have no Liberty, so the netlist's own
    # warnings are left out and the SDC's alone are judged
    if "read back:" not in log or "reading the SDC" not in log:
        raise CheckError(f"{folder / 'read_back.log'} does not show the SDC read to its end")
    sdc_log = log.split("reading the SDC", 1)[1].splitlines()
    failures = [f"{level} {mode}: {line.strip()}" for line in sdc_log if MISSES.search(line)]
    warnings = sum(1 for line in sdc_log if line.startswith("Warning"))
    return failures, [f"{level} {mode}: {sdc.name} read back on {netlist.name}, {warnings} warnings, "
                      f"{len(failures)} names matching nothing"]


# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

def check(args):
    build = Path(args.build)
    tech_tcl = build / "tech/tech.tcl"
    tech = read_tech(tech_tcl)
    parts = args.only or PARTS
    failures, lines = [], []
    for level in args.level or LEVELS:
        handoff = build / level / "handoff"
        found = views(handoff, level)
        if args.lef:
            found["lef"] = Path(args.lef)
        if args.sdc:
            found["sdc_func"] = Path(args.sdc)
        if args.liberty:
            for corner in args.corners or CORNERS:
                found[f"lib_{corner}"] = Path(args.liberty)
        missing = [name for name, path in found.items() if not path.is_file()]
        for name in missing:
            failures.append(f"{level}: hand-off view {found[name]} is missing")
        if missing:
            continue
        lines.append(f"{level}: {len(found)} hand-off views in {handoff}")
        if "lef" in parts:
            result = check_lef(level, found["lef"], found["gds"], args.lyt)
            failures += result[0]
            lines += result[1]
        if "liberty" in parts:
            for corner in args.corners or CORNERS:
                result = check_liberty(level, corner, found[f"lib_{corner}"], build, tech_tcl,
                                       views(handoff, level)["sdc_func"], args.out, args.timeout)
                failures += result[0]
                lines += result[1]
        if "sdc" in parts:
            for mode in MODES:
                result = check_sdc(level, mode, found[f"sdc_{mode}"], found["netlist"], tech, build, args.out,
                                   args.timeout)
                failures += result[0]
                lines += result[1]
    return failures, lines


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Hand-off views of both levels read back as a user would")
    parser.add_argument("--build", default="build")
    parser.add_argument("--lyt", required=True, help="KLayout technology file with the GDS layer map")
    parser.add_argument("--level", action="append", choices=LEVELS)
    parser.add_argument("--only", action="append", choices=PARTS)
    parser.add_argument("--corners", action="append", choices=CORNERS)
    parser.add_argument("--lef", help="a LEF in place of the level's hand-off LEF")
    parser.add_argument("--sdc", help="an SDC in place of the level's hand-off func SDC")
    parser.add_argument("--liberty", help="a Liberty in place of the level's hand-off Liberty of each corner checked")
    parser.add_argument("--out", default="build/checks/views")
    parser.add_argument("--timeout", type=int, default=3600, help="seconds for each tool run")
    arguments = parser.parse_args()
    main("check-views", lambda: check(arguments))
