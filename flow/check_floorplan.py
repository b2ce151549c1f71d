#!/usr/bin/env python3
# ==========================================================================
# check_floorplan.py  Floorplan and scan targets of a placed level
# ==========================================================================

import argparse
import csv
import os
import re
import sys
import tomllib
from pathlib import Path

try:
    import odb
except ImportError:
    # odb is served by OpenROAD's own Python
    os.execvp("openroad", ["openroad", "-python", "-exit", __file__] + sys.argv[1:])

# --------------------------------------------------------------------------
# Targets
# --------------------------------------------------------------------------

TARGETS = {
    "rpl_link": {
        "aspect":            (1.2, 0.03),       # width over height, relative tolerance
        "start_utilization": (53.0, 55.0),      # percent, synthesized cells and macros over core
        "placed_utilization": (54.0, 66.0),     # percent, placed cells and macros over core
        "keep_out_um":       2.0,
        "chains":            8,
        "signal_max":        "M6",
        "supply_pin_layer":  "M6",
    },
    "lewes_rpl": {
        "aspect":            (4.0, 0.01),
        "row_utilization":   (0.0, 60.0),       # percent, the top's own cells over its rows
        "keep_out_um":       2.0,
        "channel_max_um":    12.0,
        "north_rows":        2,                 # whole rows between the keep-out and the core edge
        "south_strip_um":    20.0,
        "column_um":         (25.0, 33.0),
        "chains":            12,
        "partition_chains":  8,
        "signal_max":        "M7",
        "supply_pin_layer":  "M9",
    },
}

PIN_SIDES = {
    "rpl_link": [
        (r"^fab_", "north"),
        (r"^(adp_|walk_|cfg_|sts_|link_id)", "south"),
        (r"^(core_clk|core_rst_n|scan_mode|scan_en)$", "south"),
        (r"^scan_in\[", "west"),
        (r"^scan_out\[", "east"),
    ],
    "lewes_rpl": [
        (r"^fab[0-3]_", "north"),
        (r"^adp[0-3]_", "south"),
        (r"^(core_clk|core_rst_n)$", "south"),
        (r"^reg_", "west"),
        (r"^scan_", "west"),
    ],
}

LAYER_ORDER = ["M1", "M2", "M3", "M4", "M5", "M6", "M7", "M8", "M9", "Pad"]
EPSILON = 0.005


class Failures:
    def __init__(self):
        self.items = []
        self.passed = 0

    def check(self, condition, message):
        if condition:
            self.passed += 1
        else:
            self.items.append(message)
        return condition


# --------------------------------------------------------------------------
# Inputs
# --------------------------------------------------------------------------

def read_tech(path):
    if not path.is_file():
        raise RuntimeError(f"{path} is missing")
    tech = {}
    for line in path.read_text().splitlines():
        match = re.match(r"^set ::tech\((\w+)\)\s+(.*)$", line)
        if not match:
            continue
        key, value = match.groups()
        value = value.strip()
        if value.startswith("[list"):
            tech[key] = value[len("[list"):-1].split()
        else:
            tech[key] = value.strip("{}")
    return tech


def read_block(path):
    if not path.is_file():
        raise RuntimeError(f"{path} is missing")
    database = odb.dbDatabase.create()
    odb.read_db(database, str(path))
    chip = database.getChip()
    if chip is None or chip.getBlock() is None:
        raise RuntimeError(f"{path} holds no design")
    return database, chip.getBlock()


def read_chains(path):
    if not path.is_file():
        raise RuntimeError(f"{path} is missing")
    chains = {}
    with open(path, newline="") as stream:
        rows = list(csv.DictReader(stream))
    if not rows:
        raise RuntimeError(f"{path} holds no chain")
    for row in rows:
        chains.setdefault(int(row["chain"]), []).append(row)
    for rows_of_chain in chains.values():
        rows_of_chain.sort(key=lambda row: int(row["position"]))
    return chains


# --------------------------------------------------------------------------
# Geometry
# --------------------------------------------------------------------------

class Box:
    def __init__(self, rect, dbu):
        self.x0 = rect.xMin() / dbu
        self.y0 = rect.yMin() / dbu
        self.x1 = rect.xMax() / dbu
        self.y1 = rect.yMax() / dbu

    @property
    def cx(self):
        return (self.x0 + self.x1) / 2

    @property
    def cy(self):
        return (self.y0 + self.y1) / 2

    def grown(self, margin):
        grown = Box.__new__(Box)
        grown.x0, grown.y0 = self.x0 - margin, self.y0 - margin
        grown.x1, grown.y1 = self.x1 + margin, self.y1 + margin
        return grown

    def overlaps(self, other):
        return (self.x0 < other.x1 - EPSILON and other.x0 < self.x1 - EPSILON and
                self.y0 < other.y1 - EPSILON and other.y0 < self.y1 - EPSILON)

    def contains_point(self, x, y):
        return self.x0 < x < self.x1 and self.y0 < y < self.y1


def is_tap(inst):
    return inst.getMaster().getName().startswith("TAPCELL")


def standard_cells(block):
    return [inst for inst in block.getInsts() if not inst.getMaster().isBlock() and not is_tap(inst)]


def macros(block):
    return [inst for inst in block.getInsts() if inst.getMaster().isBlock()]


def area(inst, dbu):
    master = inst.getMaster()
    return master.getWidth() * master.getHeight() / dbu / dbu


def port_side(bterm, die, dbu):
    boxes = [Box(box, dbu) for pin in bterm.getBPins() for box in pin.getBoxes()]
    if not boxes:
        return None, None
    box = boxes[0]
    layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
    if abs(box.y1 - die.y1) < EPSILON:
        return "north", layer
    if abs(box.y0 - die.y0) < EPSILON:
        return "south", layer
    if abs(box.x0 - die.x0) < EPSILON:
        return "west", layer
    if abs(box.x1 - die.x1) < EPSILON:
        return "east", layer
    return "inside", layer


# --------------------------------------------------------------------------
# Netlist tracing
# --------------------------------------------------------------------------

def is_buffer(inst):
    name = inst.getMaster().getName()
    return name.startswith(("BUF", "HB"))


def driver_of(net):
    for iterm in net.getITerms():
        if iterm.isOutputSignal():
            return iterm
    return None


def source_port(net):
    """The port behind a net, through buffers."""
    for _ in range(32):
        if net is None:
            return None
        bterms = list(net.getBTerms())
        if bterms:
            return bterms[0].getName()
        driver = driver_of(net)
        if driver is None or not is_buffer(driver.getInst()):
            return None
        net = driver.getInst().findITerm("A").getNet()
    return None


def loads_through_buffers(net):
    """Pins and ports that a net reaches, through buffers."""
    found = []
    pending = [net]
    for _ in range(10000):
        if not pending:
            break
        current = pending.pop()
        for bterm in current.getBTerms():
            if bterm.getIoType() == "OUTPUT":
                found.append(("port", bterm.getName()))
        for iterm in current.getITerms():
            if not iterm.isInputSignal():
                continue
            inst = iterm.getInst()
            if is_buffer(inst):
                output = inst.findITerm("Y").getNet()
                if output is not None:
                    pending.append(output)
            else:
                found.append(("pin", iterm))
    return found


def scan_output(inst):
    output = inst.findITerm("QN") or inst.findITerm("Q")
    return output.getNet()


def is_storage(inst):
    return re.match(r"^(SDF|DFF|DHL|DLL)", inst.getMaster().getName()) is not None


def rtl_scan_load(iterm):
    """The D pin that a chain reaches through a scan path that the RTL writes
    for a flop without a scan twin: an AND with scan_en before D, or an
    inverter from the segment's previous flop. None for any other pin."""
    inst = iterm.getInst()
    master = inst.getMaster().getName()
    if master.startswith("AND2"):
        others = [pin for pin in inst.getITerms()
                  if pin.isInputSignal() and pin.getMTerm().getName() != iterm.getMTerm().getName()]
        if len(others) != 1 or source_port(others[0].getNet()) != "scan_en":
            return None
    elif not master.startswith("INV"):
        return None
    pins = []
    pending = [inst.findITerm("Y").getNet()]
    while pending:
        net = pending.pop()
        if net is None:
            continue
        for load in net.getITerms():
            if not load.isInputSignal():
                continue
            if load.getInst().getMaster().getName().startswith(("BUF", "HB", "INV")):
                pending.append(load.getInst().findITerm("Y").getNet())
            else:
                pins.append(load)
    if len(pins) == 1 and pins[0].getMTerm().getName() == "D" and is_storage(pins[0].getInst()) \
            and not pins[0].getInst().getMaster().getName().startswith("SDF"):
        return pins[0]
    return None


def is_scan_load(iterm):
    """The next link of a chain: a scan flop's SI, or the flow's lockup latch,
    output gate or a partition's scan input."""
    inst = iterm.getInst()
    master = inst.getMaster()
    pin = iterm.getMTerm().getName()
    name = inst.getName()
    if master.isBlock():
        return pin.startswith("scan_in[")
    if master.getName().startswith("SDF"):
        return pin == "SI"
    if name.startswith("scan_lockup_"):
        return pin == "D"
    if name.startswith("scan_out_gate_"):
        return pin == "A"
    return False


def next_in_chain(net, failures, where):
    scan_loads = []
    for kind, item in loads_through_buffers(net):
        if kind == "port" or is_scan_load(item):
            scan_loads.append((kind, item))
        elif rtl_scan_load(item) is not None:
            scan_loads.append((kind, rtl_scan_load(item)))
    failures.check(len(scan_loads) == 1,
                   f"{where}: the chain branches or stops ({len(scan_loads)} scan loads)")
    return scan_loads[0] if scan_loads else (None, None)


# --------------------------------------------------------------------------
# Checks
# --------------------------------------------------------------------------

def check_outline(level, block, dbu, target, failures):
    die = Box(block.getDieArea(), dbu)
    aspect = (die.x1 - die.x0) / (die.y1 - die.y0)
    goal, tolerance = target["aspect"]
    failures.check(abs(aspect / goal - 1) <= tolerance,
                   f"outline: aspect {aspect:.3f} is not {goal} within {100 * tolerance:.0f}%")
    print(f"outline: die {die.x1 - die.x0:.3f} x {die.y1 - die.y0:.3f} um, aspect {aspect:.3f}")
    return die


def check_utilization(level, block, floorplan_block, dbu, target, failures):
    core = Box(block.getCoreArea(), dbu)
    core_area = (core.x1 - core.x0) * (core.y1 - core.y0)
    if "start_utilization" in target:
        fp_core = Box(floorplan_block.getCoreArea(), dbu)
        fp_area = sum(area(inst, dbu) for inst in floorplan_block.getInsts() if not is_tap(inst))
        start = 100 * fp_area / ((fp_core.x1 - fp_core.x0) * (fp_core.y1 - fp_core.y0))
        low, high = target["start_utilization"]
        failures.check(low <= start <= high, f"utilization: start {start:.1f}% outside {low} to {high}%")
        print(f"utilization: start {start:.1f}% (band {low} to {high}%)")
    if "placed_utilization" in target:
        placed = 100 * sum(area(inst, dbu) for inst in block.getInsts() if not is_tap(inst)) / core_area
        low, high = target["placed_utilization"]
        failures.check(low <= placed <= high, f"utilization: placed {placed:.1f}% outside {low} to {high}%")
        print(f"utilization: placed {placed:.1f}% (band {low} to {high}%)")
    if "row_utilization" in target:
        row_area = sum((Box(row.getBBox(), dbu).x1 - Box(row.getBBox(), dbu).x0) *
                       (Box(row.getBBox(), dbu).y1 - Box(row.getBBox(), dbu).y0) for row in block.getRows())
        cells = sum(area(inst, dbu) for inst in standard_cells(block))
        low, high = target["row_utilization"]
        used = 100 * cells / row_area if row_area else 100.0
        failures.check(row_area > 0 and low <= used <= high, f"utilization: rows {used:.1f}% outside {low} to {high}%")
        print(f"utilization: own cells {used:.1f}% of the rows (band {low} to {high}%)")


def check_keep_outs(block, dbu, target, failures, legal):
    keep_out = target["keep_out_um"]
    blocked = [(inst.getName(), Box(inst.getBBox(), dbu).grown(keep_out)) for inst in macros(block)]
    rows_in = 0
    for row in block.getRows():
        box = Box(row.getBBox(), dbu)
        for name, zone in blocked:
            if box.overlaps(zone):
                rows_in += 1
                failures.check(False, f"keep-out: row {row.getName()} comes within {keep_out} um of {name}")
    # Before legalization cells may still straddle a row's end
    cells_in = 0
    for inst in standard_cells(block) if legal else []:
        box = Box(inst.getBBox(), dbu)
        for name, zone in blocked:
            if zone.contains_point(box.cx, box.cy):
                cells_in += 1
                failures.check(False, f"keep-out: {inst.getName()} lies within {keep_out} um of {name}")
    print(f"keep-out: {len(blocked)} macros, {rows_in} rows and {cells_in} cells inside {keep_out} um")


def check_pins(level, block, die, dbu, tech, failures):
    horizontal = tech[f"pin_layer_h_{level}"]
    vertical = tech[f"pin_layer_v_{level}"]
    counted = {}
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        name = bterm.getName()
        side, layer = port_side(bterm, die, dbu)
        wanted = next((wanted for pattern, wanted in PIN_SIDES[level] if re.match(pattern, name)), None)
        if not failures.check(wanted is not None, f"pins: {name} belongs to no interface"):
            continue
        failures.check(side == wanted, f"pins: {name} is on the {side} edge, not {wanted}")
        layer_wanted = vertical if wanted in ("north", "south") else horizontal
        failures.check(layer == layer_wanted, f"pins: {name} is on {layer}, not {layer_wanted}")
        counted[wanted] = counted.get(wanted, 0) + 1
    print("pins: " + ", ".join(f"{count} {side}" for side, count in sorted(counted.items())))

    width = die.x1 - die.x0
    clock = Box(block.findBTerm("core_clk").getBBox(), dbu)
    if level == "rpl_link":
        failures.check(abs(clock.cx - width / 2) <= 0.02 * width, f"pins: core_clk at x {clock.cx:.2f} is not central")
    else:
        failures.check(clock.cx <= 0.05 * width, f"pins: core_clk at x {clock.cx:.2f} is not at the south-west corner")
        for n in range(4):
            link = block.findInst(f"u_link{n}")
            if not failures.check(link is not None, f"pins: u_link{n} is missing"):
                continue
            span = Box(link.getBBox(), dbu)
            for bterm in block.getBTerms():
                if re.match(rf"^(fab|adp){n}_", bterm.getName()):
                    box = Box(bterm.getBBox(), dbu)
                    failures.check(span.x0 <= box.cx <= span.x1,
                                   f"pins: {bterm.getName()} at x {box.cx:.2f} is not over u_link{n}")


def pin_side_x(inst, dbu):
    xs = [Box(iterm.getBBox(), dbu).cx for iterm in inst.getITerms() if iterm.getSigType() == "SIGNAL"]
    return sum(xs) / len(xs)


def check_macros(level, block, dbu, target, failures):
    core = Box(block.getCoreArea(), dbu)
    srams = [inst for inst in macros(block) if inst.getMaster().getName().startswith("fakeram")]
    if level == "rpl_link":
        facing_x = {inst.getName(): core.cx for inst in srams}
        banks = [inst for inst in srams if inst.getMaster().getName() == "fakeram7_64x256"]
        failures.check(len(banks) == 4, f"macros: {len(banks)} banks, not 4")
        west = [inst for inst in banks if abs(Box(inst.getBBox(), dbu).x0 - core.x0) < EPSILON]
        east = [inst for inst in banks if abs(Box(inst.getBBox(), dbu).x1 - core.x1) < EPSILON]
        failures.check(len(west) == 2 and len(east) == 2,
                       f"macros: {len(west)} banks against the west edge and {len(east)} against the east, not 2 and 2")
    else:
        links = [block.findInst(f"u_link{n}") for n in range(4)]
        if not failures.check(all(links), "macros: a partition is missing"):
            return
        boxes = [Box(link.getBBox(), dbu) for link in links]
        for n, (link, box) in enumerate(zip(links, boxes)):
            failures.check(link.getOrient() == "R0", f"macros: u_link{n} is {link.getOrient()}, not R0")
            failures.check(abs(box.y0 - boxes[0].y0) < EPSILON, f"macros: u_link{n} is not in line with u_link0")
        failures.check(all(boxes[n].x1 <= boxes[n + 1].x0 for n in range(3)), "macros: partitions not west to east")
        channels = [boxes[1].x0 - boxes[0].x1, boxes[3].x0 - boxes[2].x1]
        column = boxes[2].x0 - boxes[1].x1
        for channel in channels:
            failures.check(channel <= target["channel_max_um"] + EPSILON,
                           f"macros: a channel is {channel:.3f} um, wider than {target['channel_max_um']} um")
        low, high = target["column_um"]
        failures.check(low <= column <= high, f"macros: the table column is {column:.3f} um, not {low} to {high} um")
        print(f"macros: channels {channels[0]:.3f} and {channels[1]:.3f} um, column {column:.3f} um")
        for inst in srams:
            box = Box(inst.getBBox(), dbu)
            failures.check(boxes[1].x1 <= box.x0 and box.x1 <= boxes[2].x0,
                           f"macros: {inst.getName()} is not in the table column")
        facing_x = {inst.getName(): (boxes[1].x1 + boxes[2].x0) / 2 for inst in srams}

        # The channels stay plain: no row and no cell of the top in them
        for a, b in ((0, 1), (2, 3)):
            zone = Box.__new__(Box)
            zone.x0, zone.x1, zone.y0, zone.y1 = boxes[a].x1, boxes[b].x0, boxes[a].y0, boxes[a].y1
            rows = [row for row in block.getRows() if Box(row.getBBox(), dbu).overlaps(zone)]
            cells = [inst for inst in standard_cells(block)
                     if zone.contains_point(Box(inst.getBBox(), dbu).cx, Box(inst.getBBox(), dbu).cy)]
            failures.check(not rows and not cells,
                           f"macros: channel u_link{a}/u_link{b} holds {len(rows)} rows and {len(cells)} cells")

    for inst in srams:
        box = Box(inst.getBBox(), dbu)
        failures.check(inst.getOrient() in ("R0", "MY"), f"macros: {inst.getName()} is rotated ({inst.getOrient()})")
        toward = facing_x[inst.getName()]
        pins = pin_side_x(inst, dbu)
        facing = (pins > box.cx) == (toward > box.cx)
        failures.check(facing, f"macros: {inst.getName()} has its pins facing away from x {toward:.1f}")
    print(f"macros: {len(srams)} SRAMs, orientations " +
          ", ".join(sorted({inst.getOrient() for inst in srams})))


def check_strips(block, dbu, target, failures, legal):
    core = Box(block.getCoreArea(), dbu)
    keep_out = target["keep_out_um"]
    links = [block.findInst(f"u_link{n}") for n in range(4)]
    if not failures.check(all(links), "strips: a partition is missing"):
        return
    rows = [Box(row.getBBox(), dbu) for row in block.getRows()]
    if not failures.check(rows, "strips: the design has no rows"):
        return
    row_height = min(row.y1 - row.y0 for row in rows)

    # North strip: whole rows across each partition, clear of its keep-out
    north = []
    for n, link in enumerate(links):
        box = Box(link.getBBox(), dbu)
        steps = (box.y0 - core.y0) / row_height
        failures.check(abs(steps - round(steps)) < 1e-3,
                       f"strips: u_link{n} at y {box.y0:.3f} is off the row grid")
        above = {round(row.y0, 3) for row in rows
                 if row.y0 >= box.y1 + keep_out - EPSILON and row.y1 <= core.y1 + EPSILON
                 and row.x0 <= box.x0 + EPSILON and row.x1 >= box.x1 - EPSILON}
        failures.check(len(above) >= target["north_rows"],
                       f"strips: the north strip over u_link{n} holds {len(above)} of the {target['north_rows']} rows needed")
        north.append((core.y1 - box.y1, len(above)))
    south = min(Box(link.getBBox(), dbu).y0 for link in links) - core.y0
    failures.check(south >= target["south_strip_um"] - EPSILON,
                   f"strips: the south strip is {south:.3f} um, lower than {target['south_strip_um']} um")
    print(f"strips: north {north[0][0]:.3f} um with {min(count for _, count in north)} rows over every partition, "
          f"south {south:.3f} um")

    # Port buffers on their port's side, once placed
    if not legal:
        print("strips: port buffers come at detailed placement, not checked on this stage")
        return
    link_y0 = min(Box(link.getBBox(), dbu).y0 for link in links)
    link_y1 = max(Box(link.getBBox(), dbu).y1 for link in links)
    sides = {"north": 0, "south": 0}
    for bterm in block.getBTerms():
        match = re.match(r"^(fab|adp)[0-3]_", bterm.getName())
        if not match:
            continue
        side = "north" if match.group(1) == "fab" else "south"
        for iterm in bterm.getNet().getITerms():
            inst = iterm.getInst()
            if inst.getMaster().isBlock():
                continue
            box = Box(inst.getBBox(), dbu)
            inside = box.y0 >= link_y1 + keep_out - EPSILON if side == "north" else box.y1 <= link_y0 - keep_out + EPSILON
            if failures.check(inside, f"strips: {inst.getName()} at {bterm.getName()} is outside the {side} strip"):
                sides[side] += 1
    print(f"strips: {sides['north']} cells at fabric ports in the north strip, {sides['south']} at adapter ports in the south")


def check_scan(level, block, chains, target, failures):
    scan_enable = "scan_en"
    flops = [inst for inst in block.getInsts() if inst.getMaster().getName().startswith("SDF")]
    # A storage cell without a scan twin is scanned only where the chain file
    # lists it, and the trace below must then reach it on its chain
    listed_names = {row["instance"] for rows in chains.values() for row in rows if row["kind"] in ("flop", "lockup")}
    plain = [inst for inst in block.getInsts() if is_storage(inst) and not inst.getMaster().getName().startswith("SDF")]
    unlisted = [inst.getName() for inst in plain if inst.getName().replace("\\", "") not in listed_names]
    failures.check(not unlisted, f"scan: {len(unlisted)} storage cells are not scan flops and on no chain, "
                                 f"such as {unlisted[:3]}")
    listed_flops = {row["instance"] for rows in chains.values() for row in rows if row["kind"] == "flop"}
    rtl_scanned = [inst for inst in plain if inst.getName().replace("\\", "") in listed_flops]
    for inst in flops:
        failures.check(source_port(inst.findITerm("SE").getNet()) == scan_enable,
                       f"scan: {inst.getName()} has SE off scan_en")
        failures.check(inst.findITerm("SI").getNet() is not None, f"scan: {inst.getName()} has no SI")
    for inst in block.getInsts():
        if inst.getMaster().getName().startswith("ICG"):
            failures.check(source_port(inst.findITerm("SE").getNet()) == scan_enable,
                           f"scan: clock gate {inst.getName()} has SE off scan_en")

    failures.check(sorted(chains) == list(range(target["chains"])),
                   f"scan: chains {sorted(chains)}, not 0 to {target['chains'] - 1}")
    listed = sum(1 for rows in chains.values() for row in rows if row["kind"] == "flop")
    failures.check(listed == len(flops) + len(rtl_scanned),
                   f"scan: the chain file lists {listed} flops, the design has {len(flops)} scan flops and "
                   f"{len(rtl_scanned)} flops on the RTL's scan paths")

    for k, rows in sorted(chains.items()):
        where = f"scan: chain {k}"
        port_in = block.findBTerm(f"scan_in[{k}]")
        port_out = block.findBTerm(f"scan_out[{k}]")
        if not failures.check(port_in is not None and port_out is not None, f"{where}: ports missing"):
            continue
        net = port_in.getNet()
        for row in rows:
            kind, item = next_in_chain(net, failures, f"{where} at {row['instance']}")
            if kind != "pin":
                failures.check(False, f"{where}: {row['instance']} is not reached")
                break
            inst = item.getInst()
            name = inst.getName().replace("\\", "")
            failures.check(name == row["instance"], f"{where}: {name} found where {row['instance']} is listed")
            if row["kind"] == "partition":
                net = inst.findITerm(item.getMTerm().getName().replace("scan_in", "scan_out")).getNet()
            else:
                net = scan_output(inst)
            if net is None:
                failures.check(False, f"{where}: {name} drives nothing")
                break
        else:
            last = rows[-1]
            chain_flops = [row for row in rows if row["kind"] == "flop"]
            if chain_flops:
                failures.check(not chain_flops[-1]["instance"].endswith("stage1"),
                               f"{where} ends on synchronizer {chain_flops[-1]['instance']}")
            kind, item = next_in_chain(net, failures, f"{where} after {last['instance']}")
            if kind == "pin" and item.getInst().getName().startswith("scan_out_gate_"):
                gate = item.getInst()
                failures.check(source_port(gate.findITerm("B").getNet()) == "scan_mode",
                               f"{where}: the output gate is not enabled by scan_mode")
                reached = [entry for entry in loads_through_buffers(gate.findITerm("Y").getNet()) if entry[0] == "port"]
                failures.check(reached == [("port", f"scan_out[{k}]")], f"{where}: the gate does not drive scan_out[{k}]")
            else:
                failures.check(False, f"{where} does not end on a gate to scan_out[{k}]")
        kinds = [row["kind"] for row in rows]
        if level == "lewes_rpl" and k < target["partition_chains"]:
            failures.check(kinds == ["partition"] * 4 + ["flop"] and rows[-1]["instance"] == f"scan_stage_{k}",
                           f"{where}: not threaded through the four partitions in turn to its retiming stage")
        if level == "rpl_link":
            failures.check(kinds[-1:] == ["lockup"] and kinds.count("lockup") == 1,
                           f"{where}: does not end on one lockup latch")
    print(f"scan: {len(chains)} chains, {len(flops)} scan flops, {len(rtl_scanned)} flops on the RTL's scan paths, lengths " +
          " ".join(str(sum(int(row['length']) for row in rows)) for _, rows in sorted(chains.items())))


def check_layers(level, block, tech, target, failures, root):
    signal_max = tech[f"signal_max_{level}"]
    failures.check(signal_max == target["signal_max"],
                   f"layers: the flow routes signals to {signal_max}, not {target['signal_max']}")
    limits_path = root / "signoff" / f"{level}.limits.toml"
    with open(limits_path, "rb") as stream:
        limits = tomllib.load(stream)
    top_layer = limits.get("routing", {}).get("top_layer")
    failures.check(top_layer == target["signal_max"],
                   f"layers: the limits' top layer is {top_layer}, not {target['signal_max']}")
    block_max = block.getMaxRoutingLayer()
    tech_layers = {layer.getRoutingLevel(): layer.getName()
                   for layer in block.getDataBase().getTech().getLayers() if layer.getRoutingLevel() > 0}
    failures.check(tech_layers.get(block_max) == signal_max,
                   f"layers: the design's routing layers end at {tech_layers.get(block_max)}, not {signal_max}")
    highest = LAYER_ORDER.index(signal_max)
    for bterm in block.getBTerms():
        for pin in bterm.getBPins():
            for box in pin.getBoxes():
                layer = box.getTechLayer().getName()
                if bterm.getSigType() in ("POWER", "GROUND"):
                    failures.check(layer == target["supply_pin_layer"],
                                   f"layers: supply pin {bterm.getName()} on {layer}, not {target['supply_pin_layer']}")
                else:
                    failures.check(LAYER_ORDER.index(layer) <= highest, f"layers: {bterm.getName()} on {layer}")
    above = 0
    for net in block.getNets():
        if net.getSigType() in ("POWER", "GROUND") or net.getWire() is None:
            continue
        decoder = odb.dbWireDecoder()
        decoder.begin(net.getWire())
        while True:
            opcode = decoder.next()
            if opcode == odb.dbWireDecoder.END_DECODE:
                break
            layer = decoder.getLayer()
            if layer is not None and LAYER_ORDER.index(layer.getName()) > highest:
                above += 1
    failures.check(above == 0, f"layers: {above} signal wire segments above {signal_max}")
    print(f"layers: signals to {signal_max}, supply pins on {target['supply_pin_layer']}")


# --------------------------------------------------------------------------
# Main
# --------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("level", choices=sorted(TARGETS))
    parser.add_argument("--build", default="build")
    parser.add_argument("--stage", default="4_gplace")
    parser.add_argument("--tech", default=None)
    arguments = parser.parse_args()

    root = Path(__file__).resolve().parent.parent
    level = arguments.level
    target = TARGETS[level]
    build = Path(arguments.build) / level
    tech = read_tech(Path(arguments.tech) if arguments.tech else Path(arguments.build) / "tech" / "tech.tcl")
    database, block = read_block(build / f"{arguments.stage}.odb")
    _, floorplan_block = read_block(build / "1_floorplan.odb")
    chains = read_chains(build / "scan_chains.csv")
    dbu = database.getTech().getDbUnitsPerMicron()

    failures = Failures()
    die = check_outline(level, block, dbu, target, failures)
    check_utilization(level, block, floorplan_block, dbu, target, failures)
    check_keep_outs(block, dbu, target, failures, legal=arguments.stage != "4_gplace")
    check_pins(level, block, die, dbu, tech, failures)
    check_macros(level, block, dbu, target, failures)
    if level == "lewes_rpl":
        check_strips(block, dbu, target, failures, legal=arguments.stage != "4_gplace")
    check_scan(level, block, chains, target, failures)
    check_layers(level, block, tech, target, failures, root)

    # At most five lines of each kind, then the count of the rest
    kinds = {}
    for item in failures.items:
        kinds.setdefault(item.split(":")[0], []).append(item)
    for kind, items in kinds.items():
        for item in items[:5]:
            print(f"FAIL {item}")
        if len(items) > 5:
            print(f"FAIL {kind}: {len(items) - 5} more")
    print(f"{level}: {failures.passed} passed, {len(failures.items)} failed")
    return 1 if failures.items else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception as error:
        print(f"check_floorplan: error: {error}")
        sys.exit(2)
