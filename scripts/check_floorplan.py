# ==============================================================================
# check_floorplan.py      Floorplan, pin, scan and layer targets
# ==============================================================================

import os
import re
import sys

import odb

failures = []
listed = []
notes = []

# A miss that stands in the project's pending list under its own key is
# printed and counted apart, so that work can land with it
PENDING_KEYS = set()
if os.environ.get("PENDING_FILE"):
    with open(os.environ["PENDING_FILE"]) as pending:
        PENDING_KEYS = {line.split()[0] for line in pending if line.strip() and not line.startswith("#")}


def fail(message, key=None):
    if key is not None and key in PENDING_KEYS:
        listed.append(f"{message} (listed in the pending list as {key})")
    else:
        failures.append(message)


def microns(block, value):
    return value / block.getDbUnitsPerMicron()


def load(path):
    database = odb.dbDatabase.create()
    odb.read_db(database, path)
    return database.getChip().getBlock()


def is_macro(inst):
    return inst.getMaster().isBlock()


def cell_area(block):
    area = 0
    for inst in block.getInsts():
        master = inst.getMaster()
        if not master.isBlock() and master.getType() != "CORE_WELLTAP":
            area += master.getWidth() * master.getHeight()
    return area / block.getDbUnitsPerMicron() ** 2


# ------------------------------------------------------------------------------
# Starting utilization
# ------------------------------------------------------------------------------

def check_utilization(block):
    target = float(os.environ["CORE_UTILIZATION_TARGET"])
    tolerance = 0.005

    # The outline frozen at RTL freeze. The core is taken from the die less
    # the floorplan's 1.08 um margin on each side (flow/floorplan.tcl), since
    # the database's core area ends on the last whole site of the rows.
    margin = 1.08
    die = block.getDieArea()
    width = microns(block, die.dx()) - 2 * margin
    height = microns(block, die.dy()) - 2 * margin
    frozen = (float(os.environ["CORE_WIDTH"]), float(os.environ["CORE_HEIGHT"]))
    notes.append(f"core {width:.3f} x {height:.3f} um")
    if abs(width - frozen[0]) > 0.001 or abs(height - frozen[1]) > 0.001:
        fail(f"core {width:.3f} x {height:.3f} um is not the frozen {frozen[0]:.3f} x {frozen[1]:.3f} um")

    rows = sum(row.getBBox().dx() * row.getBBox().dy() for row in block.getRows())
    rows /= block.getDbUnitsPerMicron() ** 2
    utilization = cell_area(block) / rows
    notes.append(f"starting utilization {100 * utilization:.1f}% of {rows:.0f} um2 free")
    if abs(utilization - target) > tolerance:
        fail(f"starting utilization {100 * utilization:.1f}% is not within "
             f"{100 * tolerance:.1f} points of {100 * target:.0f}%", "check_floorplan_utilization")


# ------------------------------------------------------------------------------
# Macros
# ------------------------------------------------------------------------------

def check_macros(block):
    die = block.getDieArea()
    centre = (die.xMin() + die.xMax()) / 2
    summary = [inst for inst in block.getInsts() if inst.getMaster().getName() == "fakeram_256x64"]
    if len(summary) != 16:
        fail(f"{len(summary)} summary macros, not 16")

    for inst in block.getInsts():
        if is_macro(inst) and inst.getOrient() not in ("R0", "MY"):
            fail(f"{inst.getName()} is placed {inst.getOrient()}, not R0 or MY")

    # Two rows of eight, west half holding half 0
    rows = {}
    positions = {}
    for inst in summary:
        box = inst.getBBox()
        rows.setdefault(box.yMin(), []).append(inst)
        match = re.search(r"bank[^0-9/]*([0-9]+).*?(?:half|pipe)[^0-9/]*([0-9]+)", inst.getName())
        if not match:
            fail(f"cannot find bank and half in {inst.getName()}")
            continue
        bank, half = int(match.group(1)), int(match.group(2))
        west = box.xMax() <= centre
        if west != (half == 0):
            fail(f"{inst.getName()} is on the wrong side of the centre for half {half}")
        distance = abs((box.xMin() + box.xMax()) / 2 - centre)
        positions.setdefault((bank, box.yMin()), []).append(distance)
    if sorted(len(members) for members in rows.values()) != [8, 8]:
        fail(f"summary macros stand in rows of {sorted(len(m) for m in rows.values())}, not two of eight")
    for (bank, _), distances in positions.items():
        if len(distances) == 2 and abs(distances[0] - distances[1]) > block.getDbUnitsPerMicron():
            fail(f"bank {bank} is not at the same distance from the centre in both halves")



# ------------------------------------------------------------------------------
# Keep-outs
# ------------------------------------------------------------------------------

# Legal cells sit on rows, so no row may enter a macro or its halo
def check_keepouts(block):
    halo = float(os.environ["MACRO_HALO"])
    margin = int(round(halo * block.getDbUnitsPerMicron()))
    macros = [inst.getBBox() for inst in block.getInsts() if is_macro(inst)]
    intruders = 0
    for row in block.getRows():
        box = row.getBBox()
        if any(box.xMin() < macro.xMax() + margin and box.xMax() > macro.xMin() - margin and
               box.yMin() < macro.yMax() + margin and box.yMax() > macro.yMin() - margin
               for macro in macros):
            intruders += 1
    if intruders:
        fail(f"{intruders} rows inside a macro keep-out of {halo} um")


# ------------------------------------------------------------------------------
# Pins
# ------------------------------------------------------------------------------

def pin_box(bterm):
    pins = bterm.getBPins()
    if not pins:
        return None
    return pins[0].getBBox()


def edge_of(block, box):
    die = block.getDieArea()
    if box.yMin() == die.yMin():
        return "south"
    if box.yMax() == die.yMax():
        return "north"
    if box.xMax() == die.xMax():
        return "east"
    if box.xMin() == die.xMin():
        return "west"
    return "inside"


def check_pins(block):
    die = block.getDieArea()
    centre = (die.xMin() + die.xMax()) / 2
    sides = [
        (r"link\d_", "south"),
        (r"flush_|clk$|rst_n$", "north"),
        (r"apb_|pclk$|presetn$|scan_|test_mode$", "east"),
    ]
    top_layer = os.environ["MAX_ROUTING_LAYER"]
    top_number = int(top_layer[1:])
    spans = {}
    for bterm in block.getBTerms():
        name = bterm.getName()
        if bterm.getSigType() in ("POWER", "GROUND"):
            continue
        box = pin_box(bterm)
        if box is None:
            fail(f"{name} has no pin")
            continue
        layer = bterm.getBPins()[0].getBoxes()[0].getTechLayer().getName()
        if not layer.startswith("M") or int(layer[1:]) > top_number:
            fail(f"{name} is on {layer}, above {top_layer}")
        wanted = next((side for pattern, side in sides if re.match(pattern, name)), None)
        edge = edge_of(block, box)
        if wanted != edge:
            fail(f"{name} is on the {edge} edge, not the {wanted}")
        match = re.match(r"link(\d)_(record|read|cpl)_", name)
        if match:
            key = (int(match.group(1)), ("record", "read", "cpl").index(match.group(2)))
            low, high = spans.get(key, (box.xMin(), box.xMax()))
            spans[key] = (min(low, box.xMin()), max(high, box.xMax()))

    # Link order and, within a link, records, read requests, completions
    ordered = sorted(spans)
    for first, second in zip(ordered, ordered[1:]):
        if spans[first][1] >= spans[second][0]:
            fail(f"south pins of link {first[0]} group {first[1]} overlap or follow link {second[0]} group {second[1]}")

    width = die.xMax() - die.xMin()
    for name in ("clk", "rst_n"):
        box = pin_box(block.findBTerm(name))
        if box is not None and abs((box.xMin() + box.xMax()) / 2 - centre) > 0.05 * width:
            fail(f"{name} is not at the centre of the north edge")


# ------------------------------------------------------------------------------
# Scan
# ------------------------------------------------------------------------------

def check_scan(block):
    flops = [inst for inst in block.getInsts()
             if inst.getMaster().isSequential() and not inst.getMaster().getName().startswith("ICG")
             and not inst.getMaster().isBlock()]
    plain = [inst.getName() for inst in flops if not inst.getMaster().getName().startswith("SDFH")]
    if plain:
        fail(f"{len(plain)} flops without scan, first {plain[0]}")

    # Until the chains are stitched, each SI is tied to its own flop's QN
    stitched = [inst for inst in flops if inst.findITerm("SI") is not None
                and inst.findITerm("SI").getNet() != inst.findITerm("QN").getNet()]
    if not stitched:
        notes.append("scan chains are not stitched yet, chain count and domains not checked")
        return

    # Walk each chain from its scan_in port to its scan_out port
    chains = 0
    for index in range(8):
        port = block.findBTerm(f"scan_in[{index}]")
        domains = set()
        net = port.getNet() if port else None
        length = 0
        while net is not None and length <= len(flops):
            next_net = None
            for iterm in net.getITerms():
                if iterm.getMTerm().getName() == "SI":
                    inst = iterm.getInst()
                    clock = inst.findITerm("CLK").getNet()
                    domains.add(clock_root(clock))
                    next_net = inst.findITerm("QN").getNet()
                    length += 1
                    break
            else:
                buffers = [iterm for iterm in net.getITerms()
                           if iterm.getMTerm().getName() == "A"
                           and iterm.getInst().getMaster().getName().startswith("BUF")]
                if buffers:
                    next_net = buffers[0].getInst().findITerm("Y").getNet()
            if next_net is None:
                break
            net = next_net
        if length:
            chains += 1
        if len(domains) > 1:
            fail(f"scan chain {index} crosses clock domains {sorted(domains)}")
    if chains != 8:
        fail(f"{chains} scan chains, not 8")


def clock_root(net):
    # Follow clock gates and buffers back to a port
    seen = 0
    while net is not None and seen < 64:
        for bterm in net.getBTerms():
            return bterm.getName()
        driver = None
        for iterm in net.getITerms():
            if iterm.isOutputSignal():
                driver = iterm.getInst()
        if driver is None:
            return net.getName()
        source = driver.findITerm("CLK") or driver.findITerm("A")
        net = source.getNet() if source else None
        seen += 1
    return "unknown"


# ------------------------------------------------------------------------------
# Routing layers
# ------------------------------------------------------------------------------

def check_layers(block):
    if os.environ["MIN_ROUTING_LAYER"] not in ("M1", "M2") or os.environ["MAX_ROUTING_LAYER"] != "M7":
        fail(f"signal layers {os.environ['MIN_ROUTING_LAYER']}-{os.environ['MAX_ROUTING_LAYER']}, not within M1-M7")
    power_layers = {}
    for net in block.getNets():
        special = net.getSigType() in ("POWER", "GROUND")
        for swire in net.getSWires():
            for box in swire.getWires():
                layer = box.getTechLayer() if not box.isVia() else None
                if layer is None:
                    continue
                name = layer.getName()
                if special:
                    power_layers.setdefault(net.getName(), set()).add(name)
                elif name in ("M8", "M9"):
                    fail(f"signal net {net.getName()} has a wire on {name}")
        wire = net.getWire()
        if wire is not None and not special:
            decoder = odb.dbWireDecoder()
            decoder.begin(wire)
            while True:
                opcode = decoder.next()
                if opcode == odb.dbWireDecoder.END_DECODE:
                    break
                layer = decoder.getLayer()
                if layer is not None and layer.getName() in ("M8", "M9"):
                    fail(f"signal net {net.getName()} is routed on {layer.getName()}")
                    break
    for supply in ("VDD", "VSS"):
        layers = power_layers.get(supply, set())
        if not {"M8", "M9"} <= layers:
            fail(f"{supply} has no straps on M8 and M9")


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

floorplan = load(os.environ["FLOORPLAN_ODB"])
check_utilization(floorplan)
check_keepouts(floorplan)

placed = load(os.environ["PLACED_ODB"])
check_macros(placed)
check_pins(placed)
check_scan(placed)
check_layers(placed)

for note in notes:
    print(f"note: {note}")
for message in listed:
    print(f"MISS: {message}")
for message in failures:
    print(f"FAIL: {message}")
print(f"check_floorplan: {'FAIL' if failures else 'PASS'} ({len(failures)} failures, {len(listed)} listed misses)")
sys.exit(1 if failures else 0)
