#!/usr/bin/env python3
# ==============================================================================
# metal_eco.py            Metal-only patch applied to the released database
# ==============================================================================
"""Run with openroad -python. Applies a metal-only patch to the released
database and lists the nets that must be routed again: every net that
gains or loses a pin, and every new net. Their wires are removed; all
other wiring, every cell and every place stay as they are.

Patch lines, one operation each ('#' starts a comment):

    net NAME                    a new signal net
    disconnect INST PIN         the pin leaves its net
    connect INST PIN NET        the pin, now free, joins the net
    tie INST PIN                the pin, now free, joins its island's tie-low net

A pin that the patch disconnects and leaves free is refused, since a
floating input is an undriven net: the patch must connect or tie it again.

Environment: METAL_IN_ODB, METAL_PATCH, METAL_OUT_ODB, METAL_NETS
"""

import os
import re
import sys

import odb


class Failure(Exception):
    pass


def main():
    db = odb.dbDatabase.create()
    odb.read_db(db, os.environ["METAL_IN_ODB"])
    block = db.getChip().getBlock()

    def find_pin(inst_name, pin_name, line):
        inst = block.findInst(inst_name)
        if inst is None:
            raise Failure(f"line {line}: no cell {inst_name}")
        iterm = inst.findITerm(pin_name)
        if iterm is None:
            raise Failure(f"line {line}: {inst_name} has no pin {pin_name}")
        return iterm

    touched = {}
    freed = {}
    with open(os.environ["METAL_PATCH"]) as source:
        lines = source.read().splitlines()
    operations = 0
    for number, text in enumerate(lines, 1):
        words = text.split("#", 1)[0].split()
        if not words:
            continue
        operations += 1
        kind = words[0]
        if kind == "net" and len(words) == 2:
            if block.findNet(words[1]) is not None:
                raise Failure(f"line {number}: net {words[1]} exists")
            net = odb.dbNet_create(block, words[1])
            net.setSigType("SIGNAL")
            touched[net.getName()] = net
        elif kind == "disconnect" and len(words) == 3:
            iterm = find_pin(words[1], words[2], number)
            net = iterm.getNet()
            if net is None or net.isSpecial():
                raise Failure(f"line {number}: {words[1]}/{words[2]} is on no signal net")
            touched[net.getName()] = net
            iterm.disconnect()
            freed[(words[1], words[2])] = number
        elif kind in ("connect", "tie") and len(words) == (4 if kind == "connect" else 3):
            iterm = find_pin(words[1], words[2], number)
            if iterm.getNet() is not None:
                raise Failure(f"line {number}: {words[1]}/{words[2]} is still on {iterm.getNet().getName()}")
            if kind == "connect":
                net = block.findNet(words[3])
            else:
                island = re.match(r"^spare_(.+)_[a-z0-9]+_[a-z0-9]+_\d+$", words[1])
                net = block.findNet(f"spare_{island.group(1)}_tie_low") if island else None
            if net is None or net.isSpecial():
                raise Failure(f"line {number}: no signal net for {words[1]}/{words[2]}")
            iterm.connect(net)
            touched[net.getName()] = net
            freed.pop((words[1], words[2]), None)
        else:
            raise Failure(f"line {number}: unreadable operation: {text.strip()}")

    if freed:
        (inst, pin), number = sorted(freed.items(), key=lambda item: item[1])[0]
        raise Failure(f"{len(freed)} pins are left free, first {inst}/{pin} (line {number})")

    for name, net in sorted(touched.items()):
        drivers = [iterm for iterm in net.getITerms() if iterm.isOutputSignal()]
        if len(drivers) != 1:
            raise Failure(f"net {name} has {len(drivers)} drivers")
        wire = net.getWire()
        if wire is not None:
            odb.dbWire_destroy(wire)

    odb.write_db(db, os.environ["METAL_OUT_ODB"])
    with open(os.environ["METAL_NETS"], "w") as sink:
        sink.write("".join(name + "\n" for name in sorted(touched)))
    print(f"metal_eco: {operations} operations, {len(touched)} nets to route")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Failure as failure:
        print(f"metal_eco: FAIL {failure}")
        sys.exit(1)
