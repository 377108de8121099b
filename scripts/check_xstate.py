#!/usr/bin/env python3
# ==============================================================================
# check_xstate.py         Four-state netlist simulation after reset
# ==============================================================================

import argparse
import re
import shutil
import subprocess
import sys
from pathlib import Path

ROOT = Path(__file__).resolve().parent.parent
BENCH = ROOT / "tb" / "pfe_xcheck_tb.sv"
MACRO_MODELS = [ROOT / "sim" / "fakeram_256x64.sv", ROOT / "sim" / "fakeregfile_128x64.sv"]
CELL_GROUPS = ("AO", "INVBUF", "OA", "SIMPLE", "SEQ")
PHYSICAL = re.compile(r"^\s*((?:DECAP|FILLER|TAPCELL)\w*_ASAP7_75t_(?:R|L|SL))\s", re.MULTILINE)
SUMMARY = re.compile(r"^XCHECK summary core_cycles (\d+) pclk_cycles (\d+) unknown (\d+) "
                     r"first_cycle (-?\d+) first_output (\S+)$")


def verdict(passed, text):
    print(f"check_xstate: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


def run(command, log, seconds):
    try:
        with open(log, "w") as output:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=seconds)
    except FileNotFoundError:
        verdict(False, f"{command[0]} is not on PATH")
    except subprocess.TimeoutExpired:
        verdict(False, f"{Path(command[0]).name} ran past {seconds} s (log {log})")
    return result.returncode


# ------------------------------------------------------------------------------
# Cell models
# ------------------------------------------------------------------------------

# The kit ships RVT models only. The L and SL twins have the same function,
# so their models are made by renaming, in the build folder.
def cell_models(kit, out):
    if not kit.is_dir():
        verdict(False, f"no cell model folder {kit}")
    sources = []
    for group in CELL_GROUPS:
        found = sorted(kit.glob(f"asap7sc7p5t_{group}_RVT_*.v"))
        if len(found) != 1:
            verdict(False, f"{len(found)} RVT model files of group {group} in {kit}, not 1")
        sources.append(found[0])
    models = list(sources)
    for flavour in ("L", "SL"):
        renamed = out / f"cells_{flavour}.v"
        with open(renamed, "w") as output:
            for source in sources:
                output.write(re.sub(r"_ASAP7_75t_R\b", f"_ASAP7_75t_{flavour}", source.read_text()))
        models.append(renamed)
    return models


# Fill, decap and tap cells have no pins in the netlist. Each one used gets
# an empty module, since the kit's stubs cover some RVT names only.
def physical_stubs(netlist, out):
    names = sorted(set(PHYSICAL.findall(netlist.read_text(errors="replace"))))
    stubs = out / "physical_cells.v"
    stubs.write_text("".join(f"module {name};\nendmodule\n" for name in names))
    return stubs


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------

parser = argparse.ArgumentParser()
parser.add_argument("--netlist", required=True, type=Path)
parser.add_argument("--cells", required=True, type=Path, help="the kit's standard-cell Verilog folder")
parser.add_argument("--out", required=True, type=Path)
parser.add_argument("--core-cycles", type=int, help="shorter run, for the bad-input test")
parser.add_argument("--timeout", type=int, default=1800)
arguments = parser.parse_args()

netlist = arguments.netlist
if not netlist.is_file() or netlist.stat().st_size == 0:
    verdict(False, f"no netlist {netlist}")
for path in [BENCH, *MACRO_MODELS]:
    if not path.is_file():
        verdict(False, f"missing {path}")
for tool in ("iverilog", "vvp"):
    if shutil.which(tool) is None:
        verdict(False, f"{tool} is not on PATH")

out = arguments.out
out.mkdir(parents=True, exist_ok=True)
models = cell_models(arguments.cells, out) + [physical_stubs(netlist, out)]

# Compile
image = out / "xcheck.vvp"
image.unlink(missing_ok=True)
compile_log = out / "compile.log"
command = ["iverilog", "-g2012", "-s", "pfe_xcheck_tb", "-o", str(image),
           str(BENCH), str(netlist), *map(str, MACRO_MODELS), *map(str, models)]
if run(command, compile_log, 600) != 0 or not image.is_file():
    errors = [line for line in compile_log.read_text().splitlines() if "error" in line.lower()]
    verdict(False, f"iverilog stopped: {errors[0] if errors else 'see ' + str(compile_log)}")

# Simulate
run_log = out / "run.log"
command = ["vvp", "-n", str(image)]
if arguments.core_cycles:
    command.append(f"+core_cycles={arguments.core_cycles}")
status = run(command, run_log, arguments.timeout)

# Judge
lines = run_log.read_text().splitlines()
summaries = [SUMMARY.match(line) for line in lines if line.startswith("XCHECK summary")]
if status != 0 or len(summaries) != 1 or summaries[0] is None:
    verdict(False, f"no summary line from the simulation (exit {status}, log {run_log})")
for line in lines:
    if line.startswith("XCHECK") and not line.startswith(("XCHECK summary", "XCHECK unknown")):
        verdict(False, f"unparsed line: {line}")

core_cycles, pclk_cycles, unknown, first_cycle = (int(summaries[0][index]) for index in range(1, 5))
first_output = summaries[0][5]
span = f"{core_cycles} clk and {pclk_cycles} pclk cycles after reset release, {netlist.name}"
if unknown:
    verdict(False, f"{unknown} unknown samples of control outputs over {span}; first {first_output} "
                   f"in cycle {first_cycle} (log {run_log})")
verdict(True, f"0 unknown samples of 16 control outputs over {span}")
