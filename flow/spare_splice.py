#!/usr/bin/env python3
# ==============================================================================
# spare_splice.py         Tie-net wiring of the scratch session spliced back
# ==============================================================================
"""Run with openroad -python. Copies the wires of the nets routed in the
scratch session (flow/spare_route.tcl) into the database with the spares,
whose other nets were never touched, and writes the spare stage's database.

Environment: SPARE_ODB, SPARE_ROUTE_ODB, SPARE_ROUTE_NETS, SPARE_OUT_ODB
"""

import os
import sys

import odb


class Failure(Exception):
    pass


def raw(wire):
    return [(wire.getOpcode(index), wire.getData(index)) for index in range(wire.length())]


def main():
    target_db = odb.dbDatabase.create()
    odb.read_db(target_db, os.environ["SPARE_ODB"])
    target = target_db.getChip().getBlock()
    scratch_db = odb.dbDatabase.create()
    odb.read_db(scratch_db, os.environ["SPARE_ROUTE_ODB"])
    scratch = scratch_db.getChip().getBlock()
    with open(os.environ["SPARE_ROUTE_NETS"]) as source:
        names = [line.strip() for line in source if line.strip()]

    # The two databases read the same technology, so via and layer numbers
    # agree; block vias would not, and a wire that uses one is refused
    for layer in target_db.getTech().getLayers():
        other = scratch_db.getTech().findLayer(layer.getName())
        if other is None or other.getNumber() != layer.getNumber():
            raise Failure(f"layer {layer.getName()} differs between the databases")
    tech_vias = [via.getName() for via in target_db.getTech().getVias()]
    if tech_vias != [via.getName() for via in scratch_db.getTech().getVias()]:
        raise Failure("the technology vias differ between the databases")

    for name in names:
        net = target.findNet(name)
        routed = scratch.findNet(name)
        if net is None or routed is None:
            raise Failure(f"net {name} is missing")
        if net.getWire() is not None:
            raise Failure(f"net {name} already has wires")
        source = routed.getWire()
        if source is None:
            raise Failure(f"net {name} has no wires in the scratch session")
        decoder = odb.dbWireDecoder()
        decoder.begin(source)
        opcode = decoder.next()
        while opcode != odb.dbWireDecoder.END_DECODE:
            if opcode == odb.dbWireDecoder.VIA:
                raise Failure(f"net {name} uses block via {decoder.getVia().getName()}")
            if opcode in (odb.dbWireDecoder.ITERM, odb.dbWireDecoder.BTERM):
                raise Failure(f"net {name}: its wire names a pin, whose number differs between the databases")
            opcode = decoder.next()
        wire = odb.dbWire_create(net)
        wire.append(source)
        if raw(wire) != raw(source):
            raise Failure(f"net {name}: the copied wire differs from the routed one")
    odb.write_db(target_db, os.environ["SPARE_OUT_ODB"])
    print(f"spare_splice: {len(names)} nets spliced")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"spare_splice: FAIL {failure}")
        sys.exit(1)
