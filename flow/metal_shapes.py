#!/usr/bin/env python3
# ==============================================================================
# metal_shapes.py         Wire shapes of the metal-only patch's nets
# ==============================================================================
"""Run with openroad -python. Lists the wire shapes of the nets named in
METAL_NETS (one a line, as the database names them) in the database
METAL_ODB, one a line: layer, x1 y1 x2 y2 in um, net. flow/metal_image.py
draws them. Exits 1 when a named net is missing or has no wire.

Environment: METAL_ODB, METAL_NETS, METAL_SHAPES
"""

import os
import sys

import odb


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["METAL_ODB"])
    block = db.getChip().getBlock()
    dbu = block.getDbUnitsPerMicron()
    with open(os.environ["METAL_NETS"]) as source:
        names = [line.strip() for line in source if line.strip()]
    count = 0
    with open(os.environ["METAL_SHAPES"], "w") as sink:
        sink.write("# Wire shapes of the metal-only patch's nets, by flow/metal_shapes.py: layer x1 y1 x2 y2 (um) net\n")
        for name in names:
            net = block.findNet(name)
            if net is None or net.getWire() is None:
                print(f"metal_shapes: FAIL net {name} is missing or has no wire")
                return 1
            paths = odb.dbWirePathItr()
            paths.begin(net.getWire())
            path = odb.dbWirePath()
            while paths.getNextPath(path):
                item = odb.dbWirePathShape()
                while paths.getNextShape(item):
                    shape = item.shape
                    if shape.isVia():
                        continue
                    sink.write(f"{item.layer.getName()} {shape.xMin() / dbu:.3f} {shape.yMin() / dbu:.3f} "
                               f"{shape.xMax() / dbu:.3f} {shape.yMax() / dbu:.3f} {name}\n")
                    count += 1
    print(f"metal_shapes: {count} wire shapes on {len(names)} nets")
    return 0


if __name__ == "__main__":
    sys.exit(main())
