#!/usr/bin/env python3
# ==============================================================================
# check_lookup.py         Lookup latency of every bank
# ==============================================================================

import argparse
import re
import sys
from pathlib import Path

FIGURE = re.compile(r"^FIGURE lookup_cycles(?:_bank(\d+))? (\d+)$")


def verdict(passed, text):
    print(f"check_lookup: {'PASS' if passed else 'FAIL'} {text}")
    sys.exit(0 if passed else 1)


parser = argparse.ArgumentParser()
parser.add_argument("--log", required=True, type=Path, help="the lookup run's log from the bench check")
parser.add_argument("--banks", required=True, type=int)
parser.add_argument("--max", required=True, type=int)
parser.add_argument("--table", type=Path, help="Markdown table of the figures")
arguments = parser.parse_args()

if not arguments.log.is_file():
    verdict(False, f"no bench log {arguments.log}")
lines = [line.strip() for line in arguments.log.read_text(errors="replace").splitlines() if line.strip()]
if "BENCH PASS" not in lines or "BENCH FAIL" in lines:
    verdict(False, f"the lookup run did not pass ({arguments.log})")

# Figures
cycles = {}
worst = None
for line in lines:
    if not line.startswith("FIGURE lookup_cycles"):
        continue
    match = FIGURE.match(line)
    if match is None:
        verdict(False, f"unparsed line: {line}")
    value = int(match[2])
    if match[1] is None:
        worst = value
    elif int(match[1]) in cycles:
        verdict(False, f"bank {match[1]} is printed twice")
    else:
        cycles[int(match[1])] = value

missing = [bank for bank in range(arguments.banks) if bank not in cycles]
extra = [bank for bank in cycles if bank >= arguments.banks]
if missing or extra:
    verdict(False, f"banks missing {missing or 'none'}, unexpected {extra or 'none'}")
# Table for the hand-over
if arguments.table:
    rows = ["| Bank | Lookup cycles |", "| ---: | ---: |"]
    rows += [f"| {bank} | {cycles[bank]} |" for bank in range(arguments.banks)]
    arguments.table.parent.mkdir(parents=True, exist_ok=True)
    arguments.table.write_text("\n".join(rows) + "\n")

# Judge
over = [f"bank{bank} {value}" for bank, value in sorted(cycles.items()) if value > arguments.max]
figures = ", ".join(f"bank{bank} {value}" for bank, value in sorted(cycles.items()))
if over:
    verdict(False, f"{', '.join(over)} cycles, over the limit of {arguments.max}; {figures}")
if worst is not None and worst != max(cycles.values()):
    verdict(False, f"lookup_cycles {worst} is not the worst bank's {max(cycles.values())}")
verdict(True, f"worst {max(cycles.values())} cycles, limit {arguments.max}; {figures}")
