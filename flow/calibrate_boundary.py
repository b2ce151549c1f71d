#!/usr/bin/env python3
# ==========================================================================
# calibrate_boundary.py  The partition's Liberty view calibrated to flat timing
# ==========================================================================

"""Times the top at each corner twice on the same top netlist and parasitics:
flat, with the partition's netlist and parasitics in each copy, and with the
partition's Liberty view. For each partition input, the difference of the
two slacks (view less flat, the largest over the four copies, and never
below 0) is what the view leaves out: the partition's own derate, the slew
that the top delivers to the pin, and the launch reference of the ports'
budgets over the whole chip. flow/boundary_lib.py adds it to the input's
setup and hold arcs. The top's stages after the clock tree read the result,
so that they close the paths into the partitions against what the flat
timing check judges (Lewes-RPL Project Checks, sections 6 and 11)."""

import argparse
import csv
import os
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
sys.path.insert(0, str(ROOT / "flow"))
from boundary_lib import Fault, apply, select  # noqa: E402

TIMEOUT_S = 3600


def run(command, log, env):
    with open(log, "w") as stream:
        try:
            result = subprocess.run(command, cwd=ROOT, env=env, stdout=stream, stderr=subprocess.STDOUT,
                                    timeout=TIMEOUT_S)
        except subprocess.TimeoutExpired:
            raise Fault(f"{command[0]} timed out, see {log}")
    if result.returncode != 0:
        raise Fault(f"{command[0]} failed ({result.returncode}), see {log}")
    return Path(log).read_text()


def slacks(text, log):
    """SLACK lines by (copy, input): (setup, hold), None for none."""
    found = {}
    for line in text.splitlines():
        if line.startswith(("Error", "Warning")) and "No common period" not in line:
            raise Fault(f"{log}: {line}")
        if not line.startswith("SLACK "):
            continue
        words = line.split()
        if len(words) != 5:
            raise Fault(f"{log}: unreadable line {line!r}")
        try:
            values = tuple(None if word == "none" else float(word) for word in words[3:5])
        except ValueError:
            raise Fault(f"{log}: unreadable line {line!r}")
        found[(words[1], words[2])] = values
    if not found:
        raise Fault(f"{log}: no SLACK lines")
    return found


def deltas(view, flat):
    """Per input: (setup, hold) of view less flat, largest over the copies."""
    result = {}
    for (copy, name), (view_setup, view_hold) in view.items():
        if (copy, name) not in flat:
            # The view's supply pins have no net in the netlist
            if view_setup is None and view_hold is None:
                continue
            raise Fault(f"{copy}/{name} is timed on the view but not found flat")
        flat_setup, flat_hold = flat[(copy, name)]
        setup, hold = result.get(name, (0.0, 0.0))
        if view_setup is not None and flat_setup is not None:
            setup = max(setup, view_setup - flat_setup)
        if view_hold is not None and flat_hold is not None:
            hold = max(hold, view_hold - flat_hold)
        result[name] = (setup, hold)
    return result


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--top-odb", required=True)
    parser.add_argument("--top-spef", required=True,
                        help="the top's parasitics, or 'estimate' for placement estimates of the database")
    parser.add_argument("--partition-netlist", required=True)
    parser.add_argument("--partition-spef", required=True, help="{corner} for the corner's name")
    parser.add_argument("--view-dir", required=True, help="the partition's Liberty views, rpl_link_CORNER.lib")
    parser.add_argument("--corners", nargs="+", default=["ss", "ff"])
    parser.add_argument("--tech", default="build/tech/tech.tcl")
    parser.add_argument("--inputs", nargs="+", default=["*"], help="inputs that take their difference (glob patterns)")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()

    out = Path(args.out).resolve()
    work = out / "work"
    work.mkdir(parents=True, exist_ok=True)
    env = dict(os.environ, QT_QPA_PLATFORM="offscreen")
    try:
        tech = Path(args.tech).resolve()
        top_odb = Path(args.top_odb).resolve()
        for path in (tech, top_odb, Path(args.partition_netlist)):
            if not path.exists():
                raise Fault(f"{path} is missing")

        # The top's netlist, and its parasitics where estimates are asked for
        netlist = work / "top.v"
        run(["openroad", "-no_init", "-exit", str(ROOT / "checks" / "netlist.tcl")], work / "netlist.log",
            dict(env, ODB=str(top_odb), NETLIST=str(netlist)))
        if args.top_spef == "estimate":
            top_spef = work / "top_estimate.spef"
            run(["openroad", "-no_init", "-exit", str(ROOT / "flow" / "estimate_spef.tcl")],
                work / "estimate.log",
                dict(env, LEVEL="lewes_rpl", TECH_TCL=str(tech), ODB=str(top_odb), OUT_SPEF=str(top_spef)))
        else:
            top_spef = Path(args.top_spef).resolve()
        if not top_spef.exists():
            raise Fault(f"{top_spef} is missing")

        for corner in args.corners:
            view_lib = Path(args.view_dir) / f"rpl_link_{corner}.lib"
            spef = Path(args.partition_spef.format(corner=corner))
            for path in (view_lib, spef):
                if not path.exists():
                    raise Fault(f"{path} is missing")
            common = dict(env, TECH_TCL=str(tech), CORNER=corner, TOP_NETLIST=str(netlist), TOP_SPEF=str(top_spef),
                          SDC=str(ROOT / "constraints" / "lewes_rpl_func.sdc"), STUBS=str(work / "physical_cells.v"),
                          PARTITION_NETLIST=str(Path(args.partition_netlist).resolve()),
                          PARTITION_SPEF=str(spef.resolve()),
                          PARTITION_SDC=str(ROOT / "constraints" / "rpl_link_func.sdc"),
                          PARTITION_LIB=str(view_lib.resolve()))
            found = {}
            for form in ("flat", "view"):
                log = work / f"{form}_{corner}.log"
                text = run(["sta", "-no_init", "-no_splash", "-exit", str(ROOT / "flow" / "calibrate_boundary.tcl")],
                           log, dict(common, FORM=form))
                found[form] = slacks(text, log)
            measured = deltas(found["view"], found["flat"])
            shares = select(measured, args.inputs)

            table = out / f"rpl_link_{corner}.shares.csv"
            with open(table, "w", newline="") as stream:
                writer = csv.writer(stream)
                writer.writerow(["port", "setup_share_ps", "hold_share_ps", "taken"])
                for name in sorted(measured):
                    writer.writerow([name, f"{measured[name][0]:.3f}", f"{measured[name][1]:.3f}",
                                     "yes" if shares[name] == measured[name] and shares[name] != (0.0, 0.0) else "no"])

            lines = view_lib.read_text().splitlines(keepends=True)
            calibrated, shifted = apply(lines, shares)
            if not shifted:
                raise Fault(f"{view_lib}: no setup or hold arc found")
            header = (f"/* Generated by flow/calibrate_boundary.py from {view_lib.name}: each input's setup and hold "
                      f"arcs raised by the view's slack less the flat slack on {top_odb.name}. "
                      "For the top's flow stages only. */\n")
            (out / f"rpl_link_{corner}.lib").write_text(header + "".join(calibrated))
            worst = max(shifted, key=lambda name: shares[name][0])
            worst_hold = max(shifted, key=lambda name: shares[name][1])
            print(f"calibrate_boundary: {corner}: {len(shifted)} inputs, largest {shares[worst][0]:.1f} ps setup "
                  f"at {worst}, {shares[worst_hold][1]:.1f} ps hold at {worst_hold}")
    except (Fault, OSError) as error:
        sys.exit(f"calibrate_boundary: {error}")


if __name__ == "__main__":
    main()
