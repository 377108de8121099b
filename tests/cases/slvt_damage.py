# ==============================================================================
# slvt_damage.py          Database with SLVT just over its limit
# ==============================================================================

import os

import odb

database = odb.dbDatabase.create()
odb.read_db(database, os.environ["GOOD_ODB"])
block = database.getChip().getBlock()

# SLVT twins of the RVT cells
twins = {}
for library in database.getLibs():
    for master in library.getMasters():
        if master.getName().endswith("_ASAP7_75t_SL"):
            twins[master.getName()[:-len("_SL")] + "_R"] = master

logic = [inst for inst in block.getInsts() if not inst.getMaster().isBlock()
         and any(mterm.getIoType() == "OUTPUT" and mterm.getSigType() == "SIGNAL"
                 for mterm in inst.getMaster().getMTerms())]
slvt = sum(inst.getMaster().getName().endswith("_SL") for inst in logic)

# Swap RVT cells until SLVT stands at 30% of the logic cells
wanted = int(0.30 * len(logic)) + 1 - slvt
swapped = 0
for inst in logic:
    if swapped >= wanted:
        break
    twin = twins.get(inst.getMaster().getName())
    if twin is not None and inst.swapMaster(twin):
        swapped += 1

print(f"slvt_damage: {swapped} RVT cells swapped to SLVT")
odb.write_db(database, os.environ["BAD_ODB"])
