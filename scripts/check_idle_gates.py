#!/usr/bin/env python3
# ==============================================================================
# check_idle_gates.py     Clock-gate enables after idle, RTL in Verilator
# ==============================================================================

# The RTL is simulated rather than the final netlist, because the wrapper
# inputs name every gate there and the whole check takes well under a minute.

import argparse
import json
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "pfe_idle_gates_tb.sv"
MODELS = [ROOT / "sim" / "ICGx2_ASAP7_75t_L.sv", ROOT / "sim" / "fakeram_256x64.sv",
          ROOT / "sim" / "fakeregfile_128x64.sv"]
GATE = re.compile(r"^IDLE_GATE (\S+)\.u_idle_probe (\S+)$")
SUMMARY = re.compile(r"^IDLE_GATES summary flushes (\d+) acknowledged (\d+) reads (\d+) idle_cycles (\d+)$")


def verdict(passed, text):
    print(f"check_idle_gates: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def run(command, log, seconds, cwd=None):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds, cwd=cwd)
    except FileNotFoundError:
        verdict(False, f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        verdict(False, f"{Path(command[0]).name} ran past {seconds} s (log {log})")
    return result.returncode


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--rtl", type=Path, default=ROOT / "rtl", help="folder that replaces rtl/ of design.json")
parser.add_argument("--out", required=True, type=Path)
parser.add_argument("--idle-cycles", type=int, default=64)
parser.add_argument("--jobs", type=int, default=4)
parser.add_argument("--timeout", type=int, default=600)
arguments = parser.parse_args()

# Sources
try:
    design = json.loads((ROOT / "design.json").read_text())
    files = design["files"]
except (OSError, ValueError, KeyError):
    verdict(False, f"cannot read the file list of {ROOT / 'design.json'}")
sources = [arguments.rtl / Path(name).relative_to("rtl") if name.startswith("rtl/") else ROOT / name
           for name in files]
for path in [BENCH, *MODELS, *sources]:
    if not path.is_file():
        verdict(False, f"missing {path}")
if shutil.which("verilator") is None:
    verdict(False, "verilator is not on PATH")

out = arguments.out
out.mkdir(parents=True, exist_ok=True)
binary = out / "obj" / "idle_gates"
binary.unlink(missing_ok=True)

# Build, one simulation thread
build_log = out / "build.log"
command = ["verilator", "--binary", "--timing", "--threads", "1", "-j", str(arguments.jobs),
           "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MULTIDRIVEN",
           "--x-initial", "unique", "--x-assign", "unique",
           "--top-module", "pfe_idle_gates_tb", "--Mdir", str(out / "obj"), "-o", "idle_gates",
           *map(str, MODELS), *map(str, sources), str(BENCH)]
if run(command, build_log, arguments.timeout) != 0 or not binary.is_file():
    errors = [line for line in build_log.read_text().splitlines() if "%Error" in line]
    verdict(False, f"verilator stopped: {errors[0] if errors else 'see ' + str(build_log)}")

# Simulate
run_log = out / "run.log"
status = run([str(binary), f"+idle_cycles={arguments.idle_cycles}"], run_log, arguments.timeout)

# Judge
lines = run_log.read_text().splitlines()
for line in lines:
    if line.startswith("IDLE_GATES error"):
        verdict(False, f"{line[len('IDLE_GATES error '):]} (log {run_log})")
summaries = [SUMMARY.match(line) for line in lines if line.startswith("IDLE_GATES summary")]
if status != 0 or "IDLE_GATES done" not in lines or len(summaries) != 1 or summaries[0] is None:
    verdict(False, f"the simulation did not finish (exit {status}, log {run_log})")
flushes, acknowledged, reads, idle = (int(summaries[0][index]) for index in range(1, 5))
if flushes == 0 or acknowledged != flushes or reads == 0:
    verdict(False, f"traffic not completed: {acknowledged} of {flushes} FLUSHes acknowledged, {reads} reads")

# Each wrapper reports once, after the summary
gates = {}
after_summary = False
for line in lines:
    if line.startswith("IDLE_GATES summary"):
        after_summary = True
    if line.startswith("IDLE_GATE "):
        found = GATE.match(line)
        if found is None or not after_summary or found[1] in gates:
            verdict(False, f"unexpected line: {line}")
        gates[found[1]] = found[2]
if not gates:
    verdict(False, f"no clock-gate wrapper reported its enable (log {run_log})")

open_gates = sorted(name.split(".", 1)[-1] for name, value in gates.items() if value != "0")
span = f"{len(gates)} gates, {idle} idle cycles after {flushes} FLUSHes and {reads} reads"
if open_gates:
    verdict(False, f"{len(open_gates)} of {span} enabled: {', '.join(open_gates)}")
verdict(True, f"every enable low, {span}")
