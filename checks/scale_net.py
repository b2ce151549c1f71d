#!/usr/bin/env python3
# ==========================================================================
# scale_net.py  SPEF copy with one pin's net capacitance scaled
# ==========================================================================

import argparse
import re
import sys

parser = argparse.ArgumentParser(description="Scale every capacitance of the net that reaches one instance pin")
parser.add_argument("--spef", required=True)
parser.add_argument("--pin", required=True, help="instance:pin, as SPEF writes it (u_link2:core_clk)")
amount = parser.add_mutually_exclusive_group(required=True)
amount.add_argument("--factor", type=float, help="factor on every capacitance of the net")
amount.add_argument("--total-ff", type=float, help="total capacitance to reach, in fF, whatever the net holds")
parser.add_argument("--out", required=True)
args = parser.parse_args()

with open(args.spef) as stream:
    lines = stream.read().split("\n")

# Names in *CONN may be mapped
name_map = {}
for line in lines:
    match = re.match(r"^(\*\d+)\s+(\S+)$", line)
    if match:
        name_map[match.group(1)] = match.group(2).replace("\\", "")
instance, pin = args.pin.rsplit(":", 1)
names = {instance} | {key for key, value in name_map.items() if value == instance}
wanted = {f"{name}:{pin}" for name in names}

# Net sections that connect the pin
starts = [number for number, line in enumerate(lines) if line.startswith("*D_NET ")]
hits = []
for start in starts:
    end = lines.index("*END", start)
    if any(line.startswith("*I ") and line.split()[1] in wanted for line in lines[start:end]):
        hits.append((start, end))
if len(hits) != 1:
    sys.exit(f"scale_net.py: {len(hits)} nets reach {args.pin} in {args.spef}, expected 1")

# Ground and coupling values, and the total on the *D_NET line. A total in
# fF is turned into a factor with the file's capacitance unit.
start, end = hits[0]
_, net, total = lines[start].split()[:3]
total = float(total)
unit = next((" ".join(line.split()[1:]) for line in lines if line.startswith("*C_UNIT ")), "?")
if args.total_ff is not None:
    unit_match = re.match(r"^([0-9.eE+-]+)\s*(PF|FF)$", unit.upper())
    if not unit_match or total <= 0:
        sys.exit(f"scale_net.py: cannot scale to {args.total_ff} fF with unit '{unit}' and total {total}")
    unit_ff = float(unit_match.group(1)) * (1000.0 if unit_match.group(2) == "PF" else 1.0)
    args.factor = args.total_ff / (total * unit_ff)
lines[start] = f"*D_NET {net} {total * args.factor:g}"
section = None
for number in range(start + 1, end):
    line = lines[number]
    if line.startswith("*"):
        section = line.split()[0]
        continue
    words = line.split()
    if section == "*CAP" and len(words) in (3, 4):
        words[-1] = f"{float(words[-1]) * args.factor:g}"
        lines[number] = " ".join(words)

with open(args.out, "w") as stream:
    stream.write("\n".join(lines))
print(f"scale_net.py: net {name_map.get(net, net)} at {args.pin}: {total:g} to "
      f"{total * args.factor:g} x {unit} in {args.out}")
