#!/usr/bin/env python3
# ==============================================================================
# metal_attempts.py       Patch nets routed, spliced and checked, with retries
# ==============================================================================
"""Routes the metal-only patch's nets in the scratch session with every
other net held (flow/spare_route.tcl), splices the wiring into the patched
database (flow/spare_splice.py) and runs the router's rule check on it
(flow/spare_drc.py), as the spare stage does for its tie nets
(flow/spare_attempts.py). A violation that the released database (the
same check, METAL_BASE_DRC) does not have fails the attempt; where it
names a patch net, the next attempt holds a routing blockage over it on
its layer, 0.03 um wider on each side. The patch's cells are placed
already, so a violation that names no patch net ends the stage. Up to
four attempts.

Environment: METAL_DIR, METAL_PATCHED_ODB, METAL_HELD_DEF, METAL_NETS,
METAL_BASE_DRC, METAL_BASE_DEF, METAL_SCRATCH_ODB, METAL_ROUTED_ODB,
SPARE_ORFS, SPARE_FLOW_DIR
"""

import os
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_attempts import BLOCK_UM, list_entry, read_list, run  # noqa: E402

ATTEMPTS = 4


def main():
    env = dict(os.environ)
    work = env["METAL_DIR"]
    flow_dir = env["SPARE_FLOW_DIR"]
    orfs = shlex.split(env["SPARE_ORFS"])
    nets_path = env["METAL_NETS"]
    with open(nets_path) as source:
        nets = {line.strip() for line in source if line.strip()}
    blockages = os.path.join(work, "route_blockages.txt")
    with open(blockages, "w") as sink:
        sink.write("# Routing blockages of earlier attempts: layer x1 y1 x2 y2 in DEF units\n")
    with open(env["METAL_BASE_DRC"]) as source:
        base = {list_entry(line) for line in source if line.strip()}
    print(f"metal_attempts: the released database has {len(base)} violations in the router's check", flush=True)

    for attempt in range(1, ATTEMPTS + 1):
        print(f"metal_attempts: attempt {attempt}", flush=True)
        report = os.path.join(work, f"metal_route_drc_{attempt}.rpt")
        route = orfs + [f"RUN_SCRIPT={os.path.join(flow_dir, 'spare_route.tcl')}", f"RUN_LOG_NAME_STEM=metal_route_{attempt}",
                        f"SPARE_ROUTE_DEF={env['METAL_HELD_DEF']}", f"SPARE_ROUTE_NETS={nets_path}",
                        f"SPARE_ROUTE_ODB={env['METAL_SCRATCH_ODB']}", f"SPARE_ROUTE_DRC={report}",
                        f"SPARE_ROUTE_BLOCKAGES={blockages}"]
        if run(route, os.path.join(work, f"metal_route_{attempt}.log"), env):
            print(f"metal_attempts: FAIL attempt {attempt}: the router left violations or unrouted nets, see {report}")
            return 1
        splice_env = dict(env, SPARE_ODB=env["METAL_PATCHED_ODB"], SPARE_ROUTE_ODB=env["METAL_SCRATCH_ODB"],
                          SPARE_ROUTE_NETS=nets_path, SPARE_OUT_ODB=env["METAL_ROUTED_ODB"])
        if run(["openroad", "-python", "-no_splash", "-exit", os.path.join(flow_dir, "spare_splice.py")],
               os.path.join(work, f"metal_splice_{attempt}.log"), splice_env):
            print("metal_attempts: FAIL the wiring was not spliced")
            return 1
        listing = os.path.join(work, f"metal_drc_{attempt}.txt")
        log_path = os.path.join(work, f"metal_drc_{attempt}.log")
        status = run(["python3", os.path.join(flow_dir, "spare_drc.py"), "--odb", env["METAL_ROUTED_ODB"],
                      "--def", env["METAL_BASE_DEF"], "--out", listing, "--work", os.path.join(work, "drc"),
                      "--orfs", env["SPARE_ORFS"], "--script", os.path.join(flow_dir, "spare_drc.tcl"),
                      "--label", f"attempt{attempt}"], log_path, env)
        with open(log_path) as log:
            for line in log:
                if line.startswith("spare_drc: "):
                    print(line.rstrip(), flush=True)
        if status:
            print("metal_attempts: FAIL the router's rule check did not run")
            return 1
        new = [entry for entry in read_list(listing) if entry not in base]
        if not new:
            print(f"metal_attempts: PASS attempt {attempt}: no violation in the router's check beyond the released database's")
            return 0
        blocked = 0
        unfixable = 0
        for layer, x1, y1, x2, y2, kind, sources in new:
            x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
            print(f"metal_attempts: attempt {attempt}: {kind} on {layer} at {x1 / 1000:.3f} {y1 / 1000:.3f} um: "
                  f"{sources.strip()}", flush=True)
            names = {word.split(":", 1)[1].replace("\\", "") for word in sources.split() if ":" in word}
            if names & nets:
                grow = round(BLOCK_UM * 1000)
                with open(blockages, "a") as sink:
                    sink.write(f"{layer} {x1 - grow} {y1 - grow} {x2 + grow} {y2 + grow}\n")
                blocked += 1
            else:
                unfixable += 1
        if unfixable:
            print(f"metal_attempts: FAIL attempt {attempt}: {unfixable} violations name no patch net")
            return 1
        print(f"metal_attempts: attempt {attempt} left {len(new)} violations, held as blockages", flush=True)
    print(f"metal_attempts: FAIL violations remain after {ATTEMPTS} attempts")
    return 1


if __name__ == "__main__":
    sys.exit(main())
