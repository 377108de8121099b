#!/usr/bin/env python3
# ==============================================================================
# def_wiring.py           Routed wiring of a DEF as rectangles
# ==============================================================================
"""Reads the regular wiring of a DEF's NETS section as it is written by
OpenROAD (points, extensions, vias and RECT patches, no non-default rules)
and gives each net's shapes as rectangles on their layers.

As a script it writes a copy of a DEF in which every routed net except the
named ones is a special net, with its wires as special wires of the same
shapes, so that a router session holds them as they are:

    def_wiring.py --lef TECH.lef --def IN.def --route NAMES.txt --out OUT.def
"""

import argparse
import re
import sys


class Failure(Exception):
    pass


# ------------------------------------------------------------------------------
# Technology
# ------------------------------------------------------------------------------

def read_tech_lef(path):
    """Default widths of the routing layers and the cut and metal boxes of
    each fixed via, in DEF units."""
    widths = {}
    routing = set()
    order = []
    vias = {}
    layer = None
    units = 1000
    via = None
    via_layer = None
    with open(path) as source:
        for line in source:
            words = line.split()
            if not words:
                continue
            if words[0] == "DATABASE" and len(words) > 2:
                units = int(words[2])
            elif words[0] == "LAYER" and via is None and len(words) == 2:
                layer = words[1]
            elif words[0] == "TYPE" and layer is not None and via is None:
                if words[1] == "ROUTING":
                    routing.add(layer)
                    order.append(layer)
            elif words[0] == "WIDTH" and layer is not None and via is None:
                widths.setdefault(layer, round(float(words[1]) * units))
            elif words[0] == "END" and len(words) == 2 and words[1] == layer:
                layer = None
            elif words[0] == "VIA" and len(words) >= 2:
                via = words[1]
                vias[via] = []
            elif via is not None and words[0] == "LAYER":
                via_layer = words[1]
            elif via is not None and words[0] == "RECT":
                x1, y1, x2, y2 = (round(float(value) * units) for value in words[1:5])
                vias[via].append((via_layer, min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2)))
            elif via is not None and words[0] == "END" and len(words) == 2 and words[1] == via:
                via = None
    widths = {name: widths[name] for name in order}
    # Each via's lower metal, where a special path that places it starts
    for name, boxes in vias.items():
        metals = sorted((box[0] for box in boxes if box[0] in widths), key=order.index)
        vias[name] = {"boxes": boxes, "bottom": metals[0] if metals else None}
    return widths, vias


# ------------------------------------------------------------------------------
# NETS section
# ------------------------------------------------------------------------------

def net_entries(lines, start, end):
    """(name, first line, last line) of each net between the NETS and END
    NETS lines."""
    entries = []
    index = start + 1
    while index < end:
        line = lines[index]
        if line.startswith("    - "):
            name = line.split()[1]
            first = index
            while not lines[index].rstrip().endswith(";"):
                index += 1
            entries.append((name, first, index))
        index += 1
    return entries


def find_section(lines, keyword):
    start = end = None
    for index, line in enumerate(lines):
        if start is None and line.startswith(keyword + " "):
            start = index
        elif start is not None and line.startswith("END " + keyword):
            end = index
            break
    if start is None or end is None:
        raise Failure(f"no {keyword} section")
    return start, end


TOKEN = re.compile(r"\(\s*([-\d*]+)\s+([-\d*]+)(?:\s+([-\d]+))?\s*\)|RECT\s*\(\s*([-\d]+)\s+([-\d]+)\s+([-\d]+)\s+([-\d]+)\s*\)|(\S+)")


def wiring_text(text):
    """The routing part of a net entry, from its first + ROUTED on."""
    match = re.search(r"\+\s+ROUTED\s", text)
    return text[match.start():] if match else ""


def shapes(text, widths, vias):
    """Rectangles (layer, x1, y1, x2, y2) and vias (name, x, y) of a net's
    regular wiring."""
    rects = []
    placed_vias = []
    body = wiring_text(text)
    if not body:
        return rects, placed_vias
    body = body.replace(";", " ")
    # Each path starts with + ROUTED or NEW and a layer name
    paths = re.split(r"\+\s+ROUTED\s+|\sNEW\s+", " " + body.split("ROUTED", 1)[1])
    for path in paths:
        path = path.strip()
        if not path:
            continue
        layer = None
        last = None
        last_ext = None
        for match in TOKEN.finditer(path):
            if match.group(1) is not None:
                x = last[0] if match.group(1) == "*" else int(match.group(1))
                y = last[1] if match.group(2) == "*" else int(match.group(2))
                width = widths[layer]
                ext = int(match.group(3)) if match.group(3) is not None else width // 2
                if last is not None and (x, y) != last:
                    rects.append(segment(layer, last, last_ext, (x, y), ext, width))
                last = (x, y)
                last_ext = ext
            elif match.group(4) is not None:
                dx1, dy1, dx2, dy2 = (int(match.group(index)) for index in range(4, 8))
                rects.append((layer, last[0] + dx1, last[1] + dy1, last[0] + dx2, last[1] + dy2))
            else:
                word = match.group(8)
                if layer is None:
                    if word not in widths:
                        raise Failure(f"unknown layer {word} in: {path[:80]}")
                    layer = word
                elif word in vias:
                    placed_vias.append((word, last[0], last[1]))
                    layers = [box[0] for box in vias[word]["boxes"] if box[0] in widths]
                    other = [name for name in layers if name != layer]
                    if not other:
                        raise Failure(f"via {word} has no layer other than {layer}")
                    layer = other[0]
                    last_ext = widths[layer] // 2
                else:
                    raise Failure(f"unread word {word} in: {path[:80]}")
    return rects, placed_vias


def segment(layer, start, start_ext, end, end_ext, width):
    half = width // 2
    if start[1] == end[1]:
        (x1, e1), (x2, e2) = sorted([(start[0], start_ext), (end[0], end_ext)])
        return (layer, x1 - e1, start[1] - half, x2 + e2, start[1] + half)
    if start[0] == end[0]:
        (y1, e1), (y2, e2) = sorted([(start[1], start_ext), (end[1], end_ext)])
        return (layer, start[0] - half, y1 - e1, start[0] + half, y2 + e2)
    raise Failure(f"diagonal segment on {layer} from {start} to {end}")


# ------------------------------------------------------------------------------
# Held copy
# ------------------------------------------------------------------------------

# Each held net becomes a special net with special wires of its shapes. The
# DEF reader takes no + VIA in a special net, so each via stands on a path
# of width 0 on its lower metal, as the power grid's vias do, and each wire
# or patch is a + RECT of its exact size.
def special_wiring(rects, placed_vias, vias):
    lines = []
    for index, (name, x, y) in enumerate(placed_vias):
        keyword = "+ ROUTED" if index == 0 else "  NEW"
        lines.append(f"{keyword} {vias[name]['bottom']} 0 ( {x} {y} ) {name}")
    for layer, x1, y1, x2, y2 in rects:
        lines.append(f"+ RECT {layer} ( {x1} {y1} ) ( {x2} {y2} )")
    return lines


def held_copy(def_path, lef_path, routed_names, out_path):
    widths, vias = read_tech_lef(lef_path)
    with open(def_path) as source:
        lines = source.read().split("\n")
    nets_start, nets_end = find_section(lines, "NETS")
    special_start, special_end = find_section(lines, "SPECIALNETS")
    entries = net_entries(lines, nets_start, nets_end)
    names = {name for name, first, last in entries}
    missing = sorted(set(routed_names) - names)
    if missing:
        raise Failure(f"{len(missing)} nets to route are not in the DEF, first {missing[0]}")

    kept = []
    held = []
    for name, first, last in entries:
        text = "\n".join(lines[first:last + 1])
        if name in routed_names or not wiring_text(text):
            kept.append(text)
            continue
        rects, placed_vias = shapes(text, widths, vias)
        header = text[:re.search(r"\+\s+ROUTED\s", text).start()].rstrip()
        wiring = ["      " + line for line in special_wiring(rects, placed_vias, vias)]
        held.append("\n".join([header] + wiring) + " ;")

    count = int(lines[special_start].split()[1])
    out = lines[:special_start]
    out.append(f"SPECIALNETS {count + len(held)} ;")
    out += lines[special_start + 1:special_end]
    out += held
    out += lines[special_end:nets_start]
    out.append(f"NETS {len(kept)} ;")
    out += kept
    out += lines[nets_end:]
    with open(out_path, "w") as sink:
        sink.write("\n".join(out))
    return len(held), len(kept)


def main():
    parser = argparse.ArgumentParser(description="DEF copy with every net but the named ones held as special wiring")
    parser.add_argument("--lef", required=True, help="technology LEF")
    parser.add_argument("--def", dest="def_path", required=True)
    parser.add_argument("--route", required=True, help="file of net names to leave as regular nets")
    parser.add_argument("--out", required=True)
    args = parser.parse_args()
    try:
        with open(args.route) as source:
            routed = {line.strip() for line in source if line.strip() and not line.startswith("#")}
        held, kept = held_copy(args.def_path, args.lef, routed, args.out)
    except (Failure, OSError, KeyError) as failure:
        print(f"def_wiring: FAIL {failure}")
        return 1
    print(f"def_wiring: {held} nets held as special wiring, {kept} regular nets left")
    return 0


if __name__ == "__main__":
    sys.exit(main())
