# ==============================================================================
# spare_map_damage.py     Spare map without its most needed island
# ==============================================================================

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))

from check_spares import (SPARE_PREFIX, MapError, island_boxes, load_block, nearest_islands,
                          read_map, registers)

parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--map", required=True)
parser.add_argument("--out", required=True)
parser.add_argument("--max-distance", type=float, required=True, help="um, the limit the copy must break")
arguments = parser.parse_args()

try:
    rows = read_map(arguments.map)
    database, block = load_block(arguments.odb)
except MapError as error:
    sys.exit(f"spare_map_damage: {error}")
units = block.getDbUnitsPerMicron()

boxes = island_boxes(database, rows, units)
if len(boxes) < 2:
    sys.exit(f"spare_map_damage: {len(boxes)} islands in {arguments.map}, none can be removed")
spares = {row["instance"] for row in rows}
spares |= {inst.getName() for inst in block.getInsts() if inst.getName().startswith(SPARE_PREFIX)}
register_list, _, _ = registers(block, spares)
if not register_list:
    sys.exit(f"spare_map_damage: no registers in {arguments.odb}")
reach = nearest_islands(register_list, boxes)

# Without island k, a register whose nearest island is k falls back to its
# second nearest, and every other register keeps its distance
worst_kept = {}
worst_moved = {}
for _, (first, nearest), (second, _) in reach:
    for island in boxes:
        if island == nearest:
            worst_moved[island] = max(worst_moved.get(island, 0.0), second)
        else:
            worst_kept[island] = max(worst_kept.get(island, 0.0), first)
after = {island: max(worst_kept.get(island, 0.0), worst_moved.get(island, 0.0)) for island in boxes}
removed = max(sorted(after), key=lambda island: after[island])
largest = after[removed] / units
if largest <= arguments.max_distance:
    sys.exit(f"spare_map_damage: without island {removed} every register is still within "
             f"{largest:.3f} um, not over {arguments.max_distance:g} um")

# Copy without that island
kept = 0
dropped = 0
lines = []
header_seen = False
with open(arguments.map) as source:
    for line in source:
        fields = line.strip().split(",")
        if header_seen and len(fields) > 2 and fields[2].strip() == removed:
            dropped += 1
            continue
        if not header_seen and line.strip() and not line.startswith("#"):
            header_seen = True
            lines.append(f"# Bad input: island {removed} removed\n")
        elif header_seen and line.strip():
            kept += 1
        lines.append(line)
if dropped == 0 or kept + dropped != len(rows):
    sys.exit(f"spare_map_damage: {dropped} rows of island {removed} found, the copy would not differ as planned")

os.makedirs(os.path.dirname(os.path.abspath(arguments.out)), exist_ok=True)
with open(arguments.out, "w") as copy:
    copy.writelines(lines)
print(f"spare_map_damage: island {removed} ({dropped} cells) removed, largest register distance "
      f"{largest:.3f} um, {kept} cells kept in {arguments.out}")
