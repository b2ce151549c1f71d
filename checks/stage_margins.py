#!/usr/bin/env python3
# ==========================================================================
# stage_margins.py  Setup WNS across the stages against their margins
# ==========================================================================

import argparse
import math
import os
import re
from pathlib import Path

from common import ROOT, CheckError, main, need_file

LEVELS = ["rpl_link", "lewes_rpl"]

# Stage, its margin variable, where the WNS after its repair stands, and the
# next stage's reading before that stage repairs
STAGES = [
    ("placement",    "PLACE_SETUP_MARGIN",  "5_dplace.timing.rpt", "6_cts_tree.summary"),
    ("clock tree",   "CTS_SETUP_MARGIN",    "6_cts.summary",       "7_groute_route.summary"),
    ("global route", "GROUTE_SETUP_MARGIN", "7_groute.summary",    "9_eco_routed.summary"),
    ("ECO",          "ECO_SETUP_MARGIN",    "final.summary",       None),
]

SCRIPTS = {
    "PLACE_SETUP_MARGIN":  {"rpl_link": "flow/detail_place.tcl", "lewes_rpl": "flow/detail_place.tcl"},
    "CTS_SETUP_MARGIN":    {"rpl_link": "flow/cts.tcl",          "lewes_rpl": "flow/cts_lewes_rpl.tcl"},
    "GROUTE_SETUP_MARGIN": {"rpl_link": "flow/global_route.tcl", "lewes_rpl": "flow/global_route.tcl"},
    "ECO_SETUP_MARGIN":    {"rpl_link": "flow/eco_rpl_link.tcl", "lewes_rpl": "flow/eco_rpl_link.tcl"},
}

# A margin found short is derived again from the run, rounded up to this step
STEP_PS = 5


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def setup_wns(reports, name):
    """Setup WNS in ps from a stage report or a one-line stage summary."""
    path = need_file(Path(reports) / name, "stage report")
    text = path.read_text(errors="replace")
    if name.endswith(".timing.rpt"):
        match = re.search(r"^worst slack max\s+(\S+)\s*$", text, re.M)
    else:
        stage = name[:-len(".summary")]
        match = re.search(rf"^{re.escape(stage)}\s+setup_wns\s+(\S+) ps", text, re.M)
    if not match:
        raise CheckError(f"{path} holds no setup WNS line")
    try:
        return float(match.group(1))
    except ValueError:
        raise CheckError(f"{path}: unparsed setup WNS {match.group(1)!r}")


def margin_of(variable, level, overrides):
    """The margin a stage applied, and where it was taken from.

    A script may give a level a margin of its own under VARIABLE_LEVEL (for
    example GROUTE_SETUP_MARGIN_LEWES_RPL); that name is read first."""
    own = f"{variable}_{level.upper()}"
    for key in (f"{level}:{variable}", variable):
        if key in overrides:
            return overrides[key], "command line"
    for name in (own, variable):
        if os.environ.get(name):
            return float(os.environ[name]), "environment"
    script = need_file(ROOT / SCRIPTS[variable][level], "stage script")
    text = script.read_text()
    for name in (own, variable):
        match = re.search(rf"\[env_or {name} (-?[\d.]+)\]", text)
        if match:
            return float(match.group(1)), script.relative_to(ROOT).as_posix()
    raise CheckError(f"{script} sets no default for {variable}")


# --------------------------------------------------------------------------
# Check
# --------------------------------------------------------------------------

def check_level(level, reports, overrides):
    lines, failures = [], []
    sources = {}
    for _, variable, _, _ in STAGES:
        value, source = margin_of(variable, level, overrides)
        sources.setdefault(source, []).append(f"{variable} {value:g}")
    lines.append(f"{level}: stage reports in {reports}, margins "
                 + "; ".join(f"{', '.join(names)} from {source}" for source, names in sources.items()))
    lines.append(f"  {'stage':<13} {'WNS after':>9} {'margin':>7} {'next, before repair':<24} {'WNS':>7} "
                 f"{'consumed':>8}  result")
    for stage, variable, after_name, next_name in STAGES:
        # A stage not yet run ends the table; the level fails on it
        try:
            after = setup_wns(reports, after_name)
            before = setup_wns(reports, next_name) if next_name else None
        except CheckError as error:
            failures.append(f"cannot run: {error}")
            break
        margin, _ = margin_of(variable, level, overrides)
        if after < 0:
            failures.append(f"{level}: WNS after the {stage} repair is {after:.1f} ps ({after_name})")
        if next_name is None:
            lines.append(f"  {stage:<13} {after:>9.1f} {margin:>7.0f} {'(sign-off)':<24} {'':>7} {'':>8}  "
                         f"{'met' if after >= 0 else 'negative'}")
            continue
        consumed = after - before
        result = []
        if before < 0:
            result.append("negative")
            failures.append(f"{level}: WNS is {before:.1f} ps before the repair that follows the {stage} "
                            f"({next_name})")
        if consumed > margin:
            derived = STEP_PS * math.ceil(consumed / STEP_PS)
            result.append(f"margin proved short, {derived} ps from this run")
            failures.append(f"{level}: {stage} margin proved short: the next stage consumed {consumed:.1f} ps "
                            f"of the {margin:.0f} ps margin ({after_name} {after:.1f} ps, {next_name} "
                            f"{before:.1f} ps)")
        if after < margin:
            result.append(f"repair stopped {margin - after:.1f} ps below its margin")
        lines.append(f"  {stage:<13} {after:>9.1f} {margin:>7.0f} {next_name:<24} {before:>7.1f} "
                     f"{consumed:>8.1f}  {', '.join(result) or 'consumed within the margin'}")
    return failures, lines


def check(args):
    overrides = {}
    for item in args.margin:
        key, _, value = item.partition("=")
        try:
            overrides[key] = float(value)
        except ValueError:
            raise CheckError(f"--margin {item}: not VARIABLE=PS or LEVEL:VARIABLE=PS")
    failures, lines = [], []
    for item in args.reports:
        level, _, reports = item.partition("=")
        if level not in LEVELS or not reports:
            raise CheckError(f"--reports {item}: not LEVEL=FOLDER with LEVEL one of {', '.join(LEVELS)}")
        level_failures, level_lines = check_level(level, reports, overrides)
        failures += level_failures
        lines += level_lines
    if not args.reports:
        raise CheckError("no --reports LEVEL=FOLDER given")
    return failures, lines


if __name__ == "__main__":
    parser = argparse.ArgumentParser(description="Setup WNS across the stages against their margins")
    parser.add_argument("--reports", action="append", default=[], metavar="LEVEL=FOLDER",
                        help="a level's stage reports, for example rpl_link=build/rpl_link/reports")
    parser.add_argument("--margin", action="append", default=[], metavar="[LEVEL:]VARIABLE=PS",
                        help="the margin a run applied, where it differs from the stage script's default")
    arguments = parser.parse_args()
    main("check-stage-margins", lambda: check(arguments))
