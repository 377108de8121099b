#!/usr/bin/env python3
# ==============================================================================
# check_idle_power.py     Idle-to-load standard-cell power ratio
# ==============================================================================

import argparse
import json
import sys
from pathlib import Path

FIGURES = ("power_mw", "macro_power_mw", "pad_power_mw")


def verdict(passed, text):
    print(f"check_idle_power: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


# Standard-cell power of one window: the power check's total without the
# macros' fixed figures and the pads
def cell_power(path, window):
    if not path.is_file():
        verdict(False, f"no {window} report {path}")
    try:
        report = json.loads(path.read_text())
        power = report["checks"]["power"]
    except (ValueError, KeyError, TypeError):
        verdict(False, f"{path} has no power check")
    if not isinstance(report.get("inputs"), dict):
        verdict(False, f"{path} lists no inputs")
    if power.get("status") != "pass":
        verdict(False, f"the power check of the {window} window did not pass ({power.get('status')}, {path})")
    figures = {}
    for name in FIGURES:
        entry = power.get("figures", {}).get(name)
        value = entry.get("value") if isinstance(entry, dict) else entry
        if not isinstance(value, (int, float)):
            verdict(False, f"{path} has no figure {name}")
        figures[name] = float(value)
    return figures["power_mw"] - figures["macro_power_mw"] - figures["pad_power_mw"], figures, report["inputs"]


parser = argparse.ArgumentParser()
parser.add_argument("--load", required=True, type=Path, help="report.json over the load window")
parser.add_argument("--idle", required=True, type=Path, help="report.json over the idle window")
parser.add_argument("--max", required=True, type=float, help="largest allowed ratio, 0 to 1")
arguments = parser.parse_args()

load, load_figures, load_inputs = cell_power(arguments.load, "load")
idle, idle_figures, idle_inputs = cell_power(arguments.idle, "idle")

# Both windows must come from the same database and sources
shared = set(load_inputs) & set(idle_inputs)
changed = sorted(name for name in shared if load_inputs[name] != idle_inputs[name])
if not shared or changed:
    verdict(False, f"the two reports were made from different inputs: {', '.join(changed) or 'none shared'}")
if load_figures == idle_figures:
    verdict(False, "the idle and load reports give the same figures, so one window was measured twice")
if load <= 0:
    verdict(False, f"standard-cell power under load is {load:.3f} mW")

# Judge
ratio = idle / load
print(f"note: load {load_figures['power_mw']:.3f} mW total, {load:.3f} mW standard cells")
print(f"note: idle {idle_figures['power_mw']:.3f} mW total, {idle:.3f} mW standard cells")
verdict(ratio <= arguments.max,
        f"idle {idle:.3f} mW over load {load:.3f} mW of standard-cell power is {100 * ratio:.1f}%, "
        f"limit {100 * arguments.max:.0f}%")
