# ==============================================================================
# check_slvt.py           SLVT share of the logic cells
# ==============================================================================

import argparse
import collections
import os
import sys

import odb

SLVT_SUFFIX = "_ASAP7_75t_SL"


def verdict(passed, text):
    print(f"check_slvt: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


# Fill, decap and tap cells exist in every flavour and drive nothing, so a
# fill pass in SLVT would move the share without adding a transistor on a
# path. Cells without a signal output are left out for that reason. Macros
# are not standard cells.
def carries_logic(master):
    return any(mterm.getSigType() == "SIGNAL" and mterm.getIoType() == "OUTPUT"
               for mterm in master.getMTerms())


parser = argparse.ArgumentParser()
parser.add_argument("--odb", required=True)
parser.add_argument("--max", type=float, required=True, help="largest allowed share, 0 to 1")
arguments = parser.parse_args()

if not os.path.isfile(arguments.odb):
    verdict(False, f"no database {arguments.odb}")

database = odb.dbDatabase.create()
odb.read_db(database, arguments.odb)
chip = database.getChip()
if chip is None or chip.getBlock() is None:
    verdict(False, f"{arguments.odb} holds no block")
block = chip.getBlock()

# Count by flavour
counts = collections.Counter()
left_out = collections.Counter()
for inst in block.getInsts():
    master = inst.getMaster()
    if master.isBlock():
        left_out["macro"] += 1
    elif not carries_logic(master):
        left_out[master.getType()] += 1
    elif "_ASAP7_75t_" not in master.getName():
        verdict(False, f"{inst.getName()} has master {master.getName()} of no known flavour")
    else:
        counts[master.getName().rsplit("_", 1)[1]] += 1

total = sum(counts.values())
if total == 0:
    verdict(False, f"no logic cells in {arguments.odb}")

# Judge
slvt = counts["SL"]
share = slvt / total
flavours = ", ".join(f"{name} {counts[name]}" for name in sorted(counts))
skipped = ", ".join(f"{name} {left_out[name]}" for name in sorted(left_out))
print(f"note: logic cells by flavour: {flavours}")
print(f"note: left out: {skipped}")
text = (f"SLVT {100 * share:.1f}% of {total} logic cells ({slvt}), "
        f"limit {100 * arguments.max:.0f}%, {os.path.basename(arguments.odb)}")
verdict(share <= arguments.max, text)
