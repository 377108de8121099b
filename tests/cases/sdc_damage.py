#!/usr/bin/env python3
# ==============================================================================
# sdc_damage.py           Bad input for the standalone SDC check
# ==============================================================================
"""Writes a copy of a standalone SDC with the north port group's input
delays (flush_*) moved later by 20 ps, -max and -min alike, so that make
check-sdc-bad can see scripts/check_sdc.py fail on it. It stops if it finds
no such delay to move, so that a damage that did nothing can't pass.

    sdc_damage.py GOOD.sdc BAD.sdc
"""

import re
import sys

SHIFT_PS = 20.0

good, bad = sys.argv[1:3]
moved = 0
lines = []
for line in open(good).read().splitlines():
    if line.startswith("set_input_delay ") and "flush_" in line:
        line, count = re.subn(r"(-(?:max|min)) (-?[0-9.]+)",
                              lambda m: f"{m.group(1)} {float(m.group(2)) + SHIFT_PS:g}", line, count=1)
        moved += count
    lines.append(line)
if moved == 0:
    sys.exit(f"sdc_damage: no north input delay in {good}")
open(bad, "w").write("\n".join(lines) + "\n")
print(f"sdc_damage: {moved} north input delays moved by {SHIFT_PS:g} ps in {bad}")
