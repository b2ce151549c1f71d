#!/usr/bin/env python3
# ==========================================================================
# fit_rc.py  Wire R and C fitted to OpenRCX extraction
# ==========================================================================

import argparse
import itertools
import json
import re
import subprocess
import sys
from datetime import datetime, timezone
from pathlib import Path

import numpy as np

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "checks"))
from common import CheckError, main, need_file, read_tech, run  # noqa: E402

DELAY_LIMIT = 0.10
CAP_LIMIT   = 0.05
PATHS       = 200
ESTIMATES   = ("global_routing", "placement")
TIMEOUT     = 1800

# A layer with less wire than this in the global route keeps the platform's
# values, since its fit would rest on too few nets.
MIN_LAYER_LENGTH = 1000.0


# --------------------------------------------------------------------------
# OpenROAD sessions
# --------------------------------------------------------------------------

def session(args, out, **settings):
    """One fit_rc.tcl session with its settings as FIT_* variables."""
    env = {"LEVEL": "rpl_link", "NUM_THREADS": str(args.threads), "TECH_TCL": str(args.tech),
           "BUILD_ROOT": str(out / "build"), "QT_QPA_PLATFORM": "offscreen", "FIT_OUT": str(out),
           "FIT_PATHS": str(PATHS)}
    # The top reads its own set-up over the generated one, and the
    # partition's abstract from its build folder
    if settings.get("task") == "trunk" or args.level == "lewes_rpl":
        env.update({"LEVEL": "lewes_rpl", "TECH_TCL": str(ROOT / "flow/tech_lewes_rpl.tcl"),
                    "TECH_BASE": str(args.tech)})
        link = out / "build" / "rpl_link" / "abstract"
        link.parent.mkdir(parents=True, exist_ok=True)
        if not link.exists():
            link.symlink_to(need_file(args.abstract / "rpl_link_ss.lib", "partition abstract").parent)
    env.update({f"FIT_{name.upper()}": str(value) for name, value in settings.items()})
    run(["openroad", "-no_init", "-exit", str(ROOT / "flow/fit_rc.tcl")], out / "session.log",
        TIMEOUT, env=env, cwd=ROOT)


# --------------------------------------------------------------------------
# Parasitics
# --------------------------------------------------------------------------

UNITS = {"FF": 1.0, "PF": 1e3, "OHM": 1.0, "KOHM": 1e3}


def net_key(name):
    """Writers escape names differently, so nets are matched without escapes."""
    return name.replace("\\", "")


def read_spef(path):
    """Total capacitance (fF) and summed resistance (ohm) of every net."""
    nets = {}
    names = {}
    scale = {"C": 1.0, "R": 1.0}
    section = None
    record = None
    with open(need_file(path, "parasitics"), errors="replace") as stream:
        for line in stream:
            if section == "map":
                if re.match(r"\*\d+\s", line):
                    index, name = line.split()[:2]
                    names[index] = name
                    continue
                section = None
            if line.startswith("*D_NET"):
                fields = line.split()
                record = [float(fields[2]) * scale["C"], 0.0]
                nets[net_key(names.get(fields[1], fields[1]))] = record
                section = None
            elif line.startswith("*RES"):
                section = "res"
            elif line.startswith(("*CAP", "*CONN", "*END", "*INDUC")):
                section = None
            elif section == "res":
                fields = line.split()
                if len(fields) >= 4:
                    record[1] += float(fields[3]) * scale["R"]
            elif line.startswith(("*C_UNIT", "*R_UNIT")):
                fields = line.split()
                if fields[2].upper() not in UNITS:
                    raise CheckError(f"{path}: unit {fields[2]} is not read")
                scale[line[1]] = float(fields[1]) * UNITS[fields[2].upper()]
            elif line.startswith("*NAME_MAP"):
                section = "map"
    if not nets:
        raise CheckError(f"{path} holds no net")
    return nets


# --------------------------------------------------------------------------
# Paths
# --------------------------------------------------------------------------

def path_record(check):
    source = check["source_path"]
    return {"start": check["startpoint"], "end": check["endpoint"], "slack": check["slack"] * 1e12,
            "arrival": check["data_arrival_time"] * 1e12,
            "data": (check["data_arrival_time"] - source[0]["arrival"]) * 1e12}


# At the top, OpenSTA writes its warning that core_clk and reg_clk share no
# period into the JSON path report; that line alone is taken out
UNRELATED_CLOCKS = re.compile(r"^\[WARNING STA-1010\] No common period was found between clocks \S+ and \S+\.\n", re.M)


def report_text(path):
    return UNRELATED_CLOCKS.sub("", need_file(path, "path report").read_text())


def worst_paths(path):
    """The view's worst setup paths, one per endpoint, worst first."""
    checks = json.loads(report_text(path))["checks"]
    paths = {}
    for check in checks:
        record = path_record(check)
        if record["end"] not in paths or record["slack"] < paths[record["end"]]["slack"]:
            paths[record["end"]] = record
    ranked = sorted(paths.values(), key=lambda record: record["slack"])
    if len(ranked) < PATHS:
        raise CheckError(f"{path} gives {len(ranked)} endpoints, fewer than {PATHS}")
    return ranked[:PATHS]


def pair_paths(path):
    """The worst path of each start and end pair, in the order asked."""
    text = report_text(path)
    records = []
    for block in re.split(r"^# .*$", text, flags=re.M)[1:]:
        checks = json.loads(block)["checks"]
        if len(checks) != 1:
            raise CheckError(f"{path}: a start and end pair gives {len(checks)} paths")
        records.append(path_record(checks[0]))
    return records


# --------------------------------------------------------------------------
# Views
# --------------------------------------------------------------------------

def reference(args, out):
    """Extracted timing of the routed database and its worst paths."""
    folder = out / "extracted"
    session(args, folder, db=args.route_db, spef=args.spef)
    paths = worst_paths(folder / "worst.json")
    pairs = folder / "pairs.txt"
    pairs.write_text("".join(f"{path['start']}\t{path['end']}\n" for path in paths))
    return {"paths": paths, "pairs": pairs, "nets": read_spef(args.spef)}


def estimate(args, out, label, rc_files, clock_layers, kind, extracted):
    """Estimated timing of the global-routed database on the extracted paths."""
    folder = out / f"{label}_{kind}"
    session(args, folder, db=args.groute_db, rc=" ".join(str(path) for path in rc_files),
            clock_layers=clock_layers, estimate=kind, pairs=extracted["pairs"])
    paths = pair_paths(folder / "pairs.json")
    own = {path["end"] for path in worst_paths(folder / "worst.json")}
    nets = read_spef(folder / "estimate.spef")
    return compare(label, kind, paths, own, nets, extracted)


def compare(label, kind, paths, own, nets, extracted):
    errors = []
    data_errors = []
    for path, reference_path in zip(paths, extracted["paths"]):
        if path["end"] != reference_path["end"]:
            raise CheckError(f"{label} {kind}: path to {reference_path['end']} came back as {path['end']}")
        errors.append(path["arrival"] / reference_path["arrival"] - 1)
        data_errors.append(path["data"] / reference_path["data"] - 1)
    common = set(nets) & set(extracted["nets"])
    estimated = sum(nets[name][0] for name in common)
    routed = sum(extracted["nets"][name][0] for name in common)
    overlap = len(own & {path["end"] for path in extracted["paths"]})
    return {"label": label, "kind": kind, "errors": np.array(errors), "data_errors": np.array(data_errors),
            "cap_ratio": estimated / routed, "nets": len(common), "estimated_cap": estimated,
            "routed_cap": routed, "overlap": overlap}


def verdict(result):
    failures = []
    name = f"{result['label']} {result['kind']}"
    outside = int(np.sum(np.abs(result["errors"]) > DELAY_LIMIT))
    if outside:
        failures.append(f"{name}: {outside} of {PATHS} path delays differ by more than "
                        f"{DELAY_LIMIT:.0%} (worst {100 * max(result['errors'], key=abs):+.1f}%)")
    if abs(result["cap_ratio"] - 1) > CAP_LIMIT:
        failures.append(f"{name}: total net capacitance is {result['cap_ratio']:.3f} of the extracted, "
                        f"beyond {CAP_LIMIT:.0%}")
    return failures


def summary_lines(results):
    lines = [f"{'view':<10} {'estimate':<15} {'C ratio':>8} {'mean':>7} {'sigma':>6} {'min':>7} {'max':>7} "
             f"{'>10%':>5} {'data mean':>10} {'data min':>9} {'data max':>9} {'overlap':>8}"]
    for result in results:
        errors = 100 * result["errors"]
        data = 100 * result["data_errors"]
        lines.append(f"{result['label']:<10} {result['kind']:<15} {result['cap_ratio']:8.3f} {errors.mean():+6.1f}% "
                     f"{errors.std():5.1f}% {errors.min():+6.1f}% {errors.max():+6.1f}% "
                     f"{int(np.sum(np.abs(errors) > 100 * DELAY_LIMIT)):5d} {data.mean():+9.1f}% "
                     f"{data.min():+8.1f}% {data.max():+8.1f}% {result['overlap']:5d}/{PATHS}")
    lines.append(f"(delay errors of the {PATHS} worst extracted setup paths at SS, estimate against "
                 f"extraction; data excludes the launch clock and clock-to-output)")
    return lines


# --------------------------------------------------------------------------
# Fit
# --------------------------------------------------------------------------

def nonnegative_fit(matrix, target):
    """Least squares with every coefficient at least zero, over all column subsets."""
    columns = matrix.shape[1]
    best = (np.inf, np.zeros(columns))
    for size in range(1, columns + 1):
        for subset in itertools.combinations(range(columns), size):
            solution, *_ = np.linalg.lstsq(matrix[:, subset], target, rcond=None)
            if np.any(solution < 0):
                continue
            full = np.zeros(columns)
            full[list(subset)] = solution
            residual = float(np.sum((matrix @ full - target) ** 2))
            if residual < best[0]:
                best = (residual, full)
    return best[1]


def platform_values(path):
    """set_layer_rc and set_wire_rc values of the platform, in its units."""
    values = {}
    for line in need_file(path, "platform RC").read_text().splitlines():
        match = re.match(r"set_layer_rc -layer (\S+) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
        match = re.match(r"set_wire_rc -(signal|clock) -resistance (\S+) -capacitance (\S+)", line)
        if match:
            values[match.group(1)] = (float(match.group(2)), float(match.group(3)))
    return values


def fit(args, out, extracted):
    folder = out / "lengths"
    session(args, folder, task="lengths", db=args.groute_db)
    routed = extracted["nets"]
    platform = platform_values(args.platform_rc)

    # Per-layer values from the global route
    layers = sorted(path.stem.split("_")[-1] for path in folder.glob("global_routing_M*.spef"))
    lengths = {layer: read_spef(folder / f"global_routing_{layer}.spef") for layer in layers}
    vias = read_spef(folder / "global_routing_vias.spef")
    names = sorted(set(vias) & set(routed))
    matrix = np.array([[lengths[layer].get(name, (0.0, 0.0))[0] for layer in layers] for name in names])
    used = [k for k, layer in enumerate(layers) if matrix[:, k].sum() >= MIN_LAYER_LENGTH]
    capacitance = np.array([routed[name][0] for name in names])
    resistance = np.array([routed[name][1] - vias[name][1] for name in names])
    c_fit = nonnegative_fit(matrix[:, used], capacitance)
    r_fit = nonnegative_fit(matrix[:, used], resistance)
    values = {}
    for k, layer in enumerate(layers):
        if k in used:
            position = used.index(k)
            values[layer] = (r_fit[position] / 1e3, c_fit[position], matrix[:, k].sum())
        elif layer in platform:
            values[layer] = platform[layer] + (matrix[:, k].sum(),)

    # Signal and clock wires of the placement estimate. C is the ratio of
    # the totals, since a least-squares slope follows the long nets, whose
    # routes detour most: on the top it put the total 8.7% over the
    # extracted. R keeps the least-squares slope, which the path delays need.
    pins = read_spef(folder / "placement_vias.spef")
    for kind in ("signal", "clock"):
        steiner = read_spef(folder / f"placement_{kind}.spef")
        members = [name for name in names if steiner.get(name, (0.0,))[0] > 1e-3 and name in pins]
        length = np.array([[steiner[name][0]] for name in members])
        c_wire = sum(routed[name][0] for name in members) / float(length.sum())
        r_wire = nonnegative_fit(length, np.array([routed[name][1] - pins[name][1] for name in members]))[0]
        values[kind] = (r_wire / 1e3, c_wire, length.sum())
    return values, len(names)


def shown(path):
    return path.relative_to(ROOT) if path.is_relative_to(ROOT) else path


def write_rc(path, values, args):
    commit = args.commit or subprocess.run(["git", "-C", str(ROOT), "log", "-1", "--format=%h"],
                                           capture_output=True, text=True).stdout.strip() or "unknown"
    stamp = datetime.fromtimestamp(Path(args.route_db).stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        "# " + "=" * 74,
        f"# {path.name}  Wire R and C fitted to OpenRCX extraction",
        "# " + "=" * 74,
        "",
        "# Generated by flow/fit_rc.py (make rc-fit); edit the generator, not this file.",
        f"# Fitted on the {'top' if args.level == 'lewes_rpl' else 'partition'} build of commit {commit}, routed {stamp}:",
        f"#   estimates  {shown(args.groute_db)}",
        f"#   extraction {shown(args.spef)} on {shown(args.route_db)}",
        "# Units are kohm/um and fF/um, as in the platform's setRC.tcl. Layers with",
        f"# under {MIN_LAYER_LENGTH:.0f} um of global route keep the platform's values.",
        "",
        "# Layers, for global-route estimates (wire length in the fit)",
    ]
    for layer in sorted(name for name in values if name.startswith("M")):
        r, c, length = values[layer]
        lines.append(f"set_layer_rc -layer {layer:<3} -resistance {r:.5E} -capacitance {c:.5E}"
                     f"   ;# {length:10.0f} um")
    lines += ["", "# Signal and clock wires, for placement estimates (Steiner length in the fit)"]
    for kind in ("signal", "clock"):
        r, c, length = values[kind]
        lines.append(f"set_wire_rc -{kind:<6} -resistance {r:.5E} -capacitance {c:.5E}"
                     f"   ;# {length:10.0f} um")
    path.write_text("\n".join(lines) + "\n")


def scaled_copy(source, scale, target):
    """The RC file with every R and C multiplied by scale, as a broken input."""
    text = need_file(source, "RC file").read_text()
    scaled = re.sub(r"(-(?:resistance|capacitance)\s+)(\S+)",
                    lambda match: f"{match.group(1)}{float(match.group(2)) * scale:.5E}", text)
    target.write_text(scaled)
    return target


# --------------------------------------------------------------------------
# Clock trunk of the top
# --------------------------------------------------------------------------

def trunk_fit(args, out, scale=1.0):
    """Trunk wire R and C on the Steiner lengths, and the estimate that a file's values give."""
    folder = out / "trunk"
    session(args, folder, task="trunk", db=args.route_db)
    names = {net_key(name) for name in need_file(folder / "trunk_nets.txt", "trunk net list").read_text().split()}
    if not names:
        raise CheckError(f"{args.route_db} has no net on a non-default rule")
    routed = read_spef(args.spef)
    steiner = read_spef(folder / "placement_clock.spef")
    pins = read_spef(folder / "placement_vias.spef")
    recorded = [name for name in names if name in routed and name in pins and name in steiner]
    if len(recorded) < len(names):
        raise CheckError(f"{len(names) - len(recorded)} of {len(names)} trunk nets lack an extracted "
                         "or estimated record")

    # A buffer right under its partition pin leaves a net of vias alone,
    # which says nothing of the wire
    members = sorted(name for name in recorded if steiner[name][0] > 1.0)
    if len(members) < 2:
        raise CheckError(f"only {len(members)} trunk nets have wire to fit")
    length = np.array([[steiner[name][0]] for name in members])
    capacitance = np.array([routed[name][0] for name in members])
    resistance = np.array([routed[name][1] - pins[name][1] for name in members])
    c_wire = nonnegative_fit(length, capacitance)[0]
    r_wire = nonnegative_fit(length, resistance)[0]
    return {"nets": len(members), "length": float(length.sum()), "r": r_wire / 1e3, "c": c_wire,
            "routed_r": float(resistance.sum()), "routed_c": float(capacitance.sum())}


def trunk_values(path):
    text = need_file(path, "trunk RC file").read_text()
    match = re.search(r"^set_wire_rc -clock -resistance (\S+) -capacitance (\S+)", text, re.M)
    if not match:
        raise CheckError(f"{path} sets no clock wire")
    return float(match.group(1)), float(match.group(2))


def trunk_ratios(fit, r, c):
    """Estimated total trunk R and C against the extracted, for one file's values."""
    return 1e3 * r * fit["length"] / fit["routed_r"], c * fit["length"] / fit["routed_c"]


def trunk_verdict(fit, r, c, label):
    r_ratio, c_ratio = trunk_ratios(fit, r, c)
    failures = []
    if abs(c_ratio - 1) > CAP_LIMIT:
        failures.append(f"{label}: trunk capacitance is {c_ratio:.3f} of the extracted, beyond {CAP_LIMIT:.0%}")
    if abs(r_ratio - 1) > DELAY_LIMIT:
        failures.append(f"{label}: trunk resistance is {r_ratio:.3f} of the extracted, beyond {DELAY_LIMIT:.0%}")
    return failures


def write_trunk_rc(path, fit, args):
    commit = args.commit or subprocess.run(["git", "-C", str(ROOT), "log", "-1", "--format=%h"],
                                           capture_output=True, text=True).stdout.strip() or "unknown"
    stamp = datetime.fromtimestamp(Path(args.route_db).stat().st_mtime, timezone.utc).strftime("%Y-%m-%d %H:%M UTC")
    lines = [
        "# " + "=" * 74,
        f"# {path.name}  Clock trunk wire R and C fitted to OpenRCX",
        "# " + "=" * 74,
        "",
        "# Generated by flow/fit_rc.py trunk; edit the generator, not this file.",
        f"# Fitted on the top build of commit {commit}, routed {stamp}:",
        f"#   extraction {shown(args.spef)} on {shown(args.route_db)}",
        f"# {fit['nets']} trunk nets, {fit['length']:.0f} um of Steiner length. Units are kohm/um and fF/um.",
        "",
        f"set_wire_rc -clock -resistance {fit['r']:.5E} -capacitance {fit['c']:.5E}",
    ]
    path.write_text("\n".join(lines) + "\n")


def trunk_command(args):
    out = Path(args.out)
    fit = trunk_fit(args, out)
    target = Path(args.trunk_rc)
    before = trunk_values(target) if target.exists() else None
    write_trunk_rc(target, fit, args)
    lines = [f"trunk fit on {fit['nets']} nets, {fit['length']:.0f} um; values in {target}",
             f"{'values':<9} {'R ohm/um':>9} {'C fF/um':>8} {'R ratio':>8} {'C ratio':>8}"]
    for label, values in (("before", before), ("fitted", (fit["r"], fit["c"]))):
        if values:
            r_ratio, c_ratio = trunk_ratios(fit, *values)
            lines.append(f"{label:<9} {1e3 * values[0]:9.3f} {values[1]:8.4f} {r_ratio:8.3f} {c_ratio:8.3f}")
    return trunk_verdict(fit, fit["r"], fit["c"], "fitted"), lines


def trunk_check_command(args):
    out = Path(args.out)
    r, c = trunk_values(args.trunk_rc)
    r, c = r * args.scale, c * args.scale
    fit = trunk_fit(args, out)
    r_ratio, c_ratio = trunk_ratios(fit, r, c)
    lines = [f"trunk values {1e3 * r:.3f} ohm/um and {c:.4f} fF/um from {args.trunk_rc}"
             + (f" (scaled by {args.scale})" if args.scale != 1.0 else ""),
             f"estimated against extracted over {fit['nets']} trunk nets: R {r_ratio:.3f}, C {c_ratio:.3f}"]
    return trunk_verdict(fit, r, c, "checked"), lines


# --------------------------------------------------------------------------
# Commands
# --------------------------------------------------------------------------

def views(args, out, extracted, label, rc_files, clock_layers):
    return [estimate(args, out, label, rc_files, clock_layers, kind, extracted) for kind in ESTIMATES]


def fit_command(args):
    out = Path(args.out)
    extracted = reference(args, out)
    values, count = fit(args, out, extracted)
    write_rc(Path(args.rc), values, args)

    lines = [f"fit on {count} nets; values in {args.rc}",
             f"{'wire':<7} {'R ohm/um':>9} {'C fF/um':>8} {'platform R':>11} {'platform C':>11} {'length um':>10}"]
    platform = platform_values(args.platform_rc)
    for name, (r, c, length) in values.items():
        base = platform.get(name, (float("nan"), float("nan")))
        lines.append(f"{name:<7} {1e3 * r:9.2f} {c:8.4f} {1e3 * base[0]:11.2f} {base[1]:11.4f} {length:10.0f}")
    before = views(args, out, extracted, "platform", [args.platform_rc], "M4 M5")
    after = views(args, out, extracted, "fitted", [args.platform_rc, args.rc], "")
    lines += summary_lines(before + after)
    failures = [failure for result in after for failure in verdict(result)]
    lines += [f"platform values: {failure}" for result in before for failure in verdict(result)]
    return failures, lines


def check_command(args):
    out = Path(args.out)
    rc_files = [Path(path) for path in args.rc_file]
    if args.scale != 1.0:
        out.mkdir(parents=True, exist_ok=True)
        rc_files[-1] = scaled_copy(rc_files[-1], args.scale, out / f"scaled_{rc_files[-1].name}")
    extracted = reference(args, out)
    results = views(args, out, extracted, "checked", rc_files, args.clock_layers)
    lines = [f"RC files: {' '.join(str(path) for path in rc_files)}"
             + (f" (last scaled by {args.scale})" if args.scale != 1.0 else "")
             + (f", clock wire from {args.clock_layers}" if args.clock_layers else "")]
    lines += summary_lines(results)
    return [failure for result in results for failure in verdict(result)], lines


def arguments():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("command", choices=["fit", "check", "trunk", "check-trunk"])
    parser.add_argument("--level", default="rpl_link", choices=["rpl_link", "lewes_rpl"])
    parser.add_argument("--groute-db", default="build/rpl_link/7_groute.odb")
    parser.add_argument("--route-db", default="build/rpl_link/8_route.odb")
    parser.add_argument("--spef", default="build/rpl_link/8_route.spef")
    parser.add_argument("--tech", default="build/tech/tech.tcl")
    parser.add_argument("--rc", default="flow/layer_rc.tcl", help="fitted file that fit writes")
    parser.add_argument("--trunk-rc", default="flow/trunk_rc.tcl", help="fitted file that trunk writes")
    parser.add_argument("--abstract", default="build/rpl_link/abstract", help="partition views, for the top")
    parser.add_argument("--rc-file", action="append", help="RC files that check sources, in order")
    parser.add_argument("--clock-layers", default="", help="clock wire as the mean of these layers")
    parser.add_argument("--scale", type=float, default=1.0, help="scale the last RC file (broken input)")
    parser.add_argument("--commit", default="", help="commit of the build, if not the checkout's")
    parser.add_argument("--threads", type=int, default=4)
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    for name in ("groute_db", "route_db", "spef", "tech", "abstract"):
        setattr(args, name, Path(getattr(args, name)).absolute())
    return args


def body():
    args = arguments()
    args.platform_rc = Path(read_tech(args.tech)["set_rc_tcl"][0])
    if args.command in ("trunk", "check-trunk"):
        need_file(args.route_db, "routed database")
        need_file(args.spef, "extracted parasitics")
        return trunk_command(args) if args.command == "trunk" else trunk_check_command(args)
    for path, what in ((args.groute_db, "global-routed database"), (args.route_db, "routed database"),
                       (args.spef, "extracted parasitics")):
        need_file(path, what)
    if args.command == "fit":
        return fit_command(args)
    if not args.rc_file:
        args.rc_file = [str(args.platform_rc), args.rc]
    return check_command(args)


if __name__ == "__main__":
    main("rc-fit", body)
