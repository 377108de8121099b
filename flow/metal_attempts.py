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
its layer, 0.03 um wider on each side, if that layer is above M2. On M1,
V1 and M2 the shape is mostly a pin's access via, which a blockage does
not move and where a blockage can bar the pin (run 015, section 8); the
spare stage moves the cell there, but the patch's cells are placed
already, so such a violation, like one that names no patch net, stays.
The stage ends when an attempt leaves no violation, or none that a
blockage can take, or after four attempts. It keeps the last attempt's
database either way, so that the trial's sign-off shows what is left, and
writes its verdict to METAL_ROUTE_STATUS (a first word PASS or FAIL),
which `make metal-trial` reads after the sign-off run. It exits non-zero
only when a step could not run.

The patch reroutes each island's tie net, whose pins it changes, so the
first attempt already holds the blockages with which the spare stage's
last attempt routed those nets (METAL_SEED_BLOCKAGES).

Environment: METAL_DIR, METAL_PATCHED_ODB, METAL_HELD_DEF, METAL_NETS,
METAL_BASE_DRC, METAL_BASE_DEF, METAL_SCRATCH_ODB, METAL_ROUTED_ODB,
METAL_SEED_BLOCKAGES, METAL_ROUTE_STATUS, SPARE_ORFS, SPARE_FLOW_DIR
"""

import os
import shlex
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
from spare_attempts import BLOCK_UM, PIN_LAYERS, list_entry, read_list, run  # noqa: E402

ATTEMPTS = 4


def verdict(env, text):
    print(f"metal_attempts: {text}", flush=True)
    with open(env["METAL_ROUTE_STATUS"], "w") as sink:
        sink.write(text + "\n")
    return 0


def main():
    env = dict(os.environ)
    work = env["METAL_DIR"]
    if os.path.exists(env["METAL_ROUTE_STATUS"]):
        os.remove(env["METAL_ROUTE_STATUS"])
    flow_dir = env["SPARE_FLOW_DIR"]
    orfs = shlex.split(env["SPARE_ORFS"])
    nets_path = env["METAL_NETS"]
    # Net names as the router's report gives them, without escapes
    with open(nets_path) as source:
        nets = {line.strip().replace("\\", "") for line in source if line.strip()}
    blockages = os.path.join(work, "route_blockages.txt")
    with open(env["METAL_SEED_BLOCKAGES"]) as source:
        seed = [line for line in source if line.strip() and not line.startswith("#")]
    with open(blockages, "w") as sink:
        sink.write("# Routing blockages: the spare stage's, then those of earlier attempts; "
                   "layer x1 y1 x2 y2 in DEF units\n")
        sink.writelines(seed)
    print(f"metal_attempts: {len(seed)} blockages of the spare stage's tie nets to start with", flush=True)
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
            return verdict(env, f"PASS attempt {attempt}: no violation in the router's check beyond the released database's")
        blocked = 0
        unfixable = 0
        for layer, x1, y1, x2, y2, kind, sources in new:
            x1, y1, x2, y2 = (int(value) for value in (x1, y1, x2, y2))
            print(f"metal_attempts: attempt {attempt}: {kind} on {layer} at {x1 / 1000:.3f} {y1 / 1000:.3f} um: "
                  f"{sources.strip()}", flush=True)
            names = {word.split(":", 1)[1].replace("\\", "") for word in sources.split() if ":" in word}
            if names & nets and layer not in PIN_LAYERS:
                grow = round(BLOCK_UM * 1000)
                with open(blockages, "a") as sink:
                    sink.write(f"{layer} {x1 - grow} {y1 - grow} {x2 + grow} {y2 + grow}\n")
                blocked += 1
            else:
                unfixable += 1
        print(f"metal_attempts: attempt {attempt} left {len(new)} violations: {blocked} held as blockages, "
              f"{unfixable} on M1, V1 or M2 or on no patch net", flush=True)
        if not blocked:
            return verdict(env, f"FAIL attempt {attempt}: {unfixable} violations in the router's check that no "
                                f"blockage can take, listed in {listing}")
    return verdict(env, f"FAIL violations remain in the router's check after {ATTEMPTS} attempts, listed in {listing}")


if __name__ == "__main__":
    sys.exit(main())
