#!/usr/bin/env python3
# ==============================================================================
# spare_attempts.py       Spare placement and tie-net routing, with retries
# ==============================================================================
"""Places the islands (flow/spare_cells.py), writes the held copy of the
block (flow/def_wiring.py) and routes the tie nets in the scratch session
(flow/spare_route.tcl). Where the router leaves a violation on a tie net,
the sites within 2.5 um of it are refused and the islands are placed and
routed again, up to five attempts. The pin trial of spare_cells.py judges
the access points under the existing wiring; the router is the last word,
because it also sees end-of-line and cut rules that the trial does not.

Environment: as spare_cells.py and spare_route.tcl, with SPARE_ORFS (the
command that runs an openroad script in the ORFS environment) and
SPARE_FLOW_DIR.
"""

import os
import re
import shlex
import subprocess
import sys

ATTEMPTS = 5
REFUSE_UM = 2.5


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


def main():
    env = dict(os.environ)
    spare_dir = env["SPARE_DIR"]
    flow_dir = env["SPARE_FLOW_DIR"]
    orfs = shlex.split(env["SPARE_ORFS"])
    refused = os.path.join(spare_dir, "refused_sites.txt")
    with open(refused, "w") as sink:
        sink.write("# Sites refused by earlier routing attempts: x1 y1 x2 y2 in DEF units\n")
    env["SPARE_REFUSED"] = refused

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
            print(f"spare_attempts: PASS attempt {attempt} routed every tie net with no violation")
            return 0

        boxes = tie_violations(report)
        if not boxes:
            print(f"spare_attempts: FAIL attempt {attempt} stopped without a tie-net violation to refuse")
            return 1
        with open(refused, "a") as sink:
            for x1, y1, x2, y2 in boxes:
                sink.write(f"{round((x1 - REFUSE_UM) * 1000)} {round((y1 - REFUSE_UM) * 1000)} "
                           f"{round((x2 + REFUSE_UM) * 1000)} {round((y2 + REFUSE_UM) * 1000)}\n")
        print(f"spare_attempts: attempt {attempt} left {len(boxes)} tie-net violations; their sites are refused")
    print(f"spare_attempts: FAIL tie-net violations remain after {ATTEMPTS} attempts")
    return 1


if __name__ == "__main__":
    sys.exit(main())
