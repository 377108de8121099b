#!/usr/bin/env python3
# ==============================================================================
# spare_attempts.py       Spare placement and tie-net routing, with retries
# ==============================================================================
"""Places the islands (flow/spare_cells.py), writes the held copy of the
block (flow/def_wiring.py) and routes the tie nets in the scratch session
(flow/spare_route.tcl). Where the router leaves a violation on a tie net,
the sites within 2.5 um of it are refused and the islands are placed and
routed again. The pin trial of spare_cells.py judges the access points
under the existing wiring; the router is the last word, because it also
sees end-of-line and cut rules that the trial does not.

The scratch router does not hold corner spacing and end-of-line rules of
its new wires against the held special wires. Once it reports none, the
wiring is spliced into a copy of the database with spares
(flow/spare_splice.py) and the router's rule check runs on that copy
(flow/spare_drc.py), where every net is a regular net again. A violation
that release 1.1's database does not have (SPARE_BASE_DRC, the same check
of the base) fails the attempt. Where it names a tie net on a layer above
M2, the next attempt holds a routing blockage over it on its layer, 0.03
um wider on each side, so that the router keeps its rules against that
shape. On M1, V1 and M2 the tie net's shape is mostly a pin's access via,
whose place the router chooses before it routes and which a blockage
beside it did not move (run 015, section 8), so there, and where the
violation names no tie net or comes back beside an earlier blockage, the
sites within 2.5 um of it are refused and the cell moves. Up to six
attempts.

Environment: as spare_cells.py and spare_route.tcl, with SPARE_ORFS (the
command that runs an openroad script in the ORFS environment),
SPARE_FLOW_DIR, SPARE_BASE_DRC and SPARE_BASE_DEF.
"""

import os
import re
import shlex
import subprocess
import sys

ATTEMPTS = 6
REFUSE_UM = 2.5
BLOCK_UM = 0.03
PIN_LAYERS = {"M1", "V1", "M2"}


def run(command, log_path, env):
    with open(log_path, "w") as log:
        result = subprocess.run(command, stdout=log, stderr=subprocess.STDOUT, env=env)
    with open(log_path) as log:
        lines = log.read().splitlines()
    for line in lines:
        if re.match(r"^(spare_cells|def_wiring): ", line) or "FLW-016" in line:
            print(line, flush=True)
    return result.returncode


def tie_violations(report):
    """Boxes in um of the router's violations that involve a tie net."""
    boxes = []
    if not os.path.exists(report):
        return boxes
    with open(report) as source:
        text = source.read()
    for block in text.split("violation type:")[1:]:
        if "_tie_low" not in block:
            continue
        match = re.search(r"bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)", block)
        if match:
            boxes.append(tuple(float(value) for value in match.groups()))
    return boxes


def list_entry(line):
    """layer, x1, y1, x2, y2, kind, sources of a line of spare_drc.py's list"""
    words = line.strip().split(None, 6)
    return tuple(words + [""] * (7 - len(words)))


def read_list(path):
    with open(path) as source:
        return [list_entry(line) for line in source if line.strip()]


def main():
    env = dict(os.environ)
    spare_dir = env["SPARE_DIR"]
    flow_dir = env["SPARE_FLOW_DIR"]
    orfs = shlex.split(env["SPARE_ORFS"])
    refused = os.path.join(spare_dir, "refused_sites.txt")
    with open(refused, "w") as sink:
        sink.write("# Sites refused by earlier routing attempts: x1 y1 x2 y2 in DEF units\n")
    env["SPARE_REFUSED"] = refused
    blockages = os.path.join(spare_dir, "route_blockages.txt")
    with open(blockages, "w") as sink:
        sink.write("# Routing blockages of earlier attempts: layer x1 y1 x2 y2 in DEF units\n")
    env["SPARE_ROUTE_BLOCKAGES"] = blockages
    held_boxes = []
    with open(env["SPARE_BASE_DRC"]) as source:
        base = {list_entry(line) for line in source if line.strip()}
    print(f"spare_attempts: release 1.1's database has {len(base)} violations in the router's check", flush=True)

    for attempt in range(1, ATTEMPTS + 1):
        print(f"spare_attempts: attempt {attempt}", flush=True)
        if run(["openroad", "-python", "-no_splash", "-exit", os.path.join(flow_dir, "spare_cells.py")],
               os.path.join(spare_dir, f"spare_cells_{attempt}.log"), env):
            print("spare_attempts: FAIL the islands could not be placed")
            return 1
        def_env = dict(env, DEF_DB=env["SPARE_ODB"], DEF_OUT=os.path.join(spare_dir, "spare_placed.def"))
        if run(["openroad", "-exit", "-no_init", "-no_splash", os.path.join(flow_dir, "write_def.tcl")],
               os.path.join(spare_dir, f"write_def_{attempt}.log"), def_env):
            print("spare_attempts: FAIL the DEF copy was not written")
            return 1
        if run(["python3", os.path.join(flow_dir, "def_wiring.py"), "--lef", env["TECH_LEF"],
                "--def", os.path.join(spare_dir, "spare_placed.def"),
                "--route", os.path.join(spare_dir, "tie_nets.txt"), "--out", os.path.join(spare_dir, "held.def")],
               os.path.join(spare_dir, f"def_wiring_{attempt}.log"), env):
            print("spare_attempts: FAIL the held copy was not written")
            return 1
        report = os.path.join(spare_dir, f"spare_route_drc_{attempt}.rpt")
        route = orfs + [f"RUN_SCRIPT={os.path.join(flow_dir, 'spare_route.tcl')}", f"RUN_LOG_NAME_STEM=spare_route_{attempt}",
                        f"SPARE_ROUTE_DEF={os.path.join(spare_dir, 'held.def')}",
                        f"SPARE_ROUTE_NETS={os.path.join(spare_dir, 'tie_nets.txt')}",
                        f"SPARE_ROUTE_ODB={env['SPARE_ROUTE_ODB']}", f"SPARE_ROUTE_DRC={report}"]
        if run(route, os.path.join(spare_dir, f"spare_route_{attempt}.log"), env) == 0:
            print(f"spare_attempts: attempt {attempt} routed every tie net with no router violation", flush=True)
            check_odb = os.path.join(spare_dir, "spare_check.odb")
            splice_env = dict(env, SPARE_ROUTE_NETS=os.path.join(spare_dir, "tie_nets.txt"), SPARE_OUT_ODB=check_odb)
            if run(["openroad", "-python", "-no_splash", "-exit", os.path.join(flow_dir, "spare_splice.py")],
                   os.path.join(spare_dir, f"spare_splice_{attempt}.log"), splice_env):
                print("spare_attempts: FAIL the wiring was not spliced")
                return 1
            listing = os.path.join(spare_dir, f"spare_drc_{attempt}.txt")
            check = ["python3", os.path.join(flow_dir, "spare_drc.py"), "--odb", check_odb,
                     "--def", env["SPARE_BASE_DEF"], "--out", listing, "--work", os.path.join(spare_dir, "drc"),
                     "--orfs", env["SPARE_ORFS"], "--script", os.path.join(flow_dir, "spare_drc.tcl"),
                     "--label", f"attempt{attempt}"]
            log_path = os.path.join(spare_dir, f"spare_drc_{attempt}.log")
            status = run(check, log_path, env)
            with open(log_path) as log:
                for line in log:
                    if line.startswith("spare_drc: "):
                        print(line.rstrip(), flush=True)
            if status:
                print("spare_attempts: FAIL the router's rule check did not run")
                return 1
            new = [entry for entry in read_list(listing) if entry not in base]
            if not new:
                print(f"spare_attempts: PASS attempt {attempt}: no violation in the router's check "
                      f"beyond release 1.1's")
                return 0
            with open(os.path.join(spare_dir, "tie_nets.txt")) as source:
                ties = set(source.read().split())
            blocked = refused_count = 0
            for layer, x1, y1, x2, y2, kind, sources in new:
                x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
                print(f"spare_attempts: attempt {attempt}: {kind} on {layer} at {x1 / 1000:.3f} {y1 / 1000:.3f} um: "
                      f"{sources.strip()}", flush=True)
                names = {word.split(":", 1)[1].replace("\\", "") for word in sources.split() if ":" in word}
                grow = round(BLOCK_UM * 1000)
                box = (layer, x1 - grow, y1 - grow, x2 + grow, y2 + grow)
                again = any(other[0] == layer and other[1] <= box[3] and box[1] <= other[3]
                            and other[2] <= box[4] and box[2] <= other[4] for other in held_boxes)
                if names & ties and layer not in PIN_LAYERS and not again:
                    held_boxes.append(box)
                    with open(blockages, "a") as sink:
                        sink.write(" ".join(str(value) for value in box) + "\n")
                    blocked += 1
                else:
                    grow = round(REFUSE_UM * 1000)
                    with open(refused, "a") as sink:
                        sink.write(f"{x1 - grow} {y1 - grow} {x2 + grow} {y2 + grow}\n")
                    refused_count += 1
            print(f"spare_attempts: attempt {attempt} left {len(new)} violations in the router's check: "
                  f"{blocked} held as blockages, {refused_count} with their sites refused", flush=True)
            continue

        boxes = tie_violations(report)
        if not boxes:
            print(f"spare_attempts: FAIL attempt {attempt} stopped without a tie-net violation to refuse")
            return 1
        with open(refused, "a") as sink:
            for x1, y1, x2, y2 in boxes:
                sink.write(f"{round((x1 - REFUSE_UM) * 1000)} {round((y1 - REFUSE_UM) * 1000)} "
                           f"{round((x2 + REFUSE_UM) * 1000)} {round((y2 + REFUSE_UM) * 1000)}\n")
        print(f"spare_attempts: attempt {attempt} left {len(boxes)} tie-net violations; their sites are refused")
    print(f"spare_attempts: FAIL violations remain after {ATTEMPTS} attempts")
    return 1


if __name__ == "__main__":
    sys.exit(main())
