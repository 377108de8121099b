#!/usr/bin/env python3
# ==============================================================================
# spare_cells.py          Spare islands placed in free row space
# ==============================================================================
"""Run with openroad -python. Places the spare islands of release 1.2 in the
free sites of the repaired routed database, without moving any cell, ties
every spare input to its island's tie-low cell, and writes the spare map.

Environment:
  SPARE_BASE_ODB   repaired routed database (before filler)
  SPARE_BASE_DEF   the same database as DEF, whose wiring the pin trial reads
  SPARE_CRITICAL   files of endpoint instances with under 10 ps of slack
  SPARE_ODB        database with the spares, tie nets unrouted
  SPARE_DIR        folder for the map, the island table and the tie net list
  SPARE_REFUSED    optional: boxes (x1 y1 x2 y2, DEF units) that an earlier
                   routing attempt refused, kept clear like the keep-outs
"""

import collections
import csv
import math
import os
import re
import sys

import odb

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import def_wiring  # noqa: E402


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Island contents and placement rules
# ------------------------------------------------------------------------------

ISLAND_CELLS = [
    ("nand2",     "NAND2x1_ASAP7_75t_R",  4),
    ("nor2",      "NOR2x1_ASAP7_75t_R",   4),
    ("aoi21",     "AOI21x1_ASAP7_75t_R",  3),
    ("oai21",     "OAI21x1_ASAP7_75t_R",  3),
    ("xor2",      "XOR2x1_ASAP7_75t_R",   2),
    ("xnor2",     "XNOR2x1_ASAP7_75t_R",  2),
    ("inv_small", "INVx1_ASAP7_75t_R",    3),
    ("inv_large", "INVx4_ASAP7_75t_R",    2),
    ("buf_small", "BUFx2_ASAP7_75t_R",    2),
    ("buf_large", "BUFx4_ASAP7_75t_R",    2),
    ("flop",      "SDFHx1_ASAP7_75t_L",   2),
    ("tie_high",  "TIEHIx1_ASAP7_75t_R",  1),
    ("tie_low",   "TIELOx1_ASAP7_75t_R",  1),
]

# Coverage islands are added until no register lies farther than this from
# an island; the check's limit is 30 um
COVER_UM = 27.0

# A spare flop stands at most this far from its island's gates, since its
# four tied pins are on the island's tie net
FLOP_REACH_UM = 30.0

# Clearances in um
ENDPOINT_CLEAR_UM  = 5.0   # from endpoints with under 10 ps of slack
MACRO_PIN_CLEAR_UM = 3.0
PORT_PIN_CLEAR_UM  = 5.0
STACK_CLEAR_DBU    = 100   # either side of a supply via stack

# Island search: cells are taken nearest the target first, within the first
# of these distances that holds the whole island
SEARCH_UM = (12.0, 18.0, 24.0)

# Pin trial: clearance around the access via's metal and cut, in DEF units.
# M2 keeps the end-of-line spacing (0.025 um within 0.031 end to end) as
# well as the plain 0.018 um, since the router's first tie nets broke it at
# pins whose only access point stood beside a held wire's end (spare route
# trial of release 1.2).
# A cell takes the nearest site that passes the strictest level it can
# meet: two free access points a pin, then one, then one at plain spacing.
M1_SPACE = 18
V1_SPACE = 36
TRIAL_LEVELS = [(2, 36), (1, 36), (1, 18)]   # access points, M2 clearance
STRICT_OPTIONS = 400

REGISTER_PREFIXES = ("DFF", "SDF", "DHL", "DLL", "ASYNC_DFF")

# Named islands: a register group by instance name, whose register nearest
# its centroid is the island's target
NAMED_ISLANDS = (
    [(f"bank{bank}_half{half}", rf"g_bank\[{bank}\]\.u_bank/g_half\[{half}\]\.") for bank in range(4) for half in range(2)]
    + [(f"ingress{link}", rf"g_ingress\[{link}\]\.") for link in range(4)]
    + [("return", r"u_return/(?!g_link)")]
    + [(f"read_queue{link}", rf"u_return/g_link\[{link}\]\.") for link in range(4)]
    + [("apb_core", r"u_registers/"), ("apb_pclk", "pclk")]
    + [(f"crossbar{half}", rf"g_crossbar\[{half}\]\.") for half in range(2)]
    + [(f"tracker_group{group}", rf"u_tracker/g_group\[{group}\]\.") for group in range(8)]
)


def env(name):
    if name not in os.environ:
        raise Failure(f"{name} is not set")
    return os.environ[name]


def plain(name):
    return name.replace("\\", "")


# ------------------------------------------------------------------------------
# Database
# ------------------------------------------------------------------------------

def is_register(inst):
    return inst.getMaster().getName().startswith(REGISTER_PREFIXES)


def centre(box):
    return ((box.xMin() + box.xMax()) / 2, (box.yMin() + box.yMax()) / 2)


def clock_source(net, block, memo):
    """(clock port, nearest gate) above a clock net, through buffers,
    inverters and clock gates."""
    if net is None:
        return (None, None)
    key = net.getName()
    if key in memo:
        return memo[key]
    memo[key] = (None, None)
    result = (None, None)
    bterms = net.getBTerms()
    if bterms:
        result = (bterms[0].getName(), None)
    else:
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm
                break
        if driver is not None:
            inst = driver.getInst()
            master = inst.getMaster().getName()
            inputs = [iterm for iterm in inst.getITerms() if iterm.isInputSignal() and iterm.getNet() is not None]
            if master.startswith("ICG"):
                clock_pin = inst.findITerm("CLK")
                port, gate = clock_source(clock_pin.getNet(), block, memo)
                result = (port, plain(inst.getName()))
            elif master.startswith(("BUF", "INV", "CKINV", "HB")) and len(inputs) == 1:
                port, gate = clock_source(inputs[0].getNet(), block, memo)
                result = (port, gate)
    memo[key] = result
    return result


def clock_leaves(block):
    """Leaf nets that reach register clock pins, with their clock, gate,
    driver and sinks."""
    memo = {}
    leaves = {}
    for inst in block.getInsts():
        if not is_register(inst) or plain(inst.getName()).startswith("spare_"):
            continue
        clock_pin = inst.findITerm("CLK")
        if clock_pin is None or clock_pin.getNet() is None:
            continue
        net = clock_pin.getNet()
        name = net.getName()
        if name not in leaves:
            port, gate = clock_source(net, block, memo)
            driver = None
            for iterm in net.getITerms():
                if iterm.isOutputSignal():
                    driver = plain(iterm.getInst().getName())
            leaves[name] = {"clock": port, "gate": gate or "none", "driver": driver or "port", "sinks": []}
        x, y = clock_pin.getAvgXY()[1:] if isinstance(clock_pin.getAvgXY(), tuple) else centre(inst.getBBox())
        leaves[name]["sinks"].append((plain(inst.getName()), x, y))
    return leaves


# ------------------------------------------------------------------------------
# Wiring index for the pin trial
# ------------------------------------------------------------------------------

class ShapeIndex:
    BIN = 1000

    def __init__(self):
        self.bins = collections.defaultdict(list)

    def add(self, layer, x1, y1, x2, y2):
        for bx in range(x1 // self.BIN, x2 // self.BIN + 1):
            for by in range(y1 // self.BIN, y2 // self.BIN + 1):
                self.bins[(layer, bx, by)].append((x1, y1, x2, y2))

    def hits(self, layer, x1, y1, x2, y2):
        for bx in range(x1 // self.BIN, x2 // self.BIN + 1):
            for by in range(y1 // self.BIN, y2 // self.BIN + 1):
                for rx1, ry1, rx2, ry2 in self.bins.get((layer, bx, by), ()):
                    if rx1 < x2 and rx2 > x1 and ry1 < y2 and ry2 > y1:
                        return True
        return False


def wiring_index(def_path, lef_path):
    widths, vias = def_wiring.read_tech_lef(lef_path)
    with open(def_path) as source:
        lines = source.read().split("\n")
    start, end = def_wiring.find_section(lines, "NETS")
    index = ShapeIndex()
    wanted = {"M1", "M2", "V1"}
    for name, first, last in def_wiring.net_entries(lines, start, end):
        text = "\n".join(lines[first:last + 1])
        rects, placed_vias = def_wiring.shapes(text, widths, vias)
        for layer, x1, y1, x2, y2 in rects:
            if layer in wanted:
                index.add(layer, x1, y1, x2, y2)
        for via, x, y in placed_vias:
            for layer, x1, y1, x2, y2 in vias[via]["boxes"]:
                if layer in wanted:
                    index.add(layer, x + x1, y + y1, x + x2, y + y2)
    return index, vias["VIA12"]["boxes"]


# ------------------------------------------------------------------------------
# Free sites
# ------------------------------------------------------------------------------

class Row:
    def __init__(self, row):
        self.name = row.getName()
        self.x0, self.y0 = row.getOrigin()
        self.site = row.getSpacing()
        self.sites = row.getSiteCount()
        self.height = row.getSite().getHeight()
        self.orient = row.getOrient()
        self.used = bytearray(self.sites)

    def mark(self, x1, x2):
        first = max(0, (x1 - self.x0) // self.site)
        last = min(self.sites, -(-(x2 - self.x0) // self.site))
        for site in range(first, last):
            self.used[site] = 1

    def free(self, site, count):
        if site < 0 or site + count > self.sites:
            return False
        return not any(self.used[site:site + count])


class RowIndex:
    """Rows by their lower edge, all of one height."""

    def __init__(self, block):
        self.rows = [Row(row) for row in block.getRows()]
        self.by_y = collections.defaultdict(list)
        for row in self.rows:
            self.by_y[row.y0].append(row)
        self.base = min(self.by_y)
        self.height = self.rows[0].height

    def overlapping(self, x1, y1, x2, y2):
        first = (y1 - self.base) // self.height
        last = (y2 - 1 - self.base) // self.height
        for step in range(max(first, 0), last + 1):
            for row in self.by_y.get(self.base + step * self.height, ()):
                if x1 < row.x0 + row.sites * row.site and x2 > row.x0:
                    yield row

    def mark(self, x1, y1, x2, y2):
        for row in self.overlapping(x1, y1, x2, y2):
            row.mark(x1, x2)


def build_rows(block):
    rows = RowIndex(block)
    for inst in block.getInsts():
        if inst.isPlaced():
            box = inst.getBBox()
            rows.mark(box.xMin(), box.yMin(), box.xMax(), box.yMax())
    return rows


def block_boxes(rows, boxes):
    """Marks every site under a keep-out box as used."""
    for x1, y1, x2, y2 in boxes:
        rows.mark(x1, y1, x2, y2)


def keep_out_boxes(block, dbu, critical):
    boxes = []
    reasons = collections.Counter()

    # Macro pins
    clear = int(MACRO_PIN_CLEAR_UM * dbu)
    for inst in block.getInsts():
        if not inst.getMaster().isBlock():
            continue
        for iterm in inst.getITerms():
            if iterm.getSigType() in ("POWER", "GROUND"):
                continue
            box = iterm.getBBox()
            boxes.append((box.xMin() - clear, box.yMin() - clear, box.xMax() + clear, box.yMax() + clear))
            reasons["macro pin"] += 1

    # Port pins
    clear = int(PORT_PIN_CLEAR_UM * dbu)
    for bterm in block.getBTerms():
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        for bpin in bterm.getBPins():
            for box in bpin.getBoxes():
                boxes.append((box.xMin() - clear, box.yMin() - clear, box.xMax() + clear, box.yMax() + clear))
                reasons["port pin"] += 1

    # Via stacks from the rails to the M5 straps
    for name in ("VDD", "VSS"):
        net = block.findNet(name)
        for swire in net.getSWires():
            for sbox in swire.getWires():
                if not sbox.isVia():
                    continue
                via = sbox.getTechVia() or sbox.getBlockVia()
                if via.getBottomLayer().getName() != "M2":
                    continue
                boxes.append((sbox.xMin() - STACK_CLEAR_DBU, sbox.yMin(), sbox.xMax() + STACK_CLEAR_DBU, sbox.yMax()))
                reasons["supply via stack"] += 1

    # Endpoints with little slack
    clear = int(ENDPOINT_CLEAR_UM * dbu)
    for name in sorted(critical):
        inst = block.findInst(name)
        if inst is None:
            raise Failure(f"critical endpoint {name} is not in the database")
        box = inst.getBBox()
        boxes.append((box.xMin() - clear, box.yMin() - clear, box.xMax() + clear, box.yMax() + clear))
        reasons["endpoint under 10 ps"] += 1
    return boxes, reasons


def read_critical(paths):
    names = set()
    for path in paths.split():
        with open(path) as source:
            for line in source:
                line = line.strip()
                if line and not line.startswith("#"):
                    names.add(line.split()[0])
    return names


# ------------------------------------------------------------------------------
# Pin trial
# ------------------------------------------------------------------------------

class PinTrial:
    def __init__(self, db, block, index, via_boxes):
        self.index = index
        self.via = {layer: (x1, y1, x2, y2) for layer, x1, y1, x2, y2 in via_boxes}
        grid = block.findTrackGrid(db.getTech().findLayer("M2"))
        self.m2_tracks = sorted(set(grid.getGridY()))
        grid = block.findTrackGrid(db.getTech().findLayer("M1"))
        self.m1_tracks = sorted(set(grid.getGridX()))
        self.pins = {}
        self.bodies = {}
        self.memo = {}
        self.tried = 0
        self.refused = 0

    def master_pins(self, master):
        name = master.getName()
        if name not in self.pins:
            pins = []
            for mterm in master.getMTerms():
                if mterm.getSigType() in ("POWER", "GROUND"):
                    continue
                boxes = [(box.xMin(), box.yMin(), box.xMax(), box.yMax())
                         for mpin in mterm.getMPins() for box in mpin.getGeometry()
                         if box.getTechLayer() is not None and box.getTechLayer().getName() == "M1"]
                pins.append((mterm.getName(), boxes))
            self.pins[name] = pins
        return self.pins[name]

    def points(self, x1, y1, x2, y2):
        xs = [x for x in self.m1_tracks if x1 + 9 <= x <= x2 - 9]
        if not xs and x2 - x1 >= 18:
            xs = [(x1 + x2) // 2]
        ys = [y for y in self.m2_tracks if y1 + 11 <= y <= y2 - 11]
        return [(x, y) for x in xs for y in ys]

    def free(self, x, y, m2_space):
        key = (x, y, m2_space)
        if key not in self.memo:
            self.memo[key] = True
            for layer, space in (("M2", m2_space), ("V1", V1_SPACE), ("M1", M1_SPACE)):
                vx1, vy1, vx2, vy2 = self.via[layer]
                if self.index.hits(layer, x + vx1 - space, y + vy1 - space, x + vx2 + space, y + vy2 + space):
                    self.memo[key] = False
                    break
        return self.memo[key]

    def body(self, master):
        """The master's own M2 and V1 shapes, pins and obstructions alike:
        the XOR, XNOR and scan flop cells join their pins on M2."""
        name = master.getName()
        if name not in self.bodies:
            boxes = []
            shapes = [box for mterm in master.getMTerms() if mterm.getSigType() not in ("POWER", "GROUND")
                      for mpin in mterm.getMPins() for box in mpin.getGeometry()]
            for box in shapes + list(master.getObstructions()):
                layer = box.getTechLayer()
                if layer is not None and layer.getName() in ("M2", "V1"):
                    boxes.append((layer.getName(), box.xMin(), box.yMin(), box.xMax(), box.yMax()))
            self.bodies[name] = boxes
        return self.bodies[name]

    def accessible(self, master, x, y, orient, height, level=TRIAL_LEVELS[0]):
        points, m2_space = level
        self.tried += 1

        # A cell's own M2 and V1 must keep clear of the wiring above it
        for layer, bx1, by1, bx2, by2 in self.body(master):
            if orient == "MX":
                by1, by2 = height - by2, height - by1
            space = m2_space if layer == "M2" else V1_SPACE
            if self.index.hits(layer, x + bx1 - space, y + by1 - space, x + bx2 + space, y + by2 + space):
                self.refused += 1
                return False

        for name, boxes in self.master_pins(master):
            found = 0
            for bx1, by1, bx2, by2 in boxes:
                if orient == "MX":
                    by1, by2 = height - by2, height - by1
                for px, py in self.points(x + bx1, y + by1, x + bx2, y + by2):
                    if self.free(px, py, m2_space):
                        found += 1
            if found < points:
                self.refused += 1
                return False
        return True


# ------------------------------------------------------------------------------
# Islands
# ------------------------------------------------------------------------------

def distance_to_box(x, y, box):
    x1, y1, x2, y2 = box
    dx = max(x1 - x, 0, x - x2)
    dy = max(y1 - y, 0, y - y2)
    return math.hypot(dx, dy)


def place_island(name, target, rows, trial, db, dbu):
    for reach in SEARCH_UM:
        placed = try_island(target, reach, rows, trial, db, dbu)
        if placed:
            return placed, reach
        print(f"spare_cells: island {name} does not fit within {reach} um of ({target[0] / dbu:.1f}, {target[1] / dbu:.1f})")
    raise Failure(f"island {name}: no room within {SEARCH_UM[-1]} um")


def try_island(target, reach_um, rows, trial, db, dbu):
    tx, ty = target
    reach = int(reach_um * dbu)
    cells = []
    for function, master_name, count in ISLAND_CELLS:
        master = db.findMaster(master_name)
        if master is None:
            raise Failure(f"no master {master_name}")
        if function == "flop":
            continue
        for number in range(count):
            cells.append((function, number, master))
    # Widest cells first, so that they find room near the target
    cells.sort(key=lambda cell: -cell[2].getWidth())

    near_rows = list(rows.overlapping(int(tx - reach), int(ty - reach), int(tx + reach), int(ty + reach)))
    placed = []
    for function, number, master in cells:
        options = []
        for row in near_rows:
            width = master.getWidth() // row.site
            first = max(0, int(tx - reach - row.x0) // row.site)
            last = min(row.sites - width, int(tx + reach - row.x0) // row.site)
            run = 0
            # Free runs of sites, scanned once: every start in a run long
            # enough for the cell is a candidate
            for site in range(first, min(row.sites, last + width)):
                run = 0 if row.used[site] else run + 1
                start = site - width + 1
                if run >= width and start <= last:
                    x = row.x0 + start * row.site
                    cx = x + master.getWidth() / 2
                    cy = row.y0 + row.height / 2
                    options.append((math.hypot(cx - tx, cy - ty), x, row, start))
        options.sort(key=lambda option: (option[0], option[1], option[2].y0))
        chosen = None
        for index, level in enumerate(TRIAL_LEVELS):
            # The stricter levels look at the nearest sites only
            limit = len(options) if index == len(TRIAL_LEVELS) - 1 else STRICT_OPTIONS
            for distance, x, row, site in options[:limit]:
                if trial.accessible(master, x, row.y0, row.orient, row.height, level):
                    chosen = (x, row, level)
                    break
            if chosen:
                break
        if chosen:
            x, row, level = chosen
            row.mark(x, x + master.getWidth())
            placed.append((function, number, master, x, row.y0, row.orient, level))
        else:
            print(f"spare_cells: no site for {master.getName()} among {len(options)} free ones, {len(placed)} cells placed")
            # Sites taken so far are given back before a wider search
            for cell in placed:
                for row in rows.overlapping(cell[3], cell[4], cell[3] + 1, cell[4] + 1):
                    first = (cell[3] - row.x0) // row.site
                    for site in range(first, first + cell[2].getWidth() // row.site):
                        row.used[site] = 0
            return None
    return placed


def open_sites(rows, width_sites):
    """Centres of the free runs of at least the given number of sites, one
    every few um of each run."""
    sites = []
    for row in rows.rows:
        run = 0
        for site in range(row.sites + 1):
            if site < row.sites and not row.used[site]:
                run += 1
                continue
            for start in range(site - run, site - width_sites + 1, 4 * width_sites):
                x = row.x0 + start * row.site
                sites.append((x + width_sites * row.site / 2, row.y0 + row.height / 2, row, start, width_sites))
            run = 0
    return sites


def flop_sites(rows, trial, master):
    """Every site, in free runs, where the spare flop passes the pin trial.
    The scan flop covers five of a row's six M2 tracks with its own pins and
    wiring, so few free sites of the routed block can take it."""
    sites = []
    for row in rows.rows:
        width = master.getWidth() // row.site
        run = 0
        for site in range(row.sites + 1):
            if site < row.sites and not row.used[site]:
                run += 1
                continue
            start = site - run
            while start <= site - width:
                x = row.x0 + start * row.site
                if trial.accessible(master, x, row.y0, row.orient, row.height, TRIAL_LEVELS[-1]):
                    sites.append((x + master.getWidth() / 2, row.y0 + row.height / 2, row, start, width))
                    start += width
                else:
                    start += 1
            run = 0
    return sites


def site_free(site, rows):
    x, y, row, start, width = site
    return row.free(start, width)


def island_box(placed):
    x1 = min(cell[3] for cell in placed)
    y1 = min(cell[4] for cell in placed)
    x2 = max(cell[3] + cell[2].getWidth() for cell in placed)
    y2 = max(cell[4] + cell[2].getHeight() for cell in placed)
    return (x1, y1, x2, y2)


def named_target(pattern, registers, clocks):
    if pattern == "pclk":
        group = [register for register in registers if clocks.get(register[0]) == "pclk"]
    else:
        regex = re.compile(pattern)
        group = [register for register in registers if regex.match(register[0])]
    if not group:
        raise Failure(f"no register matches {pattern}")
    mx = sum(register[1] for register in group) / len(group)
    my = sum(register[2] for register in group) / len(group)
    nearest = min(group, key=lambda register: (math.hypot(register[1] - mx, register[2] - my), register[0]))
    return (nearest[1], nearest[2]), len(group)


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, env("SPARE_BASE_ODB"))
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    out_dir = env("SPARE_DIR")
    tech_lef = env("TECH_LEF")

    if any(plain(inst.getName()).startswith("spare_") for inst in block.getInsts()):
        raise Failure("the start database already has spare cells")

    registers = []
    clocks = {}
    leaves = clock_leaves(block)
    for leaf in leaves.values():
        for sink, x, y in leaf["sinks"]:
            clocks[sink] = leaf["clock"]
    for inst in block.getInsts():
        if is_register(inst):
            x, y = centre(inst.getBBox())
            registers.append((plain(inst.getName()), x, y))
    registers.sort()
    print(f"spare_cells: {len(registers)} registers, {len(leaves)} clock leaf nets")

    critical = read_critical(env("SPARE_CRITICAL"))
    rows = build_rows(block)
    keep_out, reasons = keep_out_boxes(block, dbu, critical)
    refused = os.environ.get("SPARE_REFUSED", "")
    if refused and os.path.exists(refused):
        with open(refused) as source:
            for line in source:
                words = line.split()
                if len(words) == 4:
                    keep_out.append(tuple(int(word) for word in words))
                    reasons["refused by an earlier routing attempt"] += 1
                elif words and not line.startswith("#"):
                    raise Failure(f"{refused}: unreadable line {line.strip()}")
    block_boxes(rows, keep_out)
    for reason, count in sorted(reasons.items()):
        print(f"spare_cells: keep-out {reason}: {count} boxes")

    index, via_boxes = wiring_index(env("SPARE_BASE_DEF"), tech_lef)
    trial = PinTrial(db, block, index, via_boxes)

    islands = []
    for name, pattern in NAMED_ISLANDS:
        target, members = named_target(pattern, registers, clocks)
        placed, reach = place_island(name, target, rows, trial, db, dbu)
        islands.append({"name": name, "kind": "unit", "target": target, "members": members, "reach": reach,
                        "cells": placed, "box": island_box(placed)})

    # Coverage islands. The register farthest from every island so far must
    # come within reach; of the sites near it that hold a flop, the one
    # nearest the most registers still out of reach is the next target.
    gate_width = max(db.findMaster(name).getWidth() for function, name, count in ISLAND_CELLS if function != "flop")
    candidates_all = open_sites(rows, gate_width // rows.rows[0].site)
    reach = (COVER_UM - 3.0) * dbu
    number = 0
    while True:
        distances = {register[0]: min(distance_to_box(register[1], register[2], island["box"]) for island in islands) / dbu
                     for register in registers}
        far = max(registers, key=lambda register: (distances[register[0]], register[0]))
        if distances[far[0]] <= COVER_UM:
            break
        outside = [register for register in registers if distances[register[0]] > COVER_UM]
        candidates = [site for site in candidates_all if site_free(site, rows)
                      and math.hypot(site[0] - far[1], site[1] - far[2]) <= reach]
        if not candidates:
            raise Failure(f"no free site within {reach / dbu:.0f} um of {far[0]}")
        best = max(candidates, key=lambda site: (
            sum(1 for register in outside if math.hypot(site[0] - register[1], site[1] - register[2]) <= reach),
            -math.hypot(site[0] - far[1], site[1] - far[2])))
        target = (best[0], best[1])
        name = f"core{number}"
        placed, search = place_island(name, target, rows, trial, db, dbu)
        islands.append({"name": name, "kind": "cover", "target": target, "members": 0, "reach": search,
                        "cells": placed, "box": island_box(placed)})
        number += 1
    far = (distances[far[0]], far)
    print(f"spare_cells: {len(islands)} islands; largest register distance {far[0]:.1f} um ({far[1][0]})")

    # Spare flops at the flop sites nearest each island's gates, within reach
    # of them, and tied to the island's tie-low cell. An island with no such
    # site left gets fewer. An island's box stays that of its gates.
    flop_master = db.findMaster(dict((function, name) for function, name, count in ISLAND_CELLS)["flop"])
    flop_count = dict((function, count) for function, name, count in ISLAND_CELLS)["flop"]
    sites = flop_sites(rows, trial, flop_master)
    print(f"spare_cells: {len(sites)} sites of the free rows can take a spare flop")
    for island in islands:
        island["flop_distance"] = 0.0
        for number in range(flop_count):
            free = [site for site in sites if site_free(site, rows)
                    and distance_to_box(site[0], site[1], island["box"]) <= FLOP_REACH_UM * dbu]
            if not free:
                print(f"spare_cells: island {island['name']} has {number} spare flops: no flop site is left within {FLOP_REACH_UM} um")
                break
            best = min(free, key=lambda site: (distance_to_box(site[0], site[1], island["box"]), site[0], site[1]))
            x = best[2].x0 + best[3] * best[2].site
            best[2].mark(x, x + flop_master.getWidth())
            island["cells"].append(("flop", number, flop_master, x, best[2].y0, best[2].orient, TRIAL_LEVELS[-1]))
            island["flop_distance"] = max(island["flop_distance"], distance_to_box(best[0], best[1], island["box"]) / dbu)
    flops = sum(1 for island in islands for cell in island["cells"] if cell[0] == "flop")
    print(f"spare_cells: {flops} spare flops for {len(islands)} islands, the farthest "
          f"{max(island['flop_distance'] for island in islands):.1f} um from its island's gates")
    print(f"spare_cells: pin trial of {trial.tried} sites, {trial.refused} refused")
    levels = collections.Counter(cell[6] for island in islands for cell in island["cells"])
    for level in TRIAL_LEVELS:
        print(f"spare_cells: {levels[level]} cells with {level[0]} free access points a pin at {level[1]} nm of M2 clearance")

    # Cells, tie nets and supplies
    vdd = block.findNet("VDD")
    vss = block.findNet("VSS")
    tie_nets = []
    map_rows = []
    for island in islands:
        net = odb.dbNet_create(block, f"spare_{island['name']}_tie_low")
        net.setSigType("SIGNAL")
        tie_nets.append(net.getName())
        insts = []
        for function, number, master, x, y, orient, level in sorted(island["cells"], key=lambda cell: (cell[0], cell[1])):
            inst = odb.dbInst_create(block, master, f"spare_{island['name']}_{function}_{number}")
            inst.setOrient(orient)
            inst.setLocation(x, y)
            inst.setPlacementStatus("PLACED")
            insts.append((function, inst))
            map_rows.append((inst.getName(), master.getName(), island["name"], x / dbu, y / dbu, orient))
        for function, inst in insts:
            for iterm in inst.getITerms():
                kind = iterm.getSigType()
                if kind == "POWER":
                    iterm.connect(vdd)
                    iterm.setSpecial()
                elif kind == "GROUND":
                    iterm.connect(vss)
                    iterm.setSpecial()
                elif function == "tie_low" and iterm.isOutputSignal():
                    iterm.connect(net)
                elif iterm.isInputSignal():
                    iterm.connect(net)
    odb.write_db(db, env("SPARE_ODB"))

    # Spare map, island table and tie nets
    header = "# Release 1.2 spare map, generated by flow/spare_cells.py from the spare stage's database; do not edit"
    with open(os.path.join(out_dir, "spare_map.csv"), "w", newline="") as sink:
        sink.write(header + "\n")
        writer = csv.writer(sink, lineterminator="\n")
        writer.writerow(["instance", "cell", "island", "x_um", "y_um", "orient"])
        for name, master, island, x, y, orient in map_rows:
            writer.writerow([name, master, island, f"{x:.3f}", f"{y:.3f}", orient])

    with open(os.path.join(out_dir, "spare_islands.csv"), "w", newline="") as sink:
        sink.write("# Release 1.2 spare islands, generated by flow/spare_cells.py; do not edit\n")
        writer = csv.writer(sink, lineterminator="\n")
        writer.writerow(["island", "kind", "registers", "target_x_um", "target_y_um", "search_um", "x1_um", "y1_um", "x2_um", "y2_um",
                         "cells", "flop_distance_um"])
        for island in islands:
            x1, y1, x2, y2 = island["box"]
            writer.writerow([island["name"], island["kind"], island["members"], f"{island['target'][0] / dbu:.3f}",
                             f"{island['target'][1] / dbu:.3f}", f"{island['reach']:.0f}", f"{x1 / dbu:.3f}", f"{y1 / dbu:.3f}",
                             f"{x2 / dbu:.3f}", f"{y2 / dbu:.3f}", len(island["cells"]), f"{island['flop_distance']:.1f}"])

    with open(os.path.join(out_dir, "tie_nets.txt"), "w") as sink:
        sink.write("".join(name + "\n" for name in tie_nets))

    # Nearest leaf of each clock and gate for every spare flop
    groups = collections.defaultdict(list)
    for name, leaf in leaves.items():
        groups[(leaf["clock"], leaf["gate"])].append((name, leaf))
    with open(os.path.join(out_dir, "spare_clock_leaves.csv"), "w", newline="") as sink:
        sink.write("# Nearest clock leaf of each clock and clock gate for each spare flop, generated by flow/spare_cells.py; do not edit\n")
        writer = csv.writer(sink, lineterminator="\n")
        writer.writerow(["flop", "clock", "gate", "leaf_net", "leaf_driver", "nearest_sink", "distance_um"])
        for name, master, island, x, y, orient in map_rows:
            if not master.startswith("SDF"):
                continue
            inst = block.findInst(name)
            fx, fy = centre(inst.getBBox())
            for (clock, gate) in sorted(groups, key=lambda key: (str(key[0]), key[1] != "none", key[1])):
                best = None
                for leaf_name, leaf in groups[(clock, gate)]:
                    for sink_name, sx, sy in leaf["sinks"]:
                        distance = math.hypot(sx - fx, sy - fy) / dbu
                        if best is None or distance < best[0]:
                            best = (distance, leaf_name, leaf["driver"], sink_name)
                writer.writerow([name, clock, gate, plain(best[1]), best[2], best[3], f"{best[0]:.1f}"])

    print(f"spare_cells: {len(map_rows)} spare cells in {len(islands)} islands, {len(tie_nets)} tie nets")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"spare_cells: FAIL {failure}")
        sys.exit(1)
