#!/usr/bin/env python3
# ==========================================================================
# stage_losses.py  Setup lost by each endpoint between stages
# ==========================================================================
#
# Reads the endpoint tables that the stages write (flow/endpoints.tcl) and,
# for each stage margin, compares the slack at the end of the stage that
# repairs against the next stage's reading before its own repair. Register
# endpoints and port-bound ones are counted apart. Only endpoints within
# the window of the margin at the end of the first stage count, since the
# others cannot reach zero.

import argparse
import statistics
import sys
from pathlib import Path

# Margin, the stage that repairs to it, and the reading that consumes it
MARGINS = [
    ("placement", "5_dplace", "6_cts_tree"),
    ("clock tree", "6_cts", "7_groute_route"),
    ("global route", "7_groute", "9_eco_routed"),
]


class LossError(Exception):
    pass


def read_table(path):
    if not path.is_file():
        raise LossError(f"{path} is missing")
    rows = {}
    with open(path) as stream:
        header = stream.readline().rstrip("\n").split("\t")
        if header != ["endpoint", "startpoint", "kind", "slack_ps"]:
            raise LossError(f"{path}: unexpected header {header}")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 4 or fields[2] not in ("register", "port"):
                raise LossError(f"{path}:{number}: cannot parse {line!r}")
            try:
                rows[fields[0]] = (fields[2], float(fields[3]))
            except ValueError:
                raise LossError(f"{path}:{number}: cannot parse {line!r}")
    if not rows:
        raise LossError(f"{path} holds no endpoint")
    return rows


def percentile(values, fraction):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(fraction * len(ordered)))]


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--reports", required=True, type=Path, action="append",
                        help="a build's reports folder of one level; may repeat")
    parser.add_argument("--margin", action="append", choices=[name for name, _, _ in MARGINS],
                        help="only this margin; may repeat (default: every margin)")
    parser.add_argument("--window", type=float, default=150.0,
                        help="endpoints counted: slack at the repairing stage's end below this (ps)")
    args = parser.parse_args()

    print(f"{'margin':14s} {'build':40s} {'kind':9s} {'count':>6s} {'median':>7s} "
          f"{'p99':>7s} {'worst':>7s}  worst endpoint")
    for margin, before, after in MARGINS:
        if args.margin and margin not in args.margin:
            continue
        for reports in args.reports:
            first = read_table(reports / f"{before}.endpoints.tsv")
            second = read_table(reports / f"{after}.endpoints.tsv")
            for kind in ("register", "port"):
                losses = []
                for endpoint, (end_kind, slack) in first.items():
                    if end_kind != kind or slack >= args.window or endpoint not in second:
                        continue
                    losses.append((slack - second[endpoint][1], endpoint))
                if not losses:
                    print(f"{margin:14s} {str(reports):40s} {kind:9s} {0:6d}")
                    continue
                values = [loss for loss, _ in losses]
                worst = max(losses)
                print(f"{margin:14s} {str(reports)[-40:]:40s} {kind:9s} {len(values):6d} "
                      f"{statistics.median(values):7.1f} {percentile(values, 0.99):7.1f} "
                      f"{worst[0]:7.1f}  {worst[1]}")


if __name__ == "__main__":
    try:
        main()
    except LossError as error:
        sys.exit(f"stage_losses: {error}")
